r15: make signoff from a clean clone for release 1.1
====================================================

``make signoff`` ran twice from a clean clone with an empty build folder,
beside the locked limits so that the lock check had something to compare.
Stages and the sign-off command ran at 4 threads (THREADS=4, the default)
on 15 cores, shared with the DRC draws of r16 during the first run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - wall time
     - exit
     - verdicts
   * - r15a
     - 04c8c06
     - 3,523 s (58.7 min)
     - 2
     - edi_tile SIGNOFF PASS; edi_top SIGNOFF FAIL on the record check alone
   * - r15b
     - a483b60
     - 3,834 s (63.9 min)
     - 0
     - SIGNOFF PASS at edi_tile and edi_top, every own check passed

r15a: the top failed the record check on wire length (180,932 um against
176,516 recorded, which the check allows within 3,530). The recorded top
figures came from the sign-off run of r14, which had exported its layout at
15:18:05 while make was rebuilding the top against the tile of commit
87667e0; that rebuild wrote the final DEF at 15:22:00. The figures of r14's
top were therefore those of the top built against the earlier tile. Every
other check of r15a passed. The top's rows of runs/signoff.csv were written
again from the working build, whose final DEF and GDS of both levels are
byte-identical to r15a's (MD5 below), with ``--record`` on the figure checks
alone (bench, size, placement, routing, power, slack, constrained,
exceptions), commit a483b60, and r15b ran from that commit.

.. code-block:: text

    r15a, working build and r15b: 6_final.gds and 6_final.def
    edi_tile GDS 1744d8e7e719c69bfddb0fd3c1f19eca  DEF dfc4c6fa0be59d880fb02c1eeaa69b80
    edi_top  GDS c8a0e95e160d313eb813d1ee95cc1a47  DEF 506f3335b110bbfb91cbe73f2db5da83

.. image:: r14_edi_top_final.png
   :width: 300

The routed top on M3 and M4. The pictures that scripts/layout_picture.tcl
draws from r15's final DEF of each level are byte-identical to those of
r14 (r14_edi_top_final.png, r14_edi_tile_final.png), so they are not
committed again.

Sign-off
--------

.. code-block:: text

    r15b (excerpt of the log; the goal and drc items joined on one line):
    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=18738 cell_area_um2=2986.3 wire_length_um=99074 power_mw=5.3553 setup_slack_ns=0.039264 hold_slack_ns=0.001524
    PASS  goals        3 of 3 items passed     die_area_um2 5266.5 (at most 5267), power_mw 5.3553 (at most 5.7), cell_area_um2 2986.3 (at most 3260)
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_samples_per_kcycle=4000 synth_cells=13632 cell_area_um2=3278.2 wire_length_um=1.8093e+05 power_mw=90.318 setup_slack_ns=0.10587 hold_slack_ns=0.007438
    PASS  goals        3 of 3 items passed     bench_samples_per_kcycle 4000 (at least 4000), die_area_um2 1.0656e+05 (at most 1.0656e+05), power_mw 90.318 (at most 96)
    PASS  drc          3 of 3 items passed     216 of the die's 1080 windows, 147798 stock markers not judged
    PASS  record       16 of 16 items passed

Own checks of r15b:

.. code-block:: text

    check-tile   11 passed, 0 failed  clock and model at SS, TT, FF; SLVT share; partner pins; abstract;
                                      hold_buffers (424, limit 600); layers (22,260 routed nets at or below M6)
    scan-tile    SCAN PASS 8 chains, 1134 shift cycles (chain check 8 passed)
    reset-xcheck XCHECK PASS tile: 154 edges checked; XCHECK PASS top: 496 core and 112 cfg edges checked
    check-top    12 passed, 0 failed  clock at SS, TT, FF; flat timing at SS and FF; SLVT share; tile abstract;
                                      boundary paths at SS and FF; hops_ff; hold_buffers (455, limit 1000);
                                      layers (21,929 routed nets at or below M7)
    scan-top     SCAN PASS 3 chains, 6144 shift cycles (chain check 19 passed)
    handoff      PASS pin_order: 477 pins (north 328, south 149)
    check-handoff PASS handoff_sdc func and shift: 15 path groups at ss tt ff, largest difference 0.000 ps

The floorplan check's layer part now also runs on the routed DEF of each
level (``layers`` in check-tile and check-top). Seen to fail: a copy of the
tile's routed DEF with one M5 path segment moved to M7 gives ``FAIL
signal_top_layer: 0 pins and 1 of 22260 routed nets above M6``, a copy of
the top's with one M7 segment moved to M8 gives the same at M7, and the
placed DEF, which has no wires, fails in the routed scope (0 of 0 routed
nets).

Figures against release 1.0
---------------------------

Power at TT on the locked workloads, from the sign-off power check, by
group (``make power-groups-tile power-groups-top``; the r11 figures come
from the same script on r11's power report and netlist):

.. list-table::
   :header-rows: 1

   * - edi_tile, mW
     - r11
     - r15
   * - registers (u_filter, u_chain, u_capture, u_weights)
     - 2.403 (0.921, 0.553, 0.463, 0.395)
     - 2.388 (0.895, 0.571, 0.460, 0.390)
   * - combinational logic
     - 2.277 (14,501 cells)
     - 1.781 (15,000 cells)
   * - clock buffers
     - 0.927: BUFx12 112, BUFx8 90, BUFx4 41
     - 0.927: BUFx12 42, BUFx8 16, BUFx4 397
   * - clock gates
     - 0.021 (26)
     - 0.021 (26)
   * - hold buffers
     - 0.133 (1,437)
     - 0.028 (424)
   * - port buffers
     - 0.220
     - 0.210
   * - total
     - 5.982
     - 5.355 (goal 5.70)

.. list-table::
   :header-rows: 1

   * - edi_top, own cells, mW
     - r11
     - r15
   * - registers (u_distributor, u_collector, u_span_seq)
     - 2.152 (1.232, 0.600, 0.279)
     - 2.159 (1.241, 0.599, 0.279)
   * - combinational logic
     - 1.271 (8,072 cells)
     - 1.092 (9,467 cells)
   * - clock buffers
     - 1.250 (644): BUFx12 110, BUFx10 2, BUFx8 293, BUFx6f 82, BUFx5 12,
       BUFx4 134, BUFx3 10, BUFx2 1
     - 1.214 (600): BUFx12 108, BUFx8 422, BUFx4 68, BUFx3 1, BUFx2 1
   * - clock gates
     - 0.024 (44)
     - 0.024 (44)
   * - hold buffers
     - 0.183 (2,101)
     - 0.040 (455)
   * - port buffers
     - 0.102
     - 0.104
   * - own cells together
     - 4.981
     - 4.634
   * - sixteen tiles
     - 95.713
     - 85.684
   * - block
     - 100.694
     - 90.318 (goal 96.0)

The register groups' shares of clocks with a clock edge and with an output
change are unchanged by this release (no register was gated): tile
u_filter 0.55 and 0.16, u_chain 1.00 and 0.26, u_capture 0.12 and 0.01,
u_weights 0.24 and 0.07; top u_distributor 0.11 and 0.03, u_collector 0.32
and 0.10, u_span_seq 0.35 and 0.02.

Hold buffers by the pin that they delay (hold_buffers in check-tile and
check-top):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all
     - scan input
     - data input
     - behind another
     - logic
   * - edi_tile
     - r11
     - 1,437
     - 924
     - 286
     - 226
     - 1
   * - edi_tile
     - r15
     - 424 (limit 600)
     - 16
     - 403
     - 4
     - 1
   * - edi_top
     - r11
     - 2,101
     - 1,341
     - 303
     - 457
     - 0
   * - edi_top
     - r15
     - 455 (limit 1,000)
     - 15
     - 264
     - 174
     - 2

Sign-off slack in ps (TNS is 0 at every corner and mode of both runs,
since no endpoint has negative slack):

.. list-table::
   :header-rows: 1

   * - level, mode
     - run
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - edi_tile, func
     - r11
     - +30.5 / +150.1 / +213.6
     - +24.9 / +10.5 / +3.6
   * - edi_tile, func
     - r15
     - +39.3 / +160.0 / +223.9
     - +18.2 / +8.8 / +1.5
   * - edi_tile, shift
     - r11
     - +2,584.6 / +2,704.2 / +2,767.7
     - +24.9 / +10.5 / +3.6
   * - edi_tile, shift
     - r15
     - +2,592.3 / +2,714.1 / +2,778.0
     - +18.2 / +8.8 / +1.5
   * - edi_top, func
     - r11
     - +93.9 / +253.1 / +297.7
     - +23.4 / +12.3 / +1.8
   * - edi_top, func
     - r15
     - +105.9 / +273.1 / +312.9
     - +34.3 / +18.5 / +7.4
   * - edi_top, shift
     - r11
     - +710.2 / +785.9 / +824.6
     - +23.4 / +12.3 / +1.8
   * - edi_top, shift
     - r15
     - +713.2 / +788.8 / +828.7
     - +34.3 / +18.5 / +7.4

Clock trees (check-tile and check-top for the largest insertion and the
skew between registers; the sign-off command's clock arrival):

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r15
   * - tile clock pin to flop, largest, SS / TT / FF
     - 220.6 ps at SS (TT and FF not recorded)
     - 252.0 / 185.2 / 146.9 ps (limit 350)
   * - tile skew SS / TT / FF
     - 16.8 / 15.7 / 15.7 ps
     - 25.6 / 21.9 / 20.2 ps (limit 70)
   * - tile clock arrival (sign-off) SS / TT / FF
     - 206.8 / 150.8 / 119.1 ps
     - 228.1 / 166.6 / 131.3 ps
   * - block root to flop, largest, SS / TT / FF
     - 426.5 / 316.6 / 254.8 ps
     - 459.7 / 341.9 / 274.4 ps (limit 595)
   * - block skew SS / TT / FF
     - 19.7 / 18.5 / 18.3 ps
     - 29.2 / 25.2 / 23.2 ps (limit 100)
   * - tile clock pins within
     - 2.9 ps
     - 3.5 / 3.2 / 3.0 ps (limit 25)
   * - top core_clk arrival (sign-off) SS / TT / FF
     - 415.9 / 308.6 / 246.8 ps
     - 441.0 / 327.5 / 261.9 ps

Top registers inside the tile flop window (margins at the early and late
end):

.. list-table::
   :header-rows: 1

   * - corner
     - r11
     - r15
   * - SS
     - 412.4 to 424.6 in 406.8 to 426.5 ps (5.6, 1.9)
     - 434.1 to 455.3 in 430.5 to 459.7 ps (3.6, 4.4)
   * - TT
     - 302.0 to 314.6 in 298.1 to 316.6 ps (3.9, 2.0)
     - 321.1 to 336.6 in 316.7 to 341.9 ps (4.4, 5.3)
   * - FF
     - 237.9 to 252.5 in 236.4 to 254.8 ps (1.5, 2.3)
     - 255.4 to 268.9 in 251.1 to 274.4 ps (4.3, 5.5)

Other figures: cell area tile 3,286.9 to 2,986.3 um2 (goal 3,260), top's
own 3,457.0 to 3,278.2 um2; static IR drop tile 0.25% to 0.19%, top
1.27% to 1.14% (worst rail); flat boundary paths setup at SS +163.6 to
+153.4 ps, hold at FF +18.4 to +27.5 ps; every tile input hop at FF +10.6 ps
or more, its least outside delay 44.8 ps against the 10 ps budget; tile
models within 1.2 ps of the routed tile (limit 10); SLVT 0% at both levels;
bench 4,000 samples per 1,000 clocks and a tile latency of 22 clocks.

Left open
---------

- The tile's tree plan saved no clock power: the clock buffers draw
  0.927 mW before and after, with BUFx4 leaves in place of BUFx8 and BUFx12
  ones. Insertion rose by 31 ps at SS and skew by 5 to 9 ps at each corner.
  The 0.63 mW saved in the tile came from the fractional-drive cells
  (combinational logic 0.50 mW) and the hold cells and scan order (hold
  buffers 0.11 mW).
- The tile's hold at FF is +1.5 ps (r11 +3.6 ps), from col_in_beat_data[60]
  into u_chain.col_out_beat_data[60], timed with the port's 10 ps minimum
  outside delay; in flat timing every hop into a tile holds +10.6 ps or
  more. The top's worst hold, +7.4 ps at FF, is a scan shift inside the
  distributor's column buffer (stored[16] of slot 5 into slot 3).
- The scan stitching and the reordering after the tree repeat one loop in
  flow/scan.tcl; joining them would rebuild every layout, and was left for
  a later release.
