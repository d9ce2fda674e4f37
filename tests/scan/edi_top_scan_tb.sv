// Scan shift testbench of the top's own chains in the placed top netlist.
module edi_top_scan_tb;

  // Both clocks shift at 5 ns from one tester clock.
  logic        shift_clk = 1'b0;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  always #2.5 shift_clk = ~shift_clk;

  edi_top dut (
    .core_clk  (shift_clk),
    .cfg_clk   (shift_clk),
    .core_rst_n(1'b0),
    .cfg_rst_n (1'b0),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (),
    .cfg_rdata (),
    .span_valid(1'b0),
    .span_data (64'd0),
    .span_ready(),
    .tex_valid (1'b0),
    .tex_data  (160'd0),
    .tex_ready (),
    .res_valid (),
    .res_data  (),
    .res_credit(1'b0),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chains 0 to 15 run through the tiles, which stand here as boxes with unknown outputs.
  assign scan_in[15:0] = '0;

  scan_chain_check #(.FIRST(16), .CHAINS(3)) u_check (
    .clk     (shift_clk),
    .scan_in (scan_in[18:16]),
    .scan_out(scan_out[18:16])
  );

endmodule
