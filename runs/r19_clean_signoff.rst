r19: clean make signoff of release 1.2
======================================

``make signoff`` ran from a clean clone of commit 0c2a5ab with an empty
build folder, at 4 threads (THREADS=4), on 15 cores shared for its first 17
minutes with four DRC draws of the ECO top and for the next 17 with a CI run.
It rebuilt release 1.1, built the ECO on it, and ran the sign-off command at
all four levels and every own check. It took 7,223 s (120.4 min) and ended
with exit 0.

Release 1.1 came out byte for byte as in r15 and r17, and the ECO tile byte
for byte as in r18 (the build that the DRC draws below read):

.. code-block:: text

    r19 6_final.gds and 6_final.def (MD5)
    edi_tile      GDS 1744d8e7e719c69bfddb0fd3c1f19eca  DEF dfc4c6fa0be59d880fb02c1eeaa69b80   (as r15)
    edi_top       GDS c8a0e95e160d313eb813d1ee95cc1a47  DEF 506f3335b110bbfb91cbe73f2db5da83   (as r15)
    edi_tile_eco  GDS 3fce7b7d6123438f9d1d0bcac8ad9600  DEF 6ae6759b6004fd4fe7e4d8ea74f34b19   (as r18)
    edi_top_eco   GDS 5554ef4ad8ee8c3093b3080f233cca43  DEF as edi_top's                     (as r18)

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS edi_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: synth_cells=18948 cell_area_um2=3054 wire_length_um=1.07e+05 power_mw=5.4614 setup_slack_ns=0.011748 hold_slack_ns=0.001937
    PASS  frozen  7 of 7 (cells_added 798, cells_removed 131, cells_resized 0, cells_moved 0, nets_rerouted 1047)
    PASS  drc     0 judged markers; 36 of 60 windows
    PASS  record  16 of 16
    SIGNOFF PASS edi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    figures: bench_samples_per_kcycle=4000 synth_cells=13632 cell_area_um2=3278.2 power_mw=92.007 setup_slack_ns=0.10587 hold_slack_ns=0.007438
    PASS  frozen  25 of 25 (0 cells added, removed, resized or moved, 0 nets rerouted)
    PASS  levels  1 of 1 (the ECO tile's run of this build)
    PASS  drc     0 judged markers; 216 of 1,080 windows
    PASS  record  16 of 16

The 1.1 levels gave the figures of r15 and r17 again.

Own checks
----------

.. code-block:: text

    check-tile 11, scan-tile 8 chains, reset-xcheck tile and top, check-top 12,
    scan-top 3 chains (chain check 19), handoff, check-handoff 2       (1.1, all passed)
    check-tile-eco   11 passed; ECO checks 7 passed (pin order, clock wiring,
                     clock arrivals and Liberty against 1.1 at SS, TT and FF)
    scan-tile-eco    SCAN PASS 8 chains, 1134 shift cycles
    reset-xcheck-eco XCHECK PASS tile: 154 edges; top: 496 core and 112 cfg edges
    check-top-eco    12 passed, and top_unchanged (DEF, netlist, SPEF equal 1.1's)
    scan-top-eco     SCAN PASS 3 chains, 6144 shift cycles (chain check 19)
    handoff-eco      PASS pin_order: 477 pins (north 328, south 149)
    check-handoff-eco 2 passed (hand-off SDC read back, 0.000 ps from the committed SDC)

The clock window of the top at SS, TT and FF on the ECO tile's views, flat:

.. code-block:: text

    PASS top_in_tile_window ss: top registers 434.1 to 455.3 ps, tile flops 430.6 to 459.7 ps
    PASS top_in_tile_window tt: top registers 321.1 to 336.6 ps, tile flops 316.7 to 341.9 ps
    PASS top_in_tile_window ff: top registers 255.4 to 268.9 ps, tile flops 251.2 to 274.4 ps
    PASS boundary_paths ss: worst 153.0 ps (1.1: 153.4);  ff: worst 27.5 ps (1.1: 27.5)
    PASS tile_hops ff: worst hold 10.5 ps (1.1: 10.6), least outside delay 44.0 ps

Every other figure equals r18's, whose record gives the ECO's paths, clock
arrivals and Liberty changes.

DRC on further draws
--------------------

With their own output folders, on the r18 build, whose ECO GDS files equal
r19's by checksum: the ECO tile with --seed 1 and 2 (1 thread each) and the
ECO top with --seed 1 to 4 (2 threads each, 3,373 to 3,503 s). Every draw
found no marker in a judged rule. With r19's own draws, the ECO layouts had
55 of the tile's 60 windows and 616 of the top's 1,080 drawn
(scripts/drc_windows.py, a lower bound). The windows that no draw of 1.1
reached stay undrawn here too, and we ran no DRC of our own on them.

A first set of four top draws read an ECO top that make had rebuilt against
the placed tile's views (r18). They were stopped and drawn again on the
right top.

Not checked
-----------

- The DRC draws of 1.1 (r16, r17) were not repeated on the ECO layouts; the
  ECO tile differs from 1.1 only around the weights unit, and its top only
  in the merged tile.
- The power by group and unit (make power-groups-tile/top) was not run for
  release 1.2.
