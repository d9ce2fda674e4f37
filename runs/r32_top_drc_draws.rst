r32: DRC of the 2.1 top on four further draws
=============================================

The release asks for the drc check with four further seeds at the top. In
r31 the four draws ran side by side at one thread each and had not finished
when the session ended. Here they ran again on r30's build (release 2.1,
commit fc471a1), two at a time at six cores each, seeds 1 and 2 and then
3 and 4, each alone in its own output folder::

    signoff run signoff/edi_top.toml --only drc --seed N -j 6 --out build/signoff/drc_top_sN

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - judged markers
     - stock markers
     - wall time
   * - top, default seed (r30 and the release run)
     - PASS
     - 0
     - 150,821
     - 1,440 s (8 cores)
   * - top, seed 1
     - PASS
     - 0
     - 153,886
     - 1,588 s
   * - top, seed 2
     - PASS
     - 0
     - 149,718
     - 1,543 s
   * - top, seed 3
     - PASS
     - 0
     - 152,987
     - 1,465 s
   * - top, seed 4
     - PASS
     - 0
     - 153,367
     - 1,470 s

In each draw the GDS held every wire, via and pin of the database and the
same cells, and the deck ran 258 rules on 216 windows. ``make
drc-windows-top`` over the five output folders:

.. code-block:: text

    build/signoff/edi_top/drc: 216 window files, 216 distinct windows placed
    build/signoff/drc_top_s1/drc: 216 window files, 216 distinct windows placed
    build/signoff/drc_top_s2/drc: 216 window files, 216 distinct windows placed
    build/signoff/drc_top_s3/drc: 216 window files, 216 distinct windows placed
    build/signoff/drc_top_s4/drc: 216 window files, 216 distinct windows placed
    all folders: 621 of 1080 windows (30 x 36 on a die of 298.998 x 356.400 um), a lower bound
    PASS drc_windows: 621 of 1080 windows placed

So 621 of the top's 1,080 windows were checked with no marker in a judged
rule, against 623 over 2.0's five draws (r22 to r24). The 459 windows that
no draw covered are listed by the same command; no DRC of our own ran on
them.
