// Reset synchronizer for assertion and release, bypassed in scan mode.
module edi_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic scan_mode_n;

  // Both edges are synchronous because no scan flop of the kit has an asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // The bypass is built from kit cells because a synthesized mux gains a
  // consensus term (rst_in_n and stage2) that scan_mode = 0 cannot cut, and
  // the raw reset would then reach the logic past the synchronizer.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_in_n),
    .B1(scan_mode_n),
    .B2(stage2),
    .Y (rst_out_n)
  );

endmodule
