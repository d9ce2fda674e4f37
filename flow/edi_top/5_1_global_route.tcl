source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

# LOAD
# The tile model's notes on tied pins come out when the timing graph is first
# built. With the tree in place that happens inside the SDC, whose read must
# stay free of warnings, so the graph is built ahead of it.
set ::clock_tree_built 1
read_db $results/3_cts.odb
report_tns
read_constraints $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# FAST CORNER
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)

# TILE HOPS
# A net between abutting tile pins, or from a tile pin straight to a port,
# stays on the layer of its pins. The tile's abstract blocks M1 to M6 over
# its whole area, so a via dropped on its pin lands in the blockage, and the
# router left thousands of such shorts when these nets rose to M7.
set hops {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
    set cells [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set iterm
    }]
    if {![llength $cells]} {
        lappend hops [$net getName]
    }
}
set_net_routing -layers $edge_pin_layer [get_nets $hops]
puts "tile hops: [llength $hops] nets kept on $edge_pin_layer"

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $results/congestion.rpt

# REPAIR
# The repairs move and add cells, so their nets are routed again at the end.
# Hold repair here mends the ends that miss and leaves the others as the
# tree stage padded them. With a margin kept at every end it added 2,300
# buffers for 315 ends that missed, against 340 this way.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup

# Setup repair rebuffers the scan enable tree too, and repair sees its slew
# only with the case analysis lifted, as at placement.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
read_constraints $::env(FLOW_SDC)
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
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
