// Texel port, column store and the column bus of both tile columns.
module edi_distributor #(
  parameter int SLOTS = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic         tex_valid,
  input  logic [159:0] tex_data,
  output logic         tex_ready,
  input  logic         span_load,
  input  logic         span_load_bank,
  input  logic [12:0]  span_load_columns,
  input  logic [1:0]   span_load_low_fill,
  input  logic [4:0]   span_load_edge_row,
  output logic [1:0]   column_ready,
  input  logic [1:0]   slot_phase,
  input  logic         plan_column_valid,
  input  logic         plan_column_bank,
  input  logic         plan_column_pop,
  input  logic         plan_sample_valid,
  input  logic         plan_sample_bank,
  input  logic [11:0]  plan_sample_fx,
  input  logic         plan_start_valid,
  input  logic         plan_start_bank,
  input  logic [11:0]  start_row_west,
  input  logic [15:0]  start_row_east,
  input  logic [12:0]  start_y_step,
  input  logic [12:0]  start_threshold,
  input  logic [2:0]   start_stretch,
  output logic         col_beat_valid,
  output logic [1:0]   col_beat_index,
  output logic         col_beat_bank,
  output logic [159:0] col_beat_data,
  output logic         col_cmd_valid,
  output logic         col_cmd_kind,
  output logic         col_cmd_bank,
  output logic [45:0]  col_cmd_data_west,
  output logic [45:0]  col_cmd_data_east
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FREE_BITS = $clog2(4 * SLOTS + 1);

  // TEXEL PORT REGISTERS
  logic         tex_valid_q;
  logic         tex_offer_q;
  logic [159:0] tex_data_q;
  logic         tex_data_clk;
  logic         beat_taken;

  always_ff @(posedge core_clk) begin
    tex_valid_q <= tex_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tex_offer_q <= 1'b0;
    end else begin
      tex_offer_q <= tex_ready;
    end
  end

  edi_clock_gate u_gate_tex_data (
    .clk      (core_clk),
    .enable   (tex_ready),
    .scan_en  (scan_en),
    .gated_clk(tex_data_clk)
  );

  always_ff @(posedge tex_data_clk) begin
    tex_data_q <= tex_data;
  end

  assign beat_taken = tex_valid_q & tex_offer_q;

  // L1 RECORDS
  // The L1 sends the spans' columns in the order the spans were taken, which alternates banks.
  logic        record_pending [2];
  logic [12:0] record_columns [2];    // columns still to come
  logic [1:0]  record_low_fill [2];
  logic [4:0]  record_edge_row [2];
  logic        l1_bank;
  logic [1:0]  l1_beat;
  logic        column_done;
  logic        span_done;

  assign column_done = beat_taken & (l1_beat == 2'd3);
  assign span_done = column_done & (record_columns[l1_bank] == 13'd1);

  for (genvar e = 0; e < 2; e++) begin : g_record
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        record_pending[e] <= 1'b0;
      end else if (span_load && span_load_bank == e) begin
        record_pending[e] <= 1'b1;
      end else if (span_done && l1_bank == e) begin
        record_pending[e] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (span_load && span_load_bank == e) begin
        record_columns[e] <= span_load_columns;
        record_low_fill[e] <= span_load_low_fill;
        record_edge_row[e] <= span_load_edge_row;
      end else if (column_done && l1_bank == e) begin
        record_columns[e] <= record_columns[e] - 13'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      l1_bank <= 1'b0;
      l1_beat <= 2'd0;
    end else if (beat_taken) begin
      l1_beat <= l1_beat + 2'd1;
      if (span_done) begin
        l1_bank <= ~l1_bank;
      end
    end
  end

  // EDGE ROW REPLACEMENT
  // Rows above the image repeat row 0 and rows below it repeat the last row, both within the same column.
  logic [31:0]       texel_in [5];
  logic [31:0]       texel_out [5];
  logic signed [6:0] row_limit;        // position of the last image row in this beat
  logic              edge_here;
  logic [31:0]       edge_value;
  logic [31:0]       edge_texel;
  logic [1:0]        low_fill;
  logic [31:0]       edge_in_beat;

  assign row_limit = $signed({2'b00, record_edge_row[l1_bank]}) - $signed({2'b00, l1_beat, 2'b00}) - $signed({5'd0, l1_beat});
  assign edge_here = (row_limit >= 7'sd0) & (row_limit <= 7'sd4);

  always_comb begin
    case (row_limit[2:0])
      3'd0: edge_in_beat = texel_in[0];
      3'd1: edge_in_beat = texel_in[1];
      3'd2: edge_in_beat = texel_in[2];
      3'd3: edge_in_beat = texel_in[3];
      default: edge_in_beat = texel_in[4];
    endcase
  end

  assign edge_value = edge_here ? edge_in_beat : edge_texel;
  assign low_fill = (l1_beat == 2'd0) ? record_low_fill[l1_bank] : 2'd0;

  for (genvar t = 0; t < 5; t++) begin : g_texel
    assign texel_in[t] = tex_data_q[32 * t +: 32];

    always_comb begin
      if (t < low_fill) begin
        texel_out[t] = texel_in[{1'b0, low_fill}];
      end else if ($signed(7'(t)) > row_limit) begin
        texel_out[t] = edge_value;
      end else begin
        texel_out[t] = texel_in[t];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_taken && edge_here) begin
      edge_texel <= edge_value;
    end
  end

  // SLOT ALLOCATION
  logic [SLOTS-1:0]     slot_free;
  logic [SLOT_BITS-1:0] first_free;
  logic [SLOT_BITS-1:0] l1_slot;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 release_slot;

  always_comb begin
    first_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        first_free = SLOT_BITS'(s);
      end
    end
  end

  assign write_slot = (l1_beat == 2'd0) ? first_free : l1_slot;
  assign release_slot = (slot_phase == 2'd3) & plan_column_valid & plan_column_pop;

  always_ff @(posedge core_clk) begin
    if (beat_taken && l1_beat == 2'd0) begin
      l1_slot <= first_free;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (beat_taken && l1_beat == 2'd0 && first_free == SLOT_BITS'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (release_slot && read_slot == SLOT_BITS'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // COLUMN QUEUES
  // Each bank keeps the slots of its complete columns in order.
  logic [SLOT_BITS-1:0] queue_slot [2][2**SLOT_BITS];
  logic [SLOT_BITS-1:0] queue_head [2];
  logic [SLOT_BITS-1:0] queue_tail [2];
  logic [SLOT_BITS:0]   queue_count [2];

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic push;
    logic pop;

    assign push = column_done & (l1_bank == e);
    assign pop = release_slot & (plan_column_bank == e);
    assign column_ready[e] = (queue_count[e] > {{SLOT_BITS{1'b0}}, plan_column_valid & plan_column_pop & (plan_column_bank == e)});

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        queue_head[e] <= '0;
        queue_tail[e] <= '0;
        queue_count[e] <= '0;
      end else begin
        if (push) begin
          queue_tail[e] <= queue_tail[e] + 1'b1;
        end
        if (pop) begin
          queue_head[e] <= queue_head[e] + 1'b1;
        end
        queue_count[e] <= queue_count[e] + {{SLOT_BITS{1'b0}}, push} - {{SLOT_BITS{1'b0}}, pop};
      end
    end

    always_ff @(posedge core_clk) begin
      if (push) begin
        queue_slot[e][queue_tail[e]] <= write_slot;
      end
    end
  end

  assign read_slot = queue_slot[plan_column_bank][queue_head[plan_column_bank]];

  // TEXEL READY
  // tex_ready is registered. It leaves room for the beat in the input register and for the one it may take now.
  logic [FREE_BITS-1:0] pool_free;
  logic [FREE_BITS-1:0] pool_free_next;
  logic [2:0]           column_beats_left;
  logic [1:0]           beats_in_flight;
  logic                 stream_open;

  assign pool_free_next = pool_free - {{(FREE_BITS - 1){1'b0}}, beat_taken} + (release_slot ? FREE_BITS'(4) : FREE_BITS'(0));
  assign column_beats_left = 3'd4 - {1'b0, l1_beat};
  assign beats_in_flight = {1'b0, beat_taken} + {1'b0, tex_ready};
  assign stream_open = (record_pending[l1_bank] & ((record_columns[l1_bank] > 13'd1) | (column_beats_left > {1'b0, beats_in_flight}))) | record_pending[~l1_bank];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pool_free <= FREE_BITS'(4 * SLOTS);
      tex_ready <= 1'b0;
    end else begin
      pool_free <= pool_free_next;
      tex_ready <= core_ready & stream_open & (pool_free_next > {{(FREE_BITS - 1){1'b0}}, tex_ready});
    end
  end

  // COLUMN STORE
  // The cleaned beat is registered before it fans out to every entry of the store. Its slot is already
  // taken, and no plan can read the beat within the extra clock.
  logic                 store_valid;
  logic [SLOT_BITS-1:0] store_slot;
  logic [1:0]           store_beat;
  logic [159:0]         store_data;
  logic                 store_data_clk;
  logic [159:0]         read_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= beat_taken;
    end
  end

  always_ff @(posedge core_clk) begin
    store_slot <= write_slot;
    store_beat <= l1_beat;
  end

  edi_clock_gate u_gate_store_data (
    .clk      (core_clk),
    .enable   (beat_taken),
    .scan_en  (scan_en),
    .gated_clk(store_data_clk)
  );

  always_ff @(posedge store_data_clk) begin
    store_data <= {texel_out[4], texel_out[3], texel_out[2], texel_out[1], texel_out[0]};
  end

  edi_column_buffer #(
    .SLOTS(SLOTS)
  ) u_column_buffer (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .write_enable(store_valid),
    .write_slot  (store_slot),
    .write_beat  (store_beat),
    .write_data  (store_data),
    .read_slot   (read_slot),
    .read_beat   (slot_phase),
    .read_data   (read_data)
  );

  // COLUMN BUS REGISTERS
  logic        sample_command;
  logic        start_command;
  logic        beat_data_clk;
  logic        command_data_clk;
  logic [15:0] east_row;

  assign sample_command = (slot_phase == 2'd3) & plan_sample_valid;
  assign start_command = (slot_phase == 2'd0) & plan_start_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      col_beat_valid <= 1'b0;
      col_cmd_valid <= 1'b0;
    end else begin
      col_beat_valid <= plan_column_valid;
      col_cmd_valid <= sample_command | start_command;
    end
  end

  always_ff @(posedge core_clk) begin
    col_beat_index <= slot_phase;
    col_beat_bank <= plan_column_bank;
    col_cmd_kind <= start_command;
    col_cmd_bank <= start_command ? plan_start_bank : plan_sample_bank;
  end

  edi_clock_gate u_gate_beat_data (
    .clk      (core_clk),
    .enable   (plan_column_valid),
    .scan_en  (scan_en),
    .gated_clk(beat_data_clk)
  );

  always_ff @(posedge beat_data_clk) begin
    col_beat_data <= read_data;
  end

  edi_clock_gate u_gate_command_data (
    .clk      (core_clk),
    .enable   (sample_command | start_command),
    .scan_en  (scan_en),
    .gated_clk(command_data_clk)
  );

  // The two tile columns differ only in the row position of a span start. The west one is frac(y0) and
  // has no integer bits.
  logic [28:0] command_fields;
  logic [11:0] west_row;

  always_ff @(posedge command_data_clk) begin
    if (start_command) begin
      command_fields <= {start_stretch, start_threshold, start_y_step};
      west_row <= start_row_west;
      east_row <= start_row_east;
    end else begin
      command_fields <= 29'd0;
      west_row <= plan_sample_fx;
      east_row <= {4'd0, plan_sample_fx};
    end
  end

  assign col_cmd_data_west = {command_fields, 5'd0, west_row};
  assign col_cmd_data_east = {command_fields, 1'b0, east_row};

endmodule
