source flow/common.tcl
source flow/scan.tcl
source flow/edi_tile/settings.tcl

load_stage 2_1_global_place

# SCAN STITCH
# Spare flops stay out of the chains, with their scan inputs tied.
set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    set inst
}]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
    lappend chains [list "$scan_in_port\[$k\]" "$scan_out_port\[$k\]"]
}
stitch_chains $flops $chains [expr {$scan_band_rows * 0.27}]
check_constrained

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so repair would pass over it. Its case
# analysis is lifted in this stage alone, which gives the net a buffer tree
# sized by slew and capacitance like any other.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
report_net [get_nets -of_objects [get_ports $scan_enable_port]]

save_stage 2_2_scan
