# CLOCKS
# Both clocks come from the tester at the shift rate, still with no phase relation.
set shift_period 5000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Every flop takes its scan input and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The resets bypass their synchronizers and come straight from the pins in scan mode.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# CORE_CLK PORTS
# The tester gets 40% of the shift period outside on every port.
set shift_budget [expr {0.4 * $shift_period}]
set core_inputs [get_ports {tex_valid tex_data[*] span_valid span_data[*] res_credit scan_en scan_mode}]
set core_outputs [get_ports {tex_ready span_ready res_valid res_data[*]}]
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[18]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[18]}]
set_input_delay {*}$cfg_outside -max $shift_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $shift_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# RESETS
# An arrival at the clock edge gives the bound on these ports a start point, so that
# the timer does not drop the first synchronizer stages as unconstrained.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# core_rst_n and cfg_rst_n stay asynchronous. With scan_mode high they bypass
# their synchronizers and reach the reset of every flop in both domains, so
# they get the 60% of the period that the other ports keep inside. Hold has no
# meaning without a clock.
set reset_bound [expr {$shift_period - $shift_budget}]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] $reset_bound
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CFG_CLK TO CORE_CLK
# The crossings keep their functional bound of one core_clk period.
set crossing_bound 833.3
# The request toggle enters the core's two-flop synchronizer. The bound keeps
# its delay within one core_clk period, and hold is not checked because the
# clocks have no phase relation.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_cdc.request_toggle*}] -to [get_cells {u_cfg_cdc.u_request_sync.stage1*}] $crossing_bound
set_false_path -hold -from [get_cells {u_cfg_cdc.request_toggle*}] -to [get_cells {u_cfg_cdc.u_request_sync.stage1*}]
# The snapshot is held still from the request toggle until the acknowledge
# returns, and the core copy loads it two core_clk edges after the toggle
# lands. Bounding it like the toggle makes it settle first.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_cdc.snapshot[*}] -to [get_cells {u_cfg_cdc.core_bank[*}] $crossing_bound
set_false_path -hold -from [get_cells {u_cfg_cdc.snapshot[*}] -to [get_cells {u_cfg_cdc.core_bank[*}]

# CORE_CLK TO CFG_CLK
# The acknowledge toggle enters the cfg side's two-flop synchronizer, bounded
# like the request toggle.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_cdc.acknowledge_toggle*}] -to [get_cells {u_cfg_cdc.u_acknowledge_sync.stage1*}] $crossing_bound
set_false_path -hold -from [get_cells {u_cfg_cdc.acknowledge_toggle*}] -to [get_cells {u_cfg_cdc.u_acknowledge_sync.stage1*}]
