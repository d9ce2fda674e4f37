// Span queue, sample stepping, credits and the issue schedule of the column bus.
module edi_span_seq (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        span_valid,
  input  logic [63:0] span_data,
  output logic        span_ready,
  input  logic [65:0] core_bank,
  input  logic        core_bank_valid,
  input  logic        tiles_out_of_reset,
  output logic        core_ready,
  input  logic        credit_pulse,
  output logic        span_load,
  output logic        span_load_bank,
  output logic [12:0] span_load_columns,
  output logic [1:0]  span_load_low_fill,
  output logic [4:0]  span_load_edge_row,
  input  logic [1:0]  column_ready,
  output logic [1:0]  slot_phase,
  output logic        plan_column_valid,
  output logic        plan_column_bank,
  output logic        plan_column_pop,
  output logic        plan_sample_valid,
  output logic        plan_sample_bank,
  output logic [11:0] plan_sample_fx,
  output logic        plan_start_valid,
  output logic        plan_start_bank,
  output logic [11:0] start_row_west,
  output logic [15:0] start_row_east,
  output logic [12:0] start_y_step,
  output logic [12:0] start_threshold,
  output logic [2:0]  start_stretch
);

  // PORT READINESS
  logic tiles_ready_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tiles_ready_q <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      tiles_ready_q <= tiles_out_of_reset;
      core_ready <= tiles_ready_q & core_bank_valid;
    end
  end

  // SPAN PORT REGISTERS
  logic        span_valid_q;
  logic        span_offer_q;
  logic [59:0] span_data_q;          // bits 63:60 are reserved
  logic        span_data_clk;
  logic        span_taken;

  always_ff @(posedge core_clk) begin
    span_valid_q <= span_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      span_offer_q <= 1'b0;
    end else begin
      span_offer_q <= span_ready;
    end
  end

  edi_clock_gate u_gate_span_data (
    .clk      (core_clk),
    .enable   (span_ready),
    .scan_en  (scan_en),
    .gated_clk(span_data_clk)
  );

  always_ff @(posedge span_data_clk) begin
    span_data_q <= span_data[59:0];
  end

  assign span_taken = span_valid_q & span_offer_q;

  // BANK FIELDS
  logic [12:0] bank_x_step;
  logic [12:0] bank_y_step;
  logic [11:0] bank_width_m1;
  logic [11:0] bank_height_m1;
  logic [12:0] bank_threshold;
  logic [2:0]  bank_stretch;

  assign bank_x_step = core_bank[12:0];
  assign bank_y_step = core_bank[25:13];
  assign bank_width_m1 = core_bank[37:26];
  assign bank_height_m1 = core_bank[49:38];
  assign bank_threshold = core_bank[62:50];
  assign bank_stretch = core_bank[65:63];

  // SPAN REQUEST FIELDS
  logic [23:0] request_x0;
  logic [23:0] request_y0;
  logic [11:0] request_columns_m1;
  logic [11:0] request_x0_int;
  logic [11:0] request_y0_int;

  assign request_x0 = span_data_q[23:0];
  assign request_y0 = span_data_q[47:24];
  assign request_columns_m1 = span_data_q[59:48];
  assign request_x0_int = request_x0[23:12];
  assign request_y0_int = request_y0[23:12];

  // SPAN COUNT AND READY
  // Every offer counts as a span until the next cycle shows that none was taken.
  logic [1:0] span_count;
  logic [1:0] span_count_next;
  logic       span_unused;
  logic       span_retire;
  logic       alloc_bank;

  assign span_unused = span_offer_q & ~span_valid_q;
  assign span_count_next = span_count + {1'b0, span_ready} - {1'b0, span_unused} - {1'b0, span_retire};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      span_count <= 2'd0;
      span_ready <= 1'b0;
    end else begin
      span_count <= span_count_next;
      span_ready <= core_ready & (span_count_next < 2'd2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_bank <= 1'b0;
    end else if (span_taken) begin
      alloc_bank <= ~alloc_bank;
    end
  end

  // SPAN SETUP PIPELINE
  logic        setup1_valid;
  logic        setup1_bank;
  logic [15:0] setup1_product [4];     // x step times three bits of W - 1
  logic [11:0] setup1_x0_int;
  logic [11:0] setup1_width_m1;
  logic        setup2_valid;
  logic        setup2_bank;
  logic [12:0] setup2_x_last_int;
  logic [11:0] setup2_x0_int;
  logic [11:0] setup2_width_m1;
  logic [24:0] setup2_x_last;
  logic        setup_clk;
  logic [13:0] edge_row_full;
  logic [4:0]  edge_row_sat;
  logic [1:0]  low_fill;
  logic [4:0]  setup1_edge_row;
  logic [1:0]  setup1_low_fill;
  logic [4:0]  setup2_edge_row;
  logic [1:0]  setup2_low_fill;

  assign edge_row_full = {2'b00, bank_height_m1} + 14'd2 - {2'b00, request_y0_int};
  assign edge_row_sat = (edge_row_full > 14'd31) ? 5'd31 : edge_row_full[4:0];
  assign low_fill = (request_y0_int == 12'd0) ? 2'd2 : ((request_y0_int == 12'd1) ? 2'd1 : 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      setup1_valid <= 1'b0;
      setup2_valid <= 1'b0;
    end else begin
      setup1_valid <= span_taken;
      setup2_valid <= setup1_valid;
    end
  end

  edi_clock_gate u_gate_setup (
    .clk      (core_clk),
    .enable   (span_taken | setup1_valid),
    .scan_en  (scan_en),
    .gated_clk(setup_clk)
  );

  // The last sample position takes a 12 x 13 multiply, split into four partial products over two clocks.
  always_ff @(posedge setup_clk) begin
    setup1_bank <= alloc_bank;
    for (int part = 0; part < 4; part++) begin
      setup1_product[part] <= 16'(request_columns_m1[3 * part +: 3] * bank_x_step);
    end
    setup1_x0_int <= request_x0_int;
    setup1_width_m1 <= bank_width_m1;
    setup1_edge_row <= edge_row_sat;
    setup1_low_fill <= low_fill;
    setup2_bank <= setup1_bank;
    setup2_x_last_int <= setup2_x_last[24:12];
    setup2_x0_int <= setup1_x0_int;
    setup2_width_m1 <= setup1_width_m1;
    setup2_edge_row <= setup1_edge_row;
    setup2_low_fill <= setup1_low_fill;
  end

  // SPAN ENTRIES
  // One entry per window bank, current and next.
  logic        entry_valid [2];
  logic        entry_started [2];
  logic [24:0] entry_x [2];             // next sample position, 13.12
  logic [11:0] entry_left [2];          // samples after the next one
  logic [13:0] entry_column [2];        // next column to send, source column + 2
  logic [13:0] entry_last_column [2];
  logic [12:0] entry_edge_column [2];   // width + 1, first column that repeats
  logic [11:0] entry_row_west [2];     // frac(y0)
  logic [15:0] entry_row_east [2];     // frac(y0) + 8 y steps
  logic [12:0] entry_y_step [2];
  logic [12:0] entry_threshold [2];
  logic [2:0]  entry_stretch [2];

  assign setup2_x_last = entry_x[setup1_bank] + {9'd0, setup1_product[0]} + {6'd0, setup1_product[1], 3'd0} + {3'd0, setup1_product[2], 6'd0} + {setup1_product[3], 9'd0};

  // PLAN
  logic       current_bank;
  logic [7:0] credits;
  logic       credit_ok;
  logic [13:0] need_column [2];
  logic        column_behind [2];    // next column is short of the next sample's window
  logic        column_needed [2];    // next column completes the next sample's window
  logic        column_pop [2];       // next column leaves the store when sent
  logic        next_plan_column_valid;
  logic        next_plan_column_bank;
  logic        next_plan_column_pop;
  logic        next_plan_sample_valid;
  logic        next_plan_start_valid;
  logic        next_plan_start_bank;
  logic        plan_edge;
  logic        next_bank;

  assign next_bank = ~current_bank;
  assign credit_ok = (credits >= 8'd4);
  assign plan_edge = (slot_phase == 2'd3);

  // Entries change only at a plan edge or a load. These compares are registered and read at the next plan edge.
  // A new entry is planned first for its span start, which gives them a slot to settle.
  logic last_sample [2];

  for (genvar e = 0; e < 2; e++) begin : g_column_state
    assign need_column[e] = {1'b0, entry_x[e][24:12]} + 14'd4;

    always_ff @(posedge core_clk) begin
      column_behind[e] <= (entry_column[e] < need_column[e]);
      column_needed[e] <= (entry_column[e] == need_column[e]);
      column_pop[e] <= ((entry_column[e] >= 14'd2) & (entry_column[e] < {1'b0, entry_edge_column[e]})) | (entry_column[e] == entry_last_column[e]);
      last_sample[e] <= (entry_left[e] == 12'd0);
    end
  end

  always_comb begin
    next_plan_column_valid = 1'b0;
    next_plan_column_bank = current_bank;
    next_plan_sample_valid = 1'b0;
    next_plan_start_valid = 1'b0;
    next_plan_start_bank = current_bank;

    // current span
    if (entry_valid[current_bank]) begin
      if (!entry_started[current_bank]) begin
        next_plan_start_valid = 1'b1;
      end else if (column_behind[current_bank]) begin
        next_plan_column_valid = column_ready[current_bank];
      end else if (column_needed[current_bank]) begin
        next_plan_column_valid = column_ready[current_bank] & credit_ok;
        next_plan_sample_valid = column_ready[current_bank] & credit_ok;
      end else begin
        next_plan_sample_valid = credit_ok;
      end
    end

    // preload of the next span in slots that the current span leaves
    if (entry_valid[next_bank]) begin
      if (!entry_started[next_bank]) begin
        if (!next_plan_start_valid) begin
          next_plan_start_valid = 1'b1;
          next_plan_start_bank = next_bank;
        end
      end else if (!next_plan_column_valid && (column_behind[next_bank] || column_needed[next_bank])) begin
        next_plan_column_valid = column_ready[next_bank];
        next_plan_column_bank = next_bank;
      end
    end

    next_plan_column_pop = column_pop[next_plan_column_bank];
  end

  assign span_retire = plan_edge & next_plan_sample_valid & last_sample[current_bank];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_phase <= 2'd0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      plan_column_valid <= 1'b0;
      plan_sample_valid <= 1'b0;
      plan_start_valid <= 1'b0;
    end else if (plan_edge) begin
      plan_column_valid <= next_plan_column_valid;
      plan_sample_valid <= next_plan_sample_valid;
      plan_start_valid <= next_plan_start_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      plan_column_bank <= 1'b0;
      plan_column_pop <= 1'b0;
      plan_sample_bank <= 1'b0;
      plan_sample_fx <= 12'd0;
      plan_start_bank <= 1'b0;
    end else if (plan_edge) begin
      plan_column_bank <= next_plan_column_bank;
      plan_column_pop <= next_plan_column_pop;
      plan_sample_bank <= current_bank;
      plan_sample_fx <= entry_x[current_bank][11:0];
      plan_start_bank <= next_plan_start_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if (span_retire) begin
      current_bank <= ~current_bank;
    end
  end

  // CREDITS
  // One credit per result beat, four per sample column, reserved when the sample is planned.
  // A reservation leaves at least 4 credits, and only a pulse alone can reach the limit of 255.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= 8'd0;
    end else if (plan_edge && next_plan_sample_valid) begin
      credits <= credits - (credit_pulse ? 8'd3 : 8'd4);
    end else if (credit_pulse && credits != 8'd255) begin
      credits <= credits + 8'd1;
    end
  end

  // ENTRY UPDATE
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        start_sent;
    logic        column_sent;
    logic        sample_sent;
    logic        static_clk;
    logic        valid;
    logic        started;
    logic [24:0] x;
    logic [11:0] left;
    logic [13:0] column;
    logic [13:0] last_column;
    logic [12:0] x_step;
    logic [12:0] edge_column;
    logic [11:0] row_west;
    logic [15:0] row_east;
    logic [12:0] y_step;
    logic [12:0] threshold;
    logic [2:0]  stretch;

    assign start_sent = plan_edge & next_plan_start_valid & (next_plan_start_bank == e);
    assign column_sent = plan_edge & next_plan_column_valid & (next_plan_column_bank == e);
    assign sample_sent = plan_edge & next_plan_sample_valid & (current_bank == e);

    edi_clock_gate u_gate_entry (
      .clk      (core_clk),
      .enable   (span_taken & (alloc_bank == e)),
      .scan_en  (scan_en),
      .gated_clk(static_clk)
    );

    // static fields, loaded from the request registers
    always_ff @(posedge static_clk) begin
      x_step <= bank_x_step;
      edge_column <= {1'b0, bank_width_m1} + 13'd2;
      row_west <= request_y0[11:0];
      row_east <= {4'd0, request_y0[11:0]} + {bank_y_step, 3'd0};
      y_step <= bank_y_step;
      threshold <= bank_threshold;
      stretch <= bank_stretch;
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        started <= 1'b0;
      end else if (setup2_valid && setup2_bank == e) begin
        valid <= 1'b1;
        started <= 1'b0;
      end else begin
        if (sample_sent && last_sample[e]) begin
          valid <= 1'b0;
        end
        if (start_sent) begin
          started <= 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (span_taken && alloc_bank == e) begin
        x <= {1'b0, request_x0};
        left <= request_columns_m1;
        column <= {2'b00, request_x0_int};
      end else begin
        if (sample_sent) begin
          x <= x + {12'd0, x_step};
          left <= left - 12'd1;
        end
        if (column_sent) begin
          column <= column + 14'd1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (setup2_valid && setup2_bank == e) begin
        last_column <= {1'b0, setup2_x_last_int} + 14'd4;
      end
    end

    assign entry_valid[e] = valid;
    assign entry_started[e] = started;
    assign entry_x[e] = x;
    assign entry_left[e] = left;
    assign entry_column[e] = column;
    assign entry_last_column[e] = last_column;
    assign entry_edge_column[e] = edge_column;
    assign entry_row_west[e] = row_west;
    assign entry_row_east[e] = row_east;
    assign entry_y_step[e] = y_step;
    assign entry_threshold[e] = threshold;
    assign entry_stretch[e] = stretch;
  end

  // L1 RECORD OF A NEW SPAN
  logic [13:0] l1_last;
  logic [11:0] l1_first;

  assign l1_last = ({1'b0, setup2_x_last_int} + 14'd2 > {2'b00, setup2_width_m1}) ? {2'b00, setup2_width_m1} : ({1'b0, setup2_x_last_int} + 14'd2);
  assign l1_first = (setup2_x0_int < 12'd2) ? 12'd0 : (setup2_x0_int - 12'd2);

  assign span_load = setup2_valid;
  assign span_load_bank = setup2_bank;
  assign span_load_columns = l1_last[12:0] - {1'b0, l1_first} + 13'd1;
  assign span_load_low_fill = setup2_low_fill;
  assign span_load_edge_row = setup2_edge_row;

  // SPAN START FIELDS
  assign start_row_west = entry_row_west[plan_start_bank];
  assign start_row_east = entry_row_east[plan_start_bank];
  assign start_y_step = entry_y_step[plan_start_bank];
  assign start_threshold = entry_threshold[plan_start_bank];
  assign start_stretch = entry_stretch[plan_start_bank];

endmodule
