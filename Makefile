include tools/tools.mk

.DEFAULT_GOAL := place-top

# KIT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# LAYOUT STAGES
# A stage reads the database of the one before and writes its own, with a DEF
# copy, into the level's folder. It reruns when the content of its inputs
# changes (mk/stamp.mk).
FLOW_COMMON = flow/common.tcl flow/scan.tcl flow/pins.tcl
flow_env = FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_RESULTS=$(1) \
           FLOW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(2)' FLOW_LIBS='$(SS_LIBS) $(3)'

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
TILE_VIEWS = $(TILE_DIR)/place_views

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
ci: function-tile function-top ci-flow equiv-placed-tile place-top early-top check-floorplan-top

# PICTURES OF THE ROUTED LEVELS
.PHONY: picture-tile-routed
picture-tile-routed: $(TILE_DIR)/6_final.def
	$(call run_picture,$(TILE_DIR)/6_final.def,,M1 M2 M3 M4 M5 M6,800,$(TILE_DIR)/edi_tile_final.png)

include mk/top_backend.mk
include mk/verify.mk

# HAND-OFF VIEWS
# The tile macro (LEF, GDS, netlist, SPEF, Liberty by corner and its pin
# order) and the block (routed DEF, GDS with the tiles merged, netlist, SPEF,
# SDC of each mode), copied into one folder for the chip team.
HANDOFF_DIR = build/handoff
HANDOFF_TILE = $(TILE_DIR)/edi_tile.lef $(TILE_DIR)/6_final.gds $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef \
               $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/edi_tile_$(corner).lib) $(TILE_PINS)
HANDOFF_TOP = $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef \
              constraints/edi_top_func.sdc constraints/edi_top_shift.sdc

.PHONY: handoff
handoff: $(HANDOFF_TILE) $(HANDOFF_TOP)
	@mkdir -p $(HANDOFF_DIR)/edi_tile $(HANDOFF_DIR)/edi_top
	cp $(TILE_DIR)/edi_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_DIR)/edi_tile_$(corner).lib) $(TILE_PINS) $(HANDOFF_DIR)/edi_tile/
	cp $(TILE_DIR)/6_final.gds $(HANDOFF_DIR)/edi_tile/edi_tile.gds
	cp $(TILE_DIR)/6_final.v $(HANDOFF_DIR)/edi_tile/edi_tile.v
	cp $(TILE_DIR)/6_final.spef $(HANDOFF_DIR)/edi_tile/edi_tile.spef
	cp $(TOP_DIR)/6_final.def $(HANDOFF_DIR)/edi_top/edi_top.def
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/edi_top/edi_top.gds
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/edi_top/edi_top.v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/edi_top/edi_top.spef
	cp constraints/edi_top_func.sdc constraints/edi_top_shift.sdc $(HANDOFF_DIR)/edi_top/

# FULL SIGN-OFF
# Every level from its RTL to GDS, the sign-off command at each level, then
# the project's own checks. Every part runs, and the target fails if any
# part failed.
# The top is built against the routed tile's views with the pins opened.
SIGNOFF_PARTS = signoff-tile check-tile scan-tile reset-xcheck signoff-top check-top scan-top handoff

.PHONY: signoff
signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part TILE_VIEWS=$(TOP_TILE_VIEWS) || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: picture-top-routed
picture-top-routed: $(TOP_DIR)/6_final.def
	$(call run_picture,$(TOP_DIR)/6_final.def,$(TILE_DIR)/edi_tile.lef,M5 M6 M7 M8 M9,700,$(TOP_DIR)/edi_top_final.png)
