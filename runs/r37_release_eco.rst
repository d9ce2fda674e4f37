r37: release run and DRC draws of the ECO top (release 2.2)
===========================================================

Release run
-----------

On r36's build, ``signoff run signoff/edi_top_eco.toml --release --out
build/signoff/edi_top_eco_release`` ran at 8 threads, after the rows that
r36 recorded for edi_top_eco were committed (eb06a1c). It took 1,407 s.

.. code-block:: text

    PASS  frozen       15 of 15 items passed
    PASS  drc          3 of 3 items passed (0 judged markers, 150,829 stock markers, default draw)
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS edi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The 2.1 tile and top were not run again with --release: r36 rebuilt them
byte for byte, and their release runs are r31's.

DRC draws
---------

The drc check ran alone on the ECO top with seeds 1 to 4 (``--only drc
--seed N``, each with its own --out), two at a time at three threads, on
r35's build, whose ECO GDS equals r36's. Each took 2,518 to 2,754 s beside
r36 and the release run.

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - stock markers
   * - default seed (r35, r36 and the release run)
     - 0
     - 150,829
   * - seed 1
     - 0
     - 153,894
   * - seed 2
     - 0
     - 149,726
   * - seed 3
     - 0
     - 152,995
   * - seed 4
     - 0
     - 153,375

The five draws covered 621 of the top's 1,080 windows (``make
drc-windows-top`` style count over the five folders), the same number as
the five draws of 2.1 (r32), since a seed draws the same windows on a die of
the same size. The ECO's wires lie in ten windows, columns 13 to 18 of rows
34 and 35 (``make drc-windows-eco``), and each of the five draws covered all
ten:

.. code-block:: text

    column  row            x um            y um nets  covered by
        13   34  129.57-139.53   336.60-346.50     3  1, 2, 3, 4, 5
        13   35  129.57-139.53   346.50-356.40     9  1, 2, 3, 4, 5
        ...
        18   35  179.40-189.37   346.50-356.40     4  1, 2, 3, 4, 5
    10 windows hold the ECO's wires, 10 covered by the draws given

No further draw was needed. The 459 windows that no draw reached hold no
ECO wire, and their layers below M2 and above M5 are those of 2.1 (r30,
r32), but they were not checked on either release.
