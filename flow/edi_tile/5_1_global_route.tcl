source flow/common.tcl
source flow/edi_tile/settings.tcl

set ::clock_tree_built 1
load_stage 3_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# FAST CORNER
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M6 0.25
global_route -verbose -congestion_report_file $results/congestion.rpt

# REPAIR
# The repairs move and add cells, so their nets are routed again at the end.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
check_supplies
global_route -end_incremental -congestion_report_file $results/congestion.rpt

# ROUTED ESTIMATE
estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 5_1_global_route
