include tools/tools.mk

.DEFAULT_GOAL := place-top

# CLOCK
# The core clock's period comes from the design file, as the sign-off command
# reads it. The SDC files state the same figure in ps.
clock_period = $(shell python3 -c 'import json, sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == sys.argv[2]][0])' $(1) $(2) 2>/dev/null)
CORE_PERIOD_NS := $(call clock_period,design.json,core_clk)
CORE_PERIOD_PS := $(shell python3 -c 'print(round(1000 * $(CORE_PERIOD_NS), 1))')

# KIT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# LAYOUT STAGES
# A stage reads the database of the one before and writes its own, with a DEF
# copy, into the level's folder. It reruns when the content of its inputs
# changes (mk/stamp.mk).
FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/pins.tcl flow/spares.tcl scripts/extract_parasitics.tcl $(FLOW_HOOK_FILES)
flow_env = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_RESULTS=$(1) \
           FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(2)' FLOW_LIBS='$(SS_LIBS) $(3)' $(FLOW_HOOKS)

# run_stage folder, script, log, environment, extra LEFs, extra Liberty
define run_stage
	@mkdir -p $(1)
	@echo "stage $(1)/$(3)"
	@$(call flow_env,$(1),$(5),$(6)) $(4) $(PNR) $(2) > $(1)/$(3).log 2>&1 \
	  || { tail -30 $(1)/$(3).log; exit 1; }
endef

# TILE
TILE_DIR = build/edi_tile
TILE_NETLIST ?= $(TILE_SYNTH_DIR)/edi_tile.v
TILE_FUNC_SDC = constraints/edi_tile_func.sdc
TILE_SETTINGS = flow/edi_tile/settings.tcl
tile_inputs = $(TILE_FUNC_SDC) $(FLOW_COMMON) $(TILE_SETTINGS) flow/edi_tile/$(1).tcl
tile_stage = $(call run_stage,$(TILE_DIR),flow/edi_tile/$(1).tcl,$(1),FLOW_SDC=$(TILE_FUNC_SDC) FLOW_NETLIST=$(TILE_NETLIST))

$(eval $(call content_stamp,tile-floorplan,$(TILE_NETLIST) $(call tile_inputs,1_floorplan),$(VT)))
$(TILE_DIR)/1_floorplan.odb: $(call stamp,tile-floorplan) | $(SS_LIBS)
	$(call tile_stage,1_floorplan)

$(eval $(call content_stamp,tile-global-place,$(TILE_DIR)/1_floorplan.odb $(call tile_inputs,2_1_global_place)))
$(TILE_DIR)/2_1_global_place.odb: $(call stamp,tile-global-place)
	$(call tile_stage,2_1_global_place)

$(eval $(call content_stamp,tile-scan,$(TILE_DIR)/2_1_global_place.odb $(call tile_inputs,2_2_scan)))
$(TILE_DIR)/2_2_scan.odb: $(call stamp,tile-scan)
	$(call tile_stage,2_2_scan)

$(eval $(call content_stamp,tile-place,$(TILE_DIR)/2_2_scan.odb $(call tile_inputs,2_3_detail_place)))
$(TILE_DIR)/2_place.odb: $(call stamp,tile-place)
	$(call tile_stage,2_3_detail_place)

# Views of the placed tile, which the top is placed against. They are made
# with the routed views in mk/tile_backend.mk.
TILE_PLACE_DIR = $(TILE_DIR)/place_views
TILE_VIEWS = $(TILE_PLACE_DIR)

.PHONY: floorplan-tile place-tile
floorplan-tile: $(TILE_DIR)/1_floorplan.odb
place-tile: $(TILE_DIR)/2_place.odb

include mk/tile_backend.mk

# TOP
TOP_DIR = build/edi_top
TOP_NETLIST ?= $(TOP_SYNTH_DIR)/edi_top.v
TOP_FUNC_SDC = constraints/edi_top_func.sdc
TOP_SETTINGS = $(TILE_SETTINGS) flow/edi_top/settings.tcl
top_inputs = $(TOP_FUNC_SDC) $(TILE_VIEWS)/edi_tile.lef $(TILE_VIEWS)/edi_tile_ss.lib \
             $(FLOW_COMMON) $(TOP_SETTINGS) flow/edi_top/$(1).tcl
top_stage = $(call run_stage,$(TOP_DIR),flow/edi_top/$(1).tcl,$(1),FLOW_SDC=$(TOP_FUNC_SDC) FLOW_NETLIST=$(TOP_NETLIST), \
            $(TILE_VIEWS)/edi_tile.lef,$(TILE_VIEWS)/edi_tile_ss.lib)

$(eval $(call content_stamp,top-floorplan,$(TOP_NETLIST) $(call top_inputs,1_floorplan),$(VT)))
$(TOP_DIR)/1_floorplan.odb: $(call stamp,top-floorplan) | $(SS_LIBS)
	$(call top_stage,1_floorplan)

$(eval $(call content_stamp,top-global-place,$(TOP_DIR)/1_floorplan.odb $(call top_inputs,2_1_global_place)))
$(TOP_DIR)/2_1_global_place.odb: $(call stamp,top-global-place)
	$(call top_stage,2_1_global_place)

$(eval $(call content_stamp,top-scan,$(TOP_DIR)/2_1_global_place.odb $(call top_inputs,2_2_scan)))
$(TOP_DIR)/2_2_scan.odb: $(call stamp,top-scan)
	$(call top_stage,2_2_scan)

$(eval $(call content_stamp,top-place,$(TOP_DIR)/2_2_scan.odb $(call top_inputs,2_3_detail_place)))
$(TOP_DIR)/2_place.odb: $(call stamp,top-place)
	$(call top_stage,2_3_detail_place)

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/1_floorplan.odb
place-top: $(TOP_DIR)/2_place.odb

# FLOORPLAN AND SCAN CHECK
CHECK = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
check_env = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(3)'

# run_check level, DEF, extra LEFs, log
define run_check
	@$(call check_env,$(1),$(2),$(3)) $(CHECK) > $(4) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|passed,|Error' $(4); exit $$status
endef

.PHONY: check-floorplan check-floorplan-tile check-floorplan-top
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE_DIR)/2_place.odb
	$(call run_check,edi_tile,$(TILE_DIR)/2_place.def,,$(TILE_DIR)/check_floorplan.log)

check-floorplan-top: $(TOP_DIR)/2_place.odb
	$(call run_check,edi_top,$(TOP_DIR)/2_place.def,$(TILE_VIEWS)/edi_tile.lef,$(TOP_DIR)/check_floorplan.log)

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl

# run_picture DEF, extra LEFs, layers, width, PNG
define run_picture
	@PICTURE_DEF=$(1) PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(2)' PICTURE_LAYERS='$(3)' PICTURE_WIDTH=$(4) \
	  PICTURE_PNG=$(5) $(PICTURE) > $(5:.png=.log) 2>&1 || { tail -20 $(5:.png=.log); exit 1; }
	@echo "picture $(5)"
endef

.PHONY: picture-tile picture-top
picture-tile: $(TILE_DIR)/2_place.odb
	$(call run_picture,$(TILE_DIR)/2_place.def,,M5 M6,800,$(TILE_DIR)/edi_tile_place.png)

picture-top: $(TOP_DIR)/2_place.odb
	$(call run_picture,$(TOP_DIR)/2_place.def,$(TILE_VIEWS)/edi_tile.lef,M5,700,$(TOP_DIR)/edi_top_place.png)

# CONTINUOUS INTEGRATION
# The tile is placed, its constraints and taps go through the early sign-off
# run, and the placed tile through the floorplan and scan check.
.PHONY: ci-flow early-tile
ci-flow: place-tile early-tile check-floorplan-tile

early-tile: $(TILE_DIR)/2_place.odb
	signoff run -j $(THREADS) signoff/edi_tile.toml --early $(TILE_DIR)/2_place.def

# FUNCTION CHECKS
# The bench runs at each level, and the mutants drawn against them.
CI_JOBS ?= 8
CI_DIR = build/ci

.PHONY: function-tile function-top
function-tile:
	signoff run -j $(CI_JOBS) signoff/edi_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-tile

function-top:
	signoff run -j $(CI_JOBS) signoff/edi_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function-top

# EARLY CHECK OF THE TOP
# The placed top is judged against the placed tile's views.
.PHONY: early-top
early-top: $(TOP_DIR)/2_place.odb $(TILE_VIEWS)/edi_tile_tt.lib $(TILE_VIEWS)/edi_tile_ff.lib
	signoff run -j $(THREADS) signoff/edi_top.toml -D tile_views=$(TILE_VIEWS) \
	  --early $(TOP_DIR)/2_place.def --out $(CI_DIR)/early-top

# The netlist that the placement flow ends with must equal the RTL.
.PHONY: equiv-placed-tile
equiv-placed-tile: $(TILE_DIR)/2_place.odb
	$(MAKE) equiv-tile EQUIV_NETLIST=$(TILE_DIR)/2_place.v

.PHONY: ci
ci: function-tile function-top function-top-eco plain-gate-proof credit-latency ci-flow check-spares-tile-placed equiv-placed-tile place-top \
    early-top check-floorplan-top check-spares-top-placed

# PICTURES OF THE ROUTED LEVELS
.PHONY: picture-tile-routed
picture-tile-routed: $(TILE_DIR)/6_final.def
	$(call run_picture,$(TILE_DIR)/6_final.def,,M1 M2 M3 M4 M5 M6,800,$(TILE_DIR)/edi_tile_final.png)

include mk/top_backend.mk
include mk/spares.mk
include mk/verify.mk
include mk/reports.mk
include mk/credit_latency.mk
include mk/spare_trial.mk
include mk/eco.mk

# HAND-OFF VIEWS
# The tile macro (LEF with opened pins, GDS, netlist, SPEF, Liberty by corner,
# pin order and spare map) and the block (routed database and DEF, GDS with
# the tiles merged, netlist, SPEF, SDC by mode, port order and spare map), in
# one folder with a manifest of sizes and checksums.
# The routed top was built against the tile views with opened pins, so both
# targets call make again with those views, as make signoff does. With the
# placed views every top stage would run again.
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func shift

handoff_copies = edi_tile/edi_tile.lef:$(TOP_TILE_VIEWS)/edi_tile.lef \
                 edi_tile/edi_tile.gds:$(TILE_DIR)/6_final.gds \
                 edi_tile/edi_tile.v:$(TILE_DIR)/6_final.v \
                 edi_tile/edi_tile.spef:$(TILE_DIR)/6_final.spef \
                 $(foreach corner,$(TILE_CORNERS),edi_tile/edi_tile_$(corner).lib:$(call top_tile_lib,$(corner))) \
                 edi_tile/edi_tile_pins.csv:$(TILE_PINS) \
                 edi_tile/edi_tile_spares.csv:$(TILE_SPARE_MAP) \
                 edi_top/edi_top.odb:$(TOP_DIR)/6_final.odb \
                 edi_top/edi_top.def:$(TOP_DIR)/6_final.def \
                 edi_top/edi_top.gds:$(TOP_DIR)/6_final.gds \
                 edi_top/edi_top.v:$(TOP_DIR)/6_final.v \
                 edi_top/edi_top.spef:$(TOP_DIR)/6_final.spef \
                 edi_top/edi_top_pins.csv:$(TOP_PINS) \
                 edi_top/edi_top_spares.csv:$(TOP_SPARE_MAP)
handoff_sdc = $(HANDOFF_DIR)/edi_top/edi_top_$(1).sdc
HANDOFF_FILES = $(foreach copy,$(handoff_copies),$(HANDOFF_DIR)/$(firstword $(subst :, ,$(copy)))) \
                $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)))
HANDOFF_MANIFEST = $(HANDOFF_DIR)/manifest.csv

# handoff_copy hand-off file, source
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach copy,$(handoff_copies),$(eval $(call handoff_copy,$(firstword $(subst :, ,$(copy))),$(lastword $(subst :, ,$(copy))))))

# The committed SDC takes the port budgets from the mean clock arrival
# through the sign-off command's helper, which the chip team does not have.
# The hand-off SDC is written by the timer with the routed top loaded, where
# each reference is already a register's clock pin.
handoff_libs = $(foreach corner,$(TOP_CORNERS),HANDOFF_LIBS_$(corner)='$(top_libs_$(corner))')

$(HANDOFF_DIR)/edi_top/edi_top_%.sdc: constraints/edi_top_%.sdc $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef \
  scripts/write_handoff_sdc.tcl $(foreach corner,$(TOP_CORNERS),$(call top_tile_lib,$(corner))) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	@mkdir -p $(@D)
	@echo "handoff sdc $@"
	@HANDOFF_CORNERS='$(TOP_CORNERS)' $(handoff_libs) HANDOFF_ODB=$(TOP_DIR)/6_final.odb HANDOFF_SPEF=$(TOP_DIR)/6_final.spef \
	  HANDOFF_SDC=$< HANDOFF_OUT=$@ $(PNR) scripts/write_handoff_sdc.tcl > $(TOP_DIR)/handoff_sdc_$*.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/handoff_sdc_$*.log; rm -f $@; exit 1; }

$(HANDOFF_MANIFEST): $(HANDOFF_FILES)
	@echo "file,bytes,sha256" > $@.part
	@cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES)); do \
	  echo "$$file,$$(stat -c %s $$file),$$(sha256sum $$file | cut -d' ' -f1)"; done >> $(CURDIR)/$@.part
	@mv $@.part $@
	@echo "manifest $@"

.PHONY: handoff handoff-views
handoff:
	@$(MAKE) --no-print-directory handoff-views TILE_VIEWS=$(TOP_TILE_VIEWS)

handoff-views: $(HANDOFF_MANIFEST)

# HAND-OFF SDC CHECK
# Each hand-off SDC is read back with the hand-off files and the kit alone.
# It must give no warning and time the worst paths of every group at every
# corner as the committed SDC does on the same files.
handoff_tile_lib = $(HANDOFF_DIR)/edi_tile/edi_tile_$(1).lib
handoff_check_env = CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_DIR)/edi_tile/edi_tile.lef' \
                    CHECK_CORNERS='ss tt ff' CHECK_LIBS_ss='$(SS_LIBS) $(call handoff_tile_lib,ss)' \
                    CHECK_LIBS_tt='$(TT_LIBS) $(call handoff_tile_lib,tt)' \
                    CHECK_LIBS_ff='$(FF_LIBS) $(call handoff_tile_lib,ff)' \
                    CHECK_NETLIST=$(HANDOFF_DIR)/edi_top/edi_top.v CHECK_SPEF=$(HANDOFF_DIR)/edi_top/edi_top.spef \
                    CHECK_DIR=$(TOP_CHECK_DIR)
HANDOFF_CHECKS = $(addprefix handoff_sdc_,$(HANDOFF_MODES)) handoff_spef

# The committed SDC is timed first, then the hand-off SDC against it.
handoff-check-sdc_%: $(HANDOFF_FILES) | $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)
	$(call top_check,handoff_sdc_$*,$(handoff_check_env) CHECK_MODE=$* CHECK_VIEW=signoff \
	  CHECK_SDC=constraints/edi_top_$*.sdc $(PNR) scripts/check_handoff_sdc.tcl && $(handoff_check_env) \
	  CHECK_MODE=$* CHECK_VIEW=handoff CHECK_SDC=$(call handoff_sdc,$*) $(PNR) scripts/check_handoff_sdc.tcl)

# The block's SPEF must be the extraction that sign-off makes of the block's
# DEF, cut resistance included, so the DEF is extracted again from the
# hand-off files and compared net by net.
handoff-check-spef: $(HANDOFF_FILES)
	$(call top_check,handoff_spef,EXTRACT_PLATFORM=$(PLATFORM_DIR) \
	  EXTRACT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_DIR)/edi_tile/edi_tile.lef' \
	  EXTRACT_DEF=$(HANDOFF_DIR)/edi_top/edi_top.def EXTRACT_SPEF=$(TOP_CHECK_DIR)/handoff_reference.spef \
	  openroad -no_init -no_splash -threads 1 -exit scripts/extract_parasitics.tcl && \
	  python3 scripts/check_handoff_spef.py --spef $(HANDOFF_DIR)/edi_top/edi_top.spef \
	  --reference $(TOP_CHECK_DIR)/handoff_reference.spef)

.PHONY: check-handoff handoff-checks
check-handoff:
	@$(MAKE) --no-print-directory handoff-checks TILE_VIEWS=$(TOP_TILE_VIEWS)

handoff-checks: $(addprefix handoff-check-sdc_,$(HANDOFF_MODES)) handoff-check-spef
	@cd $(TOP_CHECK_DIR) && awk 'FNR == 1 { total++; if ($$1 != 0) { failed++; print "failed: " FILENAME } } \
	  END { printf "%d passed, %d failed\n", total - failed, failed; exit failed != 0 }' \
	  $(addsuffix .status,$(HANDOFF_CHECKS))

# FULL SIGN-OFF
# Every level from its RTL to GDS, the sign-off
# command at each level, then the project's own checks. Every part runs, and
# the target fails if any part failed.
# The top is built against the routed tile's views with the pins opened.
# The release 2.2 ECO of the top follows the 2.1 levels (mk/eco.mk).
SIGNOFF_PARTS = signoff-tile check-tile check-spares-tile scan-tile reset-xcheck credit-latency signoff-top check-top \
                check-spares-top scan-top handoff check-handoff $(ECO_SIGNOFF_PARTS)

.PHONY: signoff
signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part TILE_VIEWS=$(TOP_TILE_VIEWS) || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# M3 and M4 show the strips and the channel, where the straps of M5 to M9
# would cover the whole die. The routed top was built against the tile views
# with opened pins, so the target calls make again with those views, as make
# signoff does; with the placed views every top stage would run again.
.PHONY: picture-top-routed picture-top-final
picture-top-routed:
	@$(MAKE) --no-print-directory picture-top-final TILE_VIEWS=$(TOP_TILE_VIEWS)

picture-top-final: $(TOP_DIR)/6_final.def
	$(call run_picture,$(TOP_DIR)/6_final.def,$(TOP_TILE_VIEWS)/edi_tile.lef,M3 M4,600,$(TOP_DIR)/edi_top_final.png)

# The spare clusters, highlighted on the routed cells of each level.
.PHONY: picture-tile-spares picture-top-spares picture-top-spares-final
picture-tile-spares: $(TILE_DIR)/6_final.def
	@PICTURE_HIGHLIGHT='spare_*' $(MAKE) --no-print-directory picture-spares-tile-final

.PHONY: picture-spares-tile-final
picture-spares-tile-final:
	$(call run_picture,$(TILE_DIR)/6_final.def,,M1,1200,$(TILE_DIR)/edi_tile_spares.png)

picture-top-spares:
	@PICTURE_HIGHLIGHT='spare_*' $(MAKE) --no-print-directory picture-top-spares-final TILE_VIEWS=$(TOP_TILE_VIEWS)

picture-top-spares-final: $(TOP_DIR)/6_final.def
	$(call run_picture,$(TOP_DIR)/6_final.def,$(TOP_TILE_VIEWS)/edi_tile.lef,M1,900,$(TOP_DIR)/edi_top_spares.png)
