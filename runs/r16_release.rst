r16: release runs of 1.1 and DRC on further draws
==================================================

Release runs
------------

On the build of r15b, in the same clean clone of a483b60 with no file
changed, the sign-off command ran with its release bars at each level, one
level after the other, each with its own output folder (8 threads for the
command).

.. code-block:: text

    signoff run -j 8 signoff/edi_tile.toml --release --out build/signoff/release_tile
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 8 signoff/edi_top.toml -D tile_views=build/edi_top/tile_views --release --out build/signoff/release_top
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 984 s
    PASS  drc          3 of 3 items passed, 1270 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=3278.2 power_mw=90.318 setup_slack_ns=0.10587 hold_slack_ns=0.007438 ...
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 326 s and the top's 1,274 s. Their figures equal those
of r15b, and the clone had no changed file afterwards (git status).

DRC on further draws of windows
-------------------------------

The drc check runs the deck on a sample of 10 um windows: 36 of the tile's
60 and 216 of the top's 1,080. It ran alone with further seeds on the
working build at commit 04c8c06, each draw with its own output folder and
side by side (2 threads for each top draw, 1 for each tile draw). The final
GDS of both levels there is byte-identical to that of r15a and r15b (MD5 in
r15). The default draw is that of r15a's sign-off run.

.. code-block:: text

    signoff run -j 2 signoff/edi_top.toml -D tile_views=build/edi_top/tile_views --only drc --seed N --out build/signoff/drc_top_sN
    signoff run -j 1 signoff/edi_tile.toml --only drc --seed N --out build/signoff/drc_tile_sN

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - markers judged
     - stock markers (not judged)
     - time
   * - edi_tile
     - default (r15a)
     - 36
     - 0
     - 15,257
     - in r15a
   * - edi_tile
     - --seed 1
     - 36
     - 0
     - 15,185
     - 1,236 s
   * - edi_tile
     - --seed 2
     - 36
     - 0
     - 15,202
     - 1,247 s
   * - edi_top
     - default (r15a)
     - 216
     - 0
     - 147,798
     - 2,423 s in r15a
   * - edi_top
     - --seed 1
     - 216
     - 0
     - 149,462
     - 3,526 s
   * - edi_top
     - --seed 2
     - 216
     - 0
     - 147,006
     - 3,438 s
   * - edi_top
     - --seed 3
     - 216
     - 0
     - 150,327
     - 3,557 s
   * - edi_top
     - --seed 4
     - 216
     - 0
     - 151,358
     - 3,562 s

Windows covered, from ``make drc-windows-tile`` and ``make
drc-windows-top`` with the default draw's and the four (two) seeds' folders
(scripts/drc_windows.py places each window GDS by the centre of its cuts, so
the counts are a lower bound):

.. code-block:: text

    edi_tile: all folders: 55 of 60 windows (15 x 4 on a die of 143.424 x 36.720 um), a lower bound
    edi_top:  all folders: 616 of 1080 windows (30 x 36 on a die of 298.998 x 356.400 um), a lower bound

No draw found a marker in a judged rule. About 464 windows of the top, 43%
of the die, and 5 of the tile's were never checked.
