# CORE CLOCK
set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Every flop takes its scan input and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The tile's logic takes its reset straight from rst_in_n in scan mode.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ALL PORTS
# The tester gets 40% of the shift period outside on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_budget [expr {0.4 * $shift_period}]
set_input_delay {*}$outside -max $shift_budget [all_inputs -no_clocks]

# Inputs driven by a register keep the functional mode's 10 ps minimum. The
# first tile's scan_in and, in scan mode, its rst_in_n come from ports.
set hop_min_input 10
set port_driven {scan_in* rst_in_n}
set register_driven [lmap port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[lsearch -glob $port_driven $name] >= 0} continue
    set port
}]
set_input_delay {*}$outside -min $hop_min_input $register_driven
set_input_delay {*}$outside -min 0 [get_ports $port_driven]
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
