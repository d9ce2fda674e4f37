// Edge-directed interpolation filter tile that computes one output row.
module edi_tile #(
  parameter int TAPS_PER_CLOCK = 12
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         rst_in_n,
  output logic         rst_out_n,

  input  logic         col_in_beat_valid,
  input  logic [1:0]   col_in_beat_index,
  input  logic         col_in_beat_bank,
  input  logic [159:0] col_in_beat_data,
  input  logic         col_in_cmd_valid,
  input  logic         col_in_cmd_kind,
  input  logic         col_in_cmd_bank,
  input  logic [45:0]  col_in_cmd_data,

  output logic         col_out_beat_valid,
  output logic [1:0]   col_out_beat_index,
  output logic         col_out_beat_bank,
  output logic [159:0] col_out_beat_data,
  output logic         col_out_cmd_valid,
  output logic         col_out_cmd_kind,
  output logic         col_out_cmd_bank,
  output logic [45:0]  col_out_cmd_data,

  input  logic [63:0]  res_in_data,
  output logic         res_out_valid,
  output logic [1:0]   res_out_channel,
  output logic [63:0]  res_out_data
);

  // Chains are stitched into the netlist after floorplanning.
  assign scan_out = '0;

  // BUS AND RESULT REGISTERS
  logic        reset_n;
  logic [16:0] cmd_row;
  logic        own_valid;
  logic [1:0]  own_channel;
  logic [7:0]  own_value;

  edi_tile_chain u_chain (
    .core_clk          (core_clk),
    .scan_mode         (scan_mode),
    .rst_in_n          (rst_in_n),
    .rst_out_n         (rst_out_n),
    .reset_n           (reset_n),
    .col_in_beat_valid (col_in_beat_valid),
    .col_in_beat_index (col_in_beat_index),
    .col_in_beat_bank  (col_in_beat_bank),
    .col_in_beat_data  (col_in_beat_data),
    .col_in_cmd_valid  (col_in_cmd_valid),
    .col_in_cmd_kind   (col_in_cmd_kind),
    .col_in_cmd_bank   (col_in_cmd_bank),
    .col_in_cmd_data   (col_in_cmd_data),
    .col_out_beat_valid(col_out_beat_valid),
    .col_out_beat_index(col_out_beat_index),
    .col_out_beat_bank (col_out_beat_bank),
    .col_out_beat_data (col_out_beat_data),
    .col_out_cmd_valid (col_out_cmd_valid),
    .col_out_cmd_kind  (col_out_cmd_kind),
    .col_out_cmd_bank  (col_out_cmd_bank),
    .col_out_cmd_data  (col_out_cmd_data),
    .cmd_row           (cmd_row),
    .res_in_data       (res_in_data),
    .own_valid         (own_valid),
    .own_channel       (own_channel),
    .own_value         (own_value),
    .res_out_valid     (res_out_valid),
    .res_out_channel   (res_out_channel),
    .res_out_data      (res_out_data)
  );

  // BUS RULE CHECKS
  edi_bus_check u_bus_check (
    .core_clk  (core_clk),
    .reset_n   (reset_n),
    .beat_valid(col_in_beat_valid),
    .beat_index(col_in_beat_index),
    .beat_bank (col_in_beat_bank),
    .cmd_valid (col_in_cmd_valid),
    .cmd_kind  (col_in_cmd_kind),
    .cmd_bank  (col_in_cmd_bank)
  );

  // SAMPLE TRACKING
  // sample_at[t] is high in the clock t after a sample command reached the
  // north pins in clock 0. Samples are at least four clocks apart.
  logic [18:1] sample_at;

  assign sample_at[1] = col_out_cmd_valid & ~col_out_cmd_kind;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sample_at[18:2] <= '0;
    end else begin
      sample_at[18:2] <= sample_at[17:1];
    end
  end

  assign own_valid   = |sample_at[18:15];
  assign own_channel = {sample_at[17] | sample_at[18], sample_at[16] | sample_at[18]};

  // CAPTURE AND SAMPLE COPY
  logic [4:0][4:0][7:0] luma;
  logic [11:0][31:0]    taps;
  logic [11:0]          fx;
  logic [11:0]          fy;
  logic [12:0]          threshold;
  logic [2:0]           stretch_limit;

  edi_tile_capture u_capture (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .beat_valid   (col_out_beat_valid),
    .beat_index   (col_out_beat_index),
    .beat_bank    (col_out_beat_bank),
    .beat_data    (col_out_beat_data),
    .cmd_valid    (col_out_cmd_valid),
    .cmd_kind     (col_out_cmd_kind),
    .cmd_bank     (col_out_cmd_bank),
    .cmd_data     (col_out_cmd_data),
    .cmd_row      (cmd_row),
    .sample_start (sample_at[2]),
    .luma         (luma),
    .taps         (taps),
    .fx           (fx),
    .fy           (fy),
    .threshold    (threshold),
    .stretch_limit(stretch_limit)
  );

  // GRADIENT
  logic [1:0] direction;
  logic [2:0] stretch;

  edi_gradient u_gradient (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .luma         (luma),
    .threshold    (threshold),
    .stretch_limit(stretch_limit),
    .sample_at_3  (sample_at[3]),
    .sample_at_4  (sample_at[4]),
    .direction    (direction),
    .stretch      (stretch)
  );

  // WEIGHTS
  logic [11:0][9:0] weights;
  logic [11:0]      reciprocal;
  logic [3:0]       shift;

  edi_weights u_weights (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .fx           (fx),
    .fy           (fy),
    .direction    (direction),
    .stretch      (stretch),
    .sample_at    (sample_at[10:3]),
    .weights      (weights),
    .reciprocal   (reciprocal),
    .shift        (shift)
  );

  // FILTER
  edi_filter #(
    .TAPS_PER_CLOCK(TAPS_PER_CLOCK)
  ) u_filter (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .taps      (taps),
    .weights   (weights),
    .reciprocal(reciprocal),
    .shift     (shift),
    .sample_at (sample_at[11:6]),
    .value     (own_value)
  );

endmodule
