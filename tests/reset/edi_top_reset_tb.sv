// Four-state reset testbench of the top: no control output may be unknown once reset has acted.
module edi_top_reset_tb;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam int  RESET_CORE_CYCLES = 52;
  localparam int  RESET_CFG_CYCLES = 12;
  localparam int  ACTED_CORE_EDGES = 3;     // edge A + 2 has passed
  localparam int  ACTED_CFG_EDGES = 3;
  localparam int  RUN_CORE_CYCLES = 400;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  real  period_ns;                     // from the design file

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "XCHECK FAIL: no +period_ns");
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.37);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT PORTS
  // Data inputs stay unknown except while they are used, and the handshakes stay idle.
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         span_valid = 1'b0;
  logic [63:0]  span_data = 'x;
  logic         span_ready;
  logic         tex_valid = 1'b0;
  logic [159:0] tex_data = 'x;
  logic         tex_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic [18:0]  scan_out;

  edi_top dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .span_valid(span_valid),
    .span_data (span_data),
    .span_ready(span_ready),
    .tex_valid (tex_valid),
    .tex_data  (tex_data),
    .tex_ready (tex_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_credit(1'b0),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (19'h0),
    .scan_out  (scan_out)
  );

  // MONITORS
  int errors = 0;
  int core_edges = 0;
  int cfg_edges = 0;
  int core_low_edges = 0;
  int cfg_low_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) core_low_edges++;
    if (core_edges == 1 && !$isunknown(span_ready)) begin
      errors++;
      $error("span_ready is %b at the first edge, so the run did not start from an unknown state", span_ready);
    end
    if (core_low_edges > ACTED_CORE_EDGES && $isunknown({span_ready, tex_ready, res_valid})) begin
      errors++;
      if (errors <= 20) $error("core edge %0d: span_ready %b, tex_ready %b, res_valid %b", core_edges, span_ready, tex_ready, res_valid);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (!cfg_rst_n) cfg_low_edges++;
    if (cfg_low_edges > ACTED_CFG_EDGES && $isunknown(cfg_ack)) begin
      errors++;
      if (errors <= 20) $error("cfg edge %0d: cfg_ack %b", cfg_edges, cfg_ack);
    end
  end

  // SEQUENCE
  // Both resets at their minimum length from the first edge, then one register read and a
  // span, so that the ready outputs also change after the release.
  initial begin
    fork
      begin
        #(2000.0);
        $error("watchdog: the sequence did not finish within 2 us");
        $display("XCHECK FAIL top: watchdog");
        $finish;
      end
    join_none

    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    wait (cfg_low_edges >= RESET_CFG_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (8) @(posedge cfg_clk);
    cfg_write <= 1'b0;
    cfg_addr <= 8'h00;
    cfg_req <= 1'b1;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    if (cfg_rdata !== 32'h0ED1_0001) begin
      errors++;
      $error("ID read %h after the release", cfg_rdata);
    end
    cfg_req <= 1'b0;
    cfg_addr <= 'x;
    cfg_write <= 1'bx;

    wait (span_ready === 1'b1);
    @(negedge core_clk);
    span_valid = 1'b1;
    span_data = {4'h0, 12'd3, 24'h004800, 24'h005800};
    @(negedge core_clk);
    span_valid = 1'b0;
    span_data = 'x;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    if (core_low_edges < RESET_CORE_CYCLES || cfg_low_edges < RESET_CFG_CYCLES) begin
      errors++;
      $error("resets held for %0d core and %0d cfg edges, less than their minimum", core_low_edges, cfg_low_edges);
    end
    if (errors == 0) $display("XCHECK PASS top: %0d core and %0d cfg edges checked", core_edges - ACTED_CORE_EDGES, cfg_edges - ACTED_CFG_EDGES);
    else $display("XCHECK FAIL top: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
