// Result collector from the two tile chains to the result port.
module edi_collector (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chain_valid,
  input  logic [1:0]   chain_channel,
  input  logic [63:0]  west_data,
  input  logic [63:0]  east_data,
  output logic         res_valid,
  output logic [127:0] res_data
);

  // ROW ORDER
  // Byte 7 of each chain is its northmost tile.
  logic [7:0] channel_in [16];

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign channel_in[row] = west_data[8 * (7 - row) +: 8];
    assign channel_in[row + 8] = east_data[8 * (7 - row) +: 8];
  end

  // CHANNEL STAGING
  logic [7:0] red [16];
  logic [7:0] green [16];
  logic [7:0] blue [16];
  logic       red_clk;
  logic       green_clk;
  logic       blue_clk;
  logic       alpha_arrives;

  assign alpha_arrives = chain_valid & (chain_channel == 2'd3);

  edi_clock_gate u_gate_red (
    .clk      (core_clk),
    .enable   (chain_valid & (chain_channel == 2'd0)),
    .scan_en  (scan_en),
    .gated_clk(red_clk)
  );

  edi_clock_gate u_gate_green (
    .clk      (core_clk),
    .enable   (chain_valid & (chain_channel == 2'd1)),
    .scan_en  (scan_en),
    .gated_clk(green_clk)
  );

  edi_clock_gate u_gate_blue (
    .clk      (core_clk),
    .enable   (chain_valid & (chain_channel == 2'd2)),
    .scan_en  (scan_en),
    .gated_clk(blue_clk)
  );

  always_ff @(posedge red_clk) begin
    red <= channel_in;
  end

  always_ff @(posedge green_clk) begin
    green <= channel_in;
  end

  always_ff @(posedge blue_clk) begin
    blue <= channel_in;
  end

  // SAMPLE ASSEMBLY
  logic [31:0] sample [16];

  for (genvar row = 0; row < 16; row++) begin : g_sample
    assign sample[row] = {channel_in[row], blue[row], green[row], red[row]};
  end

  // BEAT HOLD
  // Beat 0 leaves as the alpha channel arrives, and rows 4 to 15 wait here for beats 1 to 3.
  logic [31:0] hold [12];
  logic        hold_clk;
  logic [1:0]  beats_left;
  logic [1:0]  hold_beat;
  logic        output_clk;

  edi_clock_gate u_gate_hold (
    .clk      (core_clk),
    .enable   (alpha_arrives),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int row = 0; row < 12; row++) begin
      hold[row] <= sample[row + 4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      hold_beat <= 2'd0;
      res_valid <= 1'b0;
    end else if (alpha_arrives) begin
      beats_left <= 2'd3;
      hold_beat <= 2'd0;
      res_valid <= 1'b1;
    end else if (beats_left != 2'd0) begin
      beats_left <= beats_left - 2'd1;
      hold_beat <= hold_beat + 2'd1;
      res_valid <= 1'b1;
    end else begin
      res_valid <= 1'b0;
    end
  end

  // RESULT REGISTER
  edi_clock_gate u_gate_output (
    .clk      (core_clk),
    .enable   (alpha_arrives | (beats_left != 2'd0)),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  logic [127:0] held_beat;

  always_comb begin
    case (hold_beat)
      2'd0: held_beat = {hold[3], hold[2], hold[1], hold[0]};
      2'd1: held_beat = {hold[7], hold[6], hold[5], hold[4]};
      default: held_beat = {hold[11], hold[10], hold[9], hold[8]};
    endcase
  end

  always_ff @(posedge output_clk) begin
    if (alpha_arrives) begin
      res_data <= {sample[3], sample[2], sample[1], sample[0]};
    end else begin
      res_data <= held_beat;
    end
  end

endmodule
