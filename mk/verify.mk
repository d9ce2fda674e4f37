# SCAN SHIFT
# Each chain is followed through the routed netlist, which gives its length and
# inversion, and then shifted in simulation on the kit's cell models. The kit
# has behavioural models for RVT only, so the other Vt flavours get copies with
# the cell names changed.
VERIFY_DIR = build/verify
CELL_MODEL_DIR = $(VERIFY_DIR)/cells
KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_TILE_NETLIST ?= $(TILE_DIR)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v

$(CELL_MODEL_DIR)/models.done: $(KIT_MODELS)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  name=$$(basename $$model); \
	  cp $$model $(@D)/$$name; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(echo $$name | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	@touch $@

# run_scan level, netlist, chains to follow, testbench
define run_scan
	@mkdir -p $(VERIFY_DIR)
	@test -f $(2) || { echo "scan-$(1): $(2) is missing"; exit 1; }
	@start=$$(date +%s); \
	  python3 scripts/scan_trace.py $(2) --top $(1) --chains $(3) --plusargs $(VERIFY_DIR)/scan_$(1).plusargs \
	    > $(VERIFY_DIR)/scan_$(1)_trace.log 2>&1; trace=$$?; \
	  cat $(VERIFY_DIR)/scan_$(1)_trace.log; \
	  $(call sim_netlist,$(4),tests/scan/$(1)_scan.f,$(2) $(CELL_MODEL_DIR)/*.v,$$(cat $(VERIFY_DIR)/scan_$(1).plusargs)) \
	    > $(VERIFY_DIR)/scan_$(1).log 2>&1; shift=$$?; \
	  grep -E '^(chain|SCAN)|ERROR|Error' $(VERIFY_DIR)/scan_$(1).log; \
	  echo "scan-$(1): $$(( $$(date +%s) - start )) s"; \
	  test $$trace -eq 0 && test $$shift -eq 0 && grep -q '^SCAN PASS' $(VERIFY_DIR)/scan_$(1).log
endef

# The top's chains 0 to 15 run through the tiles, whose own chains scan-tile
# shifts, so only their continuity through the tile pins is traced here.
.PHONY: scan-tile scan-top
scan-tile: $(TILE_DIR)/6_final.v $(CELL_MODEL_DIR)/models.done
	$(call run_scan,edi_tile,$(SCAN_TILE_NETLIST),0-7,edi_tile_scan_tb)

scan-top: $(TOP_DIR)/6_final.v $(CELL_MODEL_DIR)/models.done
	$(call run_scan,edi_top,$(SCAN_TOP_NETLIST),0-18,edi_top_scan_tb)

# FOUR-STATE RESET
# The RTL of each level starts unknown, both resets are held for their minimum
# length and released, and no control output may be unknown once reset has acted.
XCHECK_TILE_RTL ?= $(TILE_RTL)
XCHECK_TOP_RTL ?= $(TOP_RTL)

# run_xcheck level, RTL, bench file list (tests/reset/LEVEL_reset.f if empty)
define run_xcheck
	@mkdir -p $(VERIFY_DIR)
	@$(call sim_four_state,$(1)_reset_tb,$(or $(3),tests/reset/$(1)_reset.f),$(2) +period_ns=$(CORE_PERIOD_NS)) \
	  > $(VERIFY_DIR)/reset_$(1).log 2>&1; status=$$?; \
	  grep -E '^XCHECK|ERROR|Error' $(VERIFY_DIR)/reset_$(1).log | head -12; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(VERIFY_DIR)/reset_$(1).log
endef

.PHONY: reset-xcheck reset-xcheck-tile reset-xcheck-top
reset-xcheck: reset-xcheck-tile reset-xcheck-top

reset-xcheck-tile:
	$(call run_xcheck,edi_tile,$(XCHECK_TILE_RTL))

reset-xcheck-top:
	$(call run_xcheck,edi_top,$(XCHECK_TOP_RTL))
