ifndef content_stamp
include mk/stamp.mk
endif

# THREADS AND COMMANDS
# The machine is shared, so every tool run is pinned to a few threads.
THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim --threads $(THREADS)
SIM_VERILATE = poppy verilate
EQUIV = eqcheck

# LAYOUT HOOKS
# Steps that take the layout tool's own commands or options. A stage sources
# the hook that its variable names (run_hook in flow/common.tcl) and runs on
# OpenROAD's commands alone without it.
HOOK_DIR = tools/hooks
FLOW_HOOKS = FLOW_HOOK_CLOCK_TREE=$(HOOK_DIR)/clock_tree.tcl \
             FLOW_HOOK_HOLD_REPAIR=$(HOOK_DIR)/hold_repair.tcl \
             FLOW_HOOK_HOP_LAYERS=$(HOOK_DIR)/hop_layers.tcl \
             FLOW_HOOK_WIRING=$(HOOK_DIR)/wiring.tcl
FLOW_HOOK_FILES = $(foreach hook,$(FLOW_HOOKS),$(lastword $(subst =, ,$(hook))))

# LIBERTY
# Run-time copies of the kit's NLDM views, unpacked under build/ for the tools
# that take no .gz files.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_DIR = build/lib/asap7
VT ?= RVT LVT

lib_names = asap7sc7p5t_AO_$(2)_$(1)_nldm_211120 \
            asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122 \
            asap7sc7p5t_OA_$(2)_$(1)_nldm_211120 \
            asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120 \
            asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123
corner_libs = $(foreach vt,$(VT),$(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(call lib_names,$(1),$(vt)))))

SS_LIBS = $(call corner_libs,SS)
TT_LIBS = $(call corner_libs,TT)
FF_LIBS = $(call corner_libs,FF)
KIT_SS_LIBS = $(wildcard $(foreach vt,$(VT),$(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib*,$(call lib_names,SS,$(vt))))))

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.part && mv $@.part $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs
libs: $(SS_LIBS) $(TT_LIBS) $(FF_LIBS)

# SYNTHESIS SETTINGS
# Flops with no scan twin (DFFHQx4, DFFLQx4, DFFASRHQN), latches and
# negative-edge flops are barred so that registers map to DFFHQN. Scan flops
# come in after the floorplan, and clock gates only where the RTL places
# them. The hold cells are left to hold repair (tools/README.rst).
DONT_USE = HB*xp67_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
TILE_RTL ?= $(call design_files,designs/edi_tile.json)
TOP_RTL ?= $(call design_files,design.json)

synth_env = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL='$(4)' SYNTH_BLACKBOX='$(5)' \
            SYNTH_LIBS='$(SS_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS)

# TILE SYNTHESIS
TILE_SYNTH_DIR = build/edi_tile/synth
TILE_SYNTH_SDC = constraints/edi_tile_func.sdc

$(eval $(call content_stamp,synth-tile,$(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl $(KIT_SS_LIBS),$(DONT_USE) $(VT)))

$(TILE_SYNTH_DIR)/edi_tile.v: $(call stamp,synth-tile) | $(SS_LIBS)
	@test -n "$(TILE_RTL)" || { echo "designs/edi_tile.json lists no RTL; give TILE_RTL"; exit 1; }
	@mkdir -p $(@D)
	$(call synth_env,edi_tile,$(@D),$(TILE_SYNTH_SDC),$(TILE_RTL),) \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

.PHONY: synth-tile
synth-tile: $(TILE_SYNTH_DIR)/edi_tile.v

# TOP SYNTHESIS
# The tiles stay black boxes with the ports of their RTL.
TOP_SYNTH_DIR = build/edi_top/synth
TOP_SYNTH_SDC = constraints/edi_top_func.sdc

$(eval $(call content_stamp,synth-top,$(TOP_RTL) $(TOP_SYNTH_SDC) tools/synth.tcl $(KIT_SS_LIBS),$(DONT_USE) $(VT)))

$(TOP_SYNTH_DIR)/edi_top.v: $(call stamp,synth-top) | $(SS_LIBS)
	@test -n "$(TOP_RTL)" || { echo "design.json lists no RTL; give TOP_RTL"; exit 1; }
	@mkdir -p $(@D)
	$(call synth_env,edi_top,$(@D),$(TOP_SYNTH_SDC),$(TOP_RTL),edi_tile) \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

.PHONY: synth-top
synth-top: $(TOP_SYNTH_DIR)/edi_top.v

# TILE EQUIVALENCE
# The checker refuses inputs behind a symbolic link or in its own folder, so
# it runs in the real folder with copies of its inputs one level down. The
# scan outputs are taken off both sides and scan_en is held low, because the
# chains exist only in the netlist.
EQUIV_NETLIST ?= $(TILE_SYNTH_DIR)/edi_tile.v
EQUIV_WALL_S ?= 3600
TILE_EQUIV_DIR = build/edi_tile/equiv

$(eval $(call content_stamp,equiv-tile-reference,$(TILE_RTL) $(KIT_SS_LIBS),$(VT)))

$(TILE_EQUIV_DIR)/reference/edi_tile.v: $(call stamp,equiv-tile-reference) | $(SS_LIBS)
	@mkdir -p $(@D)
	$(SYNTH) ref --top edi_tile --remove-port scan_out $(addprefix --lib ,$(SS_LIBS)) \
	  --findings $(@D)/findings.txt -o $@ $(TILE_RTL) > $(@D)/reference.log 2>&1 || { tail -40 $(@D)/reference.log; exit 1; }

.PHONY: equiv-tile
equiv-tile: $(TILE_EQUIV_DIR)/reference/edi_tile.v $(TILE_SYNTH_DIR)/edi_tile.v $(EQUIV_NETLIST) | $(SS_LIBS)
	rm -rf $(TILE_EQUIV_DIR)/run
	mkdir -p $(TILE_EQUIV_DIR)/run/in
	cp $(TILE_EQUIV_DIR)/reference/edi_tile.v $(TILE_EQUIV_DIR)/run/in/reference.v
	cp $(TILE_EQUIV_DIR)/reference/edi_tile.v.boxes $(TILE_EQUIV_DIR)/run/in/reference.v.boxes
	cp -r $(TILE_SYNTH_DIR)/stages $(TILE_EQUIV_DIR)/run/in/stages
	tclsh tools/strip_ports.tcl $(EQUIV_NETLIST) $(TILE_EQUIV_DIR)/run/in/netlist.v scan_out
	tclsh tools/equiv_job.tcl edi_tile core_clk scan_en $(EQUIV_WALL_S) $(THREADS) \
	  $(foreach lib,$(SS_LIBS),$(realpath $(lib))) > $(TILE_EQUIV_DIR)/run/job.yaml
	cd $$(realpath $(TILE_EQUIV_DIR)/run) && \
	  { /usr/bin/time -f 'wall %e s, peak %M kB' $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; } ; \
	  tail -20 equiv.log; exit $$status

# PLAIN REGISTER PROOF
# The release 2.2 span sequencer loads PLAIN on every core_clk edge. Its
# mutant behind the span_ready clock gate (eco/plain_gated_mutant.patch)
# survives every bench run, so it is synthesized and proved equal to the
# patched RTL from a core reset in functional mode. Registers are compared
# free, because the two forms clock span_plain_q differently.
PLAIN_PROOF_DIR = build/eco/plain_proof
PLAIN_PROOF_RTL = rtl/edi_span_seq.sv rtl/edi_clock_gate.sv
PLAIN_MUTANT_PATCH ?= eco/plain_gated_mutant.patch

.PHONY: plain-gate-proof
plain-gate-proof: eco-src | $(SS_LIBS)
	@rm -rf $(PLAIN_PROOF_DIR)
	@mkdir -p $(PLAIN_PROOF_DIR)/mutant/rtl $(PLAIN_PROOF_DIR)/run/in
	@cp $(addprefix $(ECO_SRC)/,$(PLAIN_PROOF_RTL)) $(PLAIN_PROOF_DIR)/mutant/rtl/
	patch -d $(PLAIN_PROOF_DIR)/mutant -p1 -s --no-backup-if-mismatch < $(PLAIN_MUTANT_PATCH)
	$(SYNTH) ref --top edi_span_seq $(addprefix --lib ,$(SS_LIBS)) --findings $(PLAIN_PROOF_DIR)/findings.txt \
	  -o $(PLAIN_PROOF_DIR)/run/in/reference.v $(addprefix $(ECO_SRC)/,$(PLAIN_PROOF_RTL)) \
	  > $(PLAIN_PROOF_DIR)/reference.log 2>&1 || { tail -40 $(PLAIN_PROOF_DIR)/reference.log; exit 1; }
	$(SYNTH) --top edi_span_seq $(addprefix --lib ,$(SS_LIBS)) --threads $(THREADS) --same-polarity \
	  -o $(PLAIN_PROOF_DIR)/run/in/netlist.v $(addprefix $(PLAIN_PROOF_DIR)/mutant/,$(PLAIN_PROOF_RTL)) \
	  > $(PLAIN_PROOF_DIR)/mutant.log 2>&1 || { tail -40 $(PLAIN_PROOF_DIR)/mutant.log; exit 1; }
	EQUIV_NO_HINTS=1 EQUIV_RESET=rst_n EQUIV_RESET_CYCLES=4 tclsh tools/equiv_job.tcl edi_span_seq core_clk scan_en 600 $(THREADS) \
	  $(foreach lib,$(SS_LIBS),$(realpath $(lib))) > $(PLAIN_PROOF_DIR)/run/job.yaml
	cd $$(realpath $(PLAIN_PROOF_DIR)/run) && \
	  { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; } ; \
	  grep -h 'Verdict' equiv.log | sed 's/^.*\] //'; exit $$status

# SCAN AND RESET SIMULATION
# A netlist runs from X on the kit's cell models with their specify blocks
# off. The reset check runs the RTL in four states, where every register
# starts unknown.
# sim_netlist top, file list, sources, plusargs
sim_netlist = $(SIM) -nospecify --timescale 1ns/1ps --top $(1) -f $(2) $(3) $(4)
# sim_four_state top, file list, sources
sim_four_state = $(SIM) --timescale 1ns/1ps --top $(1) -f $(2) $(3)
