// Gradient of the luma window, quantized to an edge direction and a stretch along it.
module edi_gradient (
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic [4:0][4:0][7:0] luma,            // [row][column], centre unused
  input  logic [12:0]          threshold,
  input  logic [2:0]           stretch_limit,
  input  logic                 sample_at_3,
  input  logic                 sample_at_4,
  output logic [1:0]           direction,
  output logic [2:0]           stretch          // min(strength, stretch_limit)
);

  // CLOCK 3: GRADIENT SUMS
  logic signed [12:0] gx_sum;
  logic signed [12:0] gy_sum;
  logic               stage3_clk;
  logic signed [12:0] gx_q;
  logic signed [12:0] gy_q;

  always_comb begin
    gx_sum = '0;
    gy_sum = '0;
    for (int i = 0; i < 5; i++) begin
      gx_sum = gx_sum + 13'(luma[i][3]) + 13'(luma[i][4]) - 13'(luma[i][0]) - 13'(luma[i][1]);
      gy_sum = gy_sum + 13'(luma[3][i]) + 13'(luma[4][i]) - 13'(luma[0][i]) - 13'(luma[1][i]);
    end
  end

  edi_clock_gate u_stage3_gate (
    .clk      (core_clk),
    .enable   (sample_at_3),
    .scan_en  (scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    gx_q <= gx_sum;
    gy_q <= gy_sum;
  end

  // CLOCK 4: ABSOLUTE VALUES AND MAGNITUDE
  logic [11:0] ax;
  logic [11:0] ay;
  logic        stage4_clk;
  logic [11:0] ax_q;
  logic [11:0] ay_q;
  logic [12:0] magnitude_q;
  logic        opposite_q;

  assign ax = 12'(gx_q[12] ? -gx_q : gx_q);
  assign ay = 12'(gy_q[12] ? -gy_q : gy_q);

  edi_clock_gate u_stage4_gate (
    .clk      (core_clk),
    .enable   (sample_at_4),
    .scan_en  (scan_en),
    .gated_clk(stage4_clk)
  );

  // Signs only matter once both components are nonzero, so a zero counts as positive.
  always_ff @(posedge stage4_clk) begin
    ax_q        <= ax;
    ay_q        <= ay;
    magnitude_q <= 13'(ax) + 13'(ay);
    opposite_q  <= gx_q[12] ^ gy_q[12];
  end

  // CLOCK 5: DIRECTION AND STRENGTH
  // 53/128 stands for tan(22.5 deg). The strength is limited here rather than
  // in clock 6, which holds the longer path.
  logic        below;
  logic [12:0] excess;
  logic [2:0]  level;
  logic [2:0]  strength;
  logic        vertical;
  logic        horizontal;

  assign below  = magnitude_q < threshold;
  assign excess = magnitude_q - threshold;
  assign level  = (excess[12:6] >= 7'd6) ? 3'd6 : excess[8:6];

  assign vertical   = {ay_q, 7'd0} <= 19'(ax_q) * 19'd53;
  assign horizontal = {ax_q, 7'd0} <= 19'(ay_q) * 19'd53;

  assign strength = below ? 3'd0 : level + 3'd1;

  always_ff @(posedge core_clk) begin
    stretch <= (strength < stretch_limit) ? strength : stretch_limit;
    if (below) begin
      direction <= 2'd0;
    end else if (vertical) begin
      direction <= 2'd1;
    end else if (horizontal) begin
      direction <= 2'd0;
    end else if (opposite_q) begin
      direction <= 2'd2;
    end else begin
      direction <= 2'd3;
    end
  end

endmodule
