source flow/common.tcl
source flow/spares.tcl
source flow/edi_tile/settings.tcl

set ::clock_tree_built 1
load_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
load_fast_corner

# DECAP
insert_decap $decap_masters $decap_reserve
check_placement -verbose

# DETAILED ROUTE
route_in_detail $results/5_route_drc.rpt
check_antennas -report_file $results/5_route_antenna.rpt
run_hook wiring

# ROUTED TIMING
extract_routed 5_route
report_stage_timing {slow fast} 1

save_stage 5_route
