// Result credit return from the south edge to the sequencer in the north strip.
module edi_credit_return (
  input  logic core_clk,
  input  logic rst_n,
  input  logic res_credit,
  output logic credit_pulse
);

  logic credit_south;    // port register in the south strip
  logic credit_middle;   // centre channel, halfway up the die
  logic credit_north;    // north strip, beside the credit counter

  // A pulse sampled at the second edge after release counts, because these flops take the synchronizer
  // output directly.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_south <= 1'b0;
      credit_middle <= 1'b0;
      credit_north <= 1'b0;
    end else begin
      credit_south <= res_credit;
      credit_middle <= credit_south;
      credit_north <= credit_middle;
    end
  end

  assign credit_pulse = credit_north;

endmodule
