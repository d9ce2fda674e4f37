r05: top clock tree, routing and first whole sign-off
=====================================================

The placed top of r03b went through its clock tree, routing, fill and the GDS
merge with the routed tile of r04, on the tile's routed views. The first whole
sign-off of the top then failed on two checks, routing and IR drop, and passed
every other, among them slack at every corner and mode, clocks, DRC, LVS,
gate-level simulation, mutants and coverage.

core_clk enters at the middle of the north edge. The clock tree stage places
a trunk of buffers down the centre channel to the tile pairs, whose clock pins
face each other across it, and balances the top's own registers against the
tiles' insertion, which it reads from the tile's models. The same stage puts a
buffer behind every port that switches, and keeps those buffers from the
repairs, which had moved the reset's first register back onto its port.

Our clock check on the routed top (``make check-top``, commit 11d7b36):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - limit
   * - block root to any flop, tiles included
     - 452.4 ps
     - 337.5 ps
     - 271.2 ps
     - 595 ps
   * - skew over the block
     - 26.3 ps
     - 21.7 ps
     - 21.3 ps
     - 100 ps
   * - spread of the tile clock pins
     - 2.9 ps
     - 2.7 ps
     - 2.6 ps
     - 25 ps (plan)
   * - top registers inside the tile flops' window
     - 426.1 to 452.4 against 431.9 to 445.6 ps
     - 319.6 to 337.5 against 315.8 to 331.3 ps
     - 256.4 to 271.2 against 249.9 to 266.9 ps
     - plan: inside

The last row misses the plan's window by up to 7 ps at SS, a budget that the
plan sets so that the top adds nothing to the block's skew; the block's skew
itself is a quarter of its limit. Flat timing of the top with sixteen routed
tile netlists and their parasitics agreed with the top timed on the tile
models within 10 ps in all 12 path groups at SS and at FF. No SLVT cell is used
(0 of 18,040 of the top's own cells).

Sign-off, ``signoff run signoff/edi_top.toml --record`` at commit 11d7b36
(about 21 minutes on 8 threads, most of it DRC):

.. code-block:: text

    FAIL  routing      5 of 8 items passed, 325 s
            fail rules/Metal_Spacing/M4: 6 ... _06598_ and inst:u_tile_east_7 at 188.611 10.752 um
            fail rules/Metal_Spacing/M5: 11 ... inst:u_tile_east_0 and net4732 at 155.100 334.854 um
            fail rules/Short/M5: 8729 ... _06291_ and inst:u_tile_west_7 at 84.780 10.788 um
    FAIL  ir           0 of 2 items passed, 405 s
            fail drop/VDD: 1.5601 % (at most 1.5), 10.9 mV at u_tile_west_4 (72.792, 151.017)
            fail drop/VSS: 1.9119 % (at most 1.5), 13.4 mV at u_tile_east_7 (226.176, 27.513)
    PASS  slack        36 of 36 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 251 s
    PASS  drc          3 of 3 items passed, 1254 s
    PASS  gatesim      24 of 24 items passed, 412 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: setup_slack_ns=0.077919 hold_slack_ns=0.002483 power_mw=101.14 cell_area_um2=3493.4
    SIGNOFF FAIL edi_top (not signed off): 27 passed; failed: routing, ir

- Routing: the markers sit on the tiles' north and south pin rows. The
  tile's abstract LEF blocks M1 to M6 over the whole tile, its own pins
  included, so every top wire that reaches a tile pin counts as a short. The
  top had been routed against a copy of the LEF with the blockage opened
  around each signal pin, but this run judged it against the LEF with the
  blockage whole. Fixed in r06.
- IR drop: the feed points are the bumps of the plan (16 um wide, each net's
  bumps 50 um apart, points on the M9 straps under each bump). The drop is
  above the top's 1.5% share on both rails, worst on VSS in the south-east
  corner. Fixed in r06 with wider M8 and M9 straps.

Two faults found on the way to this run were fixed in the bench and in the
bus assertions: gate-level simulation starts from random state, which the
assertions now wait out, and the register master drove its outputs at the
clock edge, which a netlist with buffered clocks took one edge early.

The setup slack at SS is +77.9 ps and the hold slack +2.5 ps, the smallest
margin of the run.

The layout picture is in r06.
