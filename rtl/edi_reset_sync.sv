// Reset synchronizer for assertion and release, bypassed in scan mode.
module edi_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Both edges are synchronous because no scan flop of the kit has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // ATPG drives the reset straight from the port
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
