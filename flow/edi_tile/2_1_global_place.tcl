source flow/common.tcl
source flow/edi_tile/settings.tcl

load_stage 1_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained */SI

# GLOBAL PLACEMENT
# Timing-driven at the slow corner, with ideal clocks. The chains are still
# open, so their wires don't pull the flops together.
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 2_1_global_place
