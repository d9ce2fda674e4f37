# RELEASE 2.2 ECO
# Plain spans and the new ID, made in metal alone on the routed 2.1 top. The
# RTL, model, case generators and benches of 2.1 stay in the tree as they are,
# so that make still builds 2.1. The changes stand in a patch that is applied
# to a copy of them, whose cases are written again by the patched model.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_CASES = $(ECO_DIR)/cases
ECO_PATCH = eco/release_2_2.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/*.py tests/*/*.sv tests/*/*.f))

# PATCHED COPY
# The benches' file lists name files from the project's root, so the copy's
# lists are written again to name the copy's files.
$(eval $(call content_stamp,eco-src,$(ECO_PATCH) $(ECO_SOURCES)))
$(ECO_SRC)/patched: $(call stamp,eco-src)
	@rm -rf $(ECO_SRC) $(ECO_CASES)
	@mkdir -p $(ECO_SRC)/tests $(ECO_CASES)
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/*.py tests/reset tests/scan tests/credit_latency $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	@for list in $(ECO_SRC)/tests/*/*.f; do sed -i 's#^#$(ECO_SRC)/#' $$list; done
	python3 $(ECO_SRC)/model/edi_model.py selftest > $(ECO_DIR)/selftest.log 2>&1 || { cat $(ECO_DIR)/selftest.log; exit 1; }
	@tail -2 $(ECO_DIR)/selftest.log
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES) > $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	python3 $(ECO_SRC)/tests/write_cases.py --out $(ECO_CASES) >> $(ECO_DIR)/cases.log 2>&1 || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# FUNCTION CHECKS
# The patched benches on the patched RTL, as CI runs the 2.1 ones. The proof
# of the PLAIN register's surviving mutant (plain-gate-proof) stands with the
# equivalence targets in tools/tools.mk.
.PHONY: function-top-eco
function-top-eco: eco-src
	signoff run -j $(CI_JOBS) signoff/edi_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-top-eco

# FOUR-STATE RESET
# The patched top's RTL and reset bench, which reads the new ID.
.PHONY: reset-xcheck-eco
reset-xcheck-eco: VERIFY_DIR = $(ECO_DIR)/verify
reset-xcheck-eco: eco-src
	$(call run_xcheck,edi_top,$(ECO_TOP_RTL),$(ECO_SRC)/tests/reset/edi_top_reset.f)

# PATCHED SYNTHESIS
# The patched RTL, synthesized as the 2.1 top was. Its netlist is the
# reference of the equivalence check; the layout's change is made by hand
# from the plan.
ECO_TOP_DIR = $(ECO_DIR)/edi_top
ECO_TOP_SYNTH = $(ECO_TOP_DIR)/synth/edi_top.v

$(eval $(call content_stamp,eco-synth-top,$(ECO_PATCH) $(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(KIT_SS_LIBS),$(DONT_USE) $(VT)))
$(ECO_TOP_SYNTH): $(call stamp,eco-synth-top) $(ECO_SRC)/patched | $(SS_LIBS)
	@mkdir -p $(@D)
	$(call synth_env,edi_top,$(@D),$(TOP_FUNC_SDC),$(ECO_TOP_RTL),edi_tile) \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

# START
# The routed 2.1 top, built against the routed tile's opened views, must be
# the released database before any ECO stage runs.
ECO_START = $(TOP_DIR)/6_final
ECO_START_SUM = eco/release_2_1_top.sha256

# Reached without the routed tile views, the start's rule would build the 2.1
# top again against the placed views, so the ECO's files are made only
# through the targets below that call make with those views.
ifeq ($(TILE_VIEWS),$(TOP_TILE_VIEWS))
ECO_START_FILES = $(ECO_START).odb $(ECO_START).spef
else
ECO_START_FILES = eco-wrong-views
endif

.PHONY: eco-wrong-views
eco-wrong-views:
	@echo "eco: the ECO's files are built with TILE_VIEWS=$(TOP_TILE_VIEWS); use make eco-top and the other ECO targets"
	@exit 1

$(ECO_TOP_DIR)/start.sha256: $(ECO_START_FILES) $(ECO_START_SUM)
	@mkdir -p $(@D)
	@sha256sum $(ECO_START).odb | cut -d' ' -f1 > $@.part
	@if cmp -s $@.part $(ECO_START_SUM); then mv $@.part $@; echo "eco start: $(ECO_START).odb is release 2.1's"; \
	  else echo "eco start: $(ECO_START).odb is not release 2.1's ($$(cat $@.part))"; rm -f $@.part; exit 1; fi

# ECO STAGES
eco_inputs = $(FLOW_COMMON) $(TOP_SETTINGS) flow/edi_top_eco/settings.tcl $(TOP_FUNC_SDC) \
             $(TOP_TILE_VIEWS)/edi_tile.lef $(call top_tile_lib,ss) $(call top_tile_lib,ff) flow/edi_top_eco/$(1).tcl
eco_stage = $(call run_stage,$(ECO_TOP_DIR),flow/edi_top_eco/$(1).tcl,$(1),$(top_backend_env) $(2), \
            $(TOP_TILE_VIEWS)/edi_tile.lef,$(call top_tile_lib,ss))

$(eval $(call content_stamp,eco-netlist,$(ECO_TOP_DIR)/start.sha256 $(call eco_inputs,1_netlist)))
$(addprefix $(ECO_TOP_DIR)/1_netlist,.odb .def _nets.txt _spares.csv) &: $(call stamp,eco-netlist) | $(FF_LIBS)
	$(call eco_stage,1_netlist,ECO_START=$(ECO_START))

# The router's result depends on its thread count, which is therefore fixed.
ECO_ROUTE_THREADS = 4
$(eval $(call content_stamp,eco-route,$(ECO_TOP_DIR)/1_netlist.def $(ECO_TOP_DIR)/1_netlist_nets.txt \
  $(call eco_inputs,2_route),$(ECO_ROUTE_THREADS)))
$(ECO_TOP_DIR)/2_route_changes.def: THREADS = $(ECO_ROUTE_THREADS)
$(ECO_TOP_DIR)/2_route_changes.def: $(call stamp,eco-route) | $(FF_LIBS)
	$(call eco_stage,2_route)

$(eval $(call content_stamp,eco-splice,$(ECO_TOP_DIR)/2_route_changes.def scripts/def_splice.py $(call eco_inputs,2_splice)))
$(ECO_TOP_DIR)/2_route.odb: $(call stamp,eco-splice) | $(FF_LIBS)
	$(call eco_stage,2_splice)

# FINISH
# The 2.1 finish stage on the ECO's folder: the fill is already in place, so
# it adds none, and it writes the final views and the GDS merged with the
# routed 2.1 tile.
ECO_TOP_FINAL = $(addprefix $(ECO_TOP_DIR)/6_final.,odb def v sdc spef gds)
$(eval $(call content_stamp,eco-final,$(ECO_TOP_DIR)/2_route.odb $(call top_backend_inputs,6_finish) \
  $(GDS_MERGE) $(TILE_DIR)/6_final.gds,$(VT)))
$(ECO_TOP_FINAL) &: $(call stamp,eco-final)
	$(call run_stage,$(ECO_TOP_DIR),flow/edi_top/6_finish.tcl,6_finish,$(top_backend_env) FLOW_ROUTED=2_route \
	  FLOW_VT='$(VT)' FLOW_PYTHON=$(GDS_PYTHON) FLOW_GDS_MERGE=$(GDS_MERGE) FLOW_TILE_GDS=$(TILE_DIR)/6_final.gds, \
	  $(TOP_TILE_VIEWS)/edi_tile.lef,$(call top_tile_lib,ss))

# The routed top was built against the tile views with opened pins, so make
# is called again with those, as for the hand-off. With the placed views
# every 2.1 top stage would run again.
.PHONY: eco-top eco-top-files
eco-top:
	@$(MAKE) --no-print-directory eco-top-files TILE_VIEWS=$(TOP_TILE_VIEWS)

eco-top-files: $(ECO_TOP_FINAL) $(ECO_TOP_SYNTH) eco-window-files

# TOUCHED PATHS
# Setup at SS and hold at FF through every changed net, in each mode, on the
# ECO top and on the 2.1 top for comparison.
ECO_EXTRA_ENDPOINTS = u_cfg.rdata_low[0]$$_SDFFE_PP0P_/D u_credit_return.credit_south$$_SDFF_PP0_/D
eco_timing = $(call run_stage,$(ECO_TOP_DIR),flow/edi_top_eco/3_timing.tcl,3_timing_$(1)_$(2),$(top_backend_env) \
             ECO_LAYOUT=$(3)/6_final ECO_SDC=constraints/edi_top_$(2).sdc ECO_NETS=$(ECO_TOP_DIR)/1_netlist_nets.txt \
             ECO_EXTRA_ENDPOINTS='$(ECO_EXTRA_ENDPOINTS)' ECO_OUT=$(ECO_TOP_DIR)/paths_$(1)_$(2).csv, \
             $(TOP_TILE_VIEWS)/edi_tile.lef,$(call top_tile_lib,ss))

$(ECO_TOP_DIR)/paths_%.csv: $(ECO_TOP_FINAL) $(ECO_START_FILES) flow/edi_top_eco/3_timing.tcl | $(FF_LIBS)
	$(call eco_timing,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(if $(filter eco_%,$*),$(ECO_TOP_DIR),$(TOP_DIR)))

.PHONY: eco-timing eco-timing-files
eco-timing:
	@$(MAKE) --no-print-directory eco-timing-files TILE_VIEWS=$(TOP_TILE_VIEWS)

eco-timing-files: $(foreach layout,eco base,$(foreach mode,func shift,$(ECO_TOP_DIR)/paths_$(layout)_$(mode).csv))
	@for mode in func shift; do echo "mode $$mode: endpoint, setup at SS and hold at FF in 2.1, then in the ECO top (ps)"; \
	  for layout in base eco; do tail -n +2 $(ECO_TOP_DIR)/paths_$${layout}_$$mode.csv | sort > $(ECO_TOP_DIR)/paths_$$layout.sorted; done; \
	  join -t, -a2 -e - -o 0,1.2,1.3,2.2,2.3 $(ECO_TOP_DIR)/paths_base.sorted $(ECO_TOP_DIR)/paths_eco.sorted; done

# CLOCK WINDOW GATE
# New wire beside a clock net moves its sinks through coupling, and metal
# alone cannot rebalance the tree. The top registers must stay inside the
# tile flop window at every corner on the ECO's own extraction, and neither
# margin nor any top register's own arrival may move by more than
# ECO_WINDOW_LIMIT_PS from 2.1's.
ECO_WINDOW_LIMIT_PS = 1.0
eco_window_env = CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(TOP_TILE_VIEWS)/edi_tile.lef' CHECK_DEF=$(1)/6_final.def \
                 CHECK_NETLIST=$(1)/6_final.v CHECK_SPEF=$(1)/6_final.spef CHECK_SDC=$(TOP_FUNC_SDC) $(flat_env)

$(ECO_TOP_DIR)/window_%.txt: $(ECO_TOP_FINAL) $(ECO_START_FILES) scripts/top_clock.tcl scripts/flat_design.tcl \
  $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@echo "window $@"
	@$(call eco_window_env,$(if $(filter eco_%,$*),$(ECO_TOP_DIR),$(TOP_DIR))) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  CHECK_LIBS='$(top_libs_$(lastword $(subst _, ,$*)))' CHECK_WINDOW=$@.part \
	  CHECK_ARRIVALS=$(ECO_TOP_DIR)/arrivals_$*.tsv $(PNR) scripts/top_clock.tcl \
	  > $(ECO_TOP_DIR)/window_$*.log 2>&1; grep -E '^(PASS|FAIL) top_in_tile_window' $(ECO_TOP_DIR)/window_$*.log; \
	  test -s $@.part && mv $@.part $@

eco-window-%: $(ECO_TOP_DIR)/window_base_%.txt $(ECO_TOP_DIR)/window_eco_%.txt scripts/window_margins.py
	@grep -q '^PASS top_in_tile_window' $(ECO_TOP_DIR)/window_eco_$*.log || { echo "FAIL window $*: see $(ECO_TOP_DIR)/window_eco_$*.log"; exit 1; }
	@python3 scripts/window_margins.py --before $(ECO_TOP_DIR)/window_base_$*.txt --after $(ECO_TOP_DIR)/window_eco_$*.txt \
	  --arrivals-before $(ECO_TOP_DIR)/arrivals_base_$*.tsv --arrivals-after $(ECO_TOP_DIR)/arrivals_eco_$*.tsv \
	  --corner $* --limit-ps $(ECO_WINDOW_LIMIT_PS)

.PRECIOUS: $(ECO_TOP_DIR)/window_%.txt $(ECO_TOP_DIR)/paths_%.csv

.PHONY: eco-window eco-window-files
eco-window:
	@$(MAKE) --no-print-directory eco-window-files TILE_VIEWS=$(TOP_TILE_VIEWS)

eco-window-files: $(addprefix eco-window-,$(TOP_CORNERS))

# SPARE CHECK
# The 2.1 spare check on the ECO top, with the used spares' pins judged
# against the netlist stage's record and every other spare as in 2.1.
.PHONY: check-spares-top-eco check-spares-top-eco-files
check-spares-top-eco:
	@$(MAKE) --no-print-directory check-spares-top-eco-files TILE_VIEWS=$(TOP_TILE_VIEWS)

check-spares-top-eco-files: private CHECK = CHECK_USED=$(ECO_TOP_DIR)/1_netlist_spares.csv \
  $(call spare_check,$(TOP_DIR)/spares.csv,routed)
check-spares-top-eco-files: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/1_netlist_spares.csv $(TOP_DIR)/spares.csv
	$(call run_check,edi_top,$(ECO_TOP_DIR)/6_final.def,$(TOP_TILE_VIEWS)/edi_tile.lef,$(ECO_TOP_DIR)/check_spares.log)

# CREDIT LATENCY
# The patched credit latency bench, whose odd spans are plain, on the
# patched RTL.
.PHONY: credit-latency-eco
credit-latency-eco: eco-src
	@$(MAKE) --no-print-directory credit-latency CREDIT_LATENCY_DIR=$(ECO_DIR)/credit_latency \
	  CREDIT_LATENCY_RTL='$(ECO_TOP_RTL)' CREDIT_LATENCY_LIST=$(ECO_SRC)/tests/credit_latency/edi_credit_latency.f

# SIGN-OFF
# The top's run reads the 2.1 tile's own sign-off report, as signoff-top does.
.PHONY: signoff-top-eco
signoff-top-eco: eco-top eco-src
	@test -f build/signoff/edi_tile/report.json || { echo "signoff-top-eco: run the tile's sign-off first"; exit 1; }
	signoff run -j $(THREADS) signoff/edi_top_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/edi_top_eco

# 2.1 TARGET CHECKS ON THE ECO TOP
# The 2.1 top's checks, scan shift and hand-off, run again by make on the
# ECO's folder against the 2.1 tile. The ECO top's views are built above,
# and the inner make takes them as they stand (-o), so that no 2.1 top stage
# runs for the ECO's folder.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory TOP_DIR=$(ECO_TOP_DIR) TILE_VIEWS=$(TOP_TILE_VIEWS) \
  VERIFY_DIR=$(ECO_DIR)/verify HANDOFF_DIR=$(ECO_DIR)/handoff TOP_SPARE_MAP_USED=$(ECO_TOP_DIR)/1_netlist_spares.csv \
  $(addprefix -o ,$(ECO_TOP_FINAL))

.PHONY: check-top-eco scan-top-eco handoff-eco check-handoff-eco
check-top-eco: eco-top
	@$(ECO_CHECK_MAKE) check-top

scan-top-eco: eco-top
	@$(ECO_CHECK_MAKE) scan-top

handoff-eco: eco-top
	@$(ECO_CHECK_MAKE) handoff-views

check-handoff-eco: handoff-eco
	@$(ECO_CHECK_MAKE) handoff-checks

# Every part of the ECO's sign-off runs, and the target fails if any did.
ECO_SIGNOFF_PARTS = eco-top signoff-top-eco plain-gate-proof reset-xcheck-eco credit-latency-eco check-top-eco check-spares-top-eco scan-top-eco \
                    eco-timing handoff-eco check-handoff-eco

.PHONY: signoff-eco
signoff-eco:
	@failed=""; \
	for part in $(ECO_SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURES
# The north strip around the change, with the used spares highlighted and
# only the changed nets drawn, and the whole ECO top as for 2.1.
ECO_PICTURE_AREA = 110 330 200 356.4
.PHONY: picture-top-eco picture-top-eco-files
picture-top-eco:
	@$(MAKE) --no-print-directory picture-top-eco-files TILE_VIEWS=$(TOP_TILE_VIEWS)

picture-top-eco-files: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/1_netlist_spares.csv $(ECO_TOP_DIR)/1_netlist_nets.txt
	@PICTURE_HIGHLIGHT="$$(tail -n +2 $(ECO_TOP_DIR)/1_netlist_spares.csv | cut -d, -f1 | sort -u)" \
	  PICTURE_HIGHLIGHT_NETS="$$(grep -v '^spare_' $(ECO_TOP_DIR)/1_netlist_nets.txt)" PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	  $(MAKE) --no-print-directory picture-top-eco-change
	$(call run_picture,$(ECO_TOP_DIR)/6_final.def,$(TOP_TILE_VIEWS)/edi_tile.lef,M3 M4,600,$(ECO_TOP_DIR)/edi_top_eco_final.png)

.PHONY: picture-top-eco-change
picture-top-eco-change:
	$(call run_picture,$(ECO_TOP_DIR)/6_final.def,$(TOP_TILE_VIEWS)/edi_tile.lef,M1 M2 M3 M4 M5,1400,$(ECO_TOP_DIR)/edi_top_eco_change.png)

# PORT TIMING
# The worst setup and hold of each port group at each corner, 2.1 against
# the ECO top, for the integration notes.
eco_port_libs = FLOW_LIBS='$(top_libs_$(2))'
$(ECO_TOP_DIR)/ports_%.csv: $(ECO_TOP_FINAL) $(ECO_START_FILES) flow/edi_top_eco/4_ports.tcl | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@mkdir -p $(@D)
	@echo "ports $@"
	@$(call flow_env,$(ECO_TOP_DIR),$(TOP_TILE_VIEWS)/edi_tile.lef,) FLOW_LIBS='$(top_libs_$(lastword $(subst _, ,$*)))' \
	  FLOW_SDC=$(TOP_FUNC_SDC) ECO_LAYOUT=$(if $(filter eco_%,$*),$(ECO_TOP_DIR),$(TOP_DIR))/6_final ECO_OUT=$@.part \
	  $(PNR) flow/edi_top_eco/4_ports.tcl > $(ECO_TOP_DIR)/ports_$*.log 2>&1 || { tail -5 $(ECO_TOP_DIR)/ports_$*.log; exit 1; }
	@mv $@.part $@

.PRECIOUS: $(ECO_TOP_DIR)/ports_%.csv
.PHONY: eco-ports eco-ports-files
eco-ports:
	@$(MAKE) --no-print-directory eco-ports-files TILE_VIEWS=$(TOP_TILE_VIEWS)

eco-ports-files: $(foreach layout,base eco,$(foreach corner,$(TOP_CORNERS),$(ECO_TOP_DIR)/ports_$(layout)_$(corner).csv))
	@for corner in $(TOP_CORNERS); do echo "$$corner: group, setup and hold in 2.1, then in the ECO top (ps)"; \
	  paste -d, $(ECO_TOP_DIR)/ports_base_$$corner.csv $(ECO_TOP_DIR)/ports_eco_$$corner.csv | tail -n +2 | cut -d, -f1-3,5-6; done

# CHANGED MASKS
# The 2.1 and ECO tops' merged GDS, layer by layer, with the tiles and the
# cells below the top compared cell by cell.
$(ECO_TOP_DIR)/masks.txt: $(ECO_TOP_DIR)/6_final.gds $(ECO_START_FILES) scripts/gds_layers_compare.py
	$(GDS_PYTHON) scripts/gds_layers_compare.py --tech $(LAYER_MAP) $(TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds edi_top \
	  > $@.part 2> $(ECO_TOP_DIR)/masks.log || { cat $(ECO_TOP_DIR)/masks.log; exit 1; }
	@mv $@.part $@
	@grep -E ': changed|^summary|^cells' $@

.PHONY: eco-masks eco-masks-files
eco-masks:
	@$(MAKE) --no-print-directory eco-masks-files TILE_VIEWS=$(TOP_TILE_VIEWS)

eco-masks-files: $(ECO_TOP_DIR)/masks.txt

# DRC WINDOWS OF THE CHANGE
# The windows of the sign-off command's DRC draws that hold the ECO's wires,
# and which of the ECO top's draws (ECO_DRC_DIRS) covered each.
ECO_DRC_DIRS ?= $(wildcard build/signoff/edi_top_eco/drc build/signoff/edi_top_eco_release/drc \
                  build/signoff/drc_top_eco_s*/drc)
.PHONY: drc-windows-eco drc-windows-eco-files
drc-windows-eco:
	@$(MAKE) --no-print-directory drc-windows-eco-files TILE_VIEWS=$(TOP_TILE_VIEWS)

drc-windows-eco-files: $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/1_netlist_nets.txt
	PYTHONPATH=scripts $(GDS_PYTHON) scripts/eco_drc_windows.py --lef $(TECH_LEF) --def $(ECO_TOP_DIR)/6_final.def \
	  --nets $(ECO_TOP_DIR)/1_netlist_nets.txt $(ECO_DRC_DIRS)
