r18: the release 1.2 ECO on the routed 1.1 tile
===============================================

Release 1.2 replaces the six-bit reciprocal index with a nine-bit table, so
that flat footprints return exactly (doc/plan.rst, Release 1.2). The RTL,
model and bench changes stand in eco/release_1_2.patch, and the tile's
change is made by flow/edi_tile_eco on the signed-off 1.1 tile (6_final).
This record covers the first ECO builds (commits 2140ca4 to 4340317), the
ECO's sign-off on that build, and what failed on the way. The clean run is
r19.

Netlist change
--------------

Synthesis of the patched tile gives the reciprocal registers a fan-in cone
of 426 cells (33.0 um2) up to the weight_sum_q registers, against 166 cells
in 1.1. reciprocal[11:10] stay constants, as in 1.1, so the cone copied is
that of reciprocal[9:0]. In the routed tile the cone's D pins leave the old
cone, whose 131 gates then feed nothing and are swept. No register is added
or removed, so the scan chains and the clock tree's sinks are those of 1.1
(scan-tile on the ECO netlist: 8 chains, 534 or 535 flops each, as before).

Timing closure
--------------

Synthesis sizes the cone for no wires. Placed beside its registers, the
cone missed SS by 488 ps on placement estimates, and by 559 ps once routed
without repair. Repair in the netlist stage, on placement estimates and on
the new cells alone, added 318 buffers and resized the cone. Placement
estimates then read 60 to 90 ps better than the extracted wires, so repair
aims 100 ps beyond the clock: with 50 ps the ECO ended at -24.8 ps at SS
after both repair rounds. Two rounds of repair on the extracted layout
followed, each with a route.

.. list-table::
   :header-rows: 1

   * - stage
     - cells changed or added
     - nets routed
     - WNS at SS (ps)
     - hold at FF (ps)
   * - 2_netlist, 3_route
     - 744 added, 131 removed
     - 758
     - -18.0
     - +2.5
   * - 4_repair, 4_route
     - 314
     - 518
     - +14.8
     - +2.5
   * - 5_repair, 5_route
     - 75
     - 157
     - +11.7
     - +2.5
   * - sign-off (edi_tile_eco)
     - 798 added, 131 removed, 0 moved, 0 resized
     - 1,047 rerouted
     - +11.7
     - +1.9

The repair rounds first read the router's own extraction, which left the
finish 8 to 20 ps better than they had aimed for. They now read the
extraction that the finish and sign-off read.

The paths that the ECO touched, from weight_sum_q to the reciprocal
registers, at SS (setup) and FF (hold), extracted:

.. code-block:: text

    1.1  setup  u_weights.reciprocal[4]  arrival  980.7 ps   slack +112.9 ps
    ECO  setup  u_weights.reciprocal[4]  arrival 1086.6 ps   slack  +11.7 ps
    1.1  hold   u_weights.reciprocal[8]  slack +79.7 ps
    ECO  hold   u_weights.reciprocal[9]  slack +127.6 ps

The clock-10 path is now the tile's worst. It was +39.3 ps in 1.1 on
another path.

Routing with the clock nets held
--------------------------------

The router keeps sound wires but moves neighbours to make way, clock trunks
among them. Three ways of routing the changed nets were tried:

- every other net as an obstruction: 128 violations left, mostly corner
  and end-of-line spacing to the obstructions, which the router judges as
  blockages rather than wires;
- every other net as special wiring: the held nets' own M1 and via shapes
  raised artefacts (min area, shorts to their own pins), the router stopped
  after five rounds with 239 violations, and a pin of a new cell had no
  access left;
- clock nets alone as special wiring, every signal net left to the
  router: 0 violations, and the clock nets then take back their own wiring
  from before the route.

The clock nets of the ECO tile's DEF equal 1.1's, entry for entry (482
nets). New cells whose pins lay under a clock net's M2 were moved before
routing, 14 in the first placement.

A first version let the repair's own legalization move start cells: a flop
next to the cone moved one site, and two clock nets came out open after the
splice. Every start cell is now locked through each stage, and each stage
fails if a start cell changes master, place or orientation.

Clock pin to flop
-----------------

.. code-block:: text

    PASS clock_arrivals ss: earliest arrival 226.4 -> 226.5 ps, latest 252.0 -> 252.0 ps; 4277 registers, 785 changed by over 1 ps, largest +7.32 ps at u_weights.reciprocal[0]$_DFF_P_/CLK
    PASS clock_arrivals tt: earliest arrival 163.2 -> 163.3 ps, latest 185.2 -> 185.2 ps; 785 changed by over 1 ps, largest +4.92 ps
    PASS clock_arrivals ff: earliest arrival 126.7 -> 126.7 ps, latest 146.9 -> 146.9 ps; 785 changed by over 1 ps, largest +3.74 ps

The ends of the tile's flop window, which the top's registers must sit in,
moved by 0.1 ps at most. Inside it, 785 registers on the branches that pass
the new cells arrive up to 7.3 ps later at SS. Their wires are unchanged, so
this is the coupling of the new wires beside them, which the tile's own
sign-off timing includes. Latency and skew at SS, TT and FF are 252.0,
185.2 and 146.9 ps and 25.6, 21.9 and 20.2 ps, as in 1.1.

Top
---

The top keeps its 1.1 database (its DEF, netlist and SPEF equal 1.1's, byte
for byte) and takes the ECO tile's views, whose LEF has 1.1's pins and
blockage in another order. The first top runs of this ECO (a sign-off run
with --only and one check-top-eco) read a top that make had rebuilt against
the placed tile's views, because eco-top did not pass the opened views as
make signoff does. Their boundary and window figures differed from 1.1 by
up to 35 ps and are void. eco-top now calls make with those views, and the
1.1 top rebuilt that way matched r17's checksums.

On the right top, check-top-eco passed 12 of 12, and the clock window
margins (top registers inside the tile flops, early/late) are SS 3.5/4.4,
TT 4.4/5.3 and FF 4.2/5.5 ps, against 3.6/4.4, 4.4/5.3 and 4.3/5.5 ps in
1.1. Flat, the worst boundary setup at SS is +153.0 ps and hold at FF
+27.5 ps, and every hop into a tile holds +10.5 ps or more.

Sign-off on this build
----------------------

.. code-block:: text

    SIGNOFF PASS edi_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=18948 cell_area_um2=3054 wire_length_um=1.07e+05 power_mw=5.4614 setup_slack_ns=0.011748 hold_slack_ns=0.001937
    PASS  frozen  7 of 7; cells_added 798, cells_removed 131, cells_resized 0, cells_moved 0, nets_rerouted 1047
    PASS  goals   6 of 6 (power 5.70, area 3,260, cells_moved 40, cells_resized 0, nets_rerouted 1,100)
    PASS  drc     0 judged markers, 36 of 60 windows; --seed 1 and 2 also 0

This run wrote the ECO tile's rows of runs/signoff.csv (--record). 1,047
nets rerouted is within the goal of 1,100 but above the plan's estimate of
about 450, because the repairs added 372 buffers to the cone's 426 cells.

.. image:: r18_edi_tile_eco_cells.png
   :width: 600

The ECO's 798 cells (highlighted) beside the weights unit in the east half
of the tile. The routed tile:

.. image:: r18_edi_tile_eco_final.png
   :width: 600

Not checked here
----------------

- The clean rebuild of the whole ECO from an empty build folder is r19.
- The extraction between repair rounds is OpenROAD's, as at the finish;
  the sign-off command's own extraction agreed within 0.1 ps at the end.
