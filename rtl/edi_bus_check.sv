// Assertions on the column bus rules at a tile's north pins.
module edi_bus_check (
  input  logic       core_clk,
  input  logic       reset_n,
  input  logic       beat_valid,
  input  logic [1:0] beat_index,
  input  logic       beat_bank,
  input  logic       cmd_valid,
  input  logic       cmd_kind,
  input  logic       cmd_bank
);

  // BUS HISTORY
  logic [2:0] past_valid;     // beat valid one, two and three clocks ago
  logic [5:0] past_index;
  logic [2:0] past_bank;
  logic [1:0] next_index [2]; // next beat index expected on each bank
  logic [2:0] since_sample;   // clocks since the last sample command, held at 4

  // Simulation starts with every register unknown or random, and the tiles
  // above pass that state on for a few clocks. The checks therefore wait
  // until the tile has been in reset for 8 clocks in a row, as long as the
  // column of tiles that a reset must pass.
  logic [3:0] reset_clocks = 4'd0;
  logic       reset_seen;

  assign reset_seen = reset_clocks[3];

  logic sample;
  logic rides;

  assign sample = cmd_valid && !cmd_kind;
  assign rides = sample && beat_valid && beat_index == 2'd3 && beat_bank == cmd_bank;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      if (!reset_seen) begin
        reset_clocks <= reset_clocks + 4'd1;
      end
      past_valid <= '0;
      past_index <= '0;
      past_bank <= '0;
      next_index[0] <= '0;
      next_index[1] <= '0;
      since_sample <= 3'd4;
    end else begin
      if (!reset_seen) begin
        reset_clocks <= 4'd0;
      end
      past_valid <= {past_valid[1:0], beat_valid};
      past_index <= {past_index[3:0], beat_index};
      past_bank <= {past_bank[1:0], beat_bank};
      if (beat_valid) begin
        next_index[beat_bank] <= beat_index + 2'd1;
      end
      if (sample) begin
        since_sample <= 3'd1;
      end else if (since_sample != 3'd4) begin
        since_sample <= since_sample + 3'd1;
      end
    end
  end

  // RULES
  // A sample that rides beat 3 must find beats 0 to 2 of its column on the
  // three clocks before it. Otherwise its footprint can complete more than
  // three clocks ahead of the command and the 22-clock latency is lost.
  always_ff @(posedge core_clk) begin
    if (reset_n && reset_seen) begin
      if (beat_valid) begin
        assert (beat_index == next_index[beat_bank])
          else $error("column bus: beat %0d on bank %0d, expected beat %0d", beat_index, beat_bank, next_index[beat_bank]);
      end
      if (rides) begin
        assert (past_valid == 3'b111 && past_index == 6'b000110 && past_bank == {3{cmd_bank}})
          else $error("column bus: sample on beat 3 without beats 0 to 2 in the three clocks before");
      end
      if (sample) begin
        assert (since_sample == 3'd4)
          else $error("column bus: sample commands %0d clocks apart", since_sample);
      end
    end
  end

endmodule
