# OUTLINE
# Two columns of eight tiles, 4.32 um apart in a column and 9.96 um apart
# across the centre channel, with a halo of rows around every tile. Heights
# step in 2.16 um (rows and M4 tracks) so that every tile sits on the top's
# tracks, and the mirrored west column is offset by half an M5 track for the
# same reason. The first top count, 3,470 um2 with scan flops and nearly all
# of it control logic, fills a little over half of the 19.44 um north strip.
# The south strip holds only the collector and is sized for its wiring.
set tile_gap 4.32
set channel_width 9.96
set tile_halo_x 1.08
set tile_halo_y 2.16
set west_x 1.08
set south_strip 8.64
set north_strip 19.44
set west_orient MY
set east_orient R0
set tile_rows 8
set die_width 298.998
set strip_utilization_limit 0.70

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set edge_pin_layer M5

# PINS
# North edge, west to east around core_clk in the middle. The scan ports of
# the tile chains sit straight above and below their tile columns.
set north_order {
    {scan_in\[16\]} {scan_in\[17\]} span_valid span_data* span_ready
    tex_valid tex_data* tex_ready core_rst_n scan_en scan_mode
    cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* {scan_in\[18\]}
}
set south_order {
    res_credit res_valid res_data* {scan_out\[16\]} {scan_out\[17\]} {scan_out\[18\]}
}
set centre_pin core_clk

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# The strips and the channel keep the tile's rails and M5 and M6 straps. M7
# crosses the whole die and lands on the tiles' M6 supply pins. M8 and M9 form
# the mesh under the bumps.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.416 spacing 0.416 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.0 pitch 10.8 offset 2.0}
set m9_strap {width 4.0 spacing 2.0 pitch 12.5 offset 2.0}
set m6_m7_cut_pitch {0.34 0.08}

# PLACEMENT
set place_density 0.62
set channel_density 20
set credit_port res_credit
set credit_unit u_credit_return.*

# SCAN
set top_scan_chains 19
set core_chains {16 17}
set cfg_chain 18
set sync_first_stage *stage1*

# PORT BUFFERS
set clock_ports {core_clk cfg_clk}
set held_inputs {scan_en scan_mode}
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_inset 1.5

# CLOCK TREE
# The top's registers get a tree of their own, delayed to land among the tile
# flops. The tiles hang on a trunk of placed buffers down the centre channel,
# split in halves from the die centre down to one tap between each pair of
# facing clock pins. The tile's insertion is read from its model.
set clock_port core_clk
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_skew 10
set clock_leaf_sinks 16
set clock_leaf_diameter 20
set trunk_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx8_ASAP7_75t_L
set trunk_groups {4 2}
set trunk_feeds 2
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffer_limit 24

# CLOCK BALANCE
# The routed top's registers are brought inside the window of the tile flops
# with 2 ps to spare at each end. Leaves smaller than BUFx4 drive few
# registers, which keeps the clock slew at the registers under 45 ps at TT.
set clock_window_margin 2.0
set clock_balance_rounds 3
set delay_buffer_sizes {
    BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
}
set leaf_buffer_sizes {
    BUFx2_ASAP7_75t_R 4 BUFx2_ASAP7_75t_L 4 BUFx3_ASAP7_75t_R 8 BUFx3_ASAP7_75t_L 8
    BUFx4_ASAP7_75t_R 16 BUFx4_ASAP7_75t_L 16 BUFx5_ASAP7_75t_L 24 BUFx6f_ASAP7_75t_L 32
    BUFx8_ASAP7_75t_R 48 BUFx8_ASAP7_75t_L 48 BUFx10_ASAP7_75t_L 64 BUFx12_ASAP7_75t_L 64
    BUFx16f_ASAP7_75t_L 64
}
set clock_gate_sizes {
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
    ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# REPAIR
# span_data[63:60] are reserved and drive nothing. Once their input delay
# has a reference pin, the timer lists these ports as open endpoints.
set reserved_inputs {span_data\[6[0-3]\]}
set hold_margin 5
# Hold repair stops at a fifth of the cells by default. The port registers
# and the scan inputs behind gated branches need more than that after the
# tree, so the cap is raised.
set hold_buffer_percent 40

# ROUTING
set routing_adjustment 0.25

# SPARE CELLS
# The tile's spare types, with a cfg_clk flop added in the bank clusters
# beside the register bank, since a new register bit takes a bank flop and
# its core copy. The north strip's rows take two bands, the south strip's
# one, and both span the die because the scan ports' buffers do. The centre
# channel takes a cluster every 26 um, and one more at its north end, which
# the north strip's clusters leave 20 to 29 um away.
set spare_kinds [dict replace $spare_kinds bank \
    [linsert [dict get $spare_kinds full] 1 flop_cfg]]
set spare_clocks {flop core_clk flop_cfg cfg_clk}
set spare_grid {
    full {18 42 66 90 114 234 258 282} {351.3}
    bank {138 162 186 210} {351.3}
    full {18 42 66 90 114 138 210 234 258 282} {341.8}
    bank {162 186} {341.8}
    full {16 42 68 94 120 146 172 198 224 250 276} {4.3}
    full {149.48} {22 48 74 100 126 152 178 204 230 256 282 308 332}
}
set spare_distance_limit 20.0
set decap_reserve 1.08
