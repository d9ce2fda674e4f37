// Register bank transfer from cfg_clk to core_clk.
module edi_cfg_cdc (
  input  logic        cfg_clk,
  input  logic        cfg_link_rst_n,    // either reset, as seen on cfg_clk
  input  logic        core_clk,
  input  logic        core_link_rst_n,   // either reset, as seen on core_clk
  input  logic        scan_en,
  input  logic [65:0] bank,
  input  logic        bank_dirty,
  output logic        snapshot_taken,
  output logic        snapshot_acked,
  output logic [65:0] core_bank,
  output logic        core_bank_valid
);

  // CFG SIDE
  logic        request_toggle;
  logic        in_flight;
  logic        acknowledge_synced;
  logic        acknowledge_toggle;
  logic [65:0] snapshot;
  logic        snapshot_clk;

  edi_sync u_acknowledge_sync (
    .clk     (cfg_clk),
    .rst_n   (cfg_link_rst_n),
    .data_in (acknowledge_toggle),
    .data_out(acknowledge_synced)
  );

  assign snapshot_taken = bank_dirty & ~in_flight;
  assign snapshot_acked = in_flight & (acknowledge_synced == request_toggle);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_link_rst_n) begin
      request_toggle <= 1'b0;
      in_flight <= 1'b0;
    end else if (snapshot_taken) begin
      request_toggle <= ~request_toggle;
      in_flight <= 1'b1;
    end else if (snapshot_acked) begin
      in_flight <= 1'b0;
    end
  end

  // The snapshot holds still from the toggle until the acknowledge returns, and the core samples it settled.
  edi_clock_gate u_gate_snapshot (
    .clk      (cfg_clk),
    .enable   (snapshot_taken),
    .scan_en  (scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= bank;
  end

  // CORE SIDE
  logic request_synced;
  logic land;
  logic core_bank_clk;

  edi_sync u_request_sync (
    .clk     (core_clk),
    .rst_n   (core_link_rst_n),
    .data_in (request_toggle),
    .data_out(request_synced)
  );

  assign land = request_synced ^ acknowledge_toggle;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      acknowledge_toggle <= 1'b0;
      core_bank_valid <= 1'b0;
    end else if (land) begin
      acknowledge_toggle <= request_synced;
      core_bank_valid <= 1'b1;
    end
  end

  edi_clock_gate u_gate_core_bank (
    .clk      (core_clk),
    .enable   (land),
    .scan_en  (scan_en),
    .gated_clk(core_bank_clk)
  );

  always_ff @(posedge core_bank_clk) begin
    core_bank <= snapshot;
  end

endmodule
