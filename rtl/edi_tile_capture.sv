// Beat capture into the two window banks and the per-sample copy of a window.
module edi_tile_capture (
  input  logic                 core_clk,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [1:0]           beat_index,
  input  logic                 beat_bank,
  input  logic [159:0]         beat_data,
  input  logic                 cmd_valid,
  input  logic                 cmd_kind,
  input  logic                 cmd_bank,
  input  logic [45:0]          cmd_data,
  input  logic [16:0]          cmd_row,
  input  logic                 sample_start,    // sample command in clock 2

  output logic [4:0][4:0][7:0] luma,            // [row][column]
  output logic [11:0][31:0]    taps,
  output logic [11:0]          fx,
  output logic [11:0]          fy,
  output logic [12:0]          threshold,
  output logic [2:0]           stretch_limit
);

  // LUMA OF THE BEAT
  logic [4:0][7:0] beat_luma;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      beat_luma[t] = 8'((10'(beat_data[32*t +: 8]) + {1'b0, beat_data[32*t+8 +: 8], 1'b0} + 10'(beat_data[32*t+16 +: 8])) >> 2);
    end
  end

  // ROW SELECT
  // A span start and the first beat of its span may share a bus cycle, so the
  // beat takes the row offset from the command when both name the same bank.
  logic [1:0]       span_load;
  logic [1:0][4:0]  bank_row_offset;
  logic [4:0]       beat_row_offset;
  logic [4:0][2:0]  row_beat;         // beat that holds each window row
  logic [4:0][2:0]  row_slot;         // texel of the beat that holds it
  logic [4:0][7:0]  row_luma;
  logic [4:1][31:0] row_texel;

  assign span_load[0] = cmd_valid & cmd_kind & ~cmd_bank;
  assign span_load[1] = cmd_valid & cmd_kind & cmd_bank;

  always_comb begin
    if (span_load[beat_bank]) begin
      beat_row_offset = cmd_row[16:12];
    end else begin
      beat_row_offset = bank_row_offset[beat_bank];
    end
  end

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      row_beat[r] = 3'((6'(beat_row_offset) + 6'(r)) / 6'd5);
      row_slot[r] = 3'((6'(beat_row_offset) + 6'(r)) % 6'd5);
      row_luma[r] = beat_luma[row_slot[r]];
    end
    for (int r = 1; r < 5; r++) begin
      row_texel[r] = beat_data[32*row_slot[r] +: 32];
    end
  end

  // WINDOW BANKS
  logic [1:0][4:0]           row_write;
  logic [1:0]                window_shift;
  logic [4:0]                row_from_beat;
  logic [1:0][11:0]          bank_fy;
  logic [1:0][12:0]          bank_threshold;
  logic [1:0][2:0]           bank_stretch;
  logic [1:0][4:0][4:0][7:0] bank_luma;
  logic [1:0][11:0][31:0]    bank_taps;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      row_from_beat[r] = row_beat[r] == 3'd3;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    logic beat_here;

    assign beat_here = beat_valid & (beat_bank == 1'(b));

    assign window_shift[b] = beat_here & (beat_index == 2'd3);

    always_comb begin
      for (int r = 0; r < 5; r++) begin
        row_write[b][r] = beat_here & (beat_index != 2'd3) & (row_beat[r] == {1'b0, beat_index});
      end
    end

    edi_tile_bank u_bank (
      .core_clk      (core_clk),
      .scan_en       (scan_en),
      .span_load     (span_load[b]),
      .span_row      (cmd_row),
      .span_threshold(cmd_data[42:30]),
      .span_stretch  (cmd_data[45:43]),
      .row_offset    (bank_row_offset[b]),
      .fy            (bank_fy[b]),
      .threshold     (bank_threshold[b]),
      .stretch_limit (bank_stretch[b]),
      .row_write     (row_write[b]),
      .window_shift  (window_shift[b]),
      .row_from_beat (row_from_beat),
      .row_texel     (row_texel),
      .row_luma      (row_luma),
      .luma          (bank_luma[b]),
      .taps          (bank_taps[b])
    );
  end

  // SAMPLE COPY
  // The copy is taken in clock 2, after a beat 3 that the command rode has
  // shifted the window and before any later beat 3 can.
  logic        sample_bank_q;
  logic [11:0] sample_fx_q;
  logic        copy_clk;

  always_ff @(posedge core_clk) begin
    sample_bank_q <= cmd_bank;
    sample_fx_q   <= cmd_data[11:0];
  end

  edi_clock_gate u_copy_gate (
    .clk      (core_clk),
    .enable   (sample_start),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    luma          <= bank_luma[sample_bank_q];
    taps          <= bank_taps[sample_bank_q];
    fx            <= sample_fx_q;
    fy            <= bank_fy[sample_bank_q];
    threshold     <= bank_threshold[sample_bank_q];
    stretch_limit <= bank_stretch[sample_bank_q];
  end

endmodule
