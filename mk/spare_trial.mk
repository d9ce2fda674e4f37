# SPARE REWIRING TRIAL
# A metal-only change on the routed tile, made only to measure what a fix
# through a spare costs and to see that such a change keeps every base layer:
# spare hold cells and buffers put into register data inputs at the
# distances that the spare plan uses (flow/edi_tile_trial/1_rewire.tcl). It
# is no release and no part of make signoff. Each case is a spare type, a
# distance in um and, optionally, a pattern for the driver's master;
# candidates keep at least TRIAL_MIN_SLACK ps of setup.
TRIAL_DIR = build/spare_trial/edi_tile
TRIAL_CASES = {hold 4} {hold 8} {hold 12} {hold 17} {buf_small 8} {buf_small 12} {buf_small 17} \
  {hold 12 INVxp33_*} {buf_small 12 INVxp33_*} {buf_small 12 BUFx2_*}
TRIAL_MIN_SLACK = 150
trial_inputs = $(call tile_inputs,6_finish) flow/edi_tile_trial/trial.tcl flow/edi_tile_trial/$(1).tcl

$(eval $(call content_stamp,trial-rewire,$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef \
  $(call trial_inputs,1_rewire),$(TRIAL_CASES) $(TRIAL_MIN_SLACK)))
$(TRIAL_DIR)/5_route.odb: $(call stamp,trial-rewire) | $(FF_LIBS)
	$(call run_stage,$(TRIAL_DIR),flow/edi_tile_trial/1_rewire.tcl,1_rewire,$(backend_env) \
	  TRIAL_START=$(TILE_DIR)/6_final TRIAL_CASES='$(TRIAL_CASES)' TRIAL_MIN_SLACK=$(TRIAL_MIN_SLACK))

# The tile's own finish: the fill is already in place, so it adds none.
TRIAL_FINAL = $(addprefix $(TRIAL_DIR)/6_final.,odb def v sdc spef gds)
$(eval $(call content_stamp,trial-final,$(TRIAL_DIR)/5_route.odb $(call tile_inputs,6_finish) \
  scripts/gds_merge.py scripts/extract_parasitics.tcl,$(VT)))
$(TRIAL_FINAL) &: $(call stamp,trial-final)
	$(call run_stage,$(TRIAL_DIR),flow/edi_tile/6_finish.tcl,6_finish,$(backend_env) FLOW_ROUTED=5_route \
	  FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON))

$(eval $(call content_stamp,trial-timing,$(TRIAL_DIR)/6_final.odb $(TRIAL_DIR)/6_final.spef \
  $(call trial_inputs,2_timing)))
$(TRIAL_DIR)/trial_timing.csv: $(call stamp,trial-timing) | $(FF_LIBS)
	$(call run_stage,$(TRIAL_DIR),flow/edi_tile_trial/2_timing.tcl,2_timing,$(backend_env))
	@cat $@

.PHONY: spare-trial signoff-spare-trial picture-spare-trial
spare-trial: $(TRIAL_FINAL) $(TRIAL_DIR)/trial_timing.csv

signoff-spare-trial: spare-trial
	signoff run -j $(THREADS) signoff/edi_tile_trial.toml -D layout=$(TRIAL_DIR) --out build/signoff/edi_tile_trial

# The spares highlighted, and only the nets that the trial routed again.
picture-spare-trial: $(TRIAL_DIR)/6_final.def
	@PICTURE_HIGHLIGHT='spare_*' PICTURE_HIGHLIGHT_NETS="$$(cat $(TRIAL_DIR)/trial_nets.txt)" \
	  $(MAKE) --no-print-directory picture-spare-trial-cells

.PHONY: picture-spare-trial-cells
picture-spare-trial-cells:
	$(call run_picture,$(TRIAL_DIR)/6_final.def,,M1 M2 M3 M4,1400,$(TRIAL_DIR)/edi_tile_trial.png)
