# CLOCKS
set core_period 833.3
set cfg_period 4000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan shift is off in functional mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The resets go through their synchronizers, not the bypass for ATPG.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# TEXEL PORT
set texel_budget 370
set_input_delay {*}$core_outside -max $texel_budget [get_ports {tex_valid tex_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tex_valid tex_data[*]}]
set_output_delay {*}$core_outside -max $texel_budget [get_ports tex_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tex_ready]

# SPAN PORT
set span_budget 415
set_input_delay {*}$core_outside -max $span_budget [get_ports {span_valid span_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$core_outside -max $span_budget [get_ports span_ready]
set_output_delay {*}$core_outside -min 0 [get_ports span_ready]

# RESULT PORT
set result_budget 465
set_input_delay {*}$core_outside -max $result_budget [get_ports res_credit]
set_input_delay {*}$core_outside -min 0 [get_ports res_credit]
set_output_delay {*}$core_outside -max $result_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# REGISTER PORT
set register_budget 1600
set_input_delay {*}$cfg_outside -max $register_budget [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max $register_budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN PORTS
# Chains 0 to 17 shift on core_clk and chain 18 on cfg_clk. The chain ends get
# 40% of their clock outside, as in shift mode.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set cfg_scan_budget [expr {0.4 * $cfg_period}]
set_input_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports {scan_in[18]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports {scan_out[18]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[18]}]

# RESETS
# An arrival at the clock edge gives the bound on these ports a start point, so that
# the timer does not drop the first synchronizer stages as unconstrained.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# core_rst_n and cfg_rst_n are asynchronous and reach only the first stages of
# the four reset synchronizers here. The bound keeps both domains' view of a
# reset edge within one core_clk period. Hold has no meaning without a clock.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] $core_period
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CFG_CLK TO CORE_CLK
# The request toggle enters the core's two-flop synchronizer. The bound keeps
# its delay within one core_clk period, and hold is not checked because the
# clocks have no phase relation.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_cdc.request_toggle*}] -to [get_cells {u_cfg_cdc.u_request_sync.stage1*}] $core_period
set_false_path -hold -from [get_cells {u_cfg_cdc.request_toggle*}] -to [get_cells {u_cfg_cdc.u_request_sync.stage1*}]
# The snapshot is held still from the request toggle until the acknowledge
# returns, and the core copy loads it two core_clk edges after the toggle
# lands. Bounding it like the toggle makes it settle first.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_cdc.snapshot[*}] -to [get_cells {u_cfg_cdc.core_bank[*}] $core_period
set_false_path -hold -from [get_cells {u_cfg_cdc.snapshot[*}] -to [get_cells {u_cfg_cdc.core_bank[*}]

# CORE_CLK TO CFG_CLK
# The acknowledge toggle enters the cfg side's two-flop synchronizer, bounded
# like the request toggle.
set_max_delay -ignore_clock_latency -from [get_cells {u_cfg_cdc.acknowledge_toggle*}] -to [get_cells {u_cfg_cdc.u_acknowledge_sync.stage1*}] $core_period
set_false_path -hold -from [get_cells {u_cfg_cdc.acknowledge_toggle*}] -to [get_cells {u_cfg_cdc.u_acknowledge_sync.stage1*}]
