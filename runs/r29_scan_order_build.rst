r29: third build, with the scan order mended
============================================

Both levels were built again from commit b4a1081, whose scan order follows
inverter pairs, stops when its trace falls short of the scan output and
ends every chain on an ungated flop (r28). Nothing before the tree changed,
so the tile placed as in r28.

The tile
--------

Every check passed: the sign-off command (SIGNOFF PASS, 27 passed, its
figures recorded), check-tile, the spare check and the scan shift through
every chain.

.. code-block:: text

    scan order: 2915 leaf changes along the chains before, 529 after
    PASS port_register_window ss: 305 port registers within 7.5 ps of their mean 209.5 ps (limit 18)
    PASS clock_skew ss: 28.1 ps, 202.0 ps at u_filter.channel_q[64]$_DFF_P_/CLK to 230.1 ps at ...
    11 passed, 0 failed
    SCAN PASS 8 chains, 1134 shift cycles
    SIGNOFF PASS edi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - tile, func mode
     - 2.0 (r21)
     - r28
     - r29
   * - setup SS / TT / FF
     - +23.2 / +134.3 / +191.7 ps
     - +25.3 / +132.7 / +188.8 ps
     - +26.7 / +134.9 / +191.0 ps
   * - hold SS / TT / FF
     - +16.6 / +10.2 / +5.8 ps
     - +28.8 / +16.1 / +7.9 ps
     - +29.2 / +16.3 / +9.1 ps
   * - port registers from their mean, SS
     - 15.0 ps
     - 19.1 ps
     - 7.5 ps
   * - power at TT
     - 5.955 mW
     - 6.008 mW
     - 6.029 mW
   * - cell area (spares in)
     - 3,044.5 um2
     - 3,125.2 um2
     - 3,124.7 um2

Power by group (make power-groups-tile) gives the 726 spare cells
0.0398 mW, 0.7% of the tile: 0.0392 mW of internal power, nearly all in the
27 spare flops' clock pins (about 1.45 uW a flop), and 0.6 uW of leakage.
The plan had estimated 0.4 uW a flop, so its 11 uW a tile was low by a
factor of about 3.6.

The slack by register group at SS on the sign-off layout
(scripts/endpoint_gap.tcl, endpoints below 70 ps), with what a spare can
take at the plan's costs (x1 gates 48 to 54 ps at 12 um, INVx1 43 ps):

.. list-table::
   :header-rows: 1

   * - register group
     - worst slack
     - metal fix through a spare
   * - u_gradient.gx_q
     - +26.7 ps
     - none
   * - u_chain.col_out_cmd_data (port path)
     - +26.8 ps
     - none
   * - u_filter.group_q
     - +28.2 ps
     - none
   * - u_weights.sum_floor_q, diff_floor_q
     - +31.1, +38.1 ps
     - none
   * - u_weights.reciprocal, u_filter.lower_q
     - +39.1, +39.9 ps
     - none
   * - u_weights.weight_sum_q, u_filter.upper_q
     - +45.6, +48.2 ps
     - an inverter
   * - u_gradient.gy_q
     - +50.3 ps
     - an inverter or a NAND2x1
   * - u_filter.accumulator_q, u_weights.along_q
     - +55.2, +58.3 ps
     - an x1 gate

The top
-------

The top built in two rounds of clock balance, and every own check passed
(check-top 12, floorplan and scan 19, spare check 31, scan shift of its
three chains). The sign-off command failed one check:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed, 281 s
        fail slew/func/TT: 61.814 ps (at most 60), u_distributor.u_column_buffer.g_slot[4].g_beat[1].stored[18]$_DFF_P_/CLK; 4 of 6344 pins over
    SIGNOFF FAIL edi_top (not signed off): 28 passed; failed: clocks

The leaf clkbuf_leaf_3__10923_, a BUFx12 on a gated branch of the column
buffer, drove 25 registers spread over x = 167.7 to 204.9 um and y = 337.8
to 353.2 um, and its farthest register sat 27 um from it. The tree builder
had no bound on a leaf's span. The top's tree now gathers at most 16 sinks
within 20 um in a leaf (commit b621803), and the build of r30 checks it.
Every other figure of this top: setup +77.8 / +192.6 / +227.4 ps and hold
+13.7 / +8.5 / +2.3 ps at SS / TT / FF in func mode, power 101.70 mW, cell
area 3,358.2 um2 with its 93.9 um2 of spares, IR drop 1.28%, DRC clean.

.. image:: r29_edi_tile_spares.png
   :width: 600

The routed tile with its spare clusters highlighted: nine full columns in
three bands, and gate clusters between them at x = 16, 80, 96, 112 and
128 um.
