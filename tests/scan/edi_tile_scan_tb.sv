// Scan shift testbench of the placed tile netlist.
module edi_tile_scan_tb;

  logic       core_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #2.5 core_clk = ~core_clk;

  edi_tile dut (
    .core_clk          (core_clk),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rst_in_n          (1'b0),
    .rst_out_n         (),
    .col_in_beat_valid (1'b0),
    .col_in_beat_index (2'd0),
    .col_in_beat_bank  (1'b0),
    .col_in_beat_data  (160'd0),
    .col_in_cmd_valid  (1'b0),
    .col_in_cmd_kind   (1'b0),
    .col_in_cmd_bank   (1'b0),
    .col_in_cmd_data   (46'd0),
    .col_out_beat_valid(),
    .col_out_beat_index(),
    .col_out_beat_bank (),
    .col_out_beat_data (),
    .col_out_cmd_valid (),
    .col_out_cmd_kind  (),
    .col_out_cmd_bank  (),
    .col_out_cmd_data  (),
    .res_in_data       (64'd0),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      ()
  );

  scan_chain_check #(.FIRST(0), .CHAINS(8)) u_check (
    .clk     (core_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
