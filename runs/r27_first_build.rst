r27: first build of release 2.1
===============================

The first builds of 2.1 ran in the working build folder at THREADS=8, from
commit 533db1a (spares at the floorplan, decap before detailed routing) and
the two fixes that followed it, on the 2.0 netlists, which synthesis did not
change.

Trial placement of the tile
---------------------------

With 678 spare cells in 39 clusters FIXED on the grid before global
placement, the tile placed at +31.9 ps (2.0: +24.8 ps) with 59.4% of the
core in cells, and routed with no violation. The detailed routing stage put
decap in half of the free sites:

.. code-block:: text

    spares: 678 cells in 39 clusters
    decap: 4959 cells, 1029.5 um2, 50.4% of 2041.2 um2 of free sites
    [INFO DRT-0199]   Number of violations = 0.

The netlist of the placed tile, with its 27 spare flops, was proved equal to
the RTL (equiv-placed-tile, 61 s, exit 0).

Tie cell and tie net under one name
-----------------------------------

The first sign-off of that tile stopped in equiv:

.. code-block:: text

    ERROR equiv        0 of 1 items passed, 18 s
        error run: yosys exited with 1: .../layout/final.v:83724: ERROR: Cannot add cell
        `\spare_c00_tie' because a signal with the same name was already created

The tie cell and its net were both named spare_cNN_tie. The net is now
spare_cNN_low. The sign-off of the rebuilt tile then passed every check but
the figure record, whose figures the spares move (cell area 3,114.6 um2
against 2.0's recorded 3,044.5, wire length 99,654 um against 96,971). The
structure check reported nothing on the spares or their tie nets, so no
[[allow]] entry was added.

The top
-------

The top's floorplan stopped on the first grid:

.. code-block:: text

    Error: 1_floorplan.tcl, 356 spares: no free span of 3.726 um in ROW_1245_2 near cluster c12

The north strip's full rows start at y = 336.96 um, and the band at
y = 336.6 um fell on rows that exist only in the centre channel. The bands
moved to y = 341.8 and 351.3 um, and both strips' bands were widened to the
die's width, which the review of the written plan asked for as well
(design review rows 59 and 60). That top was built to its final layout:

.. list-table::
   :header-rows: 1

   * - stage (flow estimate, SS)
     - 2.0 (r22)
     - 2.1, r27
   * - detailed placement
     - +48.8 ps
     - +71.2 ps
   * - global route, after repair
     - +70.3 ps
     - +19.2 ps
   * - detailed route
     - +79.4 ps
     - +39.8 ps

The worst path after routing ran from u_distributor.queue_head to
col_beat_data through a chain of repair buffers, 40 ps below 2.0's. The
clock balance took three rounds of rerouting (22 minutes), and the top's
registers ended 1.3 ps before the early end of the tile flop window at FF
and 0.6 ps past the late end at SS (window with the 2 ps margin, 430.9 to
455.1 ps at SS and 249.5 to 266.8 ps at FF; registers 432.1 to 457.7 ps and
246.2 to 261.9 ps). The spare check of r26 then found the channel's north
end 20 to 29 um from every core_clk type (design review row 66). That top
was not signed off. The build of r28 took the channel cluster and the
review's changes.

Not checked here: the scan chains and the tile's own clock checks, which
r28 ran first.
