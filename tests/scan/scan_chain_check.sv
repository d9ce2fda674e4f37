// Shift check of a group of scan chains: a random pattern must leave each chain after as many clocks as it has flops.
module scan_chain_check #(
  parameter int FIRST = 0,                // number of the first chain
  parameter int CHAINS = 8,
  parameter int MAX_CYCLES = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // EXPECTED LENGTHS
  int length [CHAINS];
  int inverted [CHAINS];
  int cycles = 0;
  int errors = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", FIRST + k), length[k])) begin
        $error("chain %0d: no expected length was given", FIRST + k);
        length[k] = -1;
        errors++;
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", FIRST + k), inverted[k])) inverted[k] = 0;
      if (2 * length[k] + 64 > cycles) cycles = 2 * length[k] + 64;
    end
    if (cycles > MAX_CYCLES) begin
      $error("a chain of %0d flops needs more than %0d shift cycles", cycles / 2, MAX_CYCLES);
      errors++;
      cycles = MAX_CYCLES;
    end
  end

  // SHIFT
  // Inputs change and outputs are read at the falling edge, half a period from the shifting edge.
  bit   in_bits [CHAINS][MAX_CYCLES];
  logic out_bits [CHAINS][MAX_CYCLES];
  int   random_state = 32'h1F2E3D4C;

  function automatic int unsigned next_random();
    int unsigned value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  initial begin
    scan_in = '0;
    #1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        out_bits[k][t] = scan_out[k];
        in_bits[k][t] = 1'(next_random() >> k);
      end
      for (int k = 0; k < CHAINS; k++) scan_in[k] = in_bits[k][t];
    end
    check();
    if (errors == 0) $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else $display("SCAN FAIL %0d errors", errors);
    $finish;
  end

  // COMPARE
  // A bit shifted in at cycle t is read at cycle t + length, after one inversion per SDFH.
  function automatic bit pattern_found(input int k, input int delay, input bit invert);
    for (int t = delay; t < cycles; t++)
      if (out_bits[k][t] !== (in_bits[k][t - delay] ^ invert)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check();
    for (int k = 0; k < CHAINS; k++) begin
      automatic int measured = -1;
      automatic int measured_inverted = 0;
      for (int delay = 1; delay <= cycles / 2 && measured < 0; delay++) begin
        if (pattern_found(k, delay, 1'b0)) measured = delay;
        else if (pattern_found(k, delay, 1'b1)) begin
          measured = delay;
          measured_inverted = 1;
        end
      end
      if (measured < 0) begin
        $error("chain %0d: the pattern does not come out within %0d cycles (expected %0d flops)",
                 FIRST + k, cycles / 2, length[k]);
        errors++;
      end else if (measured != length[k] || measured_inverted != inverted[k]) begin
        $error("chain %0d: %0d flops, %s, expected %0d flops, %s", FIRST + k,
                 measured, measured_inverted ? "inverted" : "not inverted",
                 length[k], inverted[k] ? "inverted" : "not inverted");
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %s", FIRST + k, measured, measured_inverted ? "inverted" : "not inverted");
      end
    end
  endtask

endmodule
