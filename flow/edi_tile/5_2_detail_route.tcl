source flow/common.tcl
source flow/edi_tile/settings.tcl

set ::clock_tree_built 1
load_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# FAST CORNER
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)

# DETAILED ROUTE
set top_layer [lindex [split $signal_layers -] end]
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/5_route_drc.rpt -verbose 1
check_antennas -report_file $results/5_route_antenna.rpt
check_wiring

# ROUTED TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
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

save_stage 5_route
