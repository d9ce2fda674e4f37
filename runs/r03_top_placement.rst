r03: top floorplan and placement
================================

The top is 298.998 x 356.4 um. The tiles stand in two columns of eight at a
41.04 um pitch (4.32 um channels), the west column mirrored so that both
columns' clock pins face the 9.96 um centre channel. The north strip is
19.44 um high, because the first synthesis put 6,290 flops in the top, most of
them in the distributor's texel store, and the south strip is 8.64 um.

Two faults stopped or broke the first runs:

- The floorplan stage stopped on four unconstrained endpoints, the D pins of
  the first stages of the reset synchronizers. The reset ports had a
  set_max_delay but no input delay, so the timer had no start point and
  dropped the paths. Both SDCs now give core_rst_n and cfg_rst_n an arrival at
  the clock edge. Sign-off still treats both as asynchronous inputs bounded by
  set_max_delay alone.
- One placement failed by 249.9 ps on u_core_reset_sync.stage2 to
  u_span_seq.tiles_ready_q (17 stages). The reset crossed the die to an AND3
  in the south strip, where it met the last tiles' rst_out_n, and climbed
  back to a flop that the placer had put in the middle of the centre channel.
  A partial placement blockage now keeps strip logic out of the channel during
  global placement, and the middle stage of the credit return is placed in
  the channel by the floorplan script.

.. list-table::
   :header-rows: 1

   * - run
     - WNS after global placement
     - WNS / TNS after detailed placement
     - north strip rows filled
   * - r03a, before the two fixes
     - not recorded
     - -249.9 ps, one endpoint
     - 44%
   * - r03b, from a clean clone at commit fd77808
     - +10.0 ps
     - +74.1 ps / 0
     - 29% of the rows outside the tiles

The worst path after r03b is the bank transfer's request toggle into its
synchronizer, which has a one-period bound (u_cfg_cdc.request_toggle to
u_cfg_cdc.u_request_sync.stage1).

The floorplan and scan check passed 15 of 15 items on r03b, among them the
west column MY, the channels, every tile's core_clk on the centre edge, 19
chains holding all 6,290 of the top's scan flops, and each tile column's
chains passing its eight tiles north to south. The early sign-off run passed
placement (taps), sdc, constrained and exceptions on the placed DEF, with the
placed tile's views at SS, TT and FF.

Not run here: the clock tree, routing, the M7 to M9 vias against DRC, IR
drop, and any timing inside the tiles, which the views leave out.

.. image:: r03_edi_top_place.png
