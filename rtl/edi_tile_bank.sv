// One window bank: span state, column buffer and the 5 x 5 window of texels and luma.
module edi_tile_bank (
  input  logic                 core_clk,
  input  logic                 scan_en,

  input  logic                 span_load,
  input  logic [16:0]          span_row,
  input  logic [12:0]          span_threshold,
  input  logic [2:0]           span_stretch,
  output logic [4:0]           row_offset,
  output logic [11:0]          fy,
  output logic [12:0]          threshold,
  output logic [2:0]           stretch_limit,

  input  logic [4:0]           row_write,       // buffer rows written by a beat 0 to 2
  input  logic                 window_shift,    // beat 3 of this bank
  input  logic [4:0]           row_from_beat,   // rows that beat 3 itself carries
  input  logic [4:1][31:0]     row_texel,
  input  logic [4:0][7:0]      row_luma,

  output logic [4:0][4:0][7:0] luma,            // [row][column]
  output logic [11:0][31:0]    taps
);

  // SPAN STATE
  logic span_clk;

  edi_clock_gate u_span_gate (
    .clk      (core_clk),
    .enable   (span_load),
    .scan_en  (scan_en),
    .gated_clk(span_clk)
  );

  always_ff @(posedge span_clk) begin
    row_offset    <= span_row[16:12];
    fy            <= span_row[11:0];
    threshold     <= span_threshold;
    stretch_limit <= span_stretch;
  end

  // COLUMN BUFFER
  // Row 0 feeds the gradient only, so it keeps no texel.
  logic [4:0][7:0]  buffer_luma;
  logic [4:1][31:0] buffer_texel;

  for (genvar r = 0; r < 5; r++) begin : buffer_row
    logic       row_clk;
    logic [7:0] luma_q;

    edi_clock_gate u_row_gate (
      .clk      (core_clk),
      .enable   (row_write[r]),
      .scan_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      luma_q <= row_luma[r];
    end

    assign buffer_luma[r] = luma_q;

    if (r > 0) begin : texel
      logic [31:0] texel_q;

      always_ff @(posedge row_clk) begin
        texel_q <= row_texel[r];
      end

      assign buffer_texel[r] = texel_q;
    end
  end

  // COMPLETED COLUMN
  logic [4:0][7:0]  column_luma;
  logic [4:1][31:0] column_texel;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      column_luma[r] = row_from_beat[r] ? row_luma[r] : buffer_luma[r];
    end
    for (int r = 1; r < 5; r++) begin
      column_texel[r] = row_from_beat[r] ? row_texel[r] : buffer_texel[r];
    end
  end

  // WINDOW
  // Texels are kept only where a tap can still reach them: columns 1 to 4 of
  // rows 2 and 3, columns 2 to 4 of rows 1 and 4.
  logic window_clk;
  logic [4:0][4:0][7:0] luma_q;
  logic [1:0][3:0][31:0] inner_q;   // rows 2 and 3, columns 1 to 4
  logic [1:0][2:0][31:0] outer_q;   // rows 1 and 4, columns 2 to 4

  edi_clock_gate u_window_gate (
    .clk      (core_clk),
    .enable   (window_shift),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int r = 0; r < 5; r++) begin
      luma_q[r] <= {column_luma[r], luma_q[r][4:1]};
    end
    inner_q[0] <= {column_texel[2], inner_q[0][3:1]};
    inner_q[1] <= {column_texel[3], inner_q[1][3:1]};
    outer_q[0] <= {column_texel[1], outer_q[0][2:1]};
    outer_q[1] <= {column_texel[4], outer_q[1][2:1]};
  end

  assign luma = luma_q;

  // TAPS
  assign taps[0]  = outer_q[0][0];
  assign taps[1]  = outer_q[0][1];
  assign taps[2]  = inner_q[0][0];
  assign taps[3]  = inner_q[0][1];
  assign taps[4]  = inner_q[0][2];
  assign taps[5]  = inner_q[0][3];
  assign taps[6]  = inner_q[1][0];
  assign taps[7]  = inner_q[1][1];
  assign taps[8]  = inner_q[1][2];
  assign taps[9]  = inner_q[1][3];
  assign taps[10] = outer_q[1][0];
  assign taps[11] = outer_q[1][1];

endmodule
