// Latency of samples held for result credits, measured at the tile pins of the whole block.
module edi_credit_latency_tb;

  // RUN SETTINGS
  localparam int  LATENCY_LIMIT = 22;
  localparam int  MAX_ERRORS = 20;
  localparam int  MAX_CYCLES = 400000;
  localparam int  STALL_LIMIT = 4000;          // clocks without a taken transfer or result
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int  RESET_CORE_CYCLES = 70;      // 58 ns, above 52 core_clk and 12 cfg_clk cycles
  localparam int  FIRST_CREDIT_EDGE = 2;
  localparam int  CREDIT_TRANSIT = 3;          // res_credit sampled to the credit counter
  localparam int  RESERVE_TO_BUS = 2;          // reservation clock to the first bus cycle driven after it
  localparam int  RESULT_EARLIEST = 32;        // reservation to the column's result beats
  localparam int  RESULT_LATEST = 35;
  localparam int  RECEIVER_SLOTS = 255;
  localparam int  IMAGE_WIDTH = 80;
  localparam int  IMAGE_HEIGHT = 40;
  localparam int  ACK_LIMIT = 64;
  localparam real DRIVE_SKEW = 0.1;

  localparam logic [7:0] ADDRESS_X_STEP   = 8'h04;
  localparam logic [7:0] ADDRESS_Y_STEP   = 8'h08;
  localparam logic [7:0] ADDRESS_SRC_SIZE = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS   = 8'h18;

  real period_ns;
  int  latency_limit = LATENCY_LIMIT;
  int  seed = 25;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "CREDIT LATENCY FAIL: no +period_ns");
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.37);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         span_valid = 1'b0;
  logic [63:0]  span_data = '0;
  logic         span_ready;
  logic         tex_valid = 1'b0;
  logic [159:0] tex_data = '0;
  logic         tex_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_credit = 1'b0;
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
    .res_credit(res_credit),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (19'h0),
    .scan_out  (scan_out)
  );

  // TILE PINS
  // Index is the output row: west tiles 0 to 7, east tiles 8 to 15.
  logic        pin_beat_valid [16];
  logic [1:0]  pin_beat_index [16];
  logic        pin_beat_bank [16];
  logic        pin_cmd_valid [16];
  logic        pin_cmd_kind [16];
  logic        pin_cmd_bank [16];
  logic [16:0] pin_cmd_row [16];
  logic        pin_res_valid [16];
  logic [1:0]  pin_res_channel [16];
  logic [7:0]  credit_count;

  assign credit_count = dut.u_span_seq.credits;

`define TILE_PINS(ROW, TILE) \
  assign pin_beat_valid[ROW]  = dut.TILE.col_in_beat_valid; \
  assign pin_beat_index[ROW]  = dut.TILE.col_in_beat_index; \
  assign pin_beat_bank[ROW]   = dut.TILE.col_in_beat_bank; \
  assign pin_cmd_valid[ROW]   = dut.TILE.col_in_cmd_valid; \
  assign pin_cmd_kind[ROW]    = dut.TILE.col_in_cmd_kind; \
  assign pin_cmd_bank[ROW]    = dut.TILE.col_in_cmd_bank; \
  assign pin_cmd_row[ROW]     = dut.TILE.col_in_cmd_data[16:0]; \
  assign pin_res_valid[ROW]   = dut.TILE.res_out_valid; \
  assign pin_res_channel[ROW] = dut.TILE.res_out_channel;

  `TILE_PINS(0, u_tile_west_0)
  `TILE_PINS(1, u_tile_west_1)
  `TILE_PINS(2, u_tile_west_2)
  `TILE_PINS(3, u_tile_west_3)
  `TILE_PINS(4, u_tile_west_4)
  `TILE_PINS(5, u_tile_west_5)
  `TILE_PINS(6, u_tile_west_6)
  `TILE_PINS(7, u_tile_west_7)
  `TILE_PINS(8, u_tile_east_0)
  `TILE_PINS(9, u_tile_east_1)
  `TILE_PINS(10, u_tile_east_2)
  `TILE_PINS(11, u_tile_east_3)
  `TILE_PINS(12, u_tile_east_4)
  `TILE_PINS(13, u_tile_east_5)
  `TILE_PINS(14, u_tile_east_6)
  `TILE_PINS(15, u_tile_east_7)

`undef TILE_PINS

  // ERRORS AND RANDOM NUMBERS
  int errors = 0;
  int random_state = 1;

  function automatic int unsigned next_random();
    int unsigned value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return limit <= 1 ? 0 : int'(next_random() % limit);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $error("%s", message);
  endfunction

  // SPANS AND SAMPLE COLUMNS
  // Every span is one flat colour, so every sample of it must return that colour exactly.
  logic [63:0] span_word [$];
  int          span_y_step [$];
  int          span_first_column [$];
  int          span_last_column [$];
  int          span_first_sample [$];
  logic [31:0] span_colour [$];
  int          span_taken_cycle [$];
  int          span_phase [$];

  int          sample_span [$];
  int          sample_window_column [$];    // columns of the span's bank up to the one that completes the window

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic void add_span(input int x0, input int y0, input int columns, input int x_step, input int y_step, input int phase);
    int span = span_word.size();
    int first_x = x0 >> 12;
    int last_x = (x0 + (columns - 1) * x_step) >> 12;
    span_word.push_back({4'h0, 12'(columns - 1), 24'(y0), 24'(x0)});
    span_y_step.push_back(y_step);
    span_first_column.push_back(clamp(first_x - 2, 0, IMAGE_WIDTH - 1));
    span_last_column.push_back(clamp(last_x + 2, 0, IMAGE_WIDTH - 1));
    span_first_sample.push_back(sample_span.size());
    span_colour.push_back({8'(span * 53 + 7), 8'(span * 29 + 200), 8'(span * 97 + 31), 8'(255 - span * 11)});
    span_taken_cycle.push_back(-1);
    span_phase.push_back(phase);
    for (int column = 0; column < columns; column++) begin
      sample_span.push_back(span);
      sample_window_column.push_back(((x0 + column * x_step) >> 12) - first_x + 4);
    end
  endfunction

  function automatic int span_row_position(input int span, input int row);
    return int'(span_word[span][35:24]) + row * span_y_step[span];
  endfunction

  // CREDIT PATTERNS
  typedef enum int {PATTERN_FREE, PATTERN_BURST, PATTERN_RANDOM} pattern_t;

  pattern_t pattern = PATTERN_FREE;
  int       pattern_burst = 4;
  int       pattern_gap = 0;
  int       burst_left = 0;
  int       gap_left = 0;

  function automatic int burst_size();
    return pattern == PATTERN_RANDOM ? 1 + random_below(8) : pattern_burst;
  endfunction

  // Random gaps are short, medium or long, up to 260 clocks.
  function automatic int gap_size();
    int draw;
    if (pattern != PATTERN_RANDOM) return pattern_gap;
    draw = random_below(8);
    return draw < 2 ? random_below(4) : (draw < 5 ? 4 + random_below(40) : 44 + random_below(217));
  endfunction

  // MEASUREMENTS
  // Per sample column, and per tile and sample column. Points of the definition are clocks at
  // the tile's own pins; -1 marks a point that does not apply.
  int reserve_cycle [$];
  bit held [$];
  int command_cycle [16][$];
  int complete_cycle [16][$];

  byte unsigned count_in_cycle [];
  bit           sent_in_cycle [];

  localparam int PHASES = 5;
  string phase_name [PHASES] = '{"gap10", "gap50", "gap200", "random", "free"};
  int phase_samples [PHASES];
  int phase_held [PHASES];
  int phase_complete_first [PHASES];      // held, footprint complete before the reservation's bus cycle
  int phase_worst [PHASES];
  int phase_worst_beat [PHASES];
  int phase_worst_previous [PHASES];
  int phase_worst_reserve [PHASES];
  int phase_worst_complete_first [PHASES];
  int phase_latest_point [PHASES][3];
  int worst_by_latest [3];
  string worst_from_beat_sample = "";

  int worst_latency = 0;
  int worst_from_beat = 0;
  int worst_from_previous = 0;
  int worst_from_reserve = 0;
  int samples_measured = 0;
  int over_limit = 0;
  int decided_by_reserve = 0;             // held samples above the limit without the third point
  int worst_without_reserve = 0;
  int command_after_reserve_min = 1 << 30;
  int command_after_reserve_max = 0;
  int ride_after_reserve_min = 1 << 30;
  int ride_after_reserve_max = 0;
  int rides = 0;
  int result_after_reserve_min = 1 << 30;
  int result_after_reserve_max = 0;
  int reservations_with_pulse = 0;

  // AGENT STATE
  int cycle = 0;
  int edges_since_release = -1;
  int spans_queued = 0;
  int columns_queued = 0;
  int next_span_offer = 0;
  int texel_span = 0;
  int texel_column = -1;
  int texel_beat = 0;
  int credits_returned = 0;
  int credits_owed = RECEIVER_SLOTS;
  int beats_received = 0;
  int last_progress = 0;
  int previous_count = 0;

  int span_starts [16];
  int span_on_bank [16][2];
  int columns_on_bank [16][2];
  int beat_at [16][2][int];           // clock of each beat since the bank's span start, by column * 4 + beat
  int commands_seen [16];
  int results_seen [16];

  // A sample column is held when at some plan edge after its span was taken and after the
  // previous reservation the counter was below four.
  function automatic bit was_held(input int column);
    int reserve = reserve_cycle[column];
    int low = span_taken_cycle[sample_span[column]];
    if (column > 0 && reserve_cycle[column - 1] > low) low = reserve_cycle[column - 1];
    for (int clock = reserve - 4; clock > low; clock -= 4)
      if (count_in_cycle[clock] < 4) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void measure(input int row, input int column, input int last_channel);
    int hop = row % 8;
    int phase = span_phase[sample_span[column]];
    int beat_point = complete_cycle[row][column];
    int previous_point = column > 0 ? command_cycle[row][column - 1] + 4 : -1;
    int reserve_point = held[column] ? reserve_cycle[column] + RESERVE_TO_BUS + hop : -1;
    int latest = beat_point;
    int which = 0;
    int latency;

    if (previous_point > latest) begin
      latest = previous_point;
      which = 1;
    end
    if (reserve_point > latest) begin
      latest = reserve_point;
      which = 2;
    end
    latency = last_channel - latest;

    samples_measured++;
    phase_samples[phase]++;
    phase_latest_point[phase][which]++;
    if (latency > worst_by_latest[which]) worst_by_latest[which] = latency;
    if (latency > worst_latency) worst_latency = latency;
    if (latency > phase_worst[phase]) phase_worst[phase] = latency;
    if (last_channel - beat_point > worst_from_beat) begin
      worst_from_beat = last_channel - beat_point;
      worst_from_beat_sample = $sformatf("span %0d column %0d row %0d, beat in clock %0d, reservation %0d, channel A %0d",
                                         sample_span[column], column - span_first_sample[sample_span[column]], row,
                                         beat_point, reserve_cycle[column], last_channel);
    end
    if (last_channel - beat_point > phase_worst_beat[phase]) phase_worst_beat[phase] = last_channel - beat_point;
    if (previous_point >= 0) begin
      if (last_channel - previous_point > worst_from_previous) worst_from_previous = last_channel - previous_point;
      if (last_channel - previous_point > phase_worst_previous[phase]) phase_worst_previous[phase] = last_channel - previous_point;
    end
    if (reserve_point >= 0) begin
      automatic int earlier = previous_point > beat_point ? previous_point : beat_point;
      phase_held[phase]++;
      if (last_channel - earlier > latency_limit) decided_by_reserve++;
      if (last_channel - earlier > worst_without_reserve) worst_without_reserve = last_channel - earlier;
      if (last_channel - reserve_point > worst_from_reserve) worst_from_reserve = last_channel - reserve_point;
      if (last_channel - reserve_point > phase_worst_reserve[phase]) phase_worst_reserve[phase] = last_channel - reserve_point;
      if (beat_point < reserve_point) begin
        phase_complete_first[phase]++;
        if (latency > phase_worst_complete_first[phase]) phase_worst_complete_first[phase] = latency;
      end
    end

    if (latency > latency_limit) begin
      over_limit++;
      fail($sformatf("span %0d column %0d row %0d: latency %0d clocks, limit %0d (beat %0d, previous command %0d, reservation %0d, channel A %0d)",
                     sample_span[column], column - span_first_sample[sample_span[column]], row, latency, latency_limit,
                     beat_point, previous_point, reserve_point, last_channel));
    end
  endfunction

  // OBSERVE AND DRIVE THE CORE SIDE
  always @(posedge core_clk) begin
    if (core_rst_n) edges_since_release++;

    if (edges_since_release >= 0) begin
      // credit counter and reservations
      sent_in_cycle[cycle] = res_credit;
      count_in_cycle[cycle] = credit_count;
      if (edges_since_release >= 2 && cycle >= 1) begin
        automatic int pulse = cycle >= CREDIT_TRANSIT + 1 ? sent_in_cycle[cycle - 1 - CREDIT_TRANSIT] : 0;
        automatic int grown = previous_count + pulse > 255 ? 255 : previous_count + pulse;
        if (credit_count == previous_count + pulse - 4) begin
          if (previous_count < 4)
            fail($sformatf("cycle %0d: reservation with %0d credits", cycle - 1, previous_count));
          if (reserve_cycle.size() > 0 && (cycle - 1 - reserve_cycle[$]) % 4 != 0)
            fail($sformatf("cycle %0d: reservation %0d clocks after the previous one", cycle - 1, cycle - 1 - reserve_cycle[$]));
          if (reserve_cycle.size() >= columns_queued)
            fail($sformatf("cycle %0d: reservation with no sample column queued", cycle - 1));
          reserve_cycle.push_back(cycle - 1);
          if (pulse) reservations_with_pulse++;
        end else if (credit_count != grown) begin
          fail($sformatf("cycle %0d: credit counter went from %0d to %0d with %0d pulse arriving", cycle - 1, previous_count, credit_count, pulse));
        end
      end
      previous_count = credit_count;
    end

    // A span start can share a clock with its first beat, and a sample with the beat 3 that it
    // rides, so each clock is read in that order.
    for (int row = 0; row < 16; row++) begin
      automatic int hop = row % 8;
      if (pin_cmd_valid[row] === 1'b1 && pin_cmd_kind[row] === 1'b1) begin
        automatic int span = span_starts[row];
        automatic int bank = pin_cmd_bank[row];
        span_starts[row]++;
        if (span >= spans_queued) begin
          fail($sformatf("cycle %0d row %0d: span start with no span queued", cycle, row));
        end else begin
          if (bank != span % 2)
            fail($sformatf("cycle %0d row %0d: span %0d starts on bank %0d", cycle, row, span, bank));
          if (pin_cmd_row[row] != 17'(span_row_position(span, row)))
            fail($sformatf("cycle %0d row %0d: span %0d row position %h, expected %h", cycle, row, span, pin_cmd_row[row], 17'(span_row_position(span, row))));
          span_on_bank[row][bank] = span;
          columns_on_bank[row][bank] = 0;
          beat_at[row][bank].delete();
        end
      end

      if (pin_beat_valid[row] === 1'b1) begin
        automatic int bank = pin_beat_bank[row];
        beat_at[row][bank][columns_on_bank[row][bank] * 4 + pin_beat_index[row]] = cycle;
        if (pin_beat_index[row] == 2'd3) columns_on_bank[row][bank]++;
      end

      if (pin_cmd_valid[row] === 1'b1 && pin_cmd_kind[row] === 1'b0) begin
        automatic int column = commands_seen[row];
        commands_seen[row]++;
        if (column >= columns_queued) begin
          fail($sformatf("cycle %0d row %0d: sample command with no sample column queued", cycle, row));
        end else begin
          automatic int span = sample_span[column];
          automatic int bank = pin_cmd_bank[row];
          automatic int last_beat = ((span_row_position(span, row) >> 12) + 4) / 5;
          automatic int key = sample_window_column[column] * 4 + last_beat;
          command_cycle[row].push_back(cycle);
          if (bank != span % 2 || span_on_bank[row][bank] != span)
            fail($sformatf("cycle %0d row %0d: sample column %0d of span %0d on bank %0d", cycle, row, column, span, bank));
          if (beat_at[row][bank].exists(key)) begin
            complete_cycle[row].push_back(beat_at[row][bank][key]);
          end else begin
            fail($sformatf("cycle %0d row %0d: sample column %0d commanded before beat %0d of its window column %0d",
                           cycle, row, column, last_beat, sample_window_column[column]));
            complete_cycle[row].push_back(cycle);
          end
          if (hop > 0 && command_cycle[row - 1].size() > column && command_cycle[row - 1][column] != cycle - 1)
            fail($sformatf("cycle %0d row %0d: sample column %0d not one clock behind the tile above", cycle, row, column));
          if (row == 0) begin
            if (column >= reserve_cycle.size()) begin
              fail($sformatf("cycle %0d: sample column %0d issued with no reservation", cycle, column));
              reserve_cycle.push_back(cycle);
            end
            if (cycle - reserve_cycle[column] < command_after_reserve_min) command_after_reserve_min = cycle - reserve_cycle[column];
            if (cycle - reserve_cycle[column] > command_after_reserve_max) command_after_reserve_max = cycle - reserve_cycle[column];
            if (beat_at[row][bank].exists(sample_window_column[column] * 4 + 3) && beat_at[row][bank][sample_window_column[column] * 4 + 3] == cycle) begin
              automatic int first_beat = beat_at[row][bank][sample_window_column[column] * 4];
              rides++;
              if (first_beat - reserve_cycle[column] < ride_after_reserve_min) ride_after_reserve_min = first_beat - reserve_cycle[column];
              if (first_beat - reserve_cycle[column] > ride_after_reserve_max) ride_after_reserve_max = first_beat - reserve_cycle[column];
            end
            held.push_back(was_held(column));
          end
        end
      end

      if (pin_res_valid[row] === 1'b1 && pin_res_channel[row] === 2'd3) begin
        automatic int column = results_seen[row];
        results_seen[row]++;
        if (column >= command_cycle[row].size() || column >= held.size())
          fail($sformatf("cycle %0d row %0d: channel A with no sample commanded", cycle, row));
        else
          measure(row, column, cycle);
      end
    end

    // span source, L1 and receiver
    if (span_valid && span_ready) begin
      span_taken_cycle[next_span_offer] = cycle;
      next_span_offer++;
      last_progress = cycle;
    end

    if (tex_valid && tex_ready) begin
      texel_beat++;
      if (texel_beat == 4) begin
        texel_beat = 0;
        texel_column++;
        if (texel_column > span_last_column[texel_span]) begin
          texel_span++;
          texel_column = -1;
        end
      end
      last_progress = cycle;
    end

    if (res_valid) begin
      automatic int column = beats_received / 4;
      beats_received++;
      credits_owed++;
      last_progress = cycle;
      if (beats_received > credits_returned) fail($sformatf("cycle %0d: result beat %0d against %0d credits", cycle, beats_received, credits_returned));
      if (column >= columns_queued) begin
        fail($sformatf("cycle %0d: result beat with no sample column queued", cycle));
      end else begin
        for (int index = 0; index < 4; index++)
          if (res_data[32 * index +: 32] !== span_colour[sample_span[column]])
            fail($sformatf("cycle %0d: span %0d column %0d row %0d is %h, the span's colour is %h", cycle, sample_span[column],
                           column - span_first_sample[sample_span[column]], 4 * ((beats_received - 1) % 4) + index,
                           res_data[32 * index +: 32], span_colour[sample_span[column]]));
        if (column >= reserve_cycle.size()) begin
          fail($sformatf("cycle %0d: result of sample column %0d, which had no reservation", cycle, column));
        end else begin
          if (cycle - reserve_cycle[column] < RESULT_EARLIEST || cycle - reserve_cycle[column] > RESULT_LATEST)
            fail($sformatf("cycle %0d: result beat of sample column %0d taken %0d clocks after its reservation", cycle, column, cycle - reserve_cycle[column]));
          if (cycle - reserve_cycle[column] < result_after_reserve_min) result_after_reserve_min = cycle - reserve_cycle[column];
          if (cycle - reserve_cycle[column] > result_after_reserve_max) result_after_reserve_max = cycle - reserve_cycle[column];
        end
      end
    end

    if (cycle + 1 >= MAX_CYCLES) begin
      fail($sformatf("run reached %0d clocks", MAX_CYCLES));
      finish_run();
    end

    // DRIVE THE NEXT CYCLE
    cycle++;

    if (next_span_offer < spans_queued) begin
      span_valid <= 1'b1;
      span_data  <= span_word[next_span_offer];
    end else begin
      span_valid <= 1'b0;
      span_data  <= {next_random(), next_random()};
    end

    if (texel_column < 0 && texel_span < spans_queued) begin
      texel_column = span_first_column[texel_span];
      texel_beat = 0;
    end
    if (texel_column >= 0) begin
      tex_valid <= 1'b1;
      tex_data  <= {5{span_colour[texel_span]}};
    end else begin
      tex_valid <= 1'b0;
      tex_data  <= {next_random(), next_random(), next_random(), next_random(), next_random()};
    end

    // The receiver returns no more credits than the queued columns need, so that every group
    // starts with an empty counter.
    res_credit <= 1'b0;
    if (edges_since_release + 1 >= FIRST_CREDIT_EDGE && credits_owed > 0 && credits_returned < 4 * columns_queued) begin
      if (pattern == PATTERN_FREE) begin
        res_credit <= 1'b1;
        credits_returned++;
        credits_owed--;
      end else if (gap_left > 0) begin
        gap_left--;
      end else begin
        if (burst_left == 0) burst_left = burst_size();
        res_credit <= 1'b1;
        credits_returned++;
        credits_owed--;
        burst_left--;
        if (burst_left == 0) gap_left = gap_size();
      end
    end
  end

  // REGISTER MASTER
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge cfg_clk);
    cfg_req   <= #(DRIVE_SKEW) 1'b1;
    cfg_write <= #(DRIVE_SKEW) write;
    cfg_addr  <= #(DRIVE_SKEW) address;
    cfg_wdata <= #(DRIVE_SKEW) data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < ACK_LIMIT);
    if (!cfg_ack) fail($sformatf("register access to %h: no cfg_ack", address));
    read_data = cfg_rdata;
    cfg_req <= #(DRIVE_SKEW) 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < ACK_LIMIT);
    if (cfg_ack) fail($sformatf("register access to %h: cfg_ack stays high", address));
  endtask

  task automatic program_steps(input int x_step, input int y_step);
    logic [31:0] status;
    int polls = 0;
    register_access(1'b1, ADDRESS_X_STEP, x_step, status);
    register_access(1'b1, ADDRESS_Y_STEP, y_step, status);
    register_access(1'b1, ADDRESS_SRC_SIZE, ((IMAGE_HEIGHT - 1) << 16) | (IMAGE_WIDTH - 1), status);
    do begin
      register_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) fail("STATUS.PENDING still set after 100 reads");
  endtask

  // TRAFFIC
  // Spans of one group share their steps. A group is queued once its registers have landed and
  // runs dry before the next group is programmed.
  task automatic run_group(input int phase, input int x_step, input int y_step, input int columns, input int x0 [$], input int y0 [$]);
    program_steps(x_step, y_step);
    @(negedge core_clk);
    foreach (x0[index]) add_span(x0[index], y0[index], columns, x_step, y_step, phase);
    spans_queued = span_word.size();
    columns_queued = sample_span.size();
    last_progress = cycle;
    while (beats_received < 4 * columns_queued || results_seen_low() < columns_queued) begin
      @(negedge core_clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("phase %s: no progress for %0d clocks (%0d of %0d spans taken, %0d of %0d result beats, %0d credits returned, counter %0d)",
                       phase_name[phase], STALL_LIMIT, next_span_offer, spans_queued, beats_received, 4 * columns_queued,
                       credits_returned, credit_count));
        finish_run();
      end
    end
  endtask

  function automatic int results_seen_low();
    int low = results_seen[0];
    foreach (results_seen[row]) if (results_seen[row] < low) low = results_seen[row];
    return low;
  endfunction

  // Steps 1.0 (every sample brings a column), 0.5, 1/16 (most samples reuse their window) and
  // short spans at 0.75, each touching the image borders.
  task automatic run_phase(input int phase, input pattern_t kind, input int gap);
    int start = cycle;
    pattern = kind;
    pattern_gap = gap;
    burst_left = 0;
    gap_left = 0;
    run_group(phase, 4096, 4096, 24, {32'h0_0400, 32'h37_800}, {32'h0_0000, 32'h17_400});
    run_group(phase, 2048, 2048, 48, {32'h0A_800, 32'h1E_100}, {32'h05_200, 32'h0C_800});
    run_group(phase, 256, 1365, 48, {32'h28_E66, 32'h4B_B33}, {32'h02_4CD, 32'h1F_000});
    run_group(phase, 3072, 4096, 3, {32'h01_800, 32'h14_400, 32'h3C_000, 32'h4D_000}, {32'h00_800, 32'h0A_000, 32'h1E_E66, 32'h27_000});
    $display("phase %s: %0d clocks, %0d samples, %0d held for credits, %0d of them with the footprint complete first",
             phase_name[phase], cycle - start, phase_samples[phase], phase_held[phase], phase_complete_first[phase]);
    $display("phase %s: worst %0d clocks; from the beat %0d, from the previous command %0d, from the reservation %0d; footprint complete first %0d",
             phase_name[phase], phase_worst[phase], phase_worst_beat[phase], phase_worst_previous[phase],
             phase_worst_reserve[phase], phase_worst_complete_first[phase]);
    $display("phase %s: latest point was the beat in %0d samples, the previous command in %0d, the reservation in %0d",
             phase_name[phase], phase_latest_point[phase][0], phase_latest_point[phase][1], phase_latest_point[phase][2]);
  endtask

  task automatic finish_run();
    int expected = 16 * columns_queued;
    $display("FIGURE credit_latency_clocks %0d", worst_latency);
    $display("FIGURE credit_latency_from_beat_clocks %0d", worst_from_beat);
    $display("FIGURE credit_latency_from_previous_command_clocks %0d", worst_from_previous);
    $display("FIGURE credit_latency_from_reservation_clocks %0d", worst_from_reserve);
    $display("held samples above the limit without the third point: %0d, the longest %0d clocks", decided_by_reserve, worst_without_reserve);
    $display("longest from the beat alone: %s", worst_from_beat_sample);
    $display("worst latency where the latest point is the beat %0d, the previous command %0d, the reservation %0d",
             worst_by_latest[0], worst_by_latest[1], worst_by_latest[2]);
    $display("sample command at tile 0 %0d to %0d clocks after its reservation, result beats %0d to %0d",
             command_after_reserve_min, command_after_reserve_max, result_after_reserve_min, result_after_reserve_max);
    $display("%0d sample columns ride a column, whose beat 0 is at tile 0 %0d to %0d clocks after the reservation",
             rides, ride_after_reserve_min, ride_after_reserve_max);
    $display("%0d reservations, %0d of them in the clock of an arriving pulse", reserve_cycle.size(), reservations_with_pulse);
    $display("%0d sample columns, %0d samples measured of %0d, %0d result beats of %0d, %0d credits returned, %0d errors",
             columns_queued, samples_measured, expected, beats_received, 4 * columns_queued, credits_returned, errors);
    if (samples_measured != expected || beats_received != 4 * columns_queued) fail("results missing");
    if (errors == 0 && samples_measured > 0) begin
      $display("CREDIT LATENCY PASS worst %0d clocks over %0d samples, limit %0d", worst_latency, samples_measured, latency_limit);
      $finish;
    end
    $display("CREDIT LATENCY FAIL worst %0d clocks over %0d samples, limit %0d, %0d above it, %0d errors",
             worst_latency, samples_measured, latency_limit, over_limit, errors);
    $fatal(1, "credit latency check failed");
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("latency_limit=%d", latency_limit) && latency_limit > LATENCY_LIMIT)
      $fatal(1, "CREDIT LATENCY FAIL: +latency_limit=%0d is above the specification's %0d clocks", latency_limit, LATENCY_LIMIT);
    void'($value$plusargs("seed=%d", seed));
    random_state = seed == 0 ? 1 : seed;
    count_in_cycle = new[MAX_CYCLES];
    sent_in_cycle = new[MAX_CYCLES];

    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    run_phase(0, PATTERN_BURST, 10);
    run_phase(1, PATTERN_BURST, 50);
    run_phase(2, PATTERN_BURST, 200);
    run_phase(3, PATTERN_RANDOM, 0);
    run_phase(4, PATTERN_FREE, 0);
    finish_run();
  end

endmodule
