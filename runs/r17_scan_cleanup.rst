r17: scan flow clean-up, clean make signoff and DRC on further draws
====================================================================

Commit 00f4ac7 joins the two copies of the loop that links flops through
SI and QN, and the two copies of the rule that keeps a synchronizer's first
stage off a chain's end, in flow/scan.tcl. Chain stitching (2_2_scan) and
the reordering by clock leaf (4_cts) now call the same two procs, and the
order of database edits is unchanged. The layouts were expected to stay
byte-for-byte as they were, and they did.

Layout against release 1.1
--------------------------

Both levels were built through the clock tree from clean clones of 74b71e3
(before the change) and 00f4ac7 (after), the top against the routed tile's
views in both. The DEF after scan stitching, after detailed placement and
after the clock tree compared equal with ``cmp`` at both levels, and both
builds logged the same leaf changes along the chains (tile 2,916 before the
reordering and 530 after, top 4,985 and 448).

Clean run
---------

``make signoff`` ran from a clean clone of 00f4ac7 with an empty build
folder, at 4 threads (THREADS=4), on 15 cores shared with the DRC draws
below for most of its time. It took 4,019 s (67.0 min), and no part failed:
the target names the failed parts and exits 1 when any fails, and its log
has no such line (the exit code itself was not kept). The final GDS and
DEF of both levels are byte-identical to those of r15 and so to release
1.1:

.. code-block:: text

    r17 6_final.gds and 6_final.def (MD5), as in r15
    edi_tile GDS 1744d8e7e719c69bfddb0fd3c1f19eca  DEF dfc4c6fa0be59d880fb02c1eeaa69b80
    edi_top  GDS c8a0e95e160d313eb813d1ee95cc1a47  DEF 506f3335b110bbfb91cbe73f2db5da83

.. code-block:: text

    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: synth_cells=18738 cell_area_um2=2986.3 wire_length_um=99074 power_mw=5.3553 setup_slack_ns=0.039264 hold_slack_ns=0.001524
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_samples_per_kcycle=4000 synth_cells=13632 cell_area_um2=3278.2 wire_length_um=1.8093e+05 power_mw=90.318 setup_slack_ns=0.10587 hold_slack_ns=0.007438
    PASS  record       16 of 16 items passed   (both levels)

    check-tile    11 passed, 0 failed
    scan-tile     SCAN PASS 8 chains, 1134 shift cycles (chain check 8 passed)
    reset-xcheck  XCHECK PASS tile: 154 edges checked; XCHECK PASS top: 496 core and 112 cfg edges checked
    check-top     12 passed, 0 failed
    scan-top      SCAN PASS 3 chains, 6144 shift cycles (chain check 19 passed)
    handoff       PASS pin_order: 477 pins (north 328, south 149)
    check-handoff 2 passed, 0 failed

Every figure of the sign-off command and of our own checks equals r15's, so
runs/signoff.csv is unchanged and the README's table changes only in its
DRC row. The layout pictures would be those of r14 and are not committed
again.

.. image:: r14_edi_top_final.png
   :width: 300

``.ci/run`` from a clean clone of 00f4ac7, with an empty HOME, passed in
656 s while the DRC draws used 11 of the 15 cores, and from a clean clone
of this record's commit in 517 s on an idle machine.

DRC on further draws of windows
-------------------------------

The drc check runs the deck on 36 of the tile's 60 windows of about 10 um
and 216 of the top's 1,080. The output folders of the draws of r13 and r16
no longer exist, so we drew again on this build, seeds 1 to 11 at the tile
and 1 to 14 at the top, every seed in its own output folder and side by side
(2 threads for each top draw, 1 for each tile draw):

.. code-block:: text

    signoff run -j 2 signoff/edi_top.toml -D tile_views=build/edi_top/tile_views --only drc --seed N --out build/signoff/drc_top_sN
    signoff run -j 1 signoff/edi_tile.toml --only drc --seed N --out build/signoff/drc_tile_sN

.. code-block:: text

    level     draw        windows  judged  stock (not judged)  time
    edi_tile  default          36       0              15,257    669 s
    edi_tile  --seed 1         36       0              15,185  1,355 s
    edi_tile  --seed 2         36       0              15,202  1,281 s
    edi_tile  --seed 3         36       0              14,792  1,337 s
    edi_tile  --seed 4         36       0              15,403  1,344 s
    edi_tile  --seed 5         36       0              15,553  1,352 s
    edi_tile  --seed 6         36       0              15,401  1,300 s
    edi_tile  --seed 7         36       0              14,510  1,293 s
    edi_tile  --seed 8         36       0              15,052  1,314 s
    edi_tile  --seed 9         36       0              15,073  1,263 s
    edi_tile  --seed 10        36       0              15,319  1,261 s
    edi_tile  --seed 11        36       0              15,053  1,252 s
    edi_top   default         216       0             147,798  2,744 s
    edi_top   --seed 1        216       0             149,462  3,828 s
    edi_top   --seed 2        216       0             147,006  3,719 s
    edi_top   --seed 3        216       0             150,327  3,799 s
    edi_top   --seed 4        216       0             151,358  3,828 s
    edi_top   --seed 5        216       0             149,485  3,949 s
    edi_top   --seed 6        216       0             150,844  4,077 s
    edi_top   --seed 7        216       0             151,694  4,055 s
    edi_top   --seed 8        216       0             148,606  3,996 s
    edi_top   --seed 9        216       0             150,945  3,992 s
    edi_top   --seed 10       216       0             149,407  3,412 s
    edi_top   --seed 11       216       0             149,175  3,435 s
    edi_top   --seed 12       216       0             148,650  3,431 s
    edi_top   --seed 13       216       0             150,005  3,434 s
    edi_top   --seed 14       216       0             149,300  3,425 s

Windows covered, from scripts/drc_windows.py (which ``make
drc-windows-tile`` and ``drc-windows-top`` run) over the default draw's
folder and every seed's
(scripts/drc_windows.py places each window by the centre of its cuts, so
the counts are a lower bound):

.. code-block:: text

    edi_tile: all folders: 59 of 60 windows (15 x 4 on a die of 143.424 x 36.720 um), a lower bound
    not placed: column 14, row 3, x 133.86 to 143.42 um, y 27.54 to 36.72 um
    edi_top:  all folders: 976 of 1080 windows (30 x 36 on a die of 298.998 x 356.400 um), a lower bound
    (104 "not placed" lines, among them column 29, row 35, x 289.03 to 299.00 um, y 346.50 to 356.40 um)

No draw found a marker in a judged rule. The stock-marker counts of seeds
1 to 4 at the top and 1 and 2 at the tile equal those of r16, which
suggests that a seed draws the same windows on the same layout.

Not checked: 104 windows of the top (about 10% of the die) and the tile's
north-east corner window. The north-east corner window of each die is in
none of the draws. If a draw took 36 of the tile's 60 windows uniformly,
one given window would be missed by 12 draws about twice in 100,000 tries,
so the draws seem never to reach that window. The command's help does not
say so, no check fails on it, and we run no DRC of our own on those
windows.
