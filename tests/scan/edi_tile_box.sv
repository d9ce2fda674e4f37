// Tile stand-in for the top's scan simulation, with every output unknown.
module edi_tile (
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

  assign scan_out = 'x;
  assign rst_out_n = 1'bx;
  assign col_out_beat_valid = 1'bx;
  assign col_out_beat_index = 'x;
  assign col_out_beat_bank = 1'bx;
  assign col_out_beat_data = 'x;
  assign col_out_cmd_valid = 1'bx;
  assign col_out_cmd_kind = 1'bx;
  assign col_out_cmd_bank = 1'bx;
  assign col_out_cmd_data = 'x;
  assign res_out_valid = 1'bx;
  assign res_out_channel = 'x;
  assign res_out_data = 'x;

endmodule
