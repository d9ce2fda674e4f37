# CORE CLOCK
set core_period 833.3
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan shift is off in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tile's logic resets from its chain register, not straight from rst_in_n.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# COLUMN BUS, RESULT CHAIN, RESET CHAIN AND SCAN
# Every tile input goes straight into a flop and every output comes from one,
# and a hop between tiles is one abutting pin row. The hop's flops share one
# period less 28 ps of uncertainty and 62 ps of skew (25 ps between tile clock
# pins, 37 ps between port registers), so each side keeps 371 ps inside and
# sees 434 ps outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set hop_budget 434
set_input_delay {*}$outside -max $hop_budget [all_inputs -no_clocks]
set_output_delay {*}$outside -max $hop_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Every input but scan_in is driven by a register, of the tile to the north
# or of the top, whose clock-to-output at FF less the clock spread across a
# hop leaves at least 10 ps. The first tile's scan_in comes straight from a
# port. rst_in_n does so in scan mode, and hold repair reads this SDC alone,
# so it keeps 0 here too.
set hop_min_input 10
set port_driven {scan_in* rst_in_n}
set register_driven [lmap port [all_inputs -no_clocks] {
    if {[lsearch -glob $port_driven [get_full_name $port]] >= 0} continue
    set port
}]
set_input_delay {*}$outside -min $hop_min_input $register_driven
set_input_delay {*}$outside -min 0 [get_ports $port_driven]
