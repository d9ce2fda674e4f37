# POWER AND HOLD REPORTS
# Power by group and register unit from the sign-off run's power report and
# activity, and the hold buffers of each routed level by the pin that they
# delay. The targets read the layout and sign-off run as they stand and
# rebuild nothing, so a missing input fails the report.
SIGNOFF_DIR ?= build/signoff
TILE_HOLD_BUFFER_MAX = 600
TOP_HOLD_BUFFER_MAX = 1000
REPORT_CLOCKS = core_clk=$(CORE_PERIOD_PS) cfg_clk=4000

# power_groups level, level folder, extra LEFs
define power_groups
	@mkdir -p $(2)/checks
	@python3 scripts/power_groups.py --power $(SIGNOFF_DIR)/$(1)/power/instances.tsv \
	  --activity $(SIGNOFF_DIR)/$(1)/activity/activity.tcl --report $(SIGNOFF_DIR)/$(1)/report.json \
	  --netlist $(2)/6_final.v $(addprefix --lef ,$(CELL_LEFS) $(3)) $(addprefix --clock ,$(REPORT_CLOCKS)) \
	  --out $(2)/checks/power_groups.tsv > $(2)/checks/power_groups.txt 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(2)/checks/power_groups.txt || echo "FAIL power_groups: no result in $(2)/checks/power_groups.txt"; \
	  exit $$status
endef

.PHONY: power-groups-tile power-groups-top
power-groups-tile:
	$(call power_groups,edi_tile,$(TILE_DIR))

power-groups-top:
	$(call power_groups,edi_top,$(TOP_DIR),$(TILE_DIR)/edi_tile.lef)

# hold_buffers_command netlist, extra LEFs, cap, TSV
hold_buffers_command = python3 scripts/hold_buffers.py --netlist $(1) $(addprefix --lef ,$(CELL_LEFS) $(2)) --max $(3) --out $(4)

# The checks join check-tile and check-top, and run alone as well.
tile-check-hold_buffers: $(TILE_DIR)/6_final.v
	$(call tile_check,hold_buffers,$(call hold_buffers_command,$<,,$(TILE_HOLD_BUFFER_MAX),$(TILE_CHECK_DIR)/hold_buffers.tsv))

top-check-hold_buffers: $(TOP_DIR)/6_final.v
	$(call top_check,hold_buffers,$(call hold_buffers_command,$<,$(TILE_DIR)/edi_tile.lef,$(TOP_HOLD_BUFFER_MAX),$(TOP_CHECK_DIR)/hold_buffers.tsv))

.PHONY: hold-buffers-tile hold-buffers-top
hold-buffers-tile: tile-check-hold_buffers
	@exit $$(cat $(TILE_CHECK_DIR)/hold_buffers.status)

hold-buffers-top: top-check-hold_buffers
	@exit $$(cat $(TOP_CHECK_DIR)/hold_buffers.status)

# DRC WINDOWS
# The windows that the drc check's draws covered, from the window GDS files
# of its output folders: the sign-off run's, and any others named, such as
# runs with --seed.
DRC_TILE_DIRS ?= $(SIGNOFF_DIR)/edi_tile/drc
DRC_TOP_DIRS ?= $(SIGNOFF_DIR)/edi_top/drc

.PHONY: drc-windows-tile drc-windows-top
drc-windows-tile:
	$(GDS_PYTHON) scripts/drc_windows.py $(DRC_TILE_DIRS)

drc-windows-top:
	$(GDS_PYTHON) scripts/drc_windows.py $(DRC_TOP_DIRS)

# LIBERTY AGAINST AN EARLIER RELEASE
# Each port arc of the tile's hand-off models against the same corner's model
# of another release, read at one slew and load. LIBERTY_BEFORE names the
# folder of the earlier models (edi_tile_ss.lib and so on).
LIBERTY_SLEW_PS = 20
LIBERTY_LOAD_FF = 4

.PHONY: liberty-compare-tile
liberty-compare-tile:
	@test -n "$(LIBERTY_BEFORE)" || { echo "FAIL liberty_compare: set LIBERTY_BEFORE"; exit 1; }
	@mkdir -p $(TILE_CHECK_DIR)
	@for corner in $(TILE_CORNERS); do \
	  python3 scripts/liberty_compare.py $(LIBERTY_BEFORE)/edi_tile_$$corner.lib $(HANDOFF_DIR)/edi_tile/edi_tile_$$corner.lib \
	    --corner $$corner --slew $(LIBERTY_SLEW_PS) --load $(LIBERTY_LOAD_FF) \
	    --out $(TILE_CHECK_DIR)/liberty_compare_$$corner.tsv || exit 1; \
	done
