// Register port and register bank on cfg_clk.
module edi_cfg (
  input  logic        cfg_clk,
  input  logic        rst_n,            // cfg reset
  input  logic        link_rst_n,       // either reset, as seen on cfg_clk
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        snapshot_taken,
  input  logic        snapshot_acked,
  output logic [65:0] bank,
  output logic        bank_dirty
);

  // PORT REGISTERS
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // ACCESS DECODE
  logic access;
  logic write_access;
  logic sel_id;
  logic sel_x_step;
  logic sel_y_step;
  logic sel_src_size;
  logic sel_threshold;
  logic sel_stretch;
  logic sel_status;
  logic bank_write;

  assign access = req_q & ~cfg_ack;
  assign write_access = access & write_q;
  assign sel_id = (addr_q == 8'h00);
  assign sel_x_step = (addr_q == 8'h04);
  assign sel_y_step = (addr_q == 8'h08);
  assign sel_src_size = (addr_q == 8'h0C);
  assign sel_threshold = (addr_q == 8'h10);
  assign sel_stretch = (addr_q == 8'h14);
  assign sel_status = (addr_q == 8'h18);
  assign bank_write = write_access & (sel_x_step | sel_y_step | sel_src_size | sel_threshold | sel_stretch);

  // STEP SATURATION
  logic [12:0] step_written;

  always_comb begin
    if (wdata_q == 32'd0) begin
      step_written = 13'd1;
    end else if (wdata_q > 32'd4096) begin
      step_written = 13'd4096;
    end else begin
      step_written = wdata_q[12:0];
    end
  end

  // REGISTER BANK
  logic [12:0] x_step;
  logic [12:0] y_step;
  logic [11:0] width_m1;
  logic [11:0] height_m1;
  logic [12:0] threshold;
  logic [2:0]  stretch;
  logic        x_step_clk;
  logic        y_step_clk;
  logic        src_size_clk;
  logic        threshold_clk;
  logic        stretch_clk;

  edi_clock_gate u_gate_x_step (
    .clk      (cfg_clk),
    .enable   ((write_access & sel_x_step) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(x_step_clk)
  );

  edi_clock_gate u_gate_y_step (
    .clk      (cfg_clk),
    .enable   ((write_access & sel_y_step) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(y_step_clk)
  );

  edi_clock_gate u_gate_src_size (
    .clk      (cfg_clk),
    .enable   ((write_access & sel_src_size) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(src_size_clk)
  );

  edi_clock_gate u_gate_threshold (
    .clk      (cfg_clk),
    .enable   ((write_access & sel_threshold) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(threshold_clk)
  );

  edi_clock_gate u_gate_stretch (
    .clk      (cfg_clk),
    .enable   ((write_access & sel_stretch) | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(stretch_clk)
  );

  always_ff @(posedge x_step_clk) begin
    if (!rst_n) begin
      x_step <= 13'h1000;
    end else begin
      x_step <= step_written;
    end
  end

  always_ff @(posedge y_step_clk) begin
    if (!rst_n) begin
      y_step <= 13'h1000;
    end else begin
      y_step <= step_written;
    end
  end

  always_ff @(posedge src_size_clk) begin
    if (!rst_n) begin
      width_m1 <= 12'hFFF;
      height_m1 <= 12'hFFF;
    end else begin
      width_m1 <= wdata_q[11:0];
      height_m1 <= wdata_q[27:16];
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      threshold <= 13'h0040;
    end else begin
      threshold <= wdata_q[12:0];
    end
  end

  always_ff @(posedge stretch_clk) begin
    if (!rst_n) begin
      stretch <= 3'd4;
    end else begin
      stretch <= wdata_q[2:0];
    end
  end

  assign bank = {stretch, threshold, height_m1, width_m1, y_step, x_step};

  // TRANSFER AND PENDING STATE
  logic pending_new;    // written since the last snapshot
  logic pending_sent;   // the snapshot in flight carries a write

  always_ff @(posedge cfg_clk) begin
    if (!link_rst_n) begin
      bank_dirty <= 1'b1;
    end else begin
      bank_dirty <= bank_write | (bank_dirty & ~snapshot_taken);
    end
  end

  // A core reset alone drops the snapshot in flight, and its write counts as unsent again.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      pending_new <= 1'b0;
      pending_sent <= 1'b0;
    end else if (!link_rst_n) begin
      pending_new <= bank_write | pending_new | pending_sent;
      pending_sent <= 1'b0;
    end else begin
      pending_new <= bank_write | (pending_new & ~snapshot_taken);
      pending_sent <= pending_sent ? ~snapshot_acked : (snapshot_taken & pending_new);
    end
  end

  // READ DATA AND ACKNOWLEDGE
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = 32'h0ED1_0001;
    end
    if (sel_x_step) begin
      read_value[12:0] = x_step;
    end
    if (sel_y_step) begin
      read_value[12:0] = y_step;
    end
    if (sel_src_size) begin
      read_value[11:0] = width_m1;
      read_value[27:16] = height_m1;
    end
    if (sel_threshold) begin
      read_value[12:0] = threshold;
    end
    if (sel_stretch) begin
      read_value[2:0] = stretch;
    end
    if (sel_status) begin
      read_value[0] = pending_new | pending_sent;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (access) begin
      cfg_ack <= 1'b1;
    end else if (!req_q) begin
      cfg_ack <= 1'b0;
    end
  end

  // Bits 31:28 and 15:13 read 0 in every register and have no flops.
  logic [11:0] rdata_high;
  logic [12:0] rdata_low;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      rdata_high <= 12'd0;
      rdata_low <= 13'd0;
    end else if (access && !write_q) begin
      rdata_high <= read_value[27:16];
      rdata_low <= read_value[12:0];
    end
  end

  assign cfg_rdata = {4'd0, rdata_high, 3'd0, rdata_low};

endmodule
