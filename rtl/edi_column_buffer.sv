// Texel column store of the distributor, one beat per entry.
module edi_column_buffer #(
  parameter int SLOTS = 8
) (
  input  logic                     core_clk,
  input  logic                     scan_en,
  input  logic                     write_enable,
  input  logic [$clog2(SLOTS)-1:0] write_slot,
  input  logic [1:0]               write_beat,
  input  logic [159:0]             write_data,
  input  logic [$clog2(SLOTS)-1:0] read_slot,
  input  logic [1:0]               read_beat,
  output logic [159:0]             read_data
);

  localparam int ENTRIES = 4 * 2**$clog2(SLOTS);

  logic [159:0] beat_store [ENTRIES];

  // One clock gate per stored beat. A write clocks only the 160 flops of its entry.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic         beat_clk;
      logic [159:0] stored;

      edi_clock_gate u_gate (
        .clk      (core_clk),
        .enable   (write_enable & (write_slot == slot) & (write_beat == beat)),
        .scan_en  (scan_en),
        .gated_clk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        stored <= write_data;
      end

      assign beat_store[slot * 4 + beat] = stored;
    end
  end

  // Entries past the last slot are never addressed. They read 0 so that the read mux is fully defined.
  for (genvar entry = SLOTS * 4; entry < ENTRIES; entry++) begin : g_unused
    assign beat_store[entry] = '0;
  end

  assign read_data = beat_store[{read_slot, read_beat}];

endmodule
