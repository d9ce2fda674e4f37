# LAYERS
# The changed nets are routed on M2 to M5 with pin access on M1. M5 is needed
# because the span port's pins stand on it. M6 to M9 and their vias keep
# every shape of release 2.1.
set eco_signal_layers M2-M5
set eco_layers {M2 M3 M4 M5}

# CLOCK WINDOW
# Leaves that hold top registers within 1 ps of an end of the tile flop
# window keep a free track beside each wire of their path from the core_clk
# port, as the tile feed always does. In the routed 2.1 top every top
# register lies 4.4 ps or more inside the window at every corner (r40), so
# no leaf is listed.
set eco_spaced_clock_nets {}
