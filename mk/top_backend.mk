# TOP BACK END
# The top from its placed database to the routed, filled and merged layout,
# its sign-off and its own target checks. It uses the top variables and
# run_stage of the Makefile, so it is included after them. The tiles are
# timed by the routed tile's models, and hold is repaired at FF beside setup
# at SS from the clock tree on.
TOP_CORNERS = ss tt ff
TOP_TILE_VIEWS ?= build/edi_top/tile_views
top_tile_lib = $(TOP_TILE_VIEWS)/edi_tile_$(1).lib
top_libs_ss = $(SS_LIBS) $(call top_tile_lib,ss)
top_libs_tt = $(TT_LIBS) $(call top_tile_lib,tt)
top_libs_ff = $(FF_LIBS) $(call top_tile_lib,ff)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_MERGE = scripts/gds_merge.py

top_backend_env = FLOW_SDC=$(TOP_FUNC_SDC) FLOW_FAST_LIBS='$(top_libs_ff)'
top_backend_inputs = $(call top_inputs,$(1)) $(call top_tile_lib,ss) $(call top_tile_lib,ff)

# top_backend_stage script, extra environment
top_backend_stage = $(call run_stage,$(TOP_DIR),flow/edi_top/$(1).tcl,$(1),$(top_backend_env) $(2), \
                    $(TILE_VIEWS)/edi_tile.lef,$(call top_tile_lib,ss))

# TILE VIEWS OF THE TOP
# The tile's abstract blocks M4 and M5 over its own pins, so every wire that
# reaches a pin shorts with the blockage. The top takes a copy of the routed
# tile's views whose blockage is opened around each signal pin, from the
# floorplan on (make TILE_VIEWS=$(TOP_TILE_VIEWS)). The merged GDS keeps the
# tile's own metal for DRC.
$(TOP_TILE_VIEWS)/edi_tile.lef: $(TILE_DIR)/edi_tile.lef $(TILE_DIR)/6_final.gds scripts/open_tile_pins.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) scripts/open_tile_pins.py $< $@ --gds $(TILE_DIR)/6_final.gds --tech $(LAYER_MAP) --cell edi_tile

$(foreach corner,$(TOP_CORNERS),$(eval $(TOP_TILE_VIEWS)/edi_tile_$(corner).lib: $(TILE_DIR)/edi_tile_$(corner).lib ; \
  @mkdir -p $$(@D) && cp $$< $$@))

.PHONY: tile-views-top
tile-views-top: $(TOP_TILE_VIEWS)/edi_tile.lef $(foreach corner,$(TOP_CORNERS),$(call top_tile_lib,$(corner)))

# CLOCK TREE AND ROUTING
$(eval $(call content_stamp,top-cts,$(TOP_DIR)/2_place.odb $(call top_backend_inputs,4_cts)))
$(TOP_DIR)/3_cts.odb: $(call stamp,top-cts) | $(FF_LIBS)
	$(call top_backend_stage,4_cts)

$(eval $(call content_stamp,top-global-route,$(TOP_DIR)/3_cts.odb $(call top_backend_inputs,5_1_global_route)))
$(TOP_DIR)/5_1_global_route.odb: $(call stamp,top-global-route) | $(FF_LIBS)
	$(call top_backend_stage,5_1_global_route)

$(eval $(call content_stamp,top-route,$(TOP_DIR)/5_1_global_route.odb $(call top_backend_inputs,5_2_detail_route)))
$(TOP_DIR)/5_route.odb: $(call stamp,top-route) | $(FF_LIBS)
	$(call top_backend_stage,5_2_detail_route)

# CLOCK BALANCE
# Flat timing of the routed top gives the window of the tile flops at each
# corner, and the top's register tree is then sized into it on the routed
# layout. The window check itself fails at this point, so only the window
# file counts.
TOP_WINDOW_CORNERS = ss:slow tt:typical ff:fast
top_window = $(TOP_DIR)/clock_window_$(1).txt
top_window_env = $(top_check_env) $(flat_env) CHECK_NETLIST=$(TOP_DIR)/5_route.v CHECK_SPEF=$(TOP_DIR)/5_route.spef

$(foreach corner,$(TOP_CORNERS),$(eval $(call content_stamp,top-window-$(corner),$(TOP_DIR)/5_route.odb \
  $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef scripts/top_clock.tcl scripts/flat_design.tcl $(TOP_FUNC_SDC) \
  $(call top_tile_lib,$(corner)))))
$(TOP_DIR)/clock_window_%.txt: $(call stamp,top-window-%) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@rm -f $@
	@echo "window $@"
	@$(top_window_env) CHECK_CORNER=$* CHECK_LIBS='$(top_libs_$*)' CHECK_WINDOW=$@ \
	  $(PNR) scripts/top_clock.tcl > $(TOP_DIR)/clock_window_$*.log 2>&1; \
	  grep -q '^tile_flops $* ' $@ 2>/dev/null || { tail -20 $(TOP_DIR)/clock_window_$*.log; exit 1; }

$(eval $(call content_stamp,top-clock-balance,$(TOP_DIR)/5_route.odb $(call top_backend_inputs,5_3_clock_balance) \
  $(call top_tile_lib,tt) $(foreach corner,$(TOP_CORNERS),$(call top_window,$(corner)))))
$(TOP_DIR)/5_3_clock_balance.odb: $(call stamp,top-clock-balance) | $(TT_LIBS) $(FF_LIBS)
	$(call top_backend_stage,5_3_clock_balance,FLOW_TYPICAL_LIBS='$(top_libs_tt)' \
	  FLOW_CLOCK_WINDOWS='$(foreach pair,$(TOP_WINDOW_CORNERS),$(word 2,$(subst :, ,$(pair))) $(call top_window,$(word 1,$(subst :, ,$(pair)))))')

.PHONY: clock-balance-top
clock-balance-top: $(TOP_DIR)/5_3_clock_balance.odb

# FINISH
# Fill, final DEF, netlist, SDC, parasitics and the GDS merged with the
# tile's own.
TOP_ROUTED = 5_3_clock_balance
TOP_FINAL = $(addprefix $(TOP_DIR)/6_final.,odb def v sdc spef gds)
$(eval $(call content_stamp,top-final,$(TOP_DIR)/$(TOP_ROUTED).odb $(call top_backend_inputs,6_finish) \
  $(GDS_MERGE) $(TILE_DIR)/6_final.gds,$(VT)))
$(TOP_FINAL) &: $(call stamp,top-final)
	$(call top_backend_stage,6_finish,FLOW_ROUTED=$(TOP_ROUTED) FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON) \
	  FLOW_GDS_MERGE=$(GDS_MERGE) FLOW_TILE_GDS=$(TILE_DIR)/6_final.gds)

# The port order of the routed top, for the chip's floorplan.
TOP_PINS = $(TOP_DIR)/edi_top_pins.csv
$(TOP_PINS): $(TOP_DIR)/6_final.def scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

.PHONY: cts-top route-top final-top
cts-top: $(TOP_DIR)/3_cts.odb
route-top: $(TOP_DIR)/5_route.odb
final-top: $(TOP_FINAL) $(TOP_PINS)

# SIGN-OFF
# The levels check reads the tile's own run, so that run must be there.
.PHONY: signoff-top
signoff-top: $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds tile-views-top
	@test -f build/signoff/edi_tile/report.json || { echo "signoff-top: run the tile's sign-off first"; exit 1; }
	signoff run -j $(THREADS) signoff/edi_top.toml -D tile_views=$(TOP_TILE_VIEWS) $(SIGNOFF_FLAGS) --out build/signoff/edi_top

# TARGET CHECKS
# Insertion delay and skew over the block at SS, TT and FF, flat timing
# against the top timed on the tile models at SS and FF, and the SLVT share
# of the top's own cells. Every check runs, and the target fails if any of
# them did.
TOP_CHECK_DIR = $(TOP_DIR)/checks
top_check_env = CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(TILE_VIEWS)/edi_tile.lef' CHECK_DEF=$(TOP_DIR)/6_final.def \
                CHECK_NETLIST=$(TOP_DIR)/6_final.v CHECK_SPEF=$(TOP_DIR)/6_final.spef CHECK_SDC=$(TOP_FUNC_SDC) \
                CHECK_DIR=$(TOP_CHECK_DIR)
flat_env = CHECK_TILE_NETLIST=$(TILE_DIR)/6_final.v CHECK_TILE_SPEF=$(TILE_DIR)/6_final.spef

TOP_FLAT_CORNERS = ss ff
TOP_CHECKS = $(foreach corner,$(TOP_CORNERS),clock_$(corner)) $(foreach corner,$(TOP_FLAT_CORNERS),flat_$(corner)) slvt_share \
             tile_abstract $(foreach corner,$(TOP_FLAT_CORNERS),boundary_$(corner)) hops_ff hold_buffers layers

# top_check name, command: the command's PASS and FAIL lines go to the
# screen, and its exit status to NAME.status for the summary.
define top_check
	@mkdir -p $(TOP_CHECK_DIR)
	@{ $(2); } > $(TOP_CHECK_DIR)/$(1).log 2>&1; echo $$? > $(TOP_CHECK_DIR)/$(1).status; \
	  grep -E '^(PASS|FAIL)' $(TOP_CHECK_DIR)/$(1).log || echo "FAIL $(1): no result in $(TOP_CHECK_DIR)/$(1).log"
endef

top-check-clock_%: $(TOP_FINAL) $(TOP_TILE_VIEWS)/edi_tile_%.lib | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call top_check,clock_$*,$(top_check_env) $(flat_env) CHECK_CORNER=$* CHECK_LIBS='$(top_libs_$*)' \
	  $(PNR) scripts/top_clock.tcl)

# The top is timed on the models first, then flat against them.
top-check-flat_%: $(TOP_FINAL) $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef | $(SS_LIBS) $(FF_LIBS)
	$(call top_check,flat_$*,$(top_check_env) $(flat_env) CHECK_CORNER=$* CHECK_LIBS='$(top_libs_$*)' CHECK_VIEW=model \
	  $(PNR) scripts/flat_timing.tcl && $(top_check_env) $(flat_env) CHECK_CORNER=$* CHECK_LIBS='$(top_libs_$*)' \
	  CHECK_VIEW=flat $(PNR) scripts/flat_timing.tcl)

# The 20 worst paths between registers that cross a tile's edge, setup at
# SS and hold at FF, in flat timing.
top-check-boundary_%: $(TOP_FINAL) $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef | $(SS_LIBS) $(FF_LIBS)
	$(call top_check,boundary_$*,$(top_check_env) $(flat_env) CHECK_CORNER=$* CHECK_LIBS='$(top_libs_$*)' CHECK_COUNT=20 \
	  $(PNR) scripts/boundary_paths.tcl)

# Every data input of every tile, flat at FF: its hold, and the delay that
# it sees outside against the tile SDC's 10 ps minimum. The unread inputs
# are those that the tile's sign-off allows.
TILE_MIN_INPUT_PS = 10
TILE_UNREAD_INPUTS = $(foreach bit,56 57 58 59 60 61 62 63,res_in_data[$(bit)])
top-check-hops_ff: $(TOP_FINAL) $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef | $(FF_LIBS)
	$(call top_check,hops_ff,$(top_check_env) $(flat_env) CHECK_CORNER=ff CHECK_LIBS='$(top_libs_ff)' \
	  CHECK_MIN_INPUT=$(TILE_MIN_INPUT_PS) CHECK_UNREAD='$(TILE_UNREAD_INPUTS)' $(PNR) scripts/tile_hops.tcl)

# The tile's abstract with opened pins, which the top is routed against,
# still covers all of the tile's metal but the pins.
top-check-tile_abstract: $(TILE_DIR)/6_final.gds $(TOP_TILE_VIEWS)/edi_tile.lef
	$(call top_check,tile_abstract,$(GDS_PYTHON) scripts/check_abstract.py --gds $(TILE_DIR)/6_final.gds \
	  --lef $(TOP_TILE_VIEWS)/edi_tile.lef --tech $(LAYER_MAP) --cell edi_tile)

# The routed wires and the supply grid against the layer plan.
top-check-layers: $(TOP_DIR)/6_final.def
	$(call top_check,layers,$(top_check_env) CHECK_LEVEL=edi_top CHECK_SCOPE=routed $(CHECK))

top-check-slvt_share: $(TOP_DIR)/6_final.def
	$(call top_check,slvt_share,python3 scripts/slvt_share.py $< --block edi_tile --max-percent 32)

.PHONY: check-top
check-top: $(addprefix top-check-,$(TOP_CHECKS))
	@cd $(TOP_CHECK_DIR) && awk 'FNR == 1 { total++; if ($$1 != 0) { failed++; print "failed: " FILENAME } } \
	  END { printf "%d passed, %d failed\n", total - failed, failed; exit failed != 0 }' \
	  $(addsuffix .status,$(TOP_CHECKS))
