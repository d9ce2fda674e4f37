r02: tile floorplan and placement
=================================

The tile was floorplanned at 143.424 x 36.72 um (58% of the core filled by the
scan-flop netlist), with 286 north pins on M5, each on the same track as its
south partner, and core_clk, scan_en and scan_mode on M4 on the west edge. The
flops were swapped for SDFH after the floorplan, and eight chains were
stitched north to south after global placement.

The first placement missed the clock. The worst path ran from
u_weights.weights[11] to u_weights.weight_sum_q[8] through 15 stages: an x1
flop and an x1 inverter drove fan-outs of 7 and 8 into a chain of full adders.
Sizing was the cause, not the RTL stage, so the placement stage now repairs
setup after global placement and again after detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and constraints
     - WNS after global placement
     - WNS / TNS after detailed placement
   * - r02a, no repair
     - RTL of commit cbf36b0, uncommitted flow, hop budget 463 ps
     - not recorded
     - -42.1 ps / -203.7 ps
   * - r02b, repair after both placements
     - RTL of commit cbf36b0, uncommitted flow, hop budget 463 ps
     - -34.7 ps
     - +22.2 ps / 0
   * - r02c, from a clean clone
     - commit 3073436, hop budget 480 ps
     - +26.3 ps
     - +51.5 ps / 0

r02c is the CI flow (``make ci-flow``) run from a clean clone. The worst path
after it:

.. code-block:: text

    Startpoint: u_filter.lower_q[1]$_DFF_P_
    Endpoint: u_filter.scaled_q[11]$_DFF_P_
    ... 86.39 v u_filter.lower_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...  followed by a chain of FAx1 carries
    worst slack max 51.50
    tns max 0.00

The floorplan and scan check passed 13 of 13 items on r02c: 60.4% of the
core placed, 3.91:1, 286 partner pins, 8 chains holding all 4,277 scan flops
(534 to 535 each), no pin or net above M6. The placed netlist was proved equal
to the RTL (scan_en held at 0) in 8.6 s.

Not run here: clock tree, routing, hold and parasitics. The figures use
placement estimates of the wires.

.. image:: r02_edi_tile_place.png
