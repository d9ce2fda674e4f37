# LAYERS
# The changed nets are routed on M2 to M5 with pin access on M1. M5 is needed
# because the span port's pins stand on it. M6 to M9 and their vias keep
# every shape of release 2.1.
set eco_signal_layers M2-M5
set eco_layers {M2 M3 M4 M5}

# CLOCK WINDOW
# Leaves that hold the earliest and latest top registers of release 2.1:
# clknet_leaf_72_core_clk at SS (early), clknet_leaf_10__10937_ at TT and FF
# (early), clknet_leaf_21__10921_ at every corner (late). Their paths from the
# core_clk port, and the tile feed, keep a free track beside each wire.
set eco_spaced_clock_nets {clknet_leaf_72_core_clk clknet_leaf_10__10937_ clknet_leaf_21__10921_}
