r30 and r31: clean make signoff and release runs of release 2.1
================================================================

r30: make signoff from a clean clone
------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit ed8f816 with an empty build folder and an empty HOME, beside a second
build of the same commit (below). Wall time 2,442 s (40.7 minutes), exit 0.
Both levels gave SIGNOFF PASS and every own check passed. The figures were
recorded into runs/signoff.csv, since the spares move the cell area and
wire length that 2.0 had recorded, so the record check was not applicable
in this run and was judged by the release runs.

.. code-block:: text

    SIGNOFF PASS edi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    11 passed, 0 failed                    (check-tile)
    30 passed, 0 failed                    (check-spares-tile)
    8 passed, 0 failed                     (check-tile, clock windows and models)
    SCAN PASS 8 chains, 1134 shift cycles
    XCHECK PASS tile: 154 edges checked
    XCHECK PASS top: 507 core and 103 cfg edges checked
    CREDIT LATENCY PASS worst 22 clocks over 20160 samples, limit 22
    SIGNOFF PASS edi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                    (check-top)
    31 passed, 0 failed                    (check-spares-top)
    19 passed, 0 failed                    (floorplan and scan check)
    SCAN PASS 3 chains, 6144 shift cycles
    2 passed, 0 failed                     (check-handoff)

The structure check reported nothing on the spares, their tie nets or the
decap, so no [[allow]] entry was added. Equivalence and the rtl check
passed with the spare flops in the final netlists. LVS passed with decap in
the GDS (the sign-off command traces the metal to the cells' pins on
ASAP7 and extracts no device). The README's table and its release 2.1
section give the figures. From the spare checks:

.. code-block:: text

    PASS spare_area: 726 spare and tie cells, 76.06 um2, 2.50% of 3048.65 um2 in 21569 logic cells, range 1.5% to 3.0%
    PASS distance_or2: 15.20 um at most from 21569 logic cells to the nearest of 42, limit 17.0 um, ...
    PASS decap: 4896 decap cells, 995.17 um2, 49.0% of 2031.01 um2 of free sites
    PASS spare_area: 870 spare and tie cells, 93.87 um2, 2.86% of 3278.91 um2 in 17571 logic cells, range 1.5% to 3.0%
    PASS distance_or2: 18.22 um at most from 17571 logic cells to the nearest of 48, limit 20.0 um, ...
    PASS distance_flop_cfg: 16.25 um at most from 211 cfg_clk registers to the nearest of 6, limit 20.0 um, ...
    PASS decap: 18935 decap cells, 5510.83 um2, 75.3% of 7320.78 um2 of free sites

The top's clock balance needed two rounds, and its registers lie 2.0 ps
inside the tile flop window's early end at SS and 2.0 ps inside its late
end at FF:

.. code-block:: text

    PASS top_in_tile_window ss: top registers 406.1 to 433.6 ps (...), tile flops 404.1 to 436.0 ps
    PASS top_in_tile_window ff: top registers 240.0 to 260.1 ps (...), tile flops 234.1 to 262.1 ps

.. image:: r30_edi_top_spares.png
   :width: 400

The routed top with its 48 spare clusters highlighted: two bands across the
north strip, one across the south strip and a column down the centre
channel.

Byte for byte
-------------

A second clone of ed8f816, with its own empty build folder, ran ``make
handoff THREADS=8`` (499 s). Its routed databases, DEFs, GDS files,
netlists and the top's SPEF were identical to r30's at both levels. The
tile's SPEF differed only in its header date, which OpenROAD's writer fills
in, so commit fc471a1 blanks it as the layout tool does for the top. Both
builds then ran ``make handoff`` at fc471a1, which redid only the tile's
finish and views, and their manifests agreed on all 19 files:

.. code-block:: text

    edi_tile/edi_tile.gds,914e88c75c8dec5b...   edi_top/edi_top.odb,b2c06fc76c3b9745...
    edi_tile/edi_tile.spef,abd09eb8902feae8...  edi_top/edi_top.gds,0e8d39994c7bcf7d...
    edi_tile/edi_tile_spares.csv,4450672f...    edi_top/edi_top_spares.csv,9cba011f...

r31: release runs and DRC on further draws
------------------------------------------

On r30's build, ``signoff run signoff/NAME.toml --release`` ran at each
level with its own --out: edi_tile PASS (28 passed, 413 s) and edi_top PASS
(30 passed, 1,577 s), the record check included. The drc check then ran
alone with seeds 1 and 2 at the tile and 1 to 4 at the top (``--only drc
--seed N``, each with its own --out):

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - stock markers
   * - tile, default seed (r30 and the release run)
     - 0
     - 15,697
   * - tile, seed 1
     - 0
     - 15,623
   * - tile, seed 2
     - 0
     - 15,356
   * - top, default seed (r30 and the release run)
     - 0
     - 150,821

The tile's three draws covered 56 of its 60 windows (``make
drc-windows-tile`` over the four output folders); not drawn: column 0 row 3,
column 8 row 0, column 10 row 2 and column 11 row 3. The top's default draw
covered 216 of its 1,080 windows.

The top's four draws with seeds 1 to 4 ran side by side at one thread
each, next to the release runs and CI, and went far slower than one draw at
eight threads (1,440 s in r30). After 110 minutes each had judged 176 to
184 of its 216 windows, and the session ended before they finished,
so they gave no verdict and are not counted. They ran again, two at a time
at six cores each, and passed (r32: 0 judged markers in each, 621 of the
top's 1,080 windows over five draws).

Not run: a spare rewired into a path and timed, ATPG on the spare cells'
fault sites, and any DRC of our own on the windows that no draw covered.
