# LAYERS
# The changed nets are routed on M2 to M5 with pin access on M1. M5 is needed
# because the span port's pins stand on it. M6 to M9 and their vias keep
# every shape of release 2.1.
set eco_signal_layers M2-M5
set eco_layers {M2 M3 M4 M5}

# CLOCK WINDOW
# Leaves that hold top registers within 1 ps of an end of the tile flop
# window in release 2.1 (r30): clknet_leaf_72, 76 and 77_core_clk at the
# early end at SS, clknet_leaf_10__10937_ and clknet_leaf_4__10939_ at the
# early end at TT or FF, and clknet_leaf_16, 20, 21 and 22__10921_ at the late
# end. Their paths from the core_clk port, and the tile feed, keep a free
# track beside each wire.
set eco_spaced_clock_nets {
    clknet_leaf_72_core_clk clknet_leaf_76_core_clk clknet_leaf_77_core_clk
    clknet_leaf_10__10937_ clknet_leaf_4__10939_
    clknet_leaf_16__10921_ clknet_leaf_20__10921_ clknet_leaf_21__10921_ clknet_leaf_22__10921_
}
