# SPARE REWIRING TRIAL
# A metal-only change on a copy of each routed level, made only to measure
# what a fix through a spare costs and to see that such a change keeps every
# base layer: spare hold cells and buffers put into register data inputs at
# the distances that the spare plan uses (flow/spare_trial/1_rewire.tcl). It
# is no release and no part of make signoff. Each case is a spare type, a
# distance in um and, optionally, a pattern for the driver's master;
# candidates keep at least TRIAL_MIN_SLACK ps of setup.
TRIAL_MIN_SLACK = 150
TRIAL_TILE_DIR = build/spare_trial/edi_tile
TRIAL_TILE_CASES = {hold 4} {hold 8} {hold 12} {hold 17} {buf_small 8} {buf_small 12} {buf_small 17} \
  {hold 12 INVxp33_*} {buf_small 12 INVxp33_*} {buf_small 12 BUFx2_*}
TRIAL_TOP_DIR = build/spare_trial/edi_top
TRIAL_TOP_CASES = {hold 10} {hold 20} {buf_small 10} {buf_small 20} {buf_small 20 INVxp33_*} \
  {buf_small 20 BUFx2_*}
trial_scripts = flow/spare_trial/trial.tcl flow/spare_trial/$(1).tcl

# trial_level level, folder, cases, start folder, settings, inputs of the
# level's finish, its environment, extra LEFs, extra Liberty, finish
# environment
define trial_level
$(eval $(call content_stamp,trial-rewire-$(1),$(4)/6_final.odb $(4)/6_final.spef $(6) \
  $(call trial_scripts,1_rewire),$(3) $(TRIAL_MIN_SLACK)))
$(2)/5_route.odb: $(call stamp,trial-rewire-$(1)) | $(FF_LIBS)
	$$(call run_stage,$(2),flow/spare_trial/1_rewire.tcl,1_rewire,$(7) TRIAL_LEVEL=$(1) \
	  TRIAL_SETTINGS='$(5)' TRIAL_START=$(4)/6_final TRIAL_CASES='$(3)' TRIAL_MIN_SLACK=$(TRIAL_MIN_SLACK),$(8),$(9))

# The level's own finish: the fill is already in place, so it adds none.
$(eval $(call content_stamp,trial-final-$(1),$(2)/5_route.odb $(6),$(VT)))
$(addprefix $(2)/6_final.,odb def v sdc spef gds) &: $(call stamp,trial-final-$(1))
	$$(call run_stage,$(2),flow/$(1)/6_finish.tcl,6_finish,$(7) FLOW_ROUTED=5_route $(10),$(8),$(9))

$(eval $(call content_stamp,trial-timing-$(1),$(2)/6_final.odb $(2)/6_final.spef $(6) \
  $(call trial_scripts,2_timing)))
$(2)/trial_timing.csv: $(call stamp,trial-timing-$(1)) | $(FF_LIBS)
	$$(call run_stage,$(2),flow/spare_trial/2_timing.tcl,2_timing,$(7) TRIAL_LEVEL=$(1) TRIAL_SETTINGS='$(5)',$(8),$(9))
	@cat $$@
endef

$(eval $(call trial_level,edi_tile,$(TRIAL_TILE_DIR),$(TRIAL_TILE_CASES),$(TILE_DIR),$(TILE_SETTINGS), \
  $(call tile_inputs,6_finish) scripts/gds_merge.py scripts/extract_parasitics.tcl,$(backend_env),,, \
  FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON)))

# The top is timed with the routed tile's views, opened at the pins, as in
# make signoff, and its GDS merged with the routed tile's.
$(eval $(call trial_level,edi_top,$(TRIAL_TOP_DIR),$(TRIAL_TOP_CASES),$(TOP_DIR),$(TOP_SETTINGS), \
  $(TOP_FUNC_SDC) $(FLOW_COMMON) $(TOP_SETTINGS) flow/edi_top/6_finish.tcl $(TOP_TILE_VIEWS)/edi_tile.lef \
  $(call top_tile_lib,ss) $(call top_tile_lib,ff) $(GDS_MERGE) $(TILE_DIR)/6_final.gds,$(top_backend_env), \
  $(TOP_TILE_VIEWS)/edi_tile.lef,$(call top_tile_lib,ss), \
  FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON) FLOW_GDS_MERGE=$(GDS_MERGE) FLOW_TILE_GDS=$(TILE_DIR)/6_final.gds))

# The routed top was built against the tile views with opened pins, so the
# top's targets call make again with those, as make signoff does.
.PHONY: spare-trial spare-trial-top spare-trial-top-files signoff-spare-trial signoff-spare-trial-top
spare-trial: $(addprefix $(TRIAL_TILE_DIR)/,6_final.def 6_final.gds trial_timing.csv)
spare-trial-top:
	@$(MAKE) --no-print-directory spare-trial-top-files TILE_VIEWS=$(TOP_TILE_VIEWS)

spare-trial-top-files: $(addprefix $(TRIAL_TOP_DIR)/,6_final.def 6_final.gds trial_timing.csv)

signoff-spare-trial: spare-trial
	signoff run -j $(THREADS) signoff/edi_tile_trial.toml -D layout=$(TRIAL_TILE_DIR) $(SIGNOFF_FLAGS) \
	  --out build/signoff/edi_tile_trial

# The top's run reads the tile's sign-off report, as signoff-top does.
signoff-spare-trial-top: spare-trial-top
	@test -f build/signoff/edi_tile/report.json || { echo "signoff-spare-trial-top: run the tile's sign-off first"; exit 1; }
	signoff run -j $(THREADS) signoff/edi_top_trial.toml -D layout=$(TRIAL_TOP_DIR) -D tile_views=$(TOP_TILE_VIEWS) \
	  $(SIGNOFF_FLAGS) --out build/signoff/edi_top_trial

# The spares highlighted, and only the nets that the trial routed again.
.PHONY: picture-spare-trial picture-spare-trial-top picture-spare-trial-cells
picture-spare-trial: $(TRIAL_TILE_DIR)/6_final.def
	@PICTURE_HIGHLIGHT='spare_*' PICTURE_HIGHLIGHT_NETS="$$(cat $(TRIAL_TILE_DIR)/trial_nets.txt)" \
	  $(MAKE) --no-print-directory picture-spare-trial-cells TRIAL_PICTURE_DIR=$(TRIAL_TILE_DIR) TRIAL_PICTURE=edi_tile

picture-spare-trial-top: spare-trial-top
	@PICTURE_HIGHLIGHT='spare_*' PICTURE_HIGHLIGHT_NETS="$$(cat $(TRIAL_TOP_DIR)/trial_nets.txt)" \
	  $(MAKE) --no-print-directory picture-spare-trial-cells TRIAL_PICTURE_DIR=$(TRIAL_TOP_DIR) TRIAL_PICTURE=edi_top \
	  TRIAL_PICTURE_LEFS=$(TOP_TILE_VIEWS)/edi_tile.lef

picture-spare-trial-cells:
	$(call run_picture,$(TRIAL_PICTURE_DIR)/6_final.def,$(TRIAL_PICTURE_LEFS),M1 M2 M3 M4,1400,$(TRIAL_PICTURE_DIR)/$(TRIAL_PICTURE)_trial.png)
