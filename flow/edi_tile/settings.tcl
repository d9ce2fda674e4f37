# OUTLINE
# The first synthesis count, 2,720 um2 and 4,243 flops, is 3,029 um2 once the
# flops are SDFH, so 58% asks for 5,223 um2 of core. At about 4:1 the height
# rounds up to 36.72 um (17 steps of 2.16 um, a whole number of rows and of
# M4 tracks) and the width to 143.424 um (a whole number of sites and of M5
# tracks), with the core 0.216 um short of each side edge and one row short
# of the north and south edges.
set tile_width 143.424
set tile_height 36.72
set start_utilization 0.58
set site asap7sc7p5t
set core_inset 0.216
set row_height 0.27

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set edge_pin_layer M5
set inner_pin_layer M4

# PINS
# The west edge faces the centre channel in the east column, whose tiles are
# unmirrored. North and south pins are packed from that edge outwards, four
# M5 tracks apart, and keep 0.1 um from the straps.
set pin_pitch_tracks 4
set pin_start 1.0
set pin_length 0.192
set strap_clearance 0.1
set inner_pins {core_clk scan_en scan_mode}
set inner_pin_step 12
set north_order {
    col_in_cmd_valid col_in_cmd_kind col_in_cmd_bank col_in_cmd_data*
    col_in_beat_valid col_in_beat_index* col_in_beat_bank col_in_beat_data*
    rst_in_n res_in_data*
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# PLACEMENT
set place_density 0.66

# SCAN
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_band_rows 4

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_leaf_sinks 16
set clock_tree_skew 30

# REPAIR
# Hold is repaired to 8 ps because flat timing at the top reads hold inside
# a block 4 to 6 ps worse than the block alone.
set hold_margin 8
set hold_buffer_percent 20

# SPARE CELLS
# Full clusters hold one of every spare type on a grid of nine columns and
# three bands. Gate clusters, without the flop and the clock gate and with
# gates of x1 drive, halve the column pitch over the gradient sums, the
# filter adder tree, weight sum and reciprocal, and the scaled sums, the
# cones with the least setup slack. The logic spares are LVT like most cells
# on critical paths. The flop is the design's own scan flop, and the hold
# cell the shortest of hold repair's.
set spare_masters {
    flop       SDFHx1_ASAP7_75t_R
    flop_cfg   SDFHx1_ASAP7_75t_R
    inv_small  INVx1_ASAP7_75t_L
    inv_large  INVx4_ASAP7_75t_L
    buf_small  BUFx2_ASAP7_75t_L
    buf_large  BUFx4_ASAP7_75t_L
    nand2      NAND2xp5_ASAP7_75t_L
    nor2       NOR2xp33_ASAP7_75t_L
    and2       AND2x2_ASAP7_75t_L
    or2        OR2x2_ASAP7_75t_L
    clock_gate ICGx1_ASAP7_75t_R
    aoi21      AOI21xp5_ASAP7_75t_L
    oai21      OAI21xp5_ASAP7_75t_L
    aoi22      AOI22xp5_ASAP7_75t_L
    oai22      OAI22xp5_ASAP7_75t_L
    xor2       XOR2xp5_ASAP7_75t_L
    xnor2      XNOR2xp5_ASAP7_75t_L
    hold       HB1xp67_ASAP7_75t_R
}
set spare_kinds {
    full {flop inv_small inv_large buf_small buf_large nand2 nor2 and2 or2 clock_gate aoi21 oai21 aoi22 oai22 xor2 xnor2 hold}
    gate {inv_small inv_large buf_small buf_large nand2 nor2 and2 or2 aoi21 oai21 aoi22 oai22 xor2 xnor2 hold}
}
set spare_kind_masters {
    gate {
        nand2 NAND2x1_ASAP7_75t_L
        nor2  NOR2x1_ASAP7_75t_L
        aoi21 AOI21x1_ASAP7_75t_L
        oai21 OAI21x1_ASAP7_75t_L
        aoi22 AOI22x1_ASAP7_75t_L
        oai22 OAI22x1_ASAP7_75t_L
        xor2  XOR2x1_ASAP7_75t_L
        xnor2 XNOR2x1_ASAP7_75t_L
    }
}
set spare_clocks {flop core_clk}
set spare_grid {
    full {8 24 40 56 72 88 104 120 136} {6.1 18.4 30.6}
    gate {16 80 96 112 128} {6.1 18.4 30.6}
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_reach 3.0
set spare_distance_limit 17.0

# DECAP
# Each gap between cells keeps 0.54 um, a BUFx4 or two hold cells, for
# repair after routing.
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set decap_reserve 0.54
