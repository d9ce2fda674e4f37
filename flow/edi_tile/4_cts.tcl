source flow/common.tcl
source flow/edi_tile/settings.tcl

load_stage 2_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# FAST CORNER
# Hold is repaired at FF, so its libraries join the session as a second scene.
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty $::env(FLOW_LIBS)
define_scene fast -liberty $::env(FLOW_FAST_LIBS)

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 (M5 has 19), so the estimate takes M5. The skew limit leaves most
# of the 70 ps budget to routing and the corners.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30
report_cts

# POST-TREE CONSTRAINTS
# Port delays count from the mean arrival at the registers once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# REPAIR
# Hold is repaired to 8 ps because flat timing at the top reads hold inside
# a block 4 to 6 ps worse than the block alone.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
check_supplies
check_constrained

# TREE TIMING
estimate_parasitics -placement
foreach scene {slow fast} {
    puts "scene $scene"
    report_clock_latency -scenes $scene
    report_checks -path_delay max -scenes $scene -format end -group_path_count 5
    report_checks -path_delay min -scenes $scene -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_cts
