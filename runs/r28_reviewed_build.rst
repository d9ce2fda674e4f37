r28: second build, after the review of the plan
===============================================

Both levels were built again from commit d10654b in a separate work tree
and build folder, at THREADS=6 for the tile and 8 for the top: the tile's
gate clusters with x1 gates and a column at x = 128 um, no keep-out under
the straps, anchors moved 3 um at most, and the top's bands on the north
strip's rows, both strips' bands across the die and a channel cluster at
y = 332 um.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - spare cells in clusters
     - 726 in 42
     - 870 in 48
   * - spare share of logic cell area (spare check, routed)
     - 2.49% (76.06 of 3,049.16 um2)
     - 2.88% (93.87 of 3,253.88 um2)
   * - largest distance to a spare type (spare check, routed)
     - 15.20 um (or2), limit 17
     - 18.33 um (or2), limit 20
   * - decap
     - 4,990 cells, 1,033.4 um2, 50.9% of the free sites
     - 18,899 cells, 5,460.2 um2, 74.5%
   * - setup after detailed routing (flow estimate, SS)
     - +23.0 ps
     - +73.8 ps
   * - clock balance of the top
     - -
     - one round, registers 410.5 to 432.0 ps in 408.0 to 435.7 ps at SS

Over the cones that the gate clusters serve, the nearest gate, buffer,
inverter and hold spares lie within 10.7 um at x = 10 to 18 um, 10.8 um at
x = 78 to 114 um and 12.0 um at x = 121 to 142 um (aoi21), measured on the
routed tile with a script of the DEF's cell centres that is not part of the
project.

The tile's sign-off passed every check (SIGNOFF PASS, 27 passed, with its
figures recorded): setup +25.3 / +132.7 / +188.8 ps and hold +28.8 / +16.1 /
+7.9 ps at SS / TT / FF in func mode, power 6.008 mW, cell area
3,125.2 um2, IR drop 0.30%. The top's sign-off was stopped before its drc
check, since the tile under it had to change (below). Every check that had
run passed, LVS included:

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 282 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed, 1120 s

Two of our own checks failed on the tile
----------------------------------------

.. code-block:: text

    FAIL port_register_window ss: 308 port registers within 19.1 ps of their mean 210.2 ps (limit 18)
    FAIL chain 7: 2 chain links after net _02746_ (225 flops in): scan_out[7], u_weights.diff_floor_q[8]$_DFF_P_
    SCAN FAIL 2 errors

Chain 7 was cut. Setup repair at placement had put an inverter pair
(rebuffer717) on the net from u_capture.fy[0] to the next flop's scan
input. The reorder by clock leaf after the tree traces each chain through
buffers only, so its trace stopped at fy[0], 225 flops in, took fy[0] as the
chain's end, hung scan_out[7] on it and left the other 310 flops hanging
from the same net. The fault is in the flow's scan order since 1.1, and no
earlier placement had put an inverter pair on a chain net.

The window fault came from the chain ends. The first and last flop of each
chain are port registers (scan_in and scan_out), and the reorder had put
flops behind clock gates there, about 20 ps later than the ungated leaves
(u_weights.index_q[14] at 229.3 ps and weights[37] at 225.8 ps, against a
mean of 210.2 ps). 2.0 passed at 15.0 ps because its chain ends happened to
be ungated.

The scan order now follows inverter pairs as well as buffers, stops with an
error when its trace falls short of the scan output, and puts an ungated
flop at each end of every chain (commit b4a1081). The build of r29 checks
it.
