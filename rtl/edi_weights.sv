// Tap distances along and across the edge, the weight table and the reciprocal of the weight sum.
module edi_weights (
  input  logic               core_clk,
  input  logic               scan_en,
  input  logic [11:0]        fx,              // held for clocks 3 to 6
  input  logic [11:0]        fy,
  input  logic [1:0]         direction,       // clock 6
  input  logic [2:0]         stretch,
  input  logic [10:3]        sample_at,       // sample in clock 3 to 10
  output logic [11:0][9:0]   weights,         // held for clocks 9 to 12
  output logic [11:0]        reciprocal,      // held for clocks 11 to 14
  output logic [3:0]         shift
);

  // TAP OFFSETS
  localparam int DX [12] = '{0, 1, -1, 0, 1, 2, -1, 0, 1, 2, 0, 1};
  localparam int DY [12] = '{-1, -1, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2};

  // CLOCK 3: SCALED SUM AND DIFFERENCE OF FX AND FY
  // Both diagonal offsets are 4096 k -/+ (fx +/- fy), so 181 (fx + fy) and
  // 181 (fx - fy) are formed once and the multiples of 4096 are added after
  // the divide by 256, where they become multiples of 2896.
  logic [12:0]        sum_fxy;
  logic signed [12:0] diff_fxy;
  logic [20:0]        sum_scaled;
  logic signed [20:0] diff_scaled;
  logic               stage3_clk;
  logic [12:0]        sum_floor_q;      // floor(181 (fx + fy) / 256)
  logic               sum_frac_q;       // the divide left a remainder
  logic               sum_high_q;       // fx + fy >= 4096
  logic signed [12:0] diff_floor_q;
  logic               diff_frac_q;
  logic               diff_negative_q;
  logic [12:0]        near_x_q;         // 4096 - fx
  logic [12:0]        near_y_q;

  assign sum_fxy     = 13'(fx) + 13'(fy);
  assign diff_fxy    = signed'(13'(fx)) - signed'(13'(fy));
  assign sum_scaled  = 21'(sum_fxy) * 21'd181;
  assign diff_scaled = 21'(diff_fxy) * 21'sd181;

  edi_clock_gate u_stage3_gate (
    .clk      (core_clk),
    .enable   (sample_at[3]),
    .scan_en  (scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    sum_floor_q     <= sum_scaled[20:8];
    sum_frac_q      <= |sum_scaled[7:0];
    sum_high_q      <= sum_fxy[12];
    diff_floor_q    <= diff_scaled[20:8];
    diff_frac_q     <= |diff_scaled[7:0];
    diff_negative_q <= diff_fxy[12];
    near_x_q        <= 13'd4096 - 13'(fx);
    near_y_q        <= 13'd4096 - 13'(fy);
  end

  // CLOCK 4: DIAGONAL OFFSETS
  // sum_diag[k + 1] is (abs(ox + oy) * 181) >> 8 for dx + dy = k, and
  // diff_diag[k + 2] the same of abs(ox - oy) for dx - dy = k.
  logic [4:0][13:0] sum_diag;
  logic [4:0][13:0] diff_diag;
  logic [13:0]      sum_floor;
  logic [13:0]      sum_ceil_neg;     // -ceil(181 (fx + fy) / 256)
  logic [13:0]      diff_floor;
  logic [13:0]      diff_ceil_neg;
  logic             stage4_clk;
  logic [4:0][13:0] sum_diag_q;
  logic [4:0][13:0] diff_diag_q;

  assign sum_floor     = 14'(sum_floor_q);
  assign sum_ceil_neg  = ~sum_floor + 14'(!sum_frac_q);
  assign diff_floor    = 14'(diff_floor_q);
  assign diff_ceil_neg = ~diff_floor + 14'(!diff_frac_q);

  assign sum_diag[0]  = 14'd2896 + sum_floor;
  assign sum_diag[1]  = sum_floor;
  assign sum_diag[2]  = sum_high_q ? sum_floor - 14'd2896 : 14'd2896 + sum_ceil_neg;
  assign sum_diag[3]  = 14'd5792 + sum_ceil_neg;
  assign sum_diag[4]  = 14'd8688 + sum_ceil_neg;
  assign diff_diag[0] = 14'd5792 + diff_floor;
  assign diff_diag[1] = 14'd2896 + diff_floor;
  assign diff_diag[2] = diff_negative_q ? diff_ceil_neg : diff_floor;
  assign diff_diag[3] = 14'd2896 + diff_ceil_neg;
  assign diff_diag[4] = 14'd5792 + diff_ceil_neg;

  edi_clock_gate u_stage4_gate (
    .clk      (core_clk),
    .enable   (sample_at[4]),
    .scan_en  (scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    sum_diag_q  <= sum_diag;
    diff_diag_q <= diff_diag;
  end

  // CLOCK 6: OFFSETS OF THE CHOSEN DIRECTION, STRETCH ALONG THE EDGE
  // abs(ox) for dx = -1 to 2 is 4096 + fx, fx, 4096 - fx and 8192 - fx.
  logic [3:0][13:0]  x_offset;
  logic [3:0][13:0]  y_offset;
  logic [3:0]        stretch_factor;  // (16 - 2 s) / 2
  logic [11:0][13:0] along;
  logic [11:0][13:0] across;
  logic              stage6_clk;
  logic [11:0][13:0] along_q;         // stretched
  logic [11:0][13:0] across_q;

  assign x_offset[0] = {2'b01, fx};
  assign x_offset[1] = {2'b00, fx};
  assign x_offset[2] = 14'(near_x_q);
  assign x_offset[3] = 14'(near_x_q) + 14'd4096;
  assign y_offset[0] = {2'b01, fy};
  assign y_offset[1] = {2'b00, fy};
  assign y_offset[2] = 14'(near_y_q);
  assign y_offset[3] = 14'(near_y_q) + 14'd4096;

  assign stretch_factor = 4'd8 - 4'(stretch);

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      case (direction)
        2'd0: begin
          along[k]  = x_offset[DX[k] + 1];
          across[k] = y_offset[DY[k] + 1];
        end
        2'd1: begin
          along[k]  = y_offset[DY[k] + 1];
          across[k] = x_offset[DX[k] + 1];
        end
        2'd2: begin
          along[k]  = sum_diag_q[DX[k] + DY[k] + 1];
          across[k] = diff_diag_q[DX[k] - DY[k] + 2];
        end
        default: begin
          along[k]  = diff_diag_q[DX[k] - DY[k] + 2];
          across[k] = sum_diag_q[DX[k] + DY[k] + 1];
        end
      endcase
    end
  end

  edi_clock_gate u_stage6_gate (
    .clk      (core_clk),
    .enable   (sample_at[6]),
    .scan_en  (scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    for (int k = 0; k < 12; k++) begin
      along_q[k]  <= 14'((18'(along[k]) * 18'(stretch_factor)) >> 3);
      across_q[k] <= across[k];
    end
  end

  // CLOCK 7: DISTANCES AND TABLE INDEXES
  // Both sums are formed while the comparison runs.
  logic [11:0][13:0] along_first;
  logic [11:0][13:0] across_first;
  logic [11:0][13:0] distance;
  logic              stage7_clk;
  logic [11:0][5:0]  index_q;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      along_first[k]  = along_q[k] + (across_q[k] >> 1);
      across_first[k] = across_q[k] + (along_q[k] >> 1);
      distance[k]     = (along_q[k] >= across_q[k]) ? along_first[k] : across_first[k];
    end
  end

  edi_clock_gate u_stage7_gate (
    .clk      (core_clk),
    .enable   (sample_at[7]),
    .scan_en  (scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    for (int k = 0; k < 12; k++) begin
      index_q[k] <= distance[k][13] ? 6'd63 : distance[k][12:7];
    end
  end

  // CLOCK 8: WEIGHT TABLE
  localparam logic signed [9:0] WEIGHT_TABLE [64] = '{
     480,  477,  473,  467,  458,  448,  437,  423,
     409,  393,  376,  358,  340,  320,  301,  280,
     260,  239,  218,  197,  177,  157,  137,  118,
     100,   82,   66,   51,   37,   24,   13,    4,
      -4,  -10,  -16,  -21,  -25,  -28,  -31,  -33,
     -34,  -35,  -36,  -35,  -35,  -34,  -33,  -31,
     -29,  -27,  -25,  -22,  -20,  -17,  -15,  -12,
     -10,   -8,   -6,   -4,   -3,   -1,   -1,    0
  };

  logic stage8_clk;

  edi_clock_gate u_stage8_gate (
    .clk      (core_clk),
    .enable   (sample_at[8]),
    .scan_en  (scan_en),
    .gated_clk(stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    for (int k = 0; k < 12; k++) begin
      weights[k] <= WEIGHT_TABLE[index_q[k]];
    end
  end

  // CLOCK 9: WEIGHT SUM
  logic signed [13:0] weight_sum;
  logic               stage9_clk;
  logic signed [13:0] weight_sum_q;

  always_comb begin
    weight_sum = '0;
    for (int k = 0; k < 12; k++) begin
      weight_sum = weight_sum + 14'(signed'(weights[k]));
    end
  end

  edi_clock_gate u_stage9_gate (
    .clk      (core_clk),
    .enable   (sample_at[9]),
    .scan_en  (scan_en),
    .gated_clk(stage9_clk)
  );

  always_ff @(posedge stage9_clk) begin
    weight_sum_q <= weight_sum;
  end

  // CLOCK 10: RECIPROCAL TABLE
  localparam logic [11:0] RECIPROCAL_TABLE [64] = '{
    2032, 2001, 1971, 1942, 1913, 1886, 1859, 1833,
    1808, 1783, 1759, 1736, 1713, 1691, 1670, 1649,
    1628, 1608, 1589, 1570, 1551, 1533, 1515, 1498,
    1481, 1464, 1448, 1432, 1417, 1402, 1387, 1372,
    1358, 1344, 1331, 1317, 1304, 1291, 1279, 1266,
    1254, 1242, 1231, 1219, 1208, 1197, 1186, 1176,
    1165, 1155, 1145, 1135, 1125, 1116, 1106, 1097,
    1088, 1079, 1070, 1061, 1053, 1044, 1036, 1028
  };

  logic [12:0] divisor;
  logic [3:0]  leading;
  logic [12:0] normalized;
  logic        stage10_clk;

  // A weight sum below 1 is taken as 1.
  assign divisor = (weight_sum_q < 14'sd1) ? 13'd1 : 13'(weight_sum_q);

  always_comb begin
    leading = '0;
    for (int i = 1; i < 13; i++) begin
      if (divisor[i]) begin
        leading = 4'(i);
      end
    end
  end

  assign normalized = divisor << (4'd12 - leading);

  edi_clock_gate u_stage10_gate (
    .clk      (core_clk),
    .enable   (sample_at[10]),
    .scan_en  (scan_en),
    .gated_clk(stage10_clk)
  );

  always_ff @(posedge stage10_clk) begin
    reciprocal <= RECIPROCAL_TABLE[normalized[11:6]];
    shift      <= leading;
  end

endmodule
