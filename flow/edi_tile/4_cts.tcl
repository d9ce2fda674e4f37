source flow/common.tcl
source flow/scan.tcl
source flow/edi_tile/settings.tcl

load_stage 2_place
set_routing_layers -signal $signal_layers -clock $clock_layers
load_fast_corner

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 (M5 has 19), so the estimate takes M5. Leaves are BUFx4 with at
# most 16 sinks, and the levels above them BUFx8 and BUFx12. The skew
# limit leaves most of the 70 ps budget to routing and the corners. Only the
# layout tool's own tree builder takes a skew limit, so the tree is built in
# its hook when that is given.
set_wire_rc -clock -layer M5
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $clock_leaf_sinks]
if {![run_hook clock_tree]} {
    clock_tree_synthesis {*}$clock_tree_options
}
report_cts

# SCAN ORDER
set chain_ins {}
set chain_outs {}
for {set k 0} {$k < $scan_chains} {incr k} {
    lappend chain_ins "$scan_in_port\[$k\]"
    lappend chain_outs "$scan_out_port\[$k\]"
}
reorder_chains_by_leaf $chain_ins $chain_outs

# POST-TREE CONSTRAINTS
# Port delays count from the mean arrival at the registers once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies
check_constrained

# TREE TIMING
estimate_parasitics -placement
foreach scene {slow fast} {
    puts "clock latency, scene $scene"
    report_clock_latency -scenes $scene
}
report_stage_timing {slow fast}

save_stage 3_cts
