source flow/common.tcl
source flow/edi_tile/settings.tcl

load_stage 2_2_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every tile port gets its own buffer, so that the hop to the next tile sees
# a known driver and load. The flops behind the outputs are small, and their
# slew at the far tile's pins broke the limit at the top.
buffer_ports -inputs -outputs

# REPAIR
# Sizing for setup is done here as well, because weak flops and inverters
# that drive wide adder inputs left up to 40 ps of setup between runs.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_constrained

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_design_area

save_stage 2_place
write_verilog -remove_cells [list $tap_cell] $results/2_place.v
