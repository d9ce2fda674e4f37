r24: gap by register group, hop terms, Liberty against 1.2 and DRC draws
========================================================================

Four reports on layouts that earlier runs built, with no stage run again:
the routed 1.1 tile and top that r19 rebuilt from a clean clone of 0c2a5ab,
and the 2.0 build of r22 (clone of 2e223bd). They complete the plan's
Speed grade 2.0 section and the release 2.0 tables.

Gap by register group
---------------------

scripts/endpoint_gap.tcl lists every setup endpoint below a threshold at SS
on a sign-off layout and its sign-off parasitics, with the cells of its
worst path. On the 1.1 tile, a path from a register fails at 833.3 ps below
+92.6 ps and a path from a port below +46.6 ps:

.. code-block:: text

    GAP_ODB=build/signoff/edi_tile/layout/final.odb GAP_SPEF=build/signoff/edi_tile/parasitics/SS.spef \
      GAP_SDC=constraints/edi_tile_func.sdc GAP_BELOW=92.6 GAP_LOSS_REGISTER=92.6 GAP_LOSS_PORT=46.6 ...
    endpoints below 92.6 ps: 90; cells on failing paths: 630 (R 207 L 423)

83 of the 90 fail, in ten register groups (doc/plan.rst, Gap to close).
On the 1.1 top, 35 endpoints lie below +150 ps, every one in u_span_seq or
u_distributor, the worst +105.9 ps, and no scan port is among them. The
same script read the 2.0 tile at sign-off and at detailed placement
(placement parasitics, ideal clocks), with these worst endpoints:

.. code-block:: text

    1.1 sign-off   +39.3  u_filter.group_q[34]          <- u_filter.channel_q[26]
    2.0 placed     +24.8  u_filter.group_q[15]          <- u_filter.channel_q[2]
    2.0 sign-off   +23.2  u_chain.col_out_cmd_data[8]   <- col_in_cmd_data[18]

Hop terms at FF
---------------

report_checks -path_delay min to the tile's data outputs at FF, on sign-off
parasitics with the SDC's derates:

.. list-table::
   :header-rows: 1

   * - tile
     - shortest data output
     - clock pin to output
     - clock path
     - left after 25 + 18 ps and 5% OCV
   * - 1.1 (r19 rebuild)
     - col_out_cmd_data[23]
     - 64.3 ps
     - 127.6 ps
     - 14.9 ps
   * - 2.0 (r22)
     - res_out_data[62]
     - 64.0 ps
     - 108.8 ps
     - 15.6 ps

Both exceed the 10 ps minimum outside delay of the tile's SDC.

Liberty against 1.2
-------------------

``make liberty-compare-tile LIBERTY_BEFORE=<1.2 hand-off>/edi_tile`` reads
each port arc of the 2.0 hand-off models against 1.2's at the same corner,
at 20 ps of transition and 4 fF of load, interpolating each table. Change
of 2.0 against 1.2, least to most over the ports, in ps:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup
     - -35.9 to +76.9
     - -23.7 to +56.9
     - -16.2 to +45.7
   * - hold
     - -55.2 to +15.5
     - -41.3 to +2.8
     - -32.3 to -2.3
   * - clock to output
     - -81.9 to +18.9
     - -53.9 to +4.0
     - -44.4 to +1.6
   * - clock tree path, min and max
     - -32.8 to -22.3
     - -21.4 to -17.7
     - -14.9 to -14.0
   * - minimum period
     - -110.4 (914.2 to 803.8)
     - -74.1
     - -52.5

The largest setup increase is on col_in_cmd_data[14], the y-step adder
path, which now uses its 371 ps inside share. The largest hold decrease is
on res_in_data[45]. Clock-to-output fell by 32.6 ps at the median at SS, the
shorter tile tree (231.7 against 252.0 ps at SS) being most of it. The
script was seen to fail on a model whose one setup arc had been renamed
(4 tables in one model only) and on a truncated model.

DRC on further draws of the top
-------------------------------

On r22's build, the drc check ran alone with seeds 3 and 4 (``signoff run
-j 4 signoff/edi_top.toml -D tile_views=build/edi_top/tile_views --only drc
--seed N --out build/signoff/drc_top_sN``, 34 minutes each, side by side).
Both passed with no marker in a judged rule (151,848 and 152,821 stock
markers in 14 rules that stock blocks break too). With r22's draw and seeds
1 and 2 (r23), the five draws covered 623 of the top's 1,080 windows
(scripts/drc_windows.py); the other 457 were not checked.

Not done
--------

- The SLVT estimate of the plan (630 cells) was not tried, since no cell
  needed it. Its hold cost at FF is an estimate.
- The Liberty comparison reads one slew and load, so it says nothing of
  the rest of each table.
