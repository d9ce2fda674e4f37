// Four-state reset testbench of one tile: no control output may be unknown once reset has acted.
module edi_tile_reset_tb;

  localparam int  RESET_CYCLES = 52;
  localparam int  ACTED_EDGES = 2;          // rst_q is low and the logic has reset
  localparam int  RUN_CYCLES = 100;

  logic core_clk = 1'b0;
  real  period_ns;                          // core_clk, from the design file

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "XCHECK FAIL: no +period_ns");
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DUT PORTS
  // The bus above is unknown until the release, as it is while the top's own logic resets.
  logic         rst_in_n = 1'b0;
  logic         rst_out_n;
  logic [7:0]   scan_out;
  logic         col_in_beat_valid = 1'bx;
  logic [1:0]   col_in_beat_index = 'x;
  logic         col_in_beat_bank = 1'bx;
  logic [159:0] col_in_beat_data = 'x;
  logic         col_in_cmd_valid = 1'bx;
  logic         col_in_cmd_kind = 1'bx;
  logic         col_in_cmd_bank = 1'bx;
  logic [45:0]  col_in_cmd_data = 'x;
  logic         col_out_beat_valid;
  logic [1:0]   col_out_beat_index;
  logic         col_out_beat_bank;
  logic [159:0] col_out_beat_data;
  logic         col_out_cmd_valid;
  logic         col_out_cmd_kind;
  logic         col_out_cmd_bank;
  logic [45:0]  col_out_cmd_data;
  logic         res_out_valid;
  logic [1:0]   res_out_channel;
  logic [63:0]  res_out_data;

  edi_tile dut (
    .core_clk          (core_clk),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .rst_in_n          (rst_in_n),
    .rst_out_n         (rst_out_n),
    .col_in_beat_valid (col_in_beat_valid),
    .col_in_beat_index (col_in_beat_index),
    .col_in_beat_bank  (col_in_beat_bank),
    .col_in_beat_data  (col_in_beat_data),
    .col_in_cmd_valid  (col_in_cmd_valid),
    .col_in_cmd_kind   (col_in_cmd_kind),
    .col_in_cmd_bank   (col_in_cmd_bank),
    .col_in_cmd_data   (col_in_cmd_data),
    .col_out_beat_valid(col_out_beat_valid),
    .col_out_beat_index(col_out_beat_index),
    .col_out_beat_bank (col_out_beat_bank),
    .col_out_beat_data (col_out_beat_data),
    .col_out_cmd_valid (col_out_cmd_valid),
    .col_out_cmd_kind  (col_out_cmd_kind),
    .col_out_cmd_bank  (col_out_cmd_bank),
    .col_out_cmd_data  (col_out_cmd_data),
    .res_in_data       (64'h0),
    .res_out_valid     (res_out_valid),
    .res_out_channel   (res_out_channel),
    .res_out_data      (res_out_data)
  );

  // MONITOR
  int errors = 0;
  int edges = 0;
  int low_edges = 0;

  always @(posedge core_clk) begin
    edges++;
    if (!rst_in_n) low_edges++;
    if (edges == 1 && !$isunknown(rst_out_n)) begin
      errors++;
      $error("rst_out_n is %b at the first edge, so the run did not start from an unknown state", rst_out_n);
    end
    if (low_edges > ACTED_EDGES && $isunknown({res_out_valid, rst_out_n, col_out_beat_valid, col_out_cmd_valid})) begin
      errors++;
      if (errors <= 20) $error("edge %0d: res_out_valid %b, rst_out_n %b, col_out_beat_valid %b, col_out_cmd_valid %b",
                               edges, res_out_valid, rst_out_n, col_out_beat_valid, col_out_cmd_valid);
    end
  end

  // SEQUENCE
  // The bus goes idle a clock before the release, then one sample command runs through.
  initial begin
    fork
      begin
        #(1000.0);
        $error("watchdog: the sequence did not finish within 1 us");
        $display("XCHECK FAIL tile: watchdog");
        $finish;
      end
    join_none

    repeat (RESET_CYCLES - 1) @(posedge core_clk);
    @(negedge core_clk);
    col_in_beat_valid = 1'b0;
    col_in_cmd_valid = 1'b0;
    @(negedge core_clk);
    rst_in_n = 1'b1;
    repeat (4) @(negedge core_clk);
    col_in_cmd_valid = 1'b1;
    col_in_cmd_kind = 1'b0;
    col_in_cmd_bank = 1'b0;
    col_in_cmd_data = 46'h0;
    @(negedge core_clk);
    col_in_cmd_valid = 1'b0;
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (errors == 0) $display("XCHECK PASS tile: %0d edges checked", edges - ACTED_EDGES);
    else $display("XCHECK FAIL tile: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
