r35: the release 2.2 ECO of the routed 2.1 top
===============================================

Release 2.2 makes span_data bit 60 a per-span PLAIN bit and moves the ID to
0x0ED1_0002 in metal alone (doc/plan.rst, Release 2.2). This run built the
ECO on a copy of r30's build folder (release 2.1, whose top database has the
manifest's checksum b2c06fc7...), at commits 7160ba6 to 240e77e, and signed
it off with signoff/edi_top_eco.toml. ``make eco-top`` ran the stages in
about 25 s and its clock window gate in about 2 minutes a corner at 4
threads; ``make signoff-top-eco THREADS=8`` took 24 minutes.

Netlist change and route
------------------------

flow/edi_top_eco/1_netlist.tcl rewires nine spares of clusters c08, c09,
c10, c17 and c22 (the plan's table) and changes 22 nets, nine of them new.
2_route.tcl reads that layout's DEF in a scratch session, makes every other
net with wiring a special net (22,191 nets, 418,152 shapes), routes the 22
nets on M2 to M5 and writes their wiring, and 2_splice.tcl takes only that
wiring into the netlist stage's DEF. The detailed router needed 7 s. The
finish stage of 2.1 then wrote the final views on the ECO's folder.

.. image:: r35_edi_top_eco_change.png
   :width: 600

The north strip from x = 110 to 200 um, M1 to M5, with only the 22 changed
nets drawn: the span port at x = 130.5 um and cluster c08 at the left, the
run of eco_plain to the c22 OR gate and the entries' threshold registers at
x = 175.6 um, and the register bank's read bits with clusters c09 and c10
at the right.

Three things failed on the way and were fixed before the figures below:

- The first route put span_data[60] through the port buffer and one hold
  cell, and the flow read -11.2 ps of hold at FF on it: the flop's clock
  comes 36 ps after the mean arrival that the span budget counts from, and
  2.1's span registers each take an HB3xp67 and an HB2xp67. The clusters
  hold only HB1xp67, so the input now passes the c17 hold cell and the c08
  BUFx2 as well (+24.9 ps).
- The plan's review (design review row 77) found that the held clock nets,
  made special, had lost their double spacing, so new wires ran at the
  minimum spacing beside six of them, and the 160 texel port registers
  arrived up to 1.74 ps later at SS. A keep-out of a full track beside every
  clock net then left one violation beside net858 (M2 end-of-line spacing to
  cfg_rdata[25]) that the router could not clear in 30 passes. The route now
  keeps a track free beside the leaves within 1 ps of a window end and their
  paths, and a keep-out of the rule's extra spacing beside the other 276
  nets with a rule, and the splice stage fails on any spacing warning or
  violation. The final route has none.
- A make call of an ECO file without the routed tile views rebuilt the
  whole 2.1 top against the placed views in the build folder, and the start
  check stopped the ECO on the new database's checksum (a75eb97b...). The
  folder was restored from r30's build, and the ECO's files are now made only
  by targets that call make with the routed views (the rule for the start
  fails at once otherwise, which was seen on the same call).

Sign-off
--------

.. code-block:: text

    PASS  frozen       15 of 15 items passed
          ports, pins, pin_order, outline, placement, base_layers, clock_tree,
          layer/V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 22
    PASS  equiv        6 of 6 items passed
    PASS  structure    7 of 7 items passed (3 unread inputs listed: span_data[63:61])
    PASS  mutants      2 of 2 items passed (93.3% of 30, 95.0% of 20 in control logic)
    PASS  drc          3 of 3 items passed (0 judged markers, 150,829 stock markers)
    ERROR record       runs/signoff.csv has no row for edi_top_eco: run once with --record
    SIGNOFF FAIL edi_top_eco (not signed off): 30 passed; failed: record

Every check but record passed. A new configuration has no recorded row, so
the clean run r36 runs with --record and its rows are committed. The goals
(cells 0, nets rerouted at most 22) held.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - 2.1 (r30)
     - 2.2 (r35)
   * - setup SS / TT / FF, func
     - +68.5 / +204.9 / +236.8 ps
     - +68.5 / +205.6 / +236.7 ps
   * - hold SS / TT / FF, func and shift
     - +32.9 / +17.0 / +8.6 ps
     - +31.7 / +17.8 / +8.7 ps
   * - setup SS / TT / FF, shift
     - +566.4 / +661.4 / +710.7 ps
     - +566.4 / +661.4 / +710.7 ps
   * - power at TT (block)
     - 101.783 mW
     - 101.786 mW
   * - IR drop (worst rail)
     - 1.28%
     - 1.28%
   * - wire length
     - 182,377 um
     - 182,548 um
   * - cell area, top's own
     - 3,372.8 um2
     - 3,372.8 um2
   * - block root to flop, skew (SS)
     - 436.0 ps, 31.9 ps
     - unchanged (window gate below)

The SS hold fell by 1.2 ps on res_credit into
u_credit_return.credit_south, as in the trial r34 (1.5 ps). No wire of that
path moved, and the capture clock arrives at 435.3 ps in both. The port
budgets count from the core_clk register whose arrival is nearest the mean
(the sign-off command's reference), and about 25 registers lie within
0.02 ps of it. The coupling of the new wires moved the mean by a few fs, and
the reference went from g_slot[1].g_beat[2].stored[49] to
g_slot[4].g_beat[0].stored[87], whose early arrival is 1.2 ps sooner, so the
external delay of every core_clk port starts 1.2 ps sooner (383.4 to
382.2 ps). The reference also moved at TT and FF. The trial had the same
cause (a reference 1.5 ps sooner, with every net of the path unchanged).

Clock window and touched paths
------------------------------

.. code-block:: text

    PASS window_margin ss early: 2.05 ps before, 2.05 ps after, moved +0.00 ps (limit 1.0)
    PASS window_margin ss late: 2.38 ps before, 2.37 ps after, moved -0.01 ps (limit 1.0)
    PASS register_arrivals ss: 6127 top registers, 84 moved by over 0.1 ps, largest +0.82 ps at u_distributor.tex_data_q[144]$_DFF_P_/CLK
    PASS window_margin tt early: 6.75 ps before, 6.75 ps after, moved +0.00 ps (limit 1.0)
    PASS window_margin tt late: 2.17 ps before, 2.17 ps after, moved +0.00 ps (limit 1.0)
    PASS window_margin ff early: 5.87 ps before, 5.87 ps after, moved +0.00 ps (limit 1.0)
    PASS window_margin ff late: 2.05 ps before, 2.05 ps after, moved +0.00 ps (limit 1.0)
    PASS register_arrivals ff: 6127 top registers, 43 moved by over 0.1 ps, largest +0.42 ps at u_distributor.tex_data_q[144]$_DFF_P_/CLK

The texel port registers still move most, by +0.82 ps at SS, from eco_plain
running past their gated leaves at the rule's spacing. The sign-off's port
register check passed.

``make eco-timing``, func mode, setup at SS and hold at FF in ps, with the
layout tool's timing on each top's extraction:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 2.1
     - 2.2
   * - spare_c08_flop/D (span_data[60])
     - -
     - +130.8, +24.9
   * - spare_c08_flop/SI (from g_entry[0].left[6])
     - -
     - +660.9, +31.4
   * - g_entry[1].left[5]/SI
     - +664.5, +30.1
     - +680.8, +23.6
   * - g_entry[0].threshold[12]/D, g_entry[1].threshold[12]/D
     - +616.8, +35.6; +612.7, +32.9
     - +497.6, +54.3; +493.4, +53.9
   * - u_cfg.rdata_low[0]/D, rdata_low[1]/D (cfg_clk)
     - +3,489.4, +49.3; +3,444.7, +46.8
     - +3,489.6, +49.5; +3,306.0, +77.9
   * - u_credit_return.credit_south/D
     - +149.8, +7.0
     - +149.8, +7.0

Own checks
----------

The spare, top, scan and hand-off checks below ran on the route before the
keep-out change (the reset and credit latency benches do not depend on the
route), and the clean run r36 runs all of them again on the final one.

.. code-block:: text

    33 passed, 0 failed                   (check-spares-top-eco)
    PASS spare_used: 9 used spares with 23 pins on their recorded nets
    12 passed, 0 failed                   (check-top-eco)
    chain 16: scan_in[16] to scan_out[16], 3040 flops, 3040 inversions
    SCAN PASS 3 chains, 6144 shift cycles (scan-top-eco)
    XCHECK PASS top: 507 core and 103 cfg edges checked (reset-xcheck-eco)
    CREDIT LATENCY PASS worst 22 clocks over 20160 samples, limit 22 (credit-latency-eco)
    2 passed, 0 failed                    (check-handoff-eco)

Each new check was seen to fail on a bad input:

- The spare check with the ECO's record on the 2.1 DEF: ``FAIL spare_used:
  9 used spares with 0 pins on their recorded nets``. Without the record on
  the ECO DEF it fails spare_inputs, spare_outputs and spare_scan on exactly
  the used spares.
- The window gate on a copy with the top's earliest arrival set to 404.00 ps
  at SS: ``FAIL window_margin ss early: 2.05 ps before, -0.07 ps after``,
  and with one register left out of the arrivals: ``FAIL register_arrivals
  ss: ... 1 in one layout only``. An unreadable window file stops it.
- The patched bench on the 2.1 RTL: seven runs fail, among them ``BENCH FAIL
  PLAIN: case workload span 1 column 0 row 0: got 6cb2b087, threshold 1fff
  gives 6caab389`` (1,527 of 3,072 plain samples) and ``register 00 reads
  0ed10001, expected 0ed10002``. The patched reset bench on the 2.1 RTL:
  ``ID read 0ed10001 after the release``. The 2.1 reset bench on the patched
  RTL: ``ID read 0ed10002 after the release``.
- The mask comparison on a copy of the 2.1 GDS with one M7 box added, in the
  top and in the tile: ``layer 70/0 (M7): changed, 1 shapes differ`` and
  ``cells below edi_top: 1 of 443 differ: edi_tile (M7)``; a missing file, a
  wrong top cell or a truncated GDS fails it.

Hand-made mutants of the new RTL lines were each run through the twelve
bench runs (tb/README.rst, PLAIN spans): every one is killed but one, the
PLAIN register behind the span_ready clock gate, which we argue is
equivalent at the ports (an entry reads the register only after an edge at
which the gate was open). That rests on the argument and the runs, not on a
proof.

Masks and DRC windows
---------------------

``make eco-masks`` compared the merged GDS of 2.1 and 2.2 layer by layer:
M2, V1, V2, M3, V3, M4, V4 and M5 changed, all inside x = 130.5 to 186.0 um,
y = 341.6 to 356.4 um; 39 other layers, M1 and M6 to M9 among them, are
unchanged, and all 443 cells below the top, the tile included, are
identical. M1 is unchanged because the new via landings lie inside the cells'
own M1 pins.

The ECO's wires lie in ten DRC windows, columns 13 to 18 of rows 34 and 35
(``make drc-windows-eco``). The default draw of this run covered all ten,
with no judged marker.

Not run or open
---------------

- The sign-off of this run is not the release: the clean run r36 rebuilds
  2.1 and the ECO from a clean clone and records the rows.
- The ECO database is read back from the spliced DEF, so it holds no router
  guides (45 MB against 76 MB for 2.1); the DEF, netlist and SPEF are
  complete.
- No ATPG was run; the scan patterns of 2.1 do not fit chain 16 of 2.2.
