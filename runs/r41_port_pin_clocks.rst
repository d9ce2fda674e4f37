r41: clocks between the ports and the tile pins
===============================================

The interface notes (Latency) give the fixed clocks from the texel port to
tile 0's north pins, from tile 0 to tile k, and from a tile's south pins to
res_data, derived from the RTL of the distributor, the sequencer, the tile
chain and the collector. Two runs of the top bench on the RTL checked them,
with this module simulated as a second top beside the bench. It was not
committed as a test.

.. code-block:: systemverilog

    module probe;
      int cycle = 0;
      always @(posedge edi_top_tb.core_clk) begin
        cycle <= cycle + 1;
        if (edi_top_tb.dut.tex_valid && edi_top_tb.dut.tex_ready) $display("P TEX %0d", cycle);
        if (edi_top_tb.dut.u_distributor.beat_taken && edi_top_tb.dut.u_distributor.l1_beat == 2'd3)
          $display("P WR %0d %0d", cycle, edi_top_tb.dut.u_distributor.write_slot);
        if (edi_top_tb.dut.u_distributor.plan_column_valid)
          $display("P RD %0d %0d %0d", cycle, edi_top_tb.dut.u_distributor.read_slot, edi_top_tb.dut.u_distributor.slot_phase);
        if (edi_top_tb.dut.u_tile_west_0.col_in_beat_valid)
          $display("P BUS0 %0d %0d", cycle, edi_top_tb.dut.u_tile_west_0.col_in_beat_index);
      end
    endmodule

A first version printed channel A at the south pins of west tiles 2 and 7,
res_valid, and the bus at west tile 3. Each column taken at the port was
followed to its slot of the column store and to the first read of that slot
at issue phase 0, whose beat is at tile 0's pins one clock later.

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - beat 0 at tile 0, clocks after the last beat at the port (count)
   * - +test=workload +case=workload
     - 288
     - 6 (14), 10 (6), 14 (10) ... 42 (209): the L1 never pauses, so every
       column completes at the same issue phase
   * - +test=stream +case=random_b,borders +texel_gaps +seed=3
     - 426
     - 4 (10), 5 (5), 6 (6), 7 (23), 8 (12) and up

So beat b of a column whose last beat is taken in clock T is at tile 0's
north pins in clock T + 4 + b at the earliest, and in T + 5 + b to
T + 7 + b when the issue phase is later, as derived. Each of the 1,164 bus
beats at west tile 0 was at west tile 3 three clocks later. Channel A at
west tile 2's south pins was at tile 7's five clocks later in all 512
samples, and the first result beat of a sample column was on res_data one
clock after channel A at tile 7's south pins in each of the 200 checked.
Both runs ended with BENCH PASS.
