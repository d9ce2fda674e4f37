r14: power and area recovery on the 1.0 function
================================================

Release 1.0 (r11) spent power and area where its scripts, not its function,
asked for it: a clock tree from the stock buffer list, hold repaired with
BUFx2 and BUFx4 because the stock don't-use list bars the kit's hold cells,
a tile input budget that asked for hold that no driver needs, and scan
chains stitched before the clock tree. This run takes those causes out, with
the same RTL, outlines and locked limits. Everything here was built in the
working build folder, not from a clean clone, from commit 87667e0. The
sign-off command ran on that build at both levels
with ``--record``, which also wrote runs/signoff.csv.

.. image:: r14_edi_tile_final.png
   :width: 400

Causes and changes
------------------

- Hold cells. A trial on the tile with every fractional-drive cell freed
  (tools/README.rst) cut its cell area by 8.4% and its power by 14%, and
  showed one fault: the hold cells, taken as port buffers, doubled the slew
  at the tile's outputs. Synthesis and the repairs now use every
  fractional-drive cell but the hold cells, which are freed only around hold
  repair.
- Scan order. After the tree, each chain is ordered again leaf by leaf. In
  the tile the leaf changes along the chains fell from 2,916 to 530, at the
  top from 5,080 to 738 (stage logs), and the scan-input hold buffers from
  924 to 16 in the tile and from 1,341 to 15 at the top.
- Tile input budget. Register-driven inputs take a 10 ps minimum outside
  delay (doc/plan.rst gives the derivation). A first build set it on
  rst_in_n in the functional SDC too, and sign-off failed hold in shift mode
  at FF by 3.0 ps on rst_in_n to u_chain.rst_q, because scan mode takes the
  first tiles' reset from a port and hold repair reads the functional SDC
  alone. rst_in_n keeps 0 in both modes since then.
- Tile tree. Leaves are BUFx4 with at most 16 sinks. This doubled the leaf
  count and left the clock buffer power where it was (0.927 mW both), so the
  planned saving from the tree did not come. A trial at the top with the
  same leaves spread the top's registers over 14 ps at SS and missed the
  tile flop window at FF by 1.6 ps, so the top keeps the builder's sizes.
- Clock balance. The tile flop window now follows the tile clock pins,
  which move with the port's delay buffers (6.6 ps at SS in one build), and
  a dropped delay buffer is routed before the stage ends. Before this the
  stage could end with core_clk open (RCX-0577).
- An early form of the scan reordering moved the input of a load-sharing
  buffer to the new chain end, which rewired a functional load of the cfg
  snapshot (u_cfg.stretch[1] to u_cfg_cdc.core_bank[64], seen as a
  cross-domain setup miss of 7.1 ps). The scan output now moves only at the
  buffer that drives the port alone, and buffers left without loads are
  removed.

Tile
----

.. code-block:: text

    SIGNOFF PASS edi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=18738 cell_area_um2=2986.3 power_mw=5.3553 setup_slack_ns=0.039264 hold_slack_ns=0.001524
    PASS hold_buffers edi_tile: 424 hold buffers in 420 chains, scan input 16, data input 403, behind another 4, logic 1 (limit 600)
    PASS clock_skew ff: 20.2 ps, 126.7 ps at ...inner_q[12]$_DFF_P_/CLK to 146.9 ps at ...luma_q[1]$_DFF_P_/CLK (limit 70)

.. list-table::
   :header-rows: 1

   * - edi_tile
     - r11
     - r14
   * - power on the tile workload, TT
     - 5.982 mW
     - 5.355 mW (goal 5.70)
   * - registers (u_filter, u_chain, u_capture, u_weights)
     - 2.403 (0.921, 0.553, 0.463, 0.395) mW
     - 2.388 (0.895, 0.571, 0.460, 0.390) mW
   * - combinational logic
     - 2.277 mW, 14,501 cells
     - 1.781 mW, 15,000 cells
   * - clock buffers
     - 0.927 mW: BUFx12 112, BUFx8 90, BUFx4 41
     - 0.927 mW: BUFx12 42, BUFx8 16, BUFx4 397
   * - clock gates
     - 0.021 mW, 26
     - 0.021 mW, 26
   * - hold buffers
     - 0.133 mW, 1,437 (BUFx2 1,084, BUFx4 353)
     - 0.028 mW, 424 (mostly HB1xp67 to HB4xp67)
   * - hold buffers by cause: scan input, data input, behind another, logic
     - 924, 286, 226, 1
     - 16, 403, 4, 1
   * - port buffers
     - 0.220 mW
     - 0.210 mW
   * - cell area
     - 3,286.9 um2
     - 2,986.3 um2 (goal 3,260)
   * - setup SS / TT / FF, func
     - +30.5 / +150.1 / +213.6 ps
     - +39.3 / +160.0 / +223.9 ps
   * - hold SS / TT / FF, func and shift
     - +24.9 / +10.5 / +3.6 ps
     - +18.2 / +8.8 / +1.5 ps
   * - clock pin to flop at SS, skew SS / TT / FF
     - 220.6 ps, 16.8 / 15.7 / 15.7 ps
     - 252.0 ps, 25.6 / 21.9 / 20.2 ps
   * - static IR drop
     - 0.25%
     - 0.19%

The register shares of clocks on which the clock pin sees an edge and the
output changes are u_filter 0.55 and 0.16, u_chain 1.00 and 0.26,
u_capture 0.12 and 0.01, u_weights 0.24 and 0.07. The groups that hold on
most clocks are already behind clock gates, the chain is specified to
follow its inputs, and the filter's ungated channel stages work on about
96% of the workload's clocks, so no register group was gated.

Data-input hold buffers rose from 286 to 403: 229 chains start at an input
port (262 in r11) and 164 at a register, where the faster fractional-drive
logic left register-to-register paths short of hold.

Top
---

.. code-block:: text

    PASS top_in_tile_window ss: top registers 434.1 to 455.3 ps, tile flops 430.5 to 459.7 ps
    PASS top_in_tile_window tt: top registers 321.1 to 336.6 ps, tile flops 316.7 to 341.9 ps
    PASS top_in_tile_window ff: top registers 255.4 to 268.9 ps, tile flops 251.1 to 274.4 ps
    PASS boundary_paths ff: 20 worst hold paths across tile boundaries, flat, worst 27.5 ps
    PASS hold_buffers edi_top: 455 hold buffers in 281 chains, scan input 15, data input 264, behind another 174, logic 2 (limit 1000)
    PASS tile_hops ff: 62 hops timed flat, worst hold 10.6 ps, least outside delay 44.8 ps on budgeted inputs (budget 10.0)

.. list-table::
   :header-rows: 1

   * - edi_top
     - r11
     - r14
   * - hold buffers of the top's own cells
     - 2,101: scan input 1,341, data input 303, behind another 457
     - 455: scan input 15, data input 264, behind another 174, logic 2
   * - block root to flop at SS, skew SS / TT / FF
     - 426.5 ps, 19.7 / 18.5 / 18.3 ps
     - 459.7 ps, 29.2 / 25.2 / 23.2 ps
   * - window margins, early and late end, SS / TT / FF
     - 5.6, 1.9 / 3.9, 2.0 / 1.5, 2.3 ps
     - 3.6, 4.4 / 4.4, 5.3 / 4.3, 5.5 ps
   * - flat hold across tile edges at FF, hops into tiles
     - +18.4 ps, hops not timed alone
     - +27.5 ps, every hop +10.6 ps or more
   * - stage timing after fill (estimate of the flow, not sign-off)
     - setup +93.9, hold +1.8 ps (sign-off)
     - setup +97.7, hold +7.9 ps

.. code-block:: text

    SIGNOFF PASS edi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_samples_per_kcycle=4000 cell_area_um2=3263.5 power_mw=90.239 setup_slack_ns=0.11087 hold_slack_ns=0.004409

The block draws 90.2 mW at TT (goal 96.0, r11 100.7), with each tile
counted at its own 5.355 mW.

Correction (found in r15): the top's sign-off run above read a layout that
it exported at 15:18:05, while make was rebuilding the top against the tile
of commit 87667e0 (the new 6_final.def was written at 15:22:00). Its
figures and the top's rows of runs/signoff.csv therefore belong to the top
built against the tile before that commit. The top of commit 87667e0, which
the own checks above and the clean run r15 read, has setup +105.9 ps, hold
+7.4 ps, cell area 3,278.2 um2, 180,932 um of wire and 90.318 mW (r15). Own checks on this build: check-tile 10 passed, check-top 11 passed, scan
shift of 8 tile and 3 top chains on the routed netlists, and the four-state
reset checks, all passed. A run of ``.ci/run`` from a clean clone of commit
6bcce31 passed in 8 minutes.

Not run or open
---------------

- No clean ``make signoff`` and no release runs or further DRC draws of
  this state were made, so release 1.1 is not made. Release 1.0 remains the
  signed-off release.
- The tile's leaf-to-leaf skew at FF is 20.2 ps against 15.7 ps in r11, and
  its hold at FF is +1.5 ps, thinner than r11's +3.6 ps.
- The clock tree plan gave no power. Fewer, larger leaf clusters read
  about 10% less clock power in placement estimates but raised the slew at
  SS to 55 to 65 ps and the skew to 20 ps; none of them was routed.
