# TILE BACK END
# Included after the tile section of the Makefile, whose variables and
# run_stage it uses. From the clock tree on, every stage times hold at FF as
# well, so it gets the fast libraries beside the slow ones.
TILE_CORNERS = ss tt ff
tile_libs_ss = $(SS_LIBS)
tile_libs_tt = $(TT_LIBS)
tile_libs_ff = $(FF_LIBS)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

backend_env = FLOW_SDC=$(TILE_FUNC_SDC) FLOW_FAST_LIBS='$(FF_LIBS)'

# backend_stage script, extra environment
backend_stage = $(call run_stage,$(TILE_DIR),flow/edi_tile/$(1).tcl,$(1),$(backend_env) $(2))

# CLOCK TREE AND ROUTING
$(eval $(call content_stamp,tile-cts,$(TILE_DIR)/2_place.odb $(call tile_inputs,4_cts)))
$(TILE_DIR)/3_cts.odb: $(call stamp,tile-cts) | $(FF_LIBS)
	$(call backend_stage,4_cts)

$(eval $(call content_stamp,tile-global-route,$(TILE_DIR)/3_cts.odb $(call tile_inputs,5_1_global_route)))
$(TILE_DIR)/5_1_global_route.odb: $(call stamp,tile-global-route) | $(FF_LIBS)
	$(call backend_stage,5_1_global_route)

$(eval $(call content_stamp,tile-route,$(TILE_DIR)/5_1_global_route.odb $(call tile_inputs,5_2_detail_route)))
$(TILE_DIR)/5_route.odb: $(call stamp,tile-route) | $(FF_LIBS)
	$(call backend_stage,5_2_detail_route)

# FINISH
# Fill, final DEF, netlist, SDC, parasitics and the merged GDS.
TILE_ROUTED = 5_route
TILE_FINAL = $(addprefix $(TILE_DIR)/6_final.,odb def v sdc spef gds)
$(eval $(call content_stamp,tile-final,$(TILE_DIR)/$(TILE_ROUTED).odb $(call tile_inputs,6_finish) \
  scripts/gds_merge.py,$(VT)))
$(TILE_FINAL) &: $(call stamp,tile-final)
	$(call backend_stage,6_finish,FLOW_ROUTED=$(TILE_ROUTED) FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON))

# The pin order of the routed tile, for the top's floorplan.
TILE_PINS = $(TILE_DIR)/edi_tile_pins.csv
$(TILE_PINS): $(TILE_DIR)/6_final.def scripts/pin_order.py
	python3 scripts/pin_order.py --partners $< $@

# VIEWS
# One session a corner, with only that corner's libraries loaded. The LEF
# comes with the SS model.
$(foreach corner,$(TILE_CORNERS),$(eval $(call content_stamp,tile-place-views-$(corner),$(TILE_DIR)/2_place.odb $(call tile_inputs,3_views))))
$(TILE_PLACE_DIR)/edi_tile_%.lib: $(call stamp,tile-place-views-%) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call run_stage,$(TILE_DIR),flow/edi_tile/3_views.tcl,3_views_$*,FLOW_SDC=$(TILE_FUNC_SDC) FLOW_VIEW_CORNER=$* FLOW_LIBS='$(tile_libs_$*)')

$(TILE_PLACE_DIR)/edi_tile.lef: $(TILE_PLACE_DIR)/edi_tile_ss.lib
	@test -f $@

$(foreach corner,$(TILE_CORNERS),$(eval $(call content_stamp,tile-route-views-$(corner),$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(call tile_inputs,7_views))))
$(TILE_DIR)/edi_tile_%.lib: $(call stamp,tile-route-views-%) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call run_stage,$(TILE_DIR),flow/edi_tile/7_views.tcl,7_views_$*,FLOW_SDC=$(TILE_FUNC_SDC) FLOW_VIEW_CORNER=$* FLOW_LIBS='$(tile_libs_$*)')

$(TILE_DIR)/edi_tile.lef: $(TILE_DIR)/edi_tile_ss.lib
	@test -f $@

TILE_PLACE_VIEWS = $(TILE_PLACE_DIR)/edi_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_PLACE_DIR)/edi_tile_$(corner).lib)
TILE_ROUTE_VIEWS = $(TILE_DIR)/edi_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/edi_tile_$(corner).lib)

.PHONY: cts-tile route-tile final-tile views-tile
cts-tile: $(TILE_DIR)/3_cts.odb
route-tile: $(TILE_DIR)/5_route.odb
final-tile: $(TILE_FINAL) $(TILE_PINS)
views-tile: $(TILE_PLACE_VIEWS) $(TILE_ROUTE_VIEWS)

# SIGN-OFF
# One whole run at a time, in its own folder. SIGNOFF_FLAGS=--record writes
# the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-tile
signoff-tile: $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.gds
	signoff run -j $(THREADS) signoff/edi_tile.toml $(SIGNOFF_FLAGS) --out build/signoff/edi_tile

# TARGET CHECKS
# Insertion delay, skew and the port-register window at every corner, the
# models against the routed tile's own timing, the SLVT share and the
# partner pins. Every check runs, and the target fails if any of them did.
TILE_CHECK_DIR = $(TILE_DIR)/checks
tile_check_env = CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' CHECK_DEF=$(TILE_DIR)/6_final.def \
                 CHECK_SPEF=$(TILE_DIR)/6_final.spef CHECK_SDC=$(TILE_FUNC_SDC) CHECK_DIR=$(TILE_CHECK_DIR)

TILE_CHECKS = $(foreach corner,$(TILE_CORNERS),clock_$(corner) model_$(corner)) slvt_share partner_pins abstract hold_buffers \
              layers

# tile_check name, command: the command's PASS and FAIL lines go to the
# screen, and its exit status to NAME.status for the summary.
define tile_check
	@mkdir -p $(TILE_CHECK_DIR)
	@{ $(2); } > $(TILE_CHECK_DIR)/$(1).log 2>&1; echo $$? > $(TILE_CHECK_DIR)/$(1).status; \
	  grep -E '^(PASS|FAIL)' $(TILE_CHECK_DIR)/$(1).log || echo "FAIL $(1): no result in $(TILE_CHECK_DIR)/$(1).log"
endef

tile-check-clock_%: $(TILE_FINAL) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call tile_check,clock_$*,$(tile_check_env) CHECK_CORNER=$* CHECK_LIBS='$(tile_libs_$*)' $(PNR) scripts/check_tile_clock.tcl)

# The routed tile is timed first, then its model against it.
tile-check-model_%: $(TILE_FINAL) $(TILE_DIR)/edi_tile_%.lib | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call tile_check,model_$*,$(tile_check_env) CHECK_CORNER=$* CHECK_LIBS='$(tile_libs_$*)' CHECK_VIEW=flat \
	  $(PNR) scripts/check_tile_model.tcl && $(tile_check_env) CHECK_CORNER=$* CHECK_VIEW=model \
	  CHECK_MODEL=$(TILE_DIR)/edi_tile_$*.lib $(PNR) scripts/check_tile_model.tcl)

tile-check-slvt_share: $(TILE_DIR)/6_final.def
	$(call tile_check,slvt_share,python3 scripts/slvt_share.py $< --max-percent 32)

# Every shape of the layout inside the outline, and all metal under the
# abstract's pins and blockage.
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
tile-check-abstract: $(TILE_DIR)/6_final.gds $(TILE_DIR)/edi_tile.lef
	$(call tile_check,abstract,$(GDS_PYTHON) scripts/check_abstract.py --gds $(TILE_DIR)/6_final.gds \
	  --lef $(TILE_DIR)/edi_tile.lef --tech $(LAYER_MAP) --cell edi_tile)

# The routed wires and the supply grid against the layer plan.
tile-check-layers: $(TILE_DIR)/6_final.def
	$(call tile_check,layers,$(tile_check_env) CHECK_LEVEL=edi_tile CHECK_SCOPE=routed $(CHECK))

tile-check-partner_pins: $(TILE_DIR)/6_final.def
	$(call tile_check,partner_pins,python3 scripts/pin_order.py --partners $< $(TILE_PINS))

.PHONY: check-tile
check-tile: $(addprefix tile-check-,$(TILE_CHECKS))
	@cd $(TILE_CHECK_DIR) && awk 'FNR == 1 { total++; if ($$1 != 0) { failed++; print "failed: " FILENAME } } \
	  END { printf "%d passed, %d failed\n", total - failed, failed; exit failed != 0 }' \
	  $(addsuffix .status,$(TILE_CHECKS))
