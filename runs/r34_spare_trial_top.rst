r34: spare rewiring trial on the routed 2.1 top
===============================================

The tile's trial (r33) found a fix through a spare dearer than the plan's
table behind weak drivers. The plan's top rule is 20 um, and its table has
the top's worst path (+78.2 ps in 2.0, +68.5 ps in 2.1) taking an inverter,
a buffer or a NAND2xp5 at 20 um. This run repeats the trial at the top.

``make spare-trial-top`` (commit 3d6b8e8, 4 threads) starts from the routed
top of r30 (build/edi_top/6_final.odb and its SPEF; release 2.1), timed with
the routed tile's views opened at the pins as in make signoff, and runs
flow/spare_trial/1_rewire.tcl with the top's settings and six cases: hold
cells at 10 and 20 um and BUFx2 spares at 10 and 20 um, two more at 20 um
behind an INVxp33 and behind a BUFx2. Of the top's 1,069 candidate
registers (one driver, one load, 150 ps or more of setup slack at SS, a hold
path), 330 are driven by an INVxp33 and 154 by an OAI22xp33. The 18 touched
nets were routed again (the detailed router: 3 violations after its first
pass, none after the second; no antenna or wiring fault), the top's own
finish stage wrote the final views and the GDS merged with the routed tile,
and flow/spare_trial/2_timing.tcl timed each register on the trial's own
extraction. The stages took 25 s.

.. image:: r34_edi_top_trial.png
   :width: 500

The trial top on M1 to M4 (``make picture-spare-trial-top``): the spare
clusters highlighted in the north strip, the centre channel and the south
strip, and only the 18 nets that the trial routed again drawn (cases 1, 2,
4 and 6 in the north strip, case 5 in the channel, case 3 in the south
strip).

Cost of each rewired path
-------------------------

SS, func mode, with the tile models; columns as in r33. From
build/spare_trial/edi_top/trial_timing.csv.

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
     - OAI22xp33
     - 10.4 um
     - 20.4 um
     - 93.4 ps
     - 25.3, 67.1 ps
     - +159.5 to +66.9 ps
     - +26.3 to +59.5 ps
   * - 2
     - HB1xp67
     - AOI221xp5
     - 20.0 um
     - 40.2 um
     - 139.1 ps
     - 32.8, 103.6 ps
     - +372.1 to +217.8 ps
     - +32.9 to +82.8 ps
   * - 3
     - BUFx2
     - INVxp33
     - 10.5 um
     - 20.0 um
     - 79.7 ps
     - 37.2, 41.3 ps
     - +624.2 to +548.0 ps
     - +27.1 to +56.2 ps
   * - 4
     - BUFx2
     - OAI22xp33
     - 20.0 um
     - 40.8 um
     - 98.0 ps
     - 38.9, 55.6 ps
     - +175.6 to +83.4 ps
     - +22.4 to +56.9 ps
   * - 5
     - BUFx2
     - INVxp33
     - 20.6 um
     - 40.5 um
     - 89.9 ps
     - 43.2, 44.5 ps
     - +647.2 to +558.4 ps
     - +33.9 to +68.9 ps
   * - 6
     - BUFx2
     - BUFx2
     - 20.3 um
     - 41.5 um
     - 47.8 ps
     - 10.2, 34.5 ps
     - +157.2 to +106.2 ps
     - +29.7 to +53.0 ps

At 20 um a BUFx2 spare cost 90 and 98 ps behind an INVxp33 and an
OAI22xp33 and 48 ps behind a BUFx2, and a hold cell 139 ps. The plan's
table gives 60 ps for an INVx1 and 80 ps for a hold cell at 20 um. So the
top's worst path (+68.5 ps at SS in 2.1) can take a buffer at 20 um only
where its driver is strong, as at the tile (design review row 67). That
path ends in the span sequencer (u_span_seq.setup2_x_last_int[11]), whose
registers stand in the centre channel like case 5's, and r30's spare check
puts every top cell within 17.0 to 18.2 um of each spare type, so a fix
there runs close to the 20 um of cases 4 to 6. Hold improved by 23 to
50 ps on every rewired path.

The block's worst setup and hold did not move: the level's own timing after
the finish read +45.1 ps setup at SS and +7.1 ps hold at FF, as r30's
finish stage did (+45.1 and +7.0 ps; both are the flow's reading with the
tile models, not sign-off's).

Sign-off of the trial
---------------------

``make signoff-spare-trial-top THREADS=6 SIGNOFF_FLAGS=--record`` ran the
top's sign-off configuration on the trial's layout
(signoff/edi_top_trial.toml includes signoff/edi_top.toml and sets a
[frozen] start at the routed top with keep = ports, pins, pin_order,
outline, base_layers, clock_tree and logic), with the routed tile's
sign-off report of r30 for the levels check. It ran with --record at once,
since the record check needs a recorded row of each configuration before it
can compare (r33).

.. code-block:: text

    PASS  frozen       7 of 7 items passed
          ports, pins, pin_order, outline, base_layers, clock_tree, logic: 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 18
    PASS  equiv        5 of 5 items passed (6290 of 6290 registers, 164 of 164 outputs, 4624 of 4624 macro inputs)
    PASS  levels       edi_tile: build/signoff/edi_tile/report.json says PASS
    PASS  drc          0 judged markers, 150,795 stock markers (default draw)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edi_top_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 2,006 s at 6 threads; its rows for edi_top_trial are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - top
     - 2.1 (r30)
     - trial
   * - setup SS / TT / FF, func
     - +68.5 / +204.9 / +236.8 ps
     - +68.5 / +204.9 / +236.7 ps
   * - hold SS / TT / FF, func
     - +32.9 / +17.0 / +8.6 ps
     - +31.4 / +17.0 / +8.6 ps
   * - setup SS / TT / FF, shift
     - +566.4 / +661.4 / +710.7 ps
     - +566.4 / +661.4 / +710.7 ps
   * - power at TT (block)
     - 101.783 mW
     - 101.784 mW
   * - wire length
     - 182,377 um
     - 182,581 um
   * - cell area (top's own)
     - 3,372.8 um2
     - 3,372.8 um2

Hold at SS fell by 1.5 ps on the same worst path as in r30 (res_credit
into u_credit_return.credit_south), which the trial did not rewire; the
cause was not traced. As at the tile, the sign-off command's frozen check finds this kind
of rewiring metal-only at the top: the same cells in the same places with the
same fill, the clock tree unchanged, and only the 18 touched nets routed
again.

Not run: as in r33, a rewire that changes the function, a spare flop or
clock gate put to use, and any change to the tiles, whose layout the trial
leaves as it is.
