// Clock gate built on the kit's integrated clock gating cell.
module edi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,   // forces the clock on during shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
