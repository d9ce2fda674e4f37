r01: first synthesis of both levels
===================================

Both levels were synthesized at full size at SS with LVT and RVT cells, with
register names and polarity kept and every flop mapped to DFFHQN so that it
can be swapped for SDFH after the floorplan. The top was synthesized with the
sixteen tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area
     - estimate in the plan
     - setup slack, synthesis estimate
   * - edi_tile
     - 18,778
     - 4,277
     - 26
     - 2,736.3 um2
     - 28,000 cells
     - +93 ps
   * - edi_top (own cells)
     - 12,542
     - 6,290
     - 44
     - 2,505.3 um2
     - 12,000 cells
     - +94 ps

An earlier tile run, on RTL that was still changing and at a lower effort,
gave 18,605 cells and 4,243 flops. The tile is a third below its estimate,
which was made before the RTL. We did not break the difference down by unit.
One known part of it is the window: each bank keeps RGBA only at the 14 of
its 25 positions that a tap can reach, and luma at all 25.

Decision: TAPS_PER_CLOCK stays at 12. A smaller count gives no reason to
re-cut the pipeline, and of the accepted values 6 to 12 only 12 keeps both
the rate of four samples per clock and the 22-clock latency. The tile and die
outlines were set from these counts (plan, Floorplan). The top is 5% over its
estimate because of the six-column texel store that keeps span changes free
at step 0.5.

Worst stages before layout (static timing with ideal clocks and pin loads
only), tile:

.. code-block:: text

    u_gradient.gy_q    +131 ps   (clock 3, gy sum)
    u_gradient.gx_q    +140 ps
    u_filter.group_q   +148 ps   (clock 9, paired products)
    u_chain.col_out_cmd_data  +154 ps  (row position plus y step)

Not run here: anything with wires, the clock tree or hold.
