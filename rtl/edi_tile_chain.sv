// Column bus, result chain and reset registers that pass a tile's inputs to its south neighbour.
module edi_tile_chain (
  input  logic         core_clk,
  input  logic         scan_mode,
  input  logic         rst_in_n,
  output logic         rst_out_n,
  output logic         reset_n,        // reset of the tile's own logic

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
  output logic [16:0]  cmd_row,        // row position as received, for this tile's span state

  input  logic [63:0]  res_in_data,
  input  logic         own_valid,
  input  logic [1:0]   own_channel,
  input  logic [7:0]   own_value,
  output logic         res_out_valid,
  output logic [1:0]   res_out_channel,
  output logic [63:0]  res_out_data
);

  // RESET CHAIN
  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_in_n;
  end

  assign rst_out_n = rst_q;

  // ATPG drives the reset straight from the pin
  assign reset_n = scan_mode ? rst_in_n : rst_q;

  // COLUMN BUS
  logic        span_start;
  logic [16:0] next_row;

  assign span_start = col_in_cmd_valid & col_in_cmd_kind;

  // The south neighbour's row lies one y step further down.
  assign next_row = col_in_cmd_data[16:0] + 17'(col_in_cmd_data[29:17]);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      col_out_beat_valid <= 1'b0;
      col_out_cmd_valid  <= 1'b0;
    end else begin
      col_out_beat_valid <= col_in_beat_valid;
      col_out_cmd_valid  <= col_in_cmd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    col_out_beat_index      <= col_in_beat_index;
    col_out_beat_bank       <= col_in_beat_bank;
    col_out_beat_data       <= col_in_beat_data;
    col_out_cmd_kind        <= col_in_cmd_kind;
    col_out_cmd_bank        <= col_in_cmd_bank;
    col_out_cmd_data[45:17] <= col_in_cmd_data[45:17];
    col_out_cmd_data[16:0]  <= span_start ? next_row : col_in_cmd_data[16:0];
    cmd_row                 <= col_in_cmd_data[16:0];
  end

  // RESULT CHAIN
  // The oldest byte, res_in_data[63:56], leaves the chain here.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= own_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    res_out_channel <= own_channel;
    res_out_data    <= {res_in_data[55:0], own_valid ? own_value : 8'd0};
  end

endmodule
