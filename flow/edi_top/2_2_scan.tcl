source flow/common.tcl
source flow/scan.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

load_stage 2_1_global_place

# SCAN STITCH
# The tile chains pass through the tiles as the RTL connects them. The top's
# own flops form two core_clk chains, west and east, and one cfg_clk chain.
# Spare flops stay out of the chains, with their scan inputs tied.
set cfg_flops [lmap cell [all_registers -clock cfg_clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]]} continue
    set inst
}]
set core_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst in $cfg_flops || [string match spare_* [$inst getName]]} continue
    lappend core_flops $inst
}
set core_pairs [lmap k $core_chains { list "$scan_in_port\[$k\]" "$scan_out_port\[$k\]" }]
set band [expr {$scan_band_rows * 0.27}]
stitch_chains $core_flops $core_pairs $band $sync_first_stage
stitch_chains $cfg_flops [list [list "$scan_in_port\[$cfg_chain\]" "$scan_out_port\[$cfg_chain\]"]] $band $sync_first_stage
check_constrained

# SCAN ENABLE TREE
# As in the tile, repair builds the tree only with the case analysis lifted.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design

save_stage 2_2_scan
