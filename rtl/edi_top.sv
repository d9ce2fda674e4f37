// Top level of the edge-directed interpolation sampler.
module edi_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         span_valid,
  input  logic [63:0]  span_data,
  output logic         span_ready,
  input  logic         tex_valid,
  input  logic [159:0] tex_data,
  output logic         tex_ready,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_credit,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic core_rst_in_cfg_n;    // core reset seen on cfg_clk
  logic cfg_rst_in_core_n;    // cfg reset seen on core_clk
  logic cfg_link_rst_n;
  logic core_link_rst_n;

  edi_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_sync_n)
  );

  edi_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_sync_n)
  );

  edi_reset_sync u_core_reset_in_cfg (
    .clk      (cfg_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_in_cfg_n)
  );

  edi_reset_sync u_cfg_reset_in_core (
    .clk      (core_clk),
    .rst_in_n (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(cfg_rst_in_core_n)
  );

  // Both ends of the register handshake reset with either reset.
  assign cfg_link_rst_n = cfg_rst_sync_n & core_rst_in_cfg_n;
  assign core_link_rst_n = core_rst_sync_n & cfg_rst_in_core_n;

  // REGISTER PORT AND BANK TRANSFER
  logic [65:0] bank;
  logic        bank_dirty;
  logic        snapshot_taken;
  logic        snapshot_acked;
  logic [65:0] core_bank;
  logic        core_bank_valid;

  edi_cfg u_cfg (
    .cfg_clk       (cfg_clk),
    .rst_n         (cfg_rst_sync_n),
    .link_rst_n    (cfg_link_rst_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .snapshot_taken(snapshot_taken),
    .snapshot_acked(snapshot_acked),
    .bank          (bank),
    .bank_dirty    (bank_dirty)
  );

  edi_cfg_cdc u_cfg_cdc (
    .cfg_clk        (cfg_clk),
    .cfg_link_rst_n (cfg_link_rst_n),
    .core_clk       (core_clk),
    .core_link_rst_n(core_link_rst_n),
    .scan_en        (scan_en),
    .bank           (bank),
    .bank_dirty     (bank_dirty),
    .snapshot_taken (snapshot_taken),
    .snapshot_acked (snapshot_acked),
    .core_bank      (core_bank),
    .core_bank_valid(core_bank_valid)
  );

  // SPAN SEQUENCER
  logic        tiles_out_of_reset;
  logic        core_ready;
  logic        credit_pulse;
  logic        span_load;
  logic        span_load_bank;
  logic [12:0] span_load_columns;
  logic [1:0]  span_load_low_fill;
  logic [4:0]  span_load_edge_row;
  logic [1:0]  column_ready;
  logic [1:0]  slot_phase;
  logic        plan_column_valid;
  logic        plan_column_bank;
  logic        plan_column_pop;
  logic        plan_sample_valid;
  logic        plan_sample_bank;
  logic [11:0] plan_sample_fx;
  logic        plan_start_valid;
  logic        plan_start_bank;
  logic [11:0] start_row_west;
  logic [15:0] start_row_east;
  logic [12:0] start_y_step;
  logic [12:0] start_threshold;
  logic [2:0]  start_stretch;

  edi_span_seq u_span_seq (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .span_valid        (span_valid),
    .span_data         (span_data),
    .span_ready        (span_ready),
    .core_bank         (core_bank),
    .core_bank_valid   (core_bank_valid),
    .tiles_out_of_reset(tiles_out_of_reset),
    .core_ready        (core_ready),
    .credit_pulse      (credit_pulse),
    .span_load         (span_load),
    .span_load_bank    (span_load_bank),
    .span_load_columns (span_load_columns),
    .span_load_low_fill(span_load_low_fill),
    .span_load_edge_row(span_load_edge_row),
    .column_ready      (column_ready),
    .slot_phase        (slot_phase),
    .plan_column_valid (plan_column_valid),
    .plan_column_bank  (plan_column_bank),
    .plan_column_pop   (plan_column_pop),
    .plan_sample_valid (plan_sample_valid),
    .plan_sample_bank  (plan_sample_bank),
    .plan_sample_fx    (plan_sample_fx),
    .plan_start_valid  (plan_start_valid),
    .plan_start_bank   (plan_start_bank),
    .start_row_west    (start_row_west),
    .start_row_east    (start_row_east),
    .start_y_step      (start_y_step),
    .start_threshold   (start_threshold),
    .start_stretch     (start_stretch)
  );

  edi_credit_return u_credit_return (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .res_credit  (res_credit),
    .credit_pulse(credit_pulse)
  );

  // DISTRIBUTOR
  logic         bus_beat_valid;
  logic [1:0]   bus_beat_index;
  logic         bus_beat_bank;
  logic [159:0] bus_beat_data;
  logic         bus_cmd_valid;
  logic         bus_cmd_kind;
  logic         bus_cmd_bank;
  logic [45:0]  bus_cmd_data_west;
  logic [45:0]  bus_cmd_data_east;

  edi_distributor u_distributor (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .tex_valid         (tex_valid),
    .tex_data          (tex_data),
    .tex_ready         (tex_ready),
    .span_load         (span_load),
    .span_load_bank    (span_load_bank),
    .span_load_columns (span_load_columns),
    .span_load_low_fill(span_load_low_fill),
    .span_load_edge_row(span_load_edge_row),
    .column_ready      (column_ready),
    .slot_phase        (slot_phase),
    .plan_column_valid (plan_column_valid),
    .plan_column_bank  (plan_column_bank),
    .plan_column_pop   (plan_column_pop),
    .plan_sample_valid (plan_sample_valid),
    .plan_sample_bank  (plan_sample_bank),
    .plan_sample_fx    (plan_sample_fx),
    .plan_start_valid  (plan_start_valid),
    .plan_start_bank   (plan_start_bank),
    .start_row_west    (start_row_west),
    .start_row_east    (start_row_east),
    .start_y_step      (start_y_step),
    .start_threshold   (start_threshold),
    .start_stretch     (start_stretch),
    .col_beat_valid    (bus_beat_valid),
    .col_beat_index    (bus_beat_index),
    .col_beat_bank     (bus_beat_bank),
    .col_beat_data     (bus_beat_data),
    .col_cmd_valid     (bus_cmd_valid),
    .col_cmd_kind      (bus_cmd_kind),
    .col_cmd_bank      (bus_cmd_bank),
    .col_cmd_data_west (bus_cmd_data_west),
    .col_cmd_data_east (bus_cmd_data_east)
  );

  // TILE COLUMNS
  // Index k of each array is the input of tile k.
  logic         west_beat_valid [8];
  logic [1:0]   west_beat_index [8];
  logic         west_beat_bank [8];
  logic [159:0] west_beat_data [8];
  logic         west_cmd_valid [8];
  logic         west_cmd_kind [8];
  logic         west_cmd_bank [8];
  logic [45:0]  west_cmd_data [8];
  logic [63:0]  west_res_data [7];
  logic         west_rst_n [8];
  logic [7:0]   west_scan [8];
  logic         east_beat_valid [8];
  logic [1:0]   east_beat_index [8];
  logic         east_beat_bank [8];
  logic [159:0] east_beat_data [8];
  logic         east_cmd_valid [8];
  logic         east_cmd_kind [8];
  logic         east_cmd_bank [8];
  logic [45:0]  east_cmd_data [8];
  logic [63:0]  east_res_data [7];
  logic         east_rst_n [8];
  logic [7:0]   east_scan [8];
  logic         west_rst_out_n;
  logic         east_rst_out_n;
  logic [63:0]  west_chain_data;
  logic [63:0]  east_chain_data;
  logic         chain_valid;
  logic [1:0]   chain_channel;

  assign west_beat_valid[0] = bus_beat_valid;
  assign west_beat_index[0] = bus_beat_index;
  assign west_beat_bank[0] = bus_beat_bank;
  assign west_beat_data[0] = bus_beat_data;
  assign west_cmd_valid[0] = bus_cmd_valid;
  assign west_cmd_kind[0] = bus_cmd_kind;
  assign west_cmd_bank[0] = bus_cmd_bank;
  assign west_cmd_data[0] = bus_cmd_data_west;
  assign west_rst_n[0] = core_rst_sync_n;
  assign west_scan[0] = scan_in[7:0];

  assign east_beat_valid[0] = bus_beat_valid;
  assign east_beat_index[0] = bus_beat_index;
  assign east_beat_bank[0] = bus_beat_bank;
  assign east_beat_data[0] = bus_beat_data;
  assign east_cmd_valid[0] = bus_cmd_valid;
  assign east_cmd_kind[0] = bus_cmd_kind;
  assign east_cmd_bank[0] = bus_cmd_bank;
  assign east_cmd_data[0] = bus_cmd_data_east;
  assign east_rst_n[0] = core_rst_sync_n;
  assign east_scan[0] = scan_in[15:8];

  // WEST COLUMN, OUTPUT ROWS 0 TO 7
  edi_tile u_tile_west_0 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[0]),
    .scan_out          (west_scan[1]),
    .rst_in_n          (west_rst_n[0]),
    .rst_out_n         (west_rst_n[1]),
    .col_in_beat_valid (west_beat_valid[0]),
    .col_in_beat_index (west_beat_index[0]),
    .col_in_beat_bank  (west_beat_bank[0]),
    .col_in_beat_data  (west_beat_data[0]),
    .col_in_cmd_valid  (west_cmd_valid[0]),
    .col_in_cmd_kind   (west_cmd_kind[0]),
    .col_in_cmd_bank   (west_cmd_bank[0]),
    .col_in_cmd_data   (west_cmd_data[0]),
    .col_out_beat_valid(west_beat_valid[1]),
    .col_out_beat_index(west_beat_index[1]),
    .col_out_beat_bank (west_beat_bank[1]),
    .col_out_beat_data (west_beat_data[1]),
    .col_out_cmd_valid (west_cmd_valid[1]),
    .col_out_cmd_kind  (west_cmd_kind[1]),
    .col_out_cmd_bank  (west_cmd_bank[1]),
    .col_out_cmd_data  (west_cmd_data[1]),
    .res_in_data       (64'd0),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[0])
  );

  edi_tile u_tile_west_1 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[1]),
    .scan_out          (west_scan[2]),
    .rst_in_n          (west_rst_n[1]),
    .rst_out_n         (west_rst_n[2]),
    .col_in_beat_valid (west_beat_valid[1]),
    .col_in_beat_index (west_beat_index[1]),
    .col_in_beat_bank  (west_beat_bank[1]),
    .col_in_beat_data  (west_beat_data[1]),
    .col_in_cmd_valid  (west_cmd_valid[1]),
    .col_in_cmd_kind   (west_cmd_kind[1]),
    .col_in_cmd_bank   (west_cmd_bank[1]),
    .col_in_cmd_data   (west_cmd_data[1]),
    .col_out_beat_valid(west_beat_valid[2]),
    .col_out_beat_index(west_beat_index[2]),
    .col_out_beat_bank (west_beat_bank[2]),
    .col_out_beat_data (west_beat_data[2]),
    .col_out_cmd_valid (west_cmd_valid[2]),
    .col_out_cmd_kind  (west_cmd_kind[2]),
    .col_out_cmd_bank  (west_cmd_bank[2]),
    .col_out_cmd_data  (west_cmd_data[2]),
    .res_in_data       (west_res_data[0]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[1])
  );

  edi_tile u_tile_west_2 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[2]),
    .scan_out          (west_scan[3]),
    .rst_in_n          (west_rst_n[2]),
    .rst_out_n         (west_rst_n[3]),
    .col_in_beat_valid (west_beat_valid[2]),
    .col_in_beat_index (west_beat_index[2]),
    .col_in_beat_bank  (west_beat_bank[2]),
    .col_in_beat_data  (west_beat_data[2]),
    .col_in_cmd_valid  (west_cmd_valid[2]),
    .col_in_cmd_kind   (west_cmd_kind[2]),
    .col_in_cmd_bank   (west_cmd_bank[2]),
    .col_in_cmd_data   (west_cmd_data[2]),
    .col_out_beat_valid(west_beat_valid[3]),
    .col_out_beat_index(west_beat_index[3]),
    .col_out_beat_bank (west_beat_bank[3]),
    .col_out_beat_data (west_beat_data[3]),
    .col_out_cmd_valid (west_cmd_valid[3]),
    .col_out_cmd_kind  (west_cmd_kind[3]),
    .col_out_cmd_bank  (west_cmd_bank[3]),
    .col_out_cmd_data  (west_cmd_data[3]),
    .res_in_data       (west_res_data[1]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[2])
  );

  edi_tile u_tile_west_3 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[3]),
    .scan_out          (west_scan[4]),
    .rst_in_n          (west_rst_n[3]),
    .rst_out_n         (west_rst_n[4]),
    .col_in_beat_valid (west_beat_valid[3]),
    .col_in_beat_index (west_beat_index[3]),
    .col_in_beat_bank  (west_beat_bank[3]),
    .col_in_beat_data  (west_beat_data[3]),
    .col_in_cmd_valid  (west_cmd_valid[3]),
    .col_in_cmd_kind   (west_cmd_kind[3]),
    .col_in_cmd_bank   (west_cmd_bank[3]),
    .col_in_cmd_data   (west_cmd_data[3]),
    .col_out_beat_valid(west_beat_valid[4]),
    .col_out_beat_index(west_beat_index[4]),
    .col_out_beat_bank (west_beat_bank[4]),
    .col_out_beat_data (west_beat_data[4]),
    .col_out_cmd_valid (west_cmd_valid[4]),
    .col_out_cmd_kind  (west_cmd_kind[4]),
    .col_out_cmd_bank  (west_cmd_bank[4]),
    .col_out_cmd_data  (west_cmd_data[4]),
    .res_in_data       (west_res_data[2]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[3])
  );

  edi_tile u_tile_west_4 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[4]),
    .scan_out          (west_scan[5]),
    .rst_in_n          (west_rst_n[4]),
    .rst_out_n         (west_rst_n[5]),
    .col_in_beat_valid (west_beat_valid[4]),
    .col_in_beat_index (west_beat_index[4]),
    .col_in_beat_bank  (west_beat_bank[4]),
    .col_in_beat_data  (west_beat_data[4]),
    .col_in_cmd_valid  (west_cmd_valid[4]),
    .col_in_cmd_kind   (west_cmd_kind[4]),
    .col_in_cmd_bank   (west_cmd_bank[4]),
    .col_in_cmd_data   (west_cmd_data[4]),
    .col_out_beat_valid(west_beat_valid[5]),
    .col_out_beat_index(west_beat_index[5]),
    .col_out_beat_bank (west_beat_bank[5]),
    .col_out_beat_data (west_beat_data[5]),
    .col_out_cmd_valid (west_cmd_valid[5]),
    .col_out_cmd_kind  (west_cmd_kind[5]),
    .col_out_cmd_bank  (west_cmd_bank[5]),
    .col_out_cmd_data  (west_cmd_data[5]),
    .res_in_data       (west_res_data[3]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[4])
  );

  edi_tile u_tile_west_5 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[5]),
    .scan_out          (west_scan[6]),
    .rst_in_n          (west_rst_n[5]),
    .rst_out_n         (west_rst_n[6]),
    .col_in_beat_valid (west_beat_valid[5]),
    .col_in_beat_index (west_beat_index[5]),
    .col_in_beat_bank  (west_beat_bank[5]),
    .col_in_beat_data  (west_beat_data[5]),
    .col_in_cmd_valid  (west_cmd_valid[5]),
    .col_in_cmd_kind   (west_cmd_kind[5]),
    .col_in_cmd_bank   (west_cmd_bank[5]),
    .col_in_cmd_data   (west_cmd_data[5]),
    .col_out_beat_valid(west_beat_valid[6]),
    .col_out_beat_index(west_beat_index[6]),
    .col_out_beat_bank (west_beat_bank[6]),
    .col_out_beat_data (west_beat_data[6]),
    .col_out_cmd_valid (west_cmd_valid[6]),
    .col_out_cmd_kind  (west_cmd_kind[6]),
    .col_out_cmd_bank  (west_cmd_bank[6]),
    .col_out_cmd_data  (west_cmd_data[6]),
    .res_in_data       (west_res_data[4]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[5])
  );

  edi_tile u_tile_west_6 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[6]),
    .scan_out          (west_scan[7]),
    .rst_in_n          (west_rst_n[6]),
    .rst_out_n         (west_rst_n[7]),
    .col_in_beat_valid (west_beat_valid[6]),
    .col_in_beat_index (west_beat_index[6]),
    .col_in_beat_bank  (west_beat_bank[6]),
    .col_in_beat_data  (west_beat_data[6]),
    .col_in_cmd_valid  (west_cmd_valid[6]),
    .col_in_cmd_kind   (west_cmd_kind[6]),
    .col_in_cmd_bank   (west_cmd_bank[6]),
    .col_in_cmd_data   (west_cmd_data[6]),
    .col_out_beat_valid(west_beat_valid[7]),
    .col_out_beat_index(west_beat_index[7]),
    .col_out_beat_bank (west_beat_bank[7]),
    .col_out_beat_data (west_beat_data[7]),
    .col_out_cmd_valid (west_cmd_valid[7]),
    .col_out_cmd_kind  (west_cmd_kind[7]),
    .col_out_cmd_bank  (west_cmd_bank[7]),
    .col_out_cmd_data  (west_cmd_data[7]),
    .res_in_data       (west_res_data[5]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (west_res_data[6])
  );

  edi_tile u_tile_west_7 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (west_scan[7]),
    .scan_out          (scan_out[7:0]),
    .rst_in_n          (west_rst_n[7]),
    .rst_out_n         (west_rst_out_n),
    .col_in_beat_valid (west_beat_valid[7]),
    .col_in_beat_index (west_beat_index[7]),
    .col_in_beat_bank  (west_beat_bank[7]),
    .col_in_beat_data  (west_beat_data[7]),
    .col_in_cmd_valid  (west_cmd_valid[7]),
    .col_in_cmd_kind   (west_cmd_kind[7]),
    .col_in_cmd_bank   (west_cmd_bank[7]),
    .col_in_cmd_data   (west_cmd_data[7]),
    .col_out_beat_valid(),
    .col_out_beat_index(),
    .col_out_beat_bank (),
    .col_out_beat_data (),
    .col_out_cmd_valid (),
    .col_out_cmd_kind  (),
    .col_out_cmd_bank  (),
    .col_out_cmd_data  (),
    .res_in_data       (west_res_data[6]),
    .res_out_valid     (chain_valid),
    .res_out_channel   (chain_channel),
    .res_out_data      (west_chain_data)
  );

  // EAST COLUMN, OUTPUT ROWS 8 TO 15
  edi_tile u_tile_east_0 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[0]),
    .scan_out          (east_scan[1]),
    .rst_in_n          (east_rst_n[0]),
    .rst_out_n         (east_rst_n[1]),
    .col_in_beat_valid (east_beat_valid[0]),
    .col_in_beat_index (east_beat_index[0]),
    .col_in_beat_bank  (east_beat_bank[0]),
    .col_in_beat_data  (east_beat_data[0]),
    .col_in_cmd_valid  (east_cmd_valid[0]),
    .col_in_cmd_kind   (east_cmd_kind[0]),
    .col_in_cmd_bank   (east_cmd_bank[0]),
    .col_in_cmd_data   (east_cmd_data[0]),
    .col_out_beat_valid(east_beat_valid[1]),
    .col_out_beat_index(east_beat_index[1]),
    .col_out_beat_bank (east_beat_bank[1]),
    .col_out_beat_data (east_beat_data[1]),
    .col_out_cmd_valid (east_cmd_valid[1]),
    .col_out_cmd_kind  (east_cmd_kind[1]),
    .col_out_cmd_bank  (east_cmd_bank[1]),
    .col_out_cmd_data  (east_cmd_data[1]),
    .res_in_data       (64'd0),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[0])
  );

  edi_tile u_tile_east_1 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[1]),
    .scan_out          (east_scan[2]),
    .rst_in_n          (east_rst_n[1]),
    .rst_out_n         (east_rst_n[2]),
    .col_in_beat_valid (east_beat_valid[1]),
    .col_in_beat_index (east_beat_index[1]),
    .col_in_beat_bank  (east_beat_bank[1]),
    .col_in_beat_data  (east_beat_data[1]),
    .col_in_cmd_valid  (east_cmd_valid[1]),
    .col_in_cmd_kind   (east_cmd_kind[1]),
    .col_in_cmd_bank   (east_cmd_bank[1]),
    .col_in_cmd_data   (east_cmd_data[1]),
    .col_out_beat_valid(east_beat_valid[2]),
    .col_out_beat_index(east_beat_index[2]),
    .col_out_beat_bank (east_beat_bank[2]),
    .col_out_beat_data (east_beat_data[2]),
    .col_out_cmd_valid (east_cmd_valid[2]),
    .col_out_cmd_kind  (east_cmd_kind[2]),
    .col_out_cmd_bank  (east_cmd_bank[2]),
    .col_out_cmd_data  (east_cmd_data[2]),
    .res_in_data       (east_res_data[0]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[1])
  );

  edi_tile u_tile_east_2 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[2]),
    .scan_out          (east_scan[3]),
    .rst_in_n          (east_rst_n[2]),
    .rst_out_n         (east_rst_n[3]),
    .col_in_beat_valid (east_beat_valid[2]),
    .col_in_beat_index (east_beat_index[2]),
    .col_in_beat_bank  (east_beat_bank[2]),
    .col_in_beat_data  (east_beat_data[2]),
    .col_in_cmd_valid  (east_cmd_valid[2]),
    .col_in_cmd_kind   (east_cmd_kind[2]),
    .col_in_cmd_bank   (east_cmd_bank[2]),
    .col_in_cmd_data   (east_cmd_data[2]),
    .col_out_beat_valid(east_beat_valid[3]),
    .col_out_beat_index(east_beat_index[3]),
    .col_out_beat_bank (east_beat_bank[3]),
    .col_out_beat_data (east_beat_data[3]),
    .col_out_cmd_valid (east_cmd_valid[3]),
    .col_out_cmd_kind  (east_cmd_kind[3]),
    .col_out_cmd_bank  (east_cmd_bank[3]),
    .col_out_cmd_data  (east_cmd_data[3]),
    .res_in_data       (east_res_data[1]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[2])
  );

  edi_tile u_tile_east_3 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[3]),
    .scan_out          (east_scan[4]),
    .rst_in_n          (east_rst_n[3]),
    .rst_out_n         (east_rst_n[4]),
    .col_in_beat_valid (east_beat_valid[3]),
    .col_in_beat_index (east_beat_index[3]),
    .col_in_beat_bank  (east_beat_bank[3]),
    .col_in_beat_data  (east_beat_data[3]),
    .col_in_cmd_valid  (east_cmd_valid[3]),
    .col_in_cmd_kind   (east_cmd_kind[3]),
    .col_in_cmd_bank   (east_cmd_bank[3]),
    .col_in_cmd_data   (east_cmd_data[3]),
    .col_out_beat_valid(east_beat_valid[4]),
    .col_out_beat_index(east_beat_index[4]),
    .col_out_beat_bank (east_beat_bank[4]),
    .col_out_beat_data (east_beat_data[4]),
    .col_out_cmd_valid (east_cmd_valid[4]),
    .col_out_cmd_kind  (east_cmd_kind[4]),
    .col_out_cmd_bank  (east_cmd_bank[4]),
    .col_out_cmd_data  (east_cmd_data[4]),
    .res_in_data       (east_res_data[2]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[3])
  );

  edi_tile u_tile_east_4 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[4]),
    .scan_out          (east_scan[5]),
    .rst_in_n          (east_rst_n[4]),
    .rst_out_n         (east_rst_n[5]),
    .col_in_beat_valid (east_beat_valid[4]),
    .col_in_beat_index (east_beat_index[4]),
    .col_in_beat_bank  (east_beat_bank[4]),
    .col_in_beat_data  (east_beat_data[4]),
    .col_in_cmd_valid  (east_cmd_valid[4]),
    .col_in_cmd_kind   (east_cmd_kind[4]),
    .col_in_cmd_bank   (east_cmd_bank[4]),
    .col_in_cmd_data   (east_cmd_data[4]),
    .col_out_beat_valid(east_beat_valid[5]),
    .col_out_beat_index(east_beat_index[5]),
    .col_out_beat_bank (east_beat_bank[5]),
    .col_out_beat_data (east_beat_data[5]),
    .col_out_cmd_valid (east_cmd_valid[5]),
    .col_out_cmd_kind  (east_cmd_kind[5]),
    .col_out_cmd_bank  (east_cmd_bank[5]),
    .col_out_cmd_data  (east_cmd_data[5]),
    .res_in_data       (east_res_data[3]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[4])
  );

  edi_tile u_tile_east_5 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[5]),
    .scan_out          (east_scan[6]),
    .rst_in_n          (east_rst_n[5]),
    .rst_out_n         (east_rst_n[6]),
    .col_in_beat_valid (east_beat_valid[5]),
    .col_in_beat_index (east_beat_index[5]),
    .col_in_beat_bank  (east_beat_bank[5]),
    .col_in_beat_data  (east_beat_data[5]),
    .col_in_cmd_valid  (east_cmd_valid[5]),
    .col_in_cmd_kind   (east_cmd_kind[5]),
    .col_in_cmd_bank   (east_cmd_bank[5]),
    .col_in_cmd_data   (east_cmd_data[5]),
    .col_out_beat_valid(east_beat_valid[6]),
    .col_out_beat_index(east_beat_index[6]),
    .col_out_beat_bank (east_beat_bank[6]),
    .col_out_beat_data (east_beat_data[6]),
    .col_out_cmd_valid (east_cmd_valid[6]),
    .col_out_cmd_kind  (east_cmd_kind[6]),
    .col_out_cmd_bank  (east_cmd_bank[6]),
    .col_out_cmd_data  (east_cmd_data[6]),
    .res_in_data       (east_res_data[4]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[5])
  );

  edi_tile u_tile_east_6 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[6]),
    .scan_out          (east_scan[7]),
    .rst_in_n          (east_rst_n[6]),
    .rst_out_n         (east_rst_n[7]),
    .col_in_beat_valid (east_beat_valid[6]),
    .col_in_beat_index (east_beat_index[6]),
    .col_in_beat_bank  (east_beat_bank[6]),
    .col_in_beat_data  (east_beat_data[6]),
    .col_in_cmd_valid  (east_cmd_valid[6]),
    .col_in_cmd_kind   (east_cmd_kind[6]),
    .col_in_cmd_bank   (east_cmd_bank[6]),
    .col_in_cmd_data   (east_cmd_data[6]),
    .col_out_beat_valid(east_beat_valid[7]),
    .col_out_beat_index(east_beat_index[7]),
    .col_out_beat_bank (east_beat_bank[7]),
    .col_out_beat_data (east_beat_data[7]),
    .col_out_cmd_valid (east_cmd_valid[7]),
    .col_out_cmd_kind  (east_cmd_kind[7]),
    .col_out_cmd_bank  (east_cmd_bank[7]),
    .col_out_cmd_data  (east_cmd_data[7]),
    .res_in_data       (east_res_data[5]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_res_data[6])
  );

  edi_tile u_tile_east_7 (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (east_scan[7]),
    .scan_out          (scan_out[15:8]),
    .rst_in_n          (east_rst_n[7]),
    .rst_out_n         (east_rst_out_n),
    .col_in_beat_valid (east_beat_valid[7]),
    .col_in_beat_index (east_beat_index[7]),
    .col_in_beat_bank  (east_beat_bank[7]),
    .col_in_beat_data  (east_beat_data[7]),
    .col_in_cmd_valid  (east_cmd_valid[7]),
    .col_in_cmd_kind   (east_cmd_kind[7]),
    .col_in_cmd_bank   (east_cmd_bank[7]),
    .col_in_cmd_data   (east_cmd_data[7]),
    .col_out_beat_valid(),
    .col_out_beat_index(),
    .col_out_beat_bank (),
    .col_out_beat_data (),
    .col_out_cmd_valid (),
    .col_out_cmd_kind  (),
    .col_out_cmd_bank  (),
    .col_out_cmd_data  (),
    .res_in_data       (east_res_data[6]),
    .res_out_valid     (),
    .res_out_channel   (),
    .res_out_data      (east_chain_data)
  );

  // The last tile of each column leaves reset eight clocks after the top logic.
  assign tiles_out_of_reset = west_rst_out_n & east_rst_out_n;

  // RESULT COLLECTOR
  edi_collector u_collector (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .chain_valid  (chain_valid),
    .chain_channel(chain_channel),
    .west_data    (west_chain_data),
    .east_data    (east_chain_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after the floorplan and are tied off in the RTL.
  assign scan_out[18:16] = 3'b000;

endmodule
