# RELEASE 1.2 ECO
# The ECO builds on the routed 1.1 tile. The RTL, model, bench and case
# generator changes stand in a patch that is applied to a copy of the tree,
# whose cases are written again by the patched model. The tile's netlist
# change is copied from the patched RTL's synthesis into the routed 1.1
# database, and the top keeps its 1.1 database with the ECO tile's views.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_CASES = $(ECO_DIR)/cases
ECO_PATCH = eco/release_1_2.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.sv model/*.py tests/*.py))

# PATCHED COPY
$(eval $(call content_stamp,eco-src,$(ECO_PATCH) $(ECO_SOURCES)))
$(ECO_SRC)/patched: $(call stamp,eco-src)
	@rm -rf $(ECO_SRC) $(ECO_CASES)
	@mkdir -p $(ECO_SRC)/tests $(ECO_CASES)
	@cp -r rtl tb model $(ECO_SRC)/
	@cp tests/*.py $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/edi_model.py selftest > $(ECO_DIR)/selftest.log 2>&1 || { cat $(ECO_DIR)/selftest.log; exit 1; }
	@tail -2 $(ECO_DIR)/selftest.log
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	python3 $(ECO_SRC)/tests/write_cases.py --out $(ECO_CASES) >> $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# TILE SYNTHESIS
# The patched RTL is synthesized as the 1.1 RTL was. Its netlist is the
# reference of the equivalence check and the source of the new cone.
ECO_TILE_DIR = $(ECO_DIR)/edi_tile
ECO_TILE_RTL = $(addprefix $(ECO_SRC)/,$(TILE_RTL))
ECO_TILE_SYNTH = $(ECO_TILE_DIR)/synth/edi_tile.v

$(eval $(call content_stamp,eco-synth-tile,$(ECO_PATCH) $(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl $(KIT_SS_LIBS),$(DONT_USE) $(VT)))
$(ECO_TILE_SYNTH): $(call stamp,eco-synth-tile) $(ECO_SRC)/patched | $(SS_LIBS)
	@mkdir -p $(@D)
	$(call synth_env,edi_tile,$(@D),$(TILE_SYNTH_SDC),$(ECO_TILE_RTL),) \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

# TILE ECO STAGES
# The reciprocal registers whose next state changes: bits 10 and 11 stay
# constant, as in 1.1.
ECO_REGISTERS = ^u_weights\.reciprocal\[[0-9]\]\$$_DFF_P_$$
ECO_START = $(TILE_DIR)/6_final.odb
eco_inputs = $(FLOW_COMMON) $(TILE_SETTINGS) $(TILE_FUNC_SDC) flow/edi_tile_eco/eco.tcl flow/edi_tile_eco/$(1).tcl
eco_stage = $(call run_stage,$(ECO_TILE_DIR),flow/edi_tile_eco/$(1).tcl,$(2),$(backend_env) $(3))

$(eval $(call content_stamp,eco-cone,$(ECO_TILE_SYNTH) $(call eco_inputs,1_cone),$(ECO_REGISTERS)))
$(ECO_TILE_DIR)/eco_cone.tcl: $(call stamp,eco-cone)
	$(call eco_stage,1_cone,1_cone,FLOW_NETLIST=$(ECO_TILE_SYNTH) ECO_REGISTERS='$(ECO_REGISTERS)')

$(eval $(call content_stamp,eco-netlist,$(ECO_TILE_DIR)/eco_cone.tcl $(ECO_START) $(call eco_inputs,2_netlist)))
$(addprefix $(ECO_TILE_DIR)/2_netlist,.odb _nets.txt _added.txt) &: $(call stamp,eco-netlist)
	$(call eco_stage,2_netlist,2_netlist,ECO_START=$(ECO_START))

# eco_route from, to: the changed nets routed in a scratch copy with the
# clock nets held, then the clock nets' own wiring taken back.
define eco_route
$(eval $(call content_stamp,eco-route-$(2),$(ECO_TILE_DIR)/$(1).odb $(ECO_TILE_DIR)/$(1)_nets.txt \
  $(call eco_inputs,3_route) flow/edi_tile_eco/3_splice.tcl scripts/def_splice.py))
$(ECO_TILE_DIR)/$(2).odb $(ECO_TILE_DIR)/$(2).spef &: $(call stamp,eco-route-$(2)) | $(FF_LIBS)
	$$(call eco_stage,3_route,$(2)_changes,ECO_ROUTE_FROM=$(1) ECO_ROUTE_TO=$(2))
	$$(call eco_stage,3_splice,$(2),ECO_ROUTE_FROM=$(1) ECO_ROUTE_TO=$(2))
endef

# eco_repair from, to, list of new cells: setup at SS and hold at FF on the
# extracted layout, in new cells only.
define eco_repair
$(eval $(call content_stamp,eco-repair-$(2),$(ECO_TILE_DIR)/$(1).odb $(ECO_TILE_DIR)/$(1).spef $(ECO_TILE_DIR)/$(3) \
  $(call eco_inputs,4_repair)))
$(addprefix $(ECO_TILE_DIR)/$(2),.odb _nets.txt _added.txt) &: $(call stamp,eco-repair-$(2)) | $(FF_LIBS)
	$$(call eco_stage,4_repair,$(2),ECO_REPAIR_FROM=$(1) ECO_REPAIR_TO=$(2) ECO_NEW_CELLS=$(3))
endef

$(eval $(call eco_route,2_netlist,3_route))
$(eval $(call eco_repair,3_route,4_repair,2_netlist_added.txt))
$(eval $(call eco_route,4_repair,4_route))
$(eval $(call eco_repair,4_route,5_repair,4_repair_added.txt))
$(eval $(call eco_route,5_repair,5_route))

# FINISH AND VIEWS
# The 1.1 finish and view scripts, on the ECO's folder.
ECO_TILE_ROUTED = 5_route
ECO_TILE_FINAL = $(addprefix $(ECO_TILE_DIR)/6_final.,odb def v sdc spef gds)
$(eval $(call content_stamp,eco-tile-final,$(ECO_TILE_DIR)/$(ECO_TILE_ROUTED).odb $(call tile_inputs,6_finish) \
  scripts/gds_merge.py scripts/extract_parasitics.tcl,$(VT)))
$(ECO_TILE_FINAL) &: $(call stamp,eco-tile-final)
	$(call run_stage,$(ECO_TILE_DIR),flow/edi_tile/6_finish.tcl,6_finish,$(backend_env) FLOW_ROUTED=$(ECO_TILE_ROUTED) \
	  FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON))

$(foreach corner,$(TILE_CORNERS),$(eval $(call content_stamp,eco-tile-views-$(corner),$(ECO_TILE_DIR)/6_final.odb \
  $(ECO_TILE_DIR)/6_final.spef $(call tile_inputs,7_views))))
$(ECO_TILE_DIR)/edi_tile_%.lib: $(call stamp,eco-tile-views-%) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call run_stage,$(ECO_TILE_DIR),flow/edi_tile/7_views.tcl,7_views_$*,FLOW_SDC=$(TILE_FUNC_SDC) FLOW_VIEW_CORNER=$* \
	  FLOW_LIBS='$(tile_libs_$*)')

$(ECO_TILE_DIR)/edi_tile.lef: $(ECO_TILE_DIR)/edi_tile_ss.lib
	@test -f $@

ECO_TILE_VIEWS = $(ECO_TILE_DIR)/edi_tile.lef $(foreach corner,$(TILE_CORNERS),$(ECO_TILE_DIR)/edi_tile_$(corner).lib)

.PHONY: eco-tile
eco-tile: $(ECO_TILE_FINAL) $(ECO_TILE_VIEWS)

# TOP
# The 1.1 top database stands as it is. Its GDS is merged again with the
# ECO tile's, and it is timed with the ECO tile's views, opened at the pins
# as for the 1.1 top.
ECO_TOP_DIR = $(ECO_DIR)/edi_top
ECO_TOP_TILE_VIEWS = $(ECO_TOP_DIR)/tile_views
ECO_TOP_COPIES = $(addprefix $(ECO_TOP_DIR)/6_final.,odb def v sdc spef)

$(ECO_TOP_COPIES): $(ECO_TOP_DIR)/6_final.%: $(TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_TILE_VIEWS)/edi_tile.lef: $(ECO_TILE_DIR)/edi_tile.lef $(ECO_TILE_DIR)/6_final.gds scripts/open_tile_pins.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) scripts/open_tile_pins.py $< $@ --gds $(ECO_TILE_DIR)/6_final.gds --tech $(LAYER_MAP) --cell edi_tile

$(foreach corner,$(TOP_CORNERS),$(eval $(ECO_TOP_TILE_VIEWS)/edi_tile_$(corner).lib: $(ECO_TILE_DIR)/edi_tile_$(corner).lib ; \
  @mkdir -p $$(@D) && cp $$< $$@))

ECO_TOP_VIEWS = $(ECO_TOP_TILE_VIEWS)/edi_tile.lef $(foreach corner,$(TOP_CORNERS),$(ECO_TOP_TILE_VIEWS)/edi_tile_$(corner).lib)

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.def $(ECO_TILE_DIR)/6_final.gds $(ECO_TOP_TILE_VIEWS)/edi_tile.lef $(GDS_MERGE)
	$(GDS_PYTHON) $(GDS_MERGE) --def $< --tech $(LAYER_MAP) \
	  --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO_TOP_TILE_VIEWS)/edi_tile.lef) \
	  --gds $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(abspath $(ECO_TILE_DIR)/6_final.gds) \
	  --top edi_top --out $@ > $(ECO_TOP_DIR)/gds_merge.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds_merge.log; exit 1; }

# The 1.1 top is built against the routed tile's opened views, so make is
# called again with those, as for the hand-off.
.PHONY: eco-top eco-top-files
eco-top:
	@$(MAKE) --no-print-directory eco-top-files TILE_VIEWS=$(TOP_TILE_VIEWS)

eco-top-files: $(ECO_TOP_COPIES) $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_VIEWS)

# SIGN-OFF
.PHONY: signoff-tile-eco signoff-top-eco
signoff-tile-eco: eco-tile
	signoff run -j $(THREADS) signoff/edi_tile_eco.toml --out build/signoff/edi_tile_eco

signoff-top-eco: eco-top
	@test -f build/signoff/edi_tile_eco/report.json || { echo "signoff-top-eco: run the ECO tile's sign-off first"; exit 1; }
	signoff run -j $(THREADS) signoff/edi_top_eco.toml --out build/signoff/edi_top_eco

# TARGET CHECKS
# The 1.1 checks, run again by make on the ECO's folders. The layouts and
# views are built above, and the inner make takes them as they stand (-o).
ECO_CHECK_MAKE = $(MAKE) --no-print-directory ECO_CHECK=1 STAMP_DIR=$(ECO_DIR)/check-stamps TILE_DIR=$(ECO_TILE_DIR) \
  TOP_DIR=$(ECO_TOP_DIR) TILE_VIEWS=$(ECO_TOP_TILE_VIEWS) TOP_TILE_VIEWS=$(ECO_TOP_TILE_VIEWS) \
  VERIFY_DIR=$(ECO_DIR)/verify \
  XCHECK_TILE_RTL='$(ECO_TILE_RTL)' XCHECK_TOP_RTL='$(addprefix $(ECO_SRC)/,$(TOP_RTL))' \
  HANDOFF_DIR=$(ECO_DIR)/handoff SIGNOFF_DIR=build/signoff \
  $(addprefix -o ,$(ECO_TILE_FINAL) $(ECO_TILE_VIEWS) $(ECO_TOP_COPIES) $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_VIEWS))

# The clock arrival at every register of the 1.1 and ECO tiles, at each
# corner: the earliest and latest must stay within 1 ps.
ECO_ARRIVALS_MAX_PS = 1.0
eco_arrivals = CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' CHECK_LIBS='$(tile_libs_$(2))' CHECK_DEF=$(1)/6_final.def \
  CHECK_SPEF=$(1)/6_final.spef CHECK_SDC=$(TILE_FUNC_SDC) CHECK_ARRIVALS=$(3) $(PNR) scripts/clock_arrivals.tcl

eco-tile-arrivals-%: $(ECO_TILE_FINAL) $(TILE_FINAL) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@mkdir -p $(ECO_TILE_DIR)/checks
	@{ $(call eco_arrivals,$(TILE_DIR),$*,$(ECO_TILE_DIR)/checks/arrivals_1.1_$*.tsv) && \
	  $(call eco_arrivals,$(ECO_TILE_DIR),$*,$(ECO_TILE_DIR)/checks/arrivals_$*.tsv) && \
	  python3 scripts/compare_arrivals.py $(ECO_TILE_DIR)/checks/arrivals_1.1_$*.tsv $(ECO_TILE_DIR)/checks/arrivals_$*.tsv \
	    --corner $* --max-ps $(ECO_ARRIVALS_MAX_PS); } > $(ECO_TILE_DIR)/checks/clock_arrivals_$*.log 2>&1; \
	  echo $$? > $(ECO_TILE_DIR)/checks/clock_arrivals_$*.status; \
	  grep -E '^(PASS|FAIL)' $(ECO_TILE_DIR)/checks/clock_arrivals_$*.log || echo "FAIL clock_arrivals: no result in $(ECO_TILE_DIR)/checks/clock_arrivals_$*.log"

# Each port arc of the ECO tile's Liberty against 1.1's, for the hand-off
# notes. It fails only when the two models do not hold the same arcs.
# The ECO tile's pin order file must equal 1.1's.
eco-tile-pin-order: $(ECO_TILE_FINAL) $(TILE_PINS)
	@mkdir -p $(ECO_TILE_DIR)/checks
	@( python3 scripts/pin_order.py --partners $(ECO_TILE_DIR)/6_final.def $(ECO_TILE_DIR)/edi_tile_pins.csv && \
	  if cmp $(TILE_PINS) $(ECO_TILE_DIR)/edi_tile_pins.csv; then echo "PASS pin_order: the ECO tile's pin order equals 1.1's"; \
	  else echo "FAIL pin_order: the ECO tile's pin order differs from 1.1's"; exit 1; fi ) \
	  > $(ECO_TILE_DIR)/checks/pin_order.log 2>&1; echo $$? > $(ECO_TILE_DIR)/checks/pin_order.status; \
	  grep -E '^(PASS|FAIL)' $(ECO_TILE_DIR)/checks/pin_order.log || echo "FAIL pin_order: no result"

# The clock nets keep their pins and wiring through the ECO, entry for entry.
eco-tile-clock-wiring: $(ECO_TILE_FINAL) $(TILE_FINAL)
	@mkdir -p $(ECO_TILE_DIR)/checks
	@python3 scripts/compare_clock_nets.py $(TILE_DIR)/6_final.def $(ECO_TILE_DIR)/6_final.def \
	  > $(ECO_TILE_DIR)/checks/clock_wiring.log 2>&1; echo $$? > $(ECO_TILE_DIR)/checks/clock_wiring.status; \
	  grep -E '^(PASS|FAIL)' $(ECO_TILE_DIR)/checks/clock_wiring.log || echo "FAIL clock_wiring: no result"

eco-tile-liberty-%: $(ECO_TILE_DIR)/edi_tile_%.lib $(TILE_DIR)/edi_tile_%.lib
	@mkdir -p $(ECO_TILE_DIR)/checks
	@python3 scripts/liberty_delta.py $(TILE_DIR)/edi_tile_$*.lib $(ECO_TILE_DIR)/edi_tile_$*.lib --corner $* \
	  --out $(ECO_TILE_DIR)/checks/liberty_delta_$*.tsv > $(ECO_TILE_DIR)/checks/liberty_delta_$*.log 2>&1; \
	  echo $$? > $(ECO_TILE_DIR)/checks/liberty_delta_$*.status; \
	  grep -E '^(PASS|FAIL)' $(ECO_TILE_DIR)/checks/liberty_delta_$*.log || echo "FAIL liberty_delta: no result"

.PHONY: eco-tile-pin-order eco-tile-clock-wiring eco-top-unchanged check-tile-eco scan-tile-eco reset-xcheck-eco check-top-eco scan-top-eco handoff-eco check-handoff-eco
check-tile-eco: eco-tile eco-tile-pin-order eco-tile-clock-wiring $(addprefix eco-tile-arrivals-,$(TILE_CORNERS)) $(addprefix eco-tile-liberty-,$(TILE_CORNERS))
	@$(ECO_CHECK_MAKE) check-tile; status=$$?; \
	  cd $(ECO_TILE_DIR)/checks && awk 'FNR == 1 { total++; if ($$1 != 0) { failed++; print "failed: " FILENAME } } \
	  END { printf "ECO checks: %d passed, %d failed\n", total - failed, failed; exit failed != 0 }' \
	  pin_order.status clock_wiring.status $(foreach corner,$(TILE_CORNERS),clock_arrivals_$(corner).status liberty_delta_$(corner).status) && exit $$status

scan-tile-eco: eco-tile
	@$(ECO_CHECK_MAKE) scan-tile

reset-xcheck-eco: eco-src
	@$(ECO_CHECK_MAKE) reset-xcheck

# The ECO top's database must be 1.1's byte for byte, since no fix was made.
eco-top-unchanged: eco-top
	@mkdir -p $(ECO_TOP_DIR)/checks
	@( failed=0; for kind in def v spef; do \
	    if cmp -s $(TOP_DIR)/6_final.$$kind $(ECO_TOP_DIR)/6_final.$$kind; then echo "same 6_final.$$kind"; \
	    else echo "differs 6_final.$$kind"; failed=1; fi; done; \
	  if [ $$failed = 0 ]; then echo "PASS top_unchanged: DEF, netlist and SPEF equal 1.1's"; \
	  else echo "FAIL top_unchanged: the ECO top differs from 1.1"; fi; exit $$failed ) \
	  > $(ECO_TOP_DIR)/checks/top_unchanged.log 2>&1; echo $$? > $(ECO_TOP_DIR)/checks/top_unchanged.status; \
	  grep -E '^(PASS|FAIL)' $(ECO_TOP_DIR)/checks/top_unchanged.log

check-top-eco: eco-tile eco-top eco-top-unchanged
	@$(ECO_CHECK_MAKE) check-top; status=$$?; exit $$(( status | $$(cat $(ECO_TOP_DIR)/checks/top_unchanged.status) ))

scan-top-eco: eco-top
	@$(ECO_CHECK_MAKE) scan-top

handoff-eco: eco-tile eco-top
	@$(ECO_CHECK_MAKE) handoff-views

check-handoff-eco: handoff-eco
	@$(ECO_CHECK_MAKE) handoff-checks

# FUNCTION CHECKS
# The patched benches on the patched RTL, as CI runs the 1.1 ones.
.PHONY: function-tile-eco function-top-eco
function-tile-eco: eco-src
	signoff run -j $(CI_JOBS) signoff/edi_tile_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-tile-eco

function-top-eco: eco-src
	signoff run -j $(CI_JOBS) signoff/edi_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-top-eco

# PICTURES
# The routed ECO tile, and its new cells highlighted on the placement.
.PHONY: picture-tile-eco
picture-tile-eco: $(ECO_TILE_FINAL)
	$(call run_picture,$(ECO_TILE_DIR)/6_final.def,,M1 M2 M3 M4 M5 M6,800,$(ECO_TILE_DIR)/edi_tile_eco_final.png)
	@PICTURE_DEF=$(ECO_TILE_DIR)/6_final.def PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS)' PICTURE_WIDTH=800 \
	  PICTURE_CELLS=$(ECO_TILE_DIR)/5_repair_added.txt PICTURE_PNG=$(ECO_TILE_DIR)/edi_tile_eco_cells.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/eco_picture.tcl \
	  > $(ECO_TILE_DIR)/edi_tile_eco_cells.log 2>&1 || { tail -20 $(ECO_TILE_DIR)/edi_tile_eco_cells.log; exit 1; }
	@echo "picture $(ECO_TILE_DIR)/edi_tile_eco_cells.png"
