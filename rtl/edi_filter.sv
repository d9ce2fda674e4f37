// Weighted sum of the twelve taps, one channel per clock, normalized by the table reciprocal.
module edi_filter #(
  parameter int TAPS_PER_CLOCK = 12
) (
  input  logic                            core_clk,
  input  logic                            scan_en,
  input  logic [TAPS_PER_CLOCK-1:0][31:0] taps,            // held for clocks 3 to 6
  input  logic [TAPS_PER_CLOCK-1:0][9:0]  weights,         // held for clocks 9 to 12
  input  logic [11:0]                     reciprocal,      // held for clocks 11 to 14
  input  logic [3:0]                      shift,
  input  logic [11:6]                     sample_at,       // sample in clock 6 to 11
  output logic [7:0]                      value            // channel in clock 15
);

  localparam int GROUP_SIZE = 2;
  localparam int GROUPS     = TAPS_PER_CLOCK / GROUP_SIZE;

  // TAP HOLD
  // The copy of the taps is replaced four clocks after it is taken, so it
  // moves to hold_a in clock 6. Channel A is read after hold_a is replaced
  // in turn, so it moves again to hold_b in clock 10.
  logic                                  hold_a_clk;
  logic                                  hold_b_clk;
  logic [TAPS_PER_CLOCK-1:0][31:0]       hold_a;
  logic [TAPS_PER_CLOCK-1:0][7:0]        hold_b;

  edi_clock_gate u_hold_a_gate (
    .clk      (core_clk),
    .enable   (sample_at[6]),
    .scan_en  (scan_en),
    .gated_clk(hold_a_clk)
  );

  edi_clock_gate u_hold_b_gate (
    .clk      (core_clk),
    .enable   (sample_at[10]),
    .scan_en  (scan_en),
    .gated_clk(hold_b_clk)
  );

  always_ff @(posedge hold_a_clk) begin
    hold_a <= taps;
  end

  always_ff @(posedge hold_b_clk) begin
    for (int k = 0; k < TAPS_PER_CLOCK; k++) begin
      hold_b[k] <= hold_a[k][31:24];
    end
  end

  // CLOCKS 8 TO 11: CHANNEL SELECT
  logic [TAPS_PER_CLOCK-1:0][7:0] channel_q;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < TAPS_PER_CLOCK; k++) begin
      case (1'b1)
        sample_at[8]:  channel_q[k] <= hold_a[k][7:0];
        sample_at[9]:  channel_q[k] <= hold_a[k][15:8];
        sample_at[10]: channel_q[k] <= hold_a[k][23:16];
        default:       channel_q[k] <= hold_b[k];
      endcase
    end
  end

  // CLOCK 9: PRODUCTS IN PAIRS
  logic signed [17:0]             tap_product [TAPS_PER_CLOCK];
  logic signed [18:0]             group_sum [GROUPS];
  logic signed [GROUPS-1:0][18:0] group_q;

  always_comb begin
    for (int k = 0; k < TAPS_PER_CLOCK; k++) begin
      tap_product[k] = signed'(weights[k]) * signed'({1'b0, channel_q[k]});
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        group_sum[g] = group_sum[g] + 19'(tap_product[GROUP_SIZE*g + j]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_q[g] <= group_sum[g];
    end
  end

  // CLOCK 10: ACCUMULATOR
  logic signed [20:0] accumulator;
  logic signed [20:0] accumulator_q;

  always_comb begin
    accumulator = '0;
    for (int g = 0; g < GROUPS; g++) begin
      accumulator = accumulator + 21'(signed'(group_q[g]));
    end
  end

  always_ff @(posedge core_clk) begin
    accumulator_q <= accumulator;
  end

  // CLOCKS 11 AND 12: MULTIPLY BY THE RECIPROCAL
  // The product is split at bit 6 of the reciprocal to halve the first clock.
  // Bits below 10 of the product are never used, so the lower half keeps only
  // its bits from 6 up.
  logic signed [26:0] upper;
  logic signed [26:0] lower;
  logic signed [26:0] upper_q;
  logic signed [20:0] lower_q;        // lower >> 6
  logic [3:0]         shift_11_q;
  logic signed [27:0] product_high;   // product >> 6
  logic signed [22:0] scaled_q;       // product >> 10
  logic [3:0]         shift_12_q;

  assign upper = accumulator_q * signed'({1'b0, reciprocal[11:6]});
  assign lower = accumulator_q * signed'({1'b0, reciprocal[5:0]});

  always_ff @(posedge core_clk) begin
    upper_q    <= upper;
    lower_q    <= lower[26:6];
    shift_11_q <= shift;
  end

  assign product_high = 28'(upper_q) + 28'(lower_q);

  always_ff @(posedge core_clk) begin
    scaled_q   <= product_high[26:4];
    shift_12_q <= shift_11_q;
  end

  // CLOCK 13: NORMALIZE
  // With q = product >> (n + 10), the rounded result is (q + 1) >> 1, so only
  // the sign, an overflow flag and the low nine bits of q go on.
  logic signed [22:0] quotient;
  logic               negative_q;
  logic               overflow_q;
  logic [8:0]         quotient_q;

  assign quotient = scaled_q >>> shift_12_q;

  always_ff @(posedge core_clk) begin
    negative_q <= quotient[22];
    overflow_q <= ~quotient[22] & (|quotient[21:9]);
    quotient_q <= quotient[8:0];
  end

  // CLOCK 14: ROUND HALF UP
  logic       negative_14_q;
  logic       overflow_14_q;
  logic [8:0] rounded_q;

  always_ff @(posedge core_clk) begin
    negative_14_q <= negative_q;
    overflow_14_q <= overflow_q;
    rounded_q     <= 9'((10'(quotient_q) + 10'd1) >> 1);
  end

  // CLOCK 15: CLAMP
  always_comb begin
    if (negative_14_q) begin
      value = 8'd0;
    end else if (overflow_14_q | rounded_q[8]) begin
      value = 8'd255;
    end else begin
      value = rounded_q[7:0];
    end
  end

endmodule
