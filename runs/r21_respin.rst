r21: release 2.0, the 1.2 function built from synthesis at 833.3 ps
===================================================================

We folded the release 1.2 patch into the tree (RTL, model, case generators
and benches, with the benches reading tests/cases again), wrote the cases
again, moved core_clk to 833.3 ps in the design files and SDC, and derived
the budgets at the new period (doc/plan.rst, Speed grade 2.0). Both levels
were then built from synthesis with ``make signoff`` at THREADS=8 in the
working tree at commit f89c689, with the plan and notes of b6c9e72 as
uncommitted edits beside it (they change no input of a stage). Wall time
44.8 minutes, most of it in the top's sign-off run (its drc check alone took
22 minutes).

Gap and closure
---------------

The 1.2 sign-off (r19) read +39.3 ps on the 1.1 part of the tile and
+11.7 ps on the ECO's reciprocal path, so a plain move of the period would
have left about -53 ps and -81 ps. The ECO's cone was placed around locked
cells, so we did not take it as the baseline. Synthesis sizes the logic for
the clock in its SDC. The folded tile, synthesized at 833.3 ps with LVT and
RVT cells only, has 19,813 cells and 2,586 um2 (release 1.1's synthesis:
18,738 cells):

.. list-table::
   :header-rows: 1

   * - stage, edi_tile
     - worst setup at SS (ps)
     - hold (ps)
   * - synthesis, layout estimate, aim 90% of the period
     - +85
     - -
   * - detailed placement, ideal clocks
     - +24.8
     - -
   * - clock tree, placement estimates
     - +7.9
     - +8.1 (FF)
   * - detailed routing
     - +20.3
     - +5.6 (FF)
   * - sign-off, extracted
     - +23.2
     - +5.8 (FF)

Placement missed the plan's freeze rule (27 ps above zero) by 2.2 ps. The
setup repair after global routing recovers the difference, and the tile
lost only 1.6 ps from placement to sign-off, so no SLVT cell was added and
the RTL did not change. The tile's worst path is now the y-step adder of
the column command (col_in_cmd_data[18] to u_chain.col_out_cmd_data[8],
+23.2 ps, 434 ps outside), then the filter's adder tree
(u_filter.channel_q[74] to group_q[86], +29.6 ps). The reciprocal path that
limited 1.2 is no longer among the worst five.

The top, built against the r21 tile's views, met the clock with +78.2 ps at
SS (tile west 7's result chain to the collector's output clock gate). Its
global route ended with 97 tracks over the adjusted capacity on 87 gcell
edges, every one with free tracks, and detailed routing ended with no
violation.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL edi_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       12 of 16 items passed, 0 s
            fail period_ns: 0.8333, recorded as 0.9259 (within 0.0185)
            fail power_mw: 5.9551, recorded as 5.3552 (within 0.107)
            fail synth_cells: 19813, recorded as 18738 (within 375)
    SIGNOFF FAIL edi_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail edi_tile: build/signoff/edi_tile/report.json says FAIL
    FAIL  record       12 of 16 items passed, 0 s
            fail max_delays_ns: 3.8333, recorded as 3.9259 (within 0.0785)
            fail period_ns: 0.8333, recorded as 0.9259 (within 0.0185)
            fail power_mw: 100.31, recorded as 90.318 (within 1.81)

The record check compares with the 1.2 figures in runs/signoff.csv, which
the new clock moves, and the top's levels check fails because the tile's
run did. Every other check passed at both levels, and every own check
passed (check-tile 11, scan-tile 8 chains, reset-xcheck at both levels,
check-top 12, the floorplan check 19, scan-top, handoff and check-handoff).
We wrote both levels' figures into runs/signoff.csv with ``--record`` on
the figure checks alone (bench, size, placement, routing, power, slack,
constrained, exceptions) on the same build, and removed the rows of the 1.2
ECO levels. Run r22 is the clean run from that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r19, 925.9 ps)
     - 2.0 (r21, 833.3 ps)
     - limit or goal
   * - tile setup SS / TT / FF, func
     - +11.7 / +159.2 / +223.4 ps
     - +23.2 / +134.3 / +191.7 ps
     - 0
   * - tile hold SS / TT / FF, func and shift
     - +19.0 / +9.3 / +1.9 ps
     - +16.6 / +10.2 / +5.8 ps
     - 0
   * - top setup SS / TT / FF, func
     - +105.9 / +273.1 / +312.9 ps
     - +78.2 / +180.1 / +217.6 ps
     - 0
   * - top hold SS / TT / FF, func and shift
     - +34.3 / +18.5 / +7.4 ps
     - +12.7 / +9.9 / +4.9 ps
     - 0
   * - tile power, TT (clock)
     - 5.461 mW (0.956)
     - 5.955 mW (0.975)
     - 6.33 mW
   * - block power, TT
     - 92.007 mW
     - 100.306 mW
     - 106.7 mW
   * - tile cell area; placed cells
     - 3,054.0 um2; 21,424
     - 3,044.5 um2; 21,462
     - 3,260 um2
   * - top's own cell area; placed cells
     - 3,278.2 um2; 17,349 (1.1)
     - 3,244.8 um2; 17,035
     - -
   * - tile clock pin to flop SS, skew SS / TT / FF
     - 252.0 ps, 25.6 / 21.9 / 20.2 ps
     - 231.7 ps, 27.4 / 21.0 / 18.8 ps
     - 350 ps, 80 ps (plan 70)
   * - block root to flop SS, skew SS / TT / FF
     - 459.7 ps, 29.2 / 25.2 / 23.2 ps
     - 464.7 ps, 31.0 / 24.9 / 22.7 ps
     - 595 ps, 100 ps
   * - window margins, early and late end, SS / TT / FF
     - 3.5, 4.4 / 4.4, 5.3 / 4.2, 5.5 ps
     - 2.1, 3.5 / 3.7, 6.3 / 2.9, 8.7 ps
     - inside
   * - tile port registers around their mean, SS
     - 11.7 ps
     - 15.0 ps
     - 18 ps
   * - tile models against the routed tile
     - 1.2 ps
     - 1.6 ps (SS), 1.1 (TT), 0.8 (FF)
     - 10 ps
   * - flat timing, boundary paths SS setup; FF hold; hops into tiles FF
     - +153.0; +27.5; +10.5 ps or more
     - +79.6; +29.8; +17.7 ps or more
     - agree within 10 ps; 0
   * - hold buffers, tile; top
     - 424; 455
     - 183; 425
     - 600; 1,000
   * - static IR drop, tile; top VDD, VSS
     - 0.19%; 1.04%, 1.16%
     - 0.24%, 0.26%; 1.14%, 1.27%
     - 0.5%; 1.5%
   * - SLVT share, tile; top
     - 0%; 0%
     - 0%; 0%
     - 32%
   * - coverage, lines and branches, tile; top
     - 99.2, 98.57%; 99.71, 99.61%
     - the same
     - 90%
   * - DRC windows in this run's draw, tile; top
     - -
     - 36 of 60; 216 of 1,080, no marker in a judged rule
     - no marker

The tile's hold buffers fell from 424 to 183 because synthesis at the
shorter clock gave the hops faster logic and the tree landed tighter. The
block's power rose by 9.0%, a little less than the 11.1% of the clock.

.. image:: r21_edi_tile_final.png
   :width: 600

The routed tile on M1 to M6.

The picture of the top drawn after this run is void: it came from a
rebuild of the top against the placed tile views (r22 gives the cause and
the fix), and r22 has the picture of its top.

Left open
---------

- Mutant survivors, the same as in the draw on the 1.2 RTL (tb/README.rst):
  tile 25 and top 24, the leading-one scan below any reachable weight sum;
  top 1, span_load of bank 1 in tile east 0; top 2 and control 98, argued
  unreachable since 1.1. The benches
  and cases are locked for 2.0, so no test was added.
- Thin margins: the top's registers lie 2.1 ps inside the early end of the
  tile flop window at SS (1.2: 3.5 ps), and hold at FF is +4.9 ps at the
  top and +5.8 ps in the tile.
- DRC ran on this run's own draw of windows only, with no further seeds.
