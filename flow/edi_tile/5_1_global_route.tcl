source flow/common.tcl
source flow/edi_tile/settings.tcl

set ::clock_tree_built 1
load_stage 3_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
load_fast_corner

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $results/congestion.rpt

# REPAIR
# The repairs move and add cells, so their nets are routed again at the end.
# The hook mends hold only where it misses the margin, since the repair after
# the tree has padded the rest already.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
if {![run_hook hold_repair]} {
    repair_hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
check_supplies
global_route -end_incremental -congestion_report_file $results/congestion.rpt

# ROUTED ESTIMATE
estimate_parasitics -global_routing
report_stage_timing {slow fast} 1

save_stage 5_1_global_route
