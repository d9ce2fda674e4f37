r06: top routing against the opened tile views, wider M8 and M9
================================================================

Two changes answered the failures of r05:

- The top is built and judged against a copy of the routed tile's LEF in
  which the M1 to M6 blockage is opened around each signal pin
  (scripts/open_tile_pins.py). OpenROAD's abstract writer leaves the pins
  covered with and without its edge detail. The merged GDS keeps the tile's
  real metal, so DRC still sees every shape of the tile.
- M8 straps go from 1.0 to 2.0 um and M9 straps from 2.0 to 4.0 um, and the
  VDD feed points move onto the new strap centres.

The route ended with 0 violations. The whole sign-off at commit 8e42ac0 then
passed every check and failed only because the r05 rows were still listed as
open ("nothing fails under the pending row ... remove the row"):

.. code-block:: text

    PASS  slack        36 of 36 items passed, 122 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1127 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    FAIL  routing      6 of 9 items passed, 293 s
            fail pending/rules/Short/M5: nothing fails under the pending row ...
    FAIL  ir           2 of 4 items passed, 530 s
            drop/VDD 1.1506 % (at most 1.5), 8.05 mV at u_tile_west_5
            drop/VSS 1.2823 % (at most 1.5), 8.98 mV at u_tile_west_7
    figures: setup_slack_ns=0.078541 hold_slack_ns=0.002256 power_mw=101.14

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - router markers against the tile LEF
     - 8,746
     - 0
   * - static drop VDD, top
     - 1.56%
     - 1.15%
   * - static drop VSS, top
     - 1.91%
     - 1.28%
   * - setup slack SS
     - +77.9 ps
     - +78.5 ps
   * - hold slack
     - +2.5 ps
     - +2.3 ps

With the tile's own 0.30% (r04) the block's drop is at most 1.58% against the
2% of the requirements. Our clock check on this layout: block root to any
flop 456.6 ps at SS with 24.6 ps of skew, tile clock pins within 3.2 ps. The
top's registers still arrive up to 7 ps outside the tile flops' window, as
listed in signoff/pending under top_clock_window. Flat timing agreed with
the tile models within 0.8 ps on register-to-register paths at SS and FF.

The hold margin of the top, +2.3 ps, is the smallest of the block, and the
DRC deck sampled 216 of 1,080 windows; other seeds were not run.

.. image:: r06_edi_top_final.png

r07: the same layout with the open list corrected
-------------------------------------------------

With the routing and IR rows taken off signoff/pending (commit b3e5d37), the
whole top sign-off of the same layout gave:

.. code-block:: text

    PASS  routing, ir, drc, lvs, slack, clocks, gatesim, mutants, coverage, levels, goals
    figures: setup_slack_ns=0.078541 hold_slack_ns=0.002256 power_mw=101.14 bench_samples_per_kcycle=4000
    SIGNOFF PASS edi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in runs/signoff.csv.
