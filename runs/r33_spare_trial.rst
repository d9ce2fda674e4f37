r33: spare rewiring trial on the routed 2.1 tile
================================================

The plan's cost of a fix through a spare (doc/plan.rst, Release 2.1, Spread
and distance) was timed from the cells' Liberty tables with an INVx1
driver, and no spare had been rewired into a path (design review row 58).
This run rewires spares on a copy of the routed 2.1 tile and times the
result. It is a trial, not a release: no release view changes.

``make spare-trial`` (4 threads) starts from the routed tile of r30
(build/edi_tile/6_final.odb and its SPEF; release 2.1) and runs
flow/edi_tile_trial/1_rewire.tcl (now flow/spare_trial/1_rewire.tcl). For
each case, a spare type and a distance d, it takes the register whose data
net has one driver and one load, at least 150 ps of setup slack at SS, and
the driver-to-spare-to-register detour nearest 2 d, and puts the spare
between driver and register. A buffer or hold cell leaves the function as it
is. The spare loses its tie and its dont_touch, the driver's net, the new
net and the spare's tie net lose their wires, and only those 30 nets are
routed again (incremental global route, then the detailed router: 4
violations after its first pass, 1 after the second, none after the third).
The tile's own finish stage then writes the final views (the fill was in
place, so it adds none), and flow/edi_tile_trial/2_timing.tcl (now
flow/spare_trial/2_timing.tcl) times each register again on the trial's own
extraction. The stages took 22 s. Run again after their shared procedure
moved into flow/edi_tile_trial/trial.tcl (fb967b6), the rewiring stage gave
the same database byte for byte and the same timing table, so the finish was
not redone. Moved to flow/spare_trial and made to serve the top too (3d6b8e8),
it gave the same database byte for byte again.

.. image:: r33_edi_tile_trial.png
   :width: 700

The trial tile on M1 to M4 (``make picture-spare-trial``): the spare
clusters highlighted, and only the 30 nets that the trial routed again
drawn.

Cost of each rewired path
-------------------------

SS, func mode; "added delay" is the change of the data arrival at the
register; "driver" is the slowdown of the driving gate under its new load,
"spare" the spare's own delay. Hold is at FF. From
build/spare_trial/edi_tile/trial_timing.csv.

.. list-table::
   :header-rows: 1

   * - case
     - spare
     - driver
     - driver to spare
     - added wire
     - added delay
     - of it driver, spare
     - setup slack
     - hold slack
   * - 1
     - HB1xp67
     - FAx1 (sum)
     - 4.3 um
     - 7.8 um
     - 54.4 ps
     - 2.3, 51.9 ps
     - +248.9 to +200.6 ps
     - +70.6 to +88.2 ps
   * - 2
     - HB1xp67
     - OAI22xp33
     - 8.5 um
     - 16.2 um
     - 72.7 ps
     - 14.7, 57.5 ps
     - +320.5 to +249.5 ps
     - +22.6 to +46.6 ps
   * - 3
     - HB1xp67
     - OAI22xp33
     - 12.0 um
     - 24.7 um
     - 109.2 ps
     - 30.0, 77.7 ps
     - +491.3 to +381.8 ps
     - +46.2 to +82.5 ps
   * - 8
     - HB1xp67
     - INVxp33
     - 12.0 um
     - 24.3 um
     - 94.3 ps
     - 27.8, 65.5 ps
     - +637.5 to +539.7 ps
     - +33.2 to +70.5 ps
   * - 4
     - HB1xp67
     - OAI22xp33
     - 17.0 um
     - 34.7 um
     - 131.6 ps
     - 37.9, 91.5 ps
     - +350.6 to +199.0 ps
     - +25.7 to +74.2 ps
   * - 5
     - BUFx2
     - OAI221xp5
     - 8.4 um
     - 15.2 um
     - 51.9 ps
     - 13.6, 37.6 ps
     - +477.0 to +434.2 ps
     - +43.2 to +61.0 ps
   * - 10
     - BUFx2
     - BUFx2
     - 12.2 um
     - 24.2 um
     - 36.0 ps
     - 6.4, 28.2 ps
     - +187.8 to +150.1 ps
     - +25.3 to +42.2 ps
   * - 9
     - BUFx2
     - INVxp33
     - 13.4 um
     - 24.6 um
     - 69.1 ps
     - 28.4, 39.5 ps
     - +638.5 to +572.4 ps
     - +39.4 to +64.6 ps
   * - 6
     - BUFx2
     - INVxp33
     - 13.1 um
     - 24.9 um
     - 103.9 ps
     - 57.8, 44.6 ps
     - +594.9 to +494.4 ps
     - +37.1 to +75.2 ps
   * - 7
     - BUFx2
     - OAI22xp33
     - 17.6 um
     - 34.8 um
     - 105.5 ps
     - 54.3, 49.0 ps
     - +369.6 to +269.2 ps
     - +26.9 to +59.9 ps

The added wire came out within 1 um of twice the case's distance in every
case, as the plan takes it. The delay did not follow the plan's table.
With a BUFx2 driving it, a BUFx2 spare at 12 um cost 36 ps, within the
plan's 43 ps for an INVx1 spare at 12 um. With the drivers that feed most
register data inputs, it cost about twice as much: of the 3,025 candidate
registers (one driver, one load, 150 ps or more of slack, a hold path),
1,511 are driven by an INVxp33 and 632 by an OAI22xp33 (the rewiring
stage's log, as counted at 3d6b8e8), and with those a BUFx2 at 12 um cost 69 and 104 ps and a
hold cell at 12 um 94 and 109 ps, against the plan's 60 ps for the hold
cell. The excess is the driver: an xp33 gate under 25 um of wire and a
spare's input slows by 28 to 58 ps (the BUFx2 of case 10 by 6 ps), and its
slower edge makes the spare slower too (a BUFx2 spare took 28 ps behind a
BUFx2 driver and 38 to 49 ps behind the weaker ones). The two INVxp33
cases at the same distance differ by 35 ps, so the driver's own input edge
and its other loads count as well. Hold improved by 17 to 49 ps on every
rewired path.

So the plan's column of metal fixes that each register group can take is
optimistic wherever the path ends in an xp33 driver: at +43 to +57 ps in 2.0
(u_weights.weight_sum_q, index_q, reciprocal, u_filter.accumulator_q) even
a BUFx2 at 8 um (52 ps with an OAI221xp5) can fail. A metal ECO has to time
each rewire with its real driver on the routed database, as this trial
does, and may take its signal from a stronger node upstream. Design review
row 67 holds this finding.

Sign-off of the trial
---------------------

``make signoff-spare-trial`` ran the tile's sign-off configuration on the
trial's layout (signoff/edi_tile_trial.toml includes signoff/edi_tile.toml
and sets a [frozen] start at the routed tile with keep = ports, pins,
pin_order, outline, base_layers, clock_tree and logic), 3 threads, 957 s.
Every check passed but the record check, which asks for a recorded row of
each configuration before it can compare. The run was then repeated with
--record (3 threads, 887 s): SIGNOFF PASS edi_tile_trial, 28 passed, the
record written and not compared, with the same figures; its rows for
edi_tile_trial are in runs/signoff.csv.

.. code-block:: text

    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, base_layers, clock_tree, logic: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 30
    PASS  equiv        5 of 5 items passed (4277 of 4277 registers, 281 of 281 outputs)
    PASS  drc          0 judged markers, 15,703 stock markers
    PASS  slack        30 of 30 items passed
    ERROR record       runs/signoff.csv has no row for edi_tile_trial: run once with --record, and commit it
    (run with --record)
    SIGNOFF PASS edi_tile_trial: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - tile
     - 2.1 (r30)
     - trial
   * - setup SS / TT / FF, func
     - +26.7 / +134.9 / +191.0 ps
     - +26.7 / +134.5 / +190.9 ps
   * - hold SS / TT / FF, func
     - +29.2 / +16.3 / +9.1 ps
     - +29.2 / +16.3 / +9.1 ps
   * - power at TT
     - 6.029 mW
     - 6.031 mW
   * - wire length
     - 98,578 um
     - 98,806 um
   * - cell area
     - 3,124.7 um2
     - 3,124.7 um2

The sign-off command's frozen check thus finds a spare rewiring of this kind
to be metal-only: the same cells in the same places with the same fill, the
clock tree unchanged, and only the 30 touched nets routed again. The
router kept to those nets here; the closing notes warn that on a larger
change it also moves neighbours and clock trunks.

The project's spare check (scripts/check_spares.tcl) on the trial's layout
failed, as it should on a layout whose spares are in use, on exactly the ten
used spares and nothing else:

.. code-block:: text

    FAIL spare_inputs: 1454 data, scan and enable inputs on their cluster's tie net: spare_c03_hold/A on _17903_, not its cluster's tie net; ... and 4 more
    FAIL spare_outputs: 674 of 684 spare outputs open: spare_c03_hold/Y on trial_8_spare_c03_hold with 1 other pins; ... and 4 more
    PASS spare_plan: 726 spare and tie cells against 726 records of site, orientation, master and FIXED status
    28 passed, 2 failed

Not run: a rewire through a spare gate that changes the function (the
trial keeps the function so that the tile's own equivalence judges it), a
trial at the top, where the cost at 20 um and the window margins of the
spare flops' leaves would need the same measurement, and a spare flop or
clock gate put to use.
