source flow/common.tcl
source flow/edi_tile/settings.tcl
source flow/edi_top/settings.tcl

load_stage 1_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained */SI

# GLOBAL PLACEMENT
# Timing-driven at the slow corner against the placed tile's view, with ideal
# clocks. The tiles are fixed and the chains still open.
global_placement -timing_driven -routability_driven -density $place_density

# The channel's blockage has done its work. Legalization counts the channel's
# fixed taps and credit stages as misplaced while it stands.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 2_1_global_place
