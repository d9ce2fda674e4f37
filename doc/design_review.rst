leerfish-edi design review
==========================

The plan was reviewed against the requirements before design work by working
concrete cases through it, and later checked again the same way. Each row is
a fault that such a case showed, with its severity, the fix that the plan and
the interface notes now carry (or the reason for none), and the test or run
that covers it. Rows 1 to 14 come from the first review and rows 15 to 19
from the second, rows 20 to 23 from the review of the first full sign-off,
rows 24 to 28 from the review of the power and area recovery after
release 1.0, rows 29 to 38 from the reviews of the release 1.2 ECO (the
first five before the plan was written, the rest on the plan), rows 39
to 45 from the review of the release 2.0 plan (1.2 GHz), rows 46 to 52
from a review of the plan's Speed grade 2.0 section as written, which was
made after the first build of 2.0 (r21) with the requirements, the locked
limits and the plan alone, and rows 53 and on from the reviews of the
release 2.1 plan (spare cells and decap): rows 53 to 56 from the review of
the first draft, before the plan was written, and the rest from a review of
the plan's Release 2.1 section as written, made before the first routed
build of 2.1, but row 67, which spare rewiring trials on the routed 2.1
levels found after the release (r33, r34). Rows 68 to 75 come from a review
of the release 2.2 plan (plain spans, a metal-only ECO of the top) before
it was written, and rows 76 and on from a review of its Release 2.2 section
as written, made after the first run of the ECO stages (r35) and before the
sign-off runs of the ECO top.

Tile bench runs are named by their case and row (for example case=workload
row=0), and top bench runs by their test and case (for example test=workload
case=workload). Every top bench test checks every result beat against the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - no.
     - failing case
     - severity
     - fix or reason
     - covered by
   * - 1
     - The tap register is reloaded by the next two samples while the channel
       multiplies still read it, so channels G to A of sample n use the
       texels of samples n + 1 and n + 2. The reciprocal has the same fault.
     - serious
     - Every value that a sample reads after its start travels with it down
       the pipeline: taps to the last channel multiply, the reciprocal to the
       last normalize.
     - tile bench, case=step_limits_one and case=random_a at row 0
       (back-to-back samples with distinct footprints at full rate,
       bit-exact)
   * - 2
     - At step 1.0 beat 0 of column c + 1 overwrites the slot of column c - 4
       one clock before sample n's gradient reads it. At step 0.5 with a
       credit withheld, the distributor overwrites a column that a waiting
       sample needs.
     - serious
     - A sample copies its 5 x 5 luma with its taps when it starts. A column
       shifts into the window only at beat 3, and beat 3 goes on the bus only
       after the last sample that needs the replaced column has started.
       While the sequencer waits for credits, new columns stay in the
       distributor's column store.
     - tile bench, case=step_limits_one row=0, and top bench, test=credits
       case=workload (step 0.5, credits withheld in mid-span)
   * - 3
     - At step 2/3 with one band per span, tile 1's row offset is 0 in one
       band and 1 in the next, so during the preload the last span start
       command sets the rows of both spans. Fraction, threshold and stretch
       limit mix the same way.
     - serious
     - Span state is held per window bank. The span start command carries
       its bank and goes ahead of the first preload beat, and each sample
       carries its values with it.
     - tile bench, case=bands_two_thirds at rows 1 and 15
   * - 4
     - Tile 0's footprint completes in beat 0, three clocks before the
       command that rides beat 3, so 3 + 19 = 22 clocks leaves no spare. A
       second sample on a shared footprint leaves 26 clocks after its beat
       (3 + 4 + 19).
     - serious
     - The pipeline is 19 clocks from command to last channel, with the tap
       offsets of all four directions computed beside the gradient. Latency
       is measured from the later of the completing beat and four clocks
       after the previous command, because no design with one sample per
       four clocks can start a shared footprint's second sample sooner.
     - tile bench assertion on every sample, case=step_limits_one row=0 and
       case=workload row=0 (the bench also prints the figure from the beat
       alone)
   * - 5
     - At 6 taps per clock each channel takes two clocks and the last channel
       leaves four clocks later. Values 7 to 11 do not divide 48 and lower
       the rate (2.67 samples per clock at 9).
     - serious
     - TAPS_PER_CLOCK stays at 12. Only 6 keeps the rate formula, and it is
       taken only with a pipeline re-cut that meets 22 clocks.
     - first synthesis count, run r01 (tile 18,778 cells, TAPS_PER_CLOCK
       stays 12)
   * - 6
     - A 4-slot receiver reset with the block returns its credits in the
       first cycles after reset, while the credit input is still in reset, so
       the block never holds the four credits that a sample column needs.
     - serious
     - The credit input stage and counter run from the synchronizer output,
       ahead of the tiles, and a pulse counts from edge 2 after core_rst_n is
       sampled high. The receiver shares core_rst_n and returns its credits
       no earlier. The credits for full rate are stated.
     - top bench, test=credits: four slots returned from edge 2, and seven
       from edge 2 with one more at edge 1
   * - 7
     - With the bank held until the core acknowledges, a second write waits
       for a core held in reset, so boot code that programs the registers
       before releasing the core hangs.
     - serious
     - Writes complete in the cfg_clk registers. A snapshot of the bank is
       sent whenever the bank has changed and the handshake is free.
     - top bench, test=registers: every register written and read with
       core_rst_n held low
   * - 8
     - A cfg reset after an odd number of transfers flips the request toggle
       and the core loads defaults, after an even number it keeps old values.
       A core reset in mid-transfer lets the cfg side count a transfer that
       the core never took.
     - serious
     - Each reset is synchronized into the other domain and resets both ends
       of the handshake. After either reset the whole bank is sent once, and
       span_ready stays low until it lands.
     - top bench, test=core_reset and test=cfg_reset: each reset alone at its
       minimum length, started in each of 40 cycles of a register transfer
   * - 9
     - Sixteen rows at y step 1.0 + 2^-12 with frac(y0) near 1 need 21
       source rows, and at 1.25 they need 24, so tiles 13 to 15 read rows
       that the column does not hold. An x step above 1.0 overruns the
       window pacing the same way.
     - serious
     - Both steps are limited to 2^-12 to 1.0. Writes outside saturate and
       read back saturated, and the model does the same.
     - tile bench, case=step_limits_one row=15 and case=saturate_over row=15,
       and top bench, test=registers (writes of 0, 1.0 + 1 LSB, all ones and
       0x0001_0000 with read-back)
   * - 10
     - Every tile has the same internal spread, so 80 ps inside a tile plus
       25 ps between tile clock pins is 105 ps against the block's 100.
     - serious
     - The tile plans 70 ps of skew inside its 80 ps limit, tile pins lie
       within 25 ps of each other at every corner, and the top's registers
       arrive inside the tile flops' window.
     - check-tile (clock pin to flop, skew) and check-top (flat: tile pins,
       block skew, top registers inside the tile flop window) at SS, TT and
       FF, runs r04 to r11. The window was first met in r09 (row 20).
   * - 11
     - The resets were called asynchronous-assert although every flop resets
       synchronously, so span_ready and tex_ready can accept for up to three
       cycles after the port falls, and nothing resets with the clock
       stopped.
     - minor
     - Both resets are specified as asynchronous inputs synchronized for
       assertion and release, with their latency, running clocks for the
       minimum length, and the fate of a transfer in the assertion window.
     - top bench, test=core_reset and test=both_resets (resets asserted in
       mid-traffic from random states, at their minimum length)
   * - 12
     - A span change needs 20 spare bus beats, so short spans lose clocks,
       and dividing by (last - first) lets one lost clock in 1,000 still read
       4000. Each frame also has a first fill.
     - minor
     - The rate is specified as a function of span width and step. FIGURE
       samples_per_kcycle divides by the inclusive cycle count, and the frame
       is quoted as the steady rate plus the fill.
     - top bench, test=workload with case=workload, and with
       case=short_spans_0p50, short_spans_0p75 and short_spans_0p90, each
       printing its own rate
   * - 13
     - Rows in the 10 um centre channel are too short for the stock tap
       placement, which left rows under 14 um beside macros without taps.
     - minor
     - The floorplan script places taps in channel and margin rows itself.
     - early sign-off of the placed top (make early-top, in CI), first run
       r03b
   * - 14
     - The per-sample copies of rows 1 and 2 add about 970 flops, about 9% of
       the tile's cell area.
     - minor
     - The tile is planned at about 172 x 43 um and the die at about
       354 x 390 um, and the outline is set from the first synthesis count.
     - first synthesis count (r01) and the floorplan check in CI: tile
       143.424 x 36.72 um, die 298.998 x 356.4 um (r02c, r03b)
   * - 15
     - Back-to-back spans of 64 columns at step 0.5: the L1 sends all of span
       A's columns before span B's, so only 8 of B's 20 preload beats fit
       before B's first sample. Each span takes 268 clocks instead of 256,
       3,821 samples per 1,000 clocks against the goal of 4000.
     - serious
     - The distributor buffers whole columns (six slots, queued per bank),
       so A's trailing columns wait in the store while B's preload takes the
       spare bus slots. No column request port is needed, and the L1 keeps
       its simple order. Six slots hide a span change up to step 0.5 (spans
       of 17 or more columns). Other changes cost up to 16 clocks, 20 after
       a span of one column, which the interface notes (Rate) state, because
       the store would have to grow roughly as 4 / (1 - s) columns.
     - top bench, test=workload case=workload
   * - 16
     - Software writes x step 0.5, gets cfg_ack and sends a span, which is
       taken before the snapshot reaches the core, so it runs at the old step
       with no error. Writes of x and y step in turn can also give the new x
       step with the old y step.
     - serious
     - STATUS.PENDING is set by every write and cleared when the core has
       acknowledged a snapshot taken after it. Software reads it as 0 before
       it sends a span that needs the writes.
     - top bench, test=registers. Every top bench test polls PENDING after
       programming and before its spans.
   * - 17
     - A core reset after beats 0 and 1 of a column: an L1 with its own reset
       goes on with beat 2, the block takes it as beat 0 of a new span, and
       every later column is rotated by two beats while the handshakes stay
       correct.
     - serious
     - Specified: the L1 and the span source share core_rst_n, discard all
       earlier work and restart with beat 0 of the first column of the first
       new span. This is a rule for the sources, which the block cannot check
       because the beats carry no index.
     - top bench, test=core_reset (core resets at random points of the
       traffic, with the texel driver restarted on core_rst_n)
   * - 18
     - The L1 pauses ten clocks after beat 0 of a tile-0 column, so beat 3
       and the command reach the tile 13 clocks after the completing beat and
       the last channel leaves at clock 32. Late credits for a column already
       sent do the same.
     - serious
     - The distributor buffers each column and sends the beats of a column
       that a sample rides in consecutive clocks, after that sample's credits
       are reserved. A sample that reuses its window and waits for late
       credits is measured from the reservation, as the interface notes
       state. The requirement's bound, counted from the completing beat
       alone, cannot hold for a sample held by flow control in any design
       with finite result storage, so this stays a weakness of the
       requirement.
     - every tile's bus rule assertions (edi_bus_check) in all top bench
       tests, among them test=stream with +texel_gaps and test=credits with
       credits withheld: a sample on beat 3 must find beats 0 to 2 in the
       three clocks before. The wait of a window-reusing sample for credits
       is not judged and stays open.
   * - 19
     - A span at source x = 0 needs window columns left of the image. If the
       L1 sends a column for every window position while the distributor
       repeats column 0 itself, the two disagree on the column count, and
       every later column is misplaced or the block waits forever.
     - serious
     - Specified: the texel port carries only in-image columns, once each per
       span and in span order. The distributor repeats the edge columns at
       both borders and keeps the latest column of each bank for it.
     - tile bench, case=borders, borders_1x1, borders_2x3 and borders_5x1, and top bench, test=stream with the
       same cases
   * - 20
     - The top's tree was balanced against the tile flops from placement
       estimates. Routed, its registers arrived at 432.0 to 456.6 ps at SS
       against tile flops at 435.7 to 449.4 ps (r06), and 17 to 20 ps late at
       every corner once the tile was rebuilt (r09). A boundary hold path
       then takes the difference.
     - serious
     - A stage after detailed routing sizes the delay buffers at the port
       and the leaves of the top's tree on the routed layout until the top's
       registers lie inside the tile flop window of flat timing at SS, TT and
       FF.
     - check-top: top_in_tile_window at SS, TT and FF, and the 20 worst
       boundary paths in flat timing (setup at SS, hold at FF), runs r09 to
       r11
   * - 21
     - The tile's follow-pin rails and strap ends stood 9 to 23 nm outside
       its outline (409 router warnings), so its metal lay outside the LEF
       that the chip places.
     - minor
     - The tile's and the top's rows stop one row short of the north and
       south edges.
     - check-tile and check-top: every shape inside the outline and all
       metal under the abstract's pins and blockage (scripts/check_abstract.py),
       runs r09 to r11
   * - 22
     - The top routes against a tile LEF whose blockage is opened around
       every pin, so top wires come within 72 nm of tile metal at 575 pins a
       tile, while the DRC deck checks only a sample of windows (216 of 1,080
       at the top).
     - serious
     - The tile's own metal inside each opening is blocked again, or made
       part of the pin where it is the pin's own wire. The DRC runs with four
       further seeds at the top and two at the tile.
     - check-top: the opened LEF covers all tile metal (tile_abstract), and
       the DRC seeds of run r13
   * - 23
     - The README gave the latency as 22 clocks from the completing beat,
       while the tile bench reads 26 clocks from the beat alone on the second
       sample of a shared footprint.
     - minor
     - The README states the latency in the specification's terms, with the
       26 clocks and their cause beside it.
     - tile bench latency assertion on every sample, and its printed figure
       from the beat alone (case=workload row=0)
   * - 24
     - Both trees were built from the stock buffer list, so the tile's leaves
       were mostly BUFx8 and BUFx12 at 1.3 to 2.1 uW each, and clock buffers
       drew 0.93 of the tile's 5.98 mW (run r11).
     - minor
     - The tile's leaves are BUFx4 with at most 16 sinks and the levels above
       BUFx8 and BUFx12. The top keeps the builder's sizes, because its
       registers must land inside the tile flop window.
     - clock power, insertion and skew at SS, TT and FF before and after
       (check-tile, check-top, power_groups), runs r14 and r15
   * - 25
     - The stock don't-use list bars every fractional-drive cell and with
       them the kit's hold cells, so hold was repaired with BUFx2 and BUFx4:
       1,437 hold buffers in the tile and 2,101 in the top's own cells.
     - minor
     - The hold cells are freed for hold repair alone. A tile trial showed no
       fault from the other fractional-drive cells, and that taken as port
       buffers the hold cells doubled the output slew, so all others are
       freed in synthesis and repair.
     - hold_buffers in check-tile and check-top (at most 600 and 1,000), the
       trial in the tool notes, runs r14 and r15
   * - 26
     - Every tile input had a minimum outside delay of 0 ps in both modes,
       although all but scan_in are driven by registers, so 286 hold buffers
       padded data inputs that no driver can reach that fast.
     - minor
     - A minimum of 10 ps, derived from the clock-to-output of the driving
       register less the clock spreads and OCV, in the SDC and port budgets
       of both modes. scan_in keeps 0, and so does rst_in_n, which comes
       from a port in scan mode while hold repair reads the functional SDC
       alone (a 10 ps functional minimum left shift hold at FF 3.0 ps short,
       run r14).
     - sign-off slack in shift mode at FF, and the flat hop check of every
       tile input at FF (hops_ff in check-top), runs r14 and r15
   * - 27
     - The chains were stitched by location before the clock tree, so
       consecutive flops hung on different leaves 2,863 times in the tile,
       and the leaf-to-leaf skew on those shifts took 924 scan-input hold
       buffers.
     - minor
     - Each chain is put in order again after the tree, leaf by leaf, with
       its flops and ends kept.
     - scan-tile and scan-top on the routed netlists, hold buffers by cause
       (hold_buffers), runs r14 and r15
   * - 28
     - Gating the chain's pass-through registers by their valids would hold
       col_out and res_out while their inputs change, which the interface
       notes and the tile bench forbid.
     - serious
     - The chain's fields stay ungated. No other group was gated either: the
       filter's ungated channel stages work on about 96% of the workload's
       clocks (a sample stands at each stage on 23.9% of clocks and takes
       four channel clocks), and the groups that hold most clocks are already
       behind clock gates.
     - tile bench (every field checked on every clock), power_groups in
       runs r14 and r15
   * - 29
     - The reciprocal register is loaded at the end of clock 10 and read by
       channel R in clock 11 and by channel A in clock 14. Holding it for four
       clocks could suggest a multicycle path, which does not exist.
     - minor
     - Both paths are single-cycle, and no exception is added.
     - ECO tile sign-off timing (slack, exceptions) with no exception, runs
       r19 and r20
   * - 30
     - A correction placed beside the split multiply, without registers of
       its own for clocks 11 to 14, gives a flat 200 at sum 355 followed by
       sum 352 back as 202 on channel A.
     - serious
     - The nine-bit table is read in clock 10 into the reciprocal register,
       which holds it for all four channels, so no correction stands beside
       the multiply.
     - tile and top bench, back-to-back flat samples of different sums
       (case flat_back_to_back), runs r19 and r20
   * - 31
     - The sign-off command runs every configuration from the tree's root,
       where the benches open tests/cases/ and the lock compares those files
       and the benches with locked copies, so regenerated cases in place would
       fail the lock.
     - serious
     - The patched benches read build/eco/cases, written by the patched
       generator in the patched copy, and the tree keeps the 1.1 cases and
       benches.
     - signoff run --only lock,bench of the ECO configurations from the
       tree's root, in CI and in run r19
   * - 32
     - Coverage and mutants of the changed RTL are not measured if CI runs
       only the 1.1 configurations.
     - minor
     - CI runs lock, design, bench, coverage and mutants of both ECO
       configurations on the patched copy.
     - CI (function-tile-eco, function-top-eco)
   * - 33
     - The router moves clock trunks to make way, and the top's registers sit
       only 3.6 ps inside the tile flop window at SS, so a few ps of change in
       the tile's clock arrival could open the window.
     - serious
     - The ECO routes its nets with every clock net held as special wiring
       and gives the clock nets their own wiring back, and no new cell is
       left under a clock wire.
     - clock_ss, clock_tt and clock_ff of check-tile-eco against 1.1, and the
       top's clock window on the ECO views (check-top-eco), run r19
   * - 34
     - With the interpolated table the reciprocal reaches 2,048 for weight
       sums of 256, 512 and 1,024 (217,576 phase combinations give 256 alone).
       In 1.1 every entry lies between 1,028 and 2,032, so reciprocal[10] and
       reciprocal[11] are constants, and a netlist that keeps them returns a
       flat 200 as 100 there.
     - serious
     - The nine-bit table was chosen, whose entries lie between 1,025 and
       2,046, so both bits keep their 1.1 values and the filter's netlist is
       unchanged. The cone copied by the ECO ends at reciprocal[9:0].
     - equiv and rtl of the ECO tile, flat cases at sums 256, 512 and 1,024
       in both benches, run r19
   * - 35
     - The tile pipeline table put the adder tree in clocks 11 to 12 and the
       reciprocal multiply in 13 to 14, so by the table channels B to A
       would read the next sample's reciprocal. The RTL sums in clocks 9 and
       10 and multiplies in 11 and 12.
     - minor
     - The table now follows the RTL.
     - tile bench, back-to-back samples at full rate (case=step_limits_one
       and flat_back_to_back), runs r19 and r20
   * - 36
     - Neither the keep list nor a goal bounds resized start cells, so a
       repair that upsizes a weight_sum_q register for the larger cone would
       pass unnoticed.
     - minor
     - Goal cells_resized = 0 at the tile. Each ECO stage also fails if a
       start cell changes master, place or orientation.
     - frozen and goals of edi_tile_eco, run r19
   * - 37
     - The top's keep list left out ports, logic and base_layers, which the
       frozen check offers as kinds of their own.
     - minor
     - All three are kept, with goals of 0 on cells added, moved and
       resized.
     - frozen and goals of edi_top_eco, run r19
   * - 38
     - The change in non-flat results was given as two thirds of all
       results without the population it was counted on; 16,000 random
       channels gave 34%.
     - minor
     - The plan now gives the count for case random_a from the model
       (6,820 of 9,744 results, 12,844 of 38,976 channels).
     - model, case random_a
   * - 39
     - The draft budgets left out the setup uncertainty: 372 ps inside and
       462 ps outside plus 28 ps is 862 ps, above 833.3 ps, so the tile
       would keep 343 ps inside, and the top's insides were 28 ps high.
     - serious
     - Tile: 371 ps inside and 434 ps outside (371 + 434 + 28 = 833 ps).
       Top insides: texel 435, span 390 and result 340 ps.
     - sdc of both levels, and flat timing at the top at 833.3 ps, run r21
   * - 40
     - A fold that changes only the period fails CI: the top's func scan
       ports get 40% of the clock in the SDC (333 ps) against 370 ps in the
       configuration, so 38 ports fail the early sdc check by 36.7 ps, the
       tile's hop budget moves the same way, and design files left at
       0.9259 ns run the benches and the power workload at the old clock.
     - serious
     - The first landing moves every budget to 833.3 ps: the tile's hop
       budget in its SDC and configuration, the top's scan ports as 40% of
       their clock in the configuration, and the design files' clocks.
     - early sign-off of both levels and CI on the first landing
   * - 41
     - The release 1.2 tile is not a baseline for 2.0: its clock-10 cone was
       placed around locked cells (+11.7 ps against +112.9 ps in 1.1) and
       would read about -81 ps at 833.3 ps.
     - serious
     - The gap is counted from the 1.2 sign-off figures and measured on a
       build of the folded RTL at 833.3 ps from synthesis on.
     - gap tables of the plan (Speed grade 2.0), run r21
   * - 42
     - A freeze at placed WNS within 5% of the period leaves too much for
       the last ECO: -41.7 ps placed plus the 27 ps lost from placement to
       sign-off in 1.0 ends near -69 ps.
     - serious
     - A build is frozen once its placed WNS with the Vt plan in is at
       least 27 ps above zero, or the plan names the stage that recovers the
       rest.
     - placed and signed-off figures of run r21 (+24.8 ps placed, +23.2 ps
       at sign-off)
   * - 43
     - The period also stands in the shift SDC's crossing bound, the reset
       benches, the report scripts' clock lists and a script default.
     - minor
     - The SDC files give 833.3 ps, and the reset benches and the power
       report take the period from design.json, whose clock the sign-off
       command reads too.
     - sdc of both levels, reset-xcheck and power groups, run r21
   * - 44
     - The fold's CI places both levels at 833.3 ps, so budgets that come
       only with a later plan would fail it.
     - minor
     - The budgets are part of the first landing.
     - CI on the first landing
   * - 45
     - The +92.6 ps gap rule holds only for core_clk register-to-register
       paths: tile ports lose 46.6 ps, the top's func scan ports 55.6 ps and
       cfg_clk endpoints nothing.
     - minor
     - The plan's gap table states the loss for each kind of endpoint.
     - plan (Speed grade 2.0, Gap to close)
   * - 46
     - The tile's hop budget (434 ps outside, 10 ps minimum) and the top's
       40% share for its func scan ports are in no locked limit, so the
       plan's budgets seem held only by the SDC.
     - minor
     - None needed: the project's sign-off configuration of each level
       states them as port entries, and its sdc check holds the SDC to
       them. The plan names that configuration.
     - sdc check of both levels, run r22
   * - 47
     - The hop's skew term adds 37 ps for two port registers that each lie
       within 18 ps of their mean (36 ps), and setup counts that spread
       although each tile times its own registers against the mean, while
       hold counts only the driving register.
     - minor
     - The plan gives 36 ps and states that only the 25 ps between tile
       pins is unseen, so 37 ps of the 62 ps are kept as margin. The hold
       sum is right as it stands, because the receiving tile times its own
       register.
     - flat hop check at FF (every hop +17.7 ps or more) and flat boundary
       setup at SS (+79.6 ps), run r21
   * - 48
     - The 10 ps minimum outside delay rests on the release 1.0 tile and
       had 0.5 ps to spare, and 2.0 is a new synthesis.
     - minor
     - Measured again on the routed 1.1 and 2.0 tiles: 14.9 ps and 15.6 ps
       remain, so 10 ps stands.
     - run r24, and the flat hop check of run r21
   * - 49
     - With 11% more current the 1.x drops must have been at most 0.45% in
       the tile and 1.35% at the top, and the plan gave neither.
     - minor
     - The plan gives 1.2's drops (tile 0.19%, top 1.16%) and the expected
       0.21% and 1.29%.
     - ir check of both levels (tile 0.26%, top 1.27%), run r21
   * - 50
     - The tile ports' loss of 46.6 ps disagrees with the insides of 418 and
       371 ps (47 ps) and with half the period change (46.3 ps).
     - minor
     - None for the figure: the loss follows the outside delay of the SDC,
       480 to 434 ps, so 92.6 - 46 = 46.6 ps. The gap table now names the
       outside delays.
     - plan (Speed grade 2.0, Gap to close)
   * - 51
     - The plan said shift mode does not change, yet the shift SDC's
       crossing bound of one core_clk period moves, and the func SDC's
       bounds were not named.
     - minor
     - The plan names the crossing bounds of both SDC files as following
       the period.
     - constrained check of both levels, run r22
   * - 52
     - The die given as 299.0 x 356.4 um is 106,563.6 um2, above the top's
       outline goal of 106,563 um2.
     - minor
     - The plan gives the die's real width, 298.998 um (106,562.9 um2).
     - goals check of edi_top, run r22
   * - 53
     - The first draft asked for [[allow]] entries for the spares' constant
       outputs. Tied spares give the structure check nothing to report, and
       an [[allow]] name that matches nothing fails that check.
     - serious
     - No entry unless a run reports one. An open spare input would show as
       an undriven net.
     - structure check of the first 2.1 build at both levels
   * - 54
     - Every spare-flop choice that the draft left open broke a rule or a
       check. Stitched with its clock and enable tied, a spare cuts its chain
       (scan-tile fails). Kept out of the stitch, it fails the floorplan
       check's chain count (4,277 + N cells with an SI pin against 4,277
       chained).
     - serious
     - Spare flops are sinks of their domain's tree, with D, SI and SE tied
       and QN open, outside the chains. The stitcher, the leaf reordering
       and the chain count leave ``spare_`` cells out.
     - scan-tile, scan-top and the floorplan check in CI
   * - 55
     - A fix through a spare 20 um away costs about 60 ps at SS (about 40 um
       of added wire on an x1 driver and a small spare), so the tile's adder
       tree (+29.6 ps in 2.0) would end near -30 ps, which a metal-only ECO
       can't resize back. A uniform 10 um rule needs about 3.2% of the area.
     - serious
     - The plan gives the cost at each distance it uses, puts gate clusters
       at half the column pitch over the low-slack cones and names the
       register groups that can't take a metal fix.
     - spare check's distance figures, and the plan's tables (Release 2.1,
       Spread and distance)
   * - 56
     - The top's register bank is on cfg_clk, so a new register bit needs a
       cfg_clk flop, and moving a spare flop off a core_clk leaf later
       shifts that leaf's registers by about 3 ps against the 2.1 ps window
       margin.
     - serious
     - Spare flops of both domains at the top (cfg_clk in the bank clusters
       beside the register bank), each on its own tree from the first build.
     - the top's clock window check and the spare check
   * - 57
     - The latency's third point, the first bus cycle that the distributor
       drives after a sample's credits are reserved, was not given as a
       clock. Read as the cycle that the reserving edge launches (R + 1 at
       the first tile), every held sample whose footprint was complete first
       measures 23 clocks.
     - minor
     - The interface notes (Latency) give the cycle as R + 2 at the first
       tile and R + 2 + k down a column, which the sample command three
       clocks later (R + 5) fixes.
     - credit latency bench, run r25: 22 clocks at most over 20,160
       samples with credits withheld, the command at R + 5 in all 1,260
       columns
   * - 58
     - The plan priced every spare as an INVx1 (18 ps and 1.05 ps for each
       um of wire). The other types drive less: at 12 um a NAND2xp5 costs
       53 ps, an AOI22xp5 61, an XOR2xp5 68 and a NOR2xp33 71 ps, so gx_q
       (+47.5 ps), the reciprocal (+48.3) and index_q (+44.7) can take no
       two-input gate, and the top's worst path (+78.2 ps) no AOI22, XOR2,
       NOR2 or hold cell at 20 um.
     - serious
     - The plan prices each type from its own SS timing and names what each
       register group can take. The tile's gate clusters hold the x1 drives
       of the gates (48 to 54 ps at 12 um).
     - the plan's tables (Release 2.1, Spread and distance) and the slack by
       register group of the 2.1 sign-off layout; after the release, ten
       spares rewired into paths on a copy of the routed tile and timed
       (r33), which found the table short with weak drivers (row 67).
   * - 59
     - The scan ports' buffers at both strips' ends lie up to 72 um from a
       cluster (scan_out[7] at x = 10.5 um in the south strip, scan_in[7] at
       x = 10.2 um in the north), against the top's 20 um rule.
     - serious
     - Both strips' bands span the die's width: x = 18 to 282 um in the
       north and 16 to 276 um in the south.
     - spare check of the top, placed (CI) and routed
   * - 60
     - The north strip's rows run from y = 336.96 um, so the lower band at
       y = 336.6 um had no row outside the channel and its clusters no site.
     - serious
     - Bands at y = 341.8 and 351.3 um. The floorplan stage stops when a
       cluster finds no span.
     - floorplan stage of the top, and the spare check against the record
   * - 61
     - The 16 um tile bound left no room for the allowed 6 um anchor move,
       and moves are forced: the 0.1 um strap keep-out leaves 4.89 um spans,
       and a tap in every other row blocks the column at x = 24 um (moved
       3.9 um, 16.1 um at one cell). 3,290 of 2.0's logic cells stand under
       the straps and routed clean, so the keep-out serves nothing.
     - serious
     - The keep-out is dropped, moves are capped at 3 um and the stage stops
       past that. The tile's bound is 17 um (8 + 6.2 um to a cluster centre,
       1.8 um inside the cluster and 1 um for a step off a tap).
     - spare check's distances at placement and after routing
   * - 62
     - A spare clock gate put to use adds its clock-to-output (32 to 58 ps at
       SS for 2 to 6 fF) to its registers: 59 to 85 ps of skew in the tile
       against the 80 ps limit, and at the top 32 ps or more outside the
       2.1 ps window margin.
     - serious
     - The clock gate stays in the mix, since a new gated register group
       has no other way in metal alone. The plan limits its use to one or
       two tile flops (with a spare hold cell on their shift path) and to
       cfg_clk registers at the top, and makes a new core_clk enable at the
       top with a spare AND2 or OR2 on an existing gate's enable.
     - none run: the costs are timed from the cell's Liberty tables, and no
       spare clock gate was hung on a leaf in a copy of the layout
   * - 63
     - The table of groups that can't take a fix left out
       u_weights.sum_floor_q and diff_floor_q (+40.2 ps in 2.0, at x = 121
       to 142 um, 16 um from the nearest spare), and gave the port path as
       +24.0 ps where 2.0 signed off +23.2 ps.
     - minor
     - Row added, with a gate column at x = 128 um over those cones, and
       the port path's figure corrected.
     - slack by register group on the 2.1 sign-off layout
   * - 64
     - The cluster widths counted the tie cell twice (full 7.236 um for
       7.074).
     - minor
     - Widths, areas and shares corrected from the LEF sizes.
     - spare check's area figures
   * - 65
     - The decap reserve had no user, since no 2.0 stage adds cells after
       routing (the top's clock balance resizes within a cell's width).
     - minor
     - The plan gives its use: the scripted ECO on the routed database that
       the flow runs when routing leaves a violation.
     - instance lists of the routed and final layouts of 2.1
   * - 66
     - The spare check of the first top build found the centre channel's
       north end (x = 146.6 to 153.2 um, y = 323.9 to 332.2 um) 20 to
       29 um from the nearest cluster of every core_clk type. The plan had
       taken it as covered by the north strip's lower band.
     - serious
     - A channel cluster at y = 332 um.
     - spare check of the top, placed and routed
   * - 67
     - A spare rewiring trial on a copy of the routed 2.1 tile (r33) found
       the plan's cost table (row 58, an INVx1 driver with a 40 ps edge)
       short by about half wherever the path ends in one of the tile's
       weakest drivers, which feed 2,143 of the 3,025 register data inputs
       with 150 ps or more of slack: a BUFx2 spare at 12 um cost 69 and
       104 ps behind an INVxp33 and a hold cell 94 to 109 ps, against 36 ps
       behind a BUFx2 driver. The driver slows by 28 to 58 ps under 25 um of
       wire, and its slower edge slows the spare. The same trial at the top
       (r34) gave 90 and 98 ps for a BUFx2 spare at 20 um behind an INVxp33
       and an OAI22xp33 and 48 ps behind a BUFx2, where the table has the
       top's worst path taking a buffer at 20 um.
     - serious
     - No change to the base layers of 2.1. The plan states the measured
       costs beside its table and asks a metal ECO to time each rewire with
       its own driver on the routed database (make spare-trial), or to take
       the signal from a stronger node. The README lists the register groups
       at +43 to +57 ps as able to take a fix only with a strong driver.
     - spare rewiring trials r33 (tile, ten rewired paths) and r34 (top,
       six), each path timed at SS and FF, and the sign-off command's frozen
       check with every base layer kept at both levels
   * - 68
     - The ECO's new wires can move top registers out of the tile flop
       window through coupling. The margins are 2.0 to 2.4 ps at the window's
       ends at SS and FF (r30), the 1.2 ECO moved tile registers by up to
       7.3 ps with every clock wire held (r18), the frozen clock_tree item
       does not look at wires, and metal alone cannot rebalance the tree.
     - serious
     - Every other wire is held in the route, the leaves of the earliest
       and latest top registers at each corner, their paths from the port
       and the tile feed keep a free track beside each wire, the spare flop
       is on another leaf, each margin may move by 1.0 ps at most, and the
       window check on the ECO's extraction gates the ECO target.
     - clock window gate of make eco-top at SS, TT and FF, and check-top on
       the ECO top (r35)
   * - 69
     - PLAIN loaded behind the span_ready clock gate, as span_data_q is,
       would not match a spare flop on an ungated leaf, and equivalence
       would fail on the register's next state. Moving the flop's clock pin
       to the gated clock would move a sink between leaves.
     - serious
     - span_plain_q loads on every core_clk edge, with no enable and no
       reset. An entry reads it only in the cycle after a span is taken.
     - the sign-off command's equiv and rtl checks of edi_top_eco, and the
       top bench's plain runs
   * - 70
     - The largest magnitude is 3,060, not 5,100, so forcing bit 12 of the
       threshold alone is exact. Forcing more bits adds gates whose mutants
       no test can kill, against a mutant bar that is already near its
       limit at the top.
     - minor
     - One OR gate on bit 12.
     - the patched model's self-test over every magnitude, and the mutant
       check of edi_top_eco
   * - 71
     - The four-state reset bench expects ID 0x0ED1_0001 and fails on the
       patched RTL (seen: "ID read 0ed10002 after the release").
     - serious
     - The patch covers the reset bench.
     - make reset-xcheck-eco
   * - 72
     - span_data[60] has no port buffer in 2.1, since it met no logic, and
       the span port has 0 ps of minimum delay outside, where 2.1's span
       registers took two large hold cells each.
     - serious
     - The c08 BUFx4 is the port's first cell, and the input passes two
       HB1xp67 spares and a BUFx2 before the flop (+24.9 ps at FF in r35,
       -11.2 ps with one hold cell).
     - the sign-off command's electrical and slack checks of edi_top_eco,
       and make eco-timing
   * - 73
     - The floorplan check's chain trace passes only buffers and inverters,
       so on a routed DEF it stops at hold cells in a chain.
     - minor
     - The chains of the ECO top are counted on its netlist by the scan
       trace, which passes hold cells, and shifted in simulation. The
       floorplan check stays on the placed 2.1 DEF.
     - scan-top-eco
   * - 74
     - An ECO target that depends on the top's final database without the
       routed tile views rebuilds every 2.1 top stage against the placed
       views, as the 1.2 ECO once did (r18).
     - serious
     - The ECO targets call make again with the routed tile views, as the
       hand-off does, and the first stage checks the start database's
       checksum against the 2.1 manifest.
     - start check of make eco-top (eco/release_2_1_top.sha256)
   * - 75
     - ASAP7 has no antenna rules, so an antenna repair step has nothing to
       act on.
     - minor
     - No antenna step, as the plan states.
     - the sign-off command's antenna check, not applicable with its reason
   * - 76
     - At the review the patch held only the RTL. The reset bench and the
       top bench still expected ID 0x0ED1_0001 (the reset bench failed on the
       patched RTL), no bench drove span_data bit 60 or bits 63:61, and the
       model had no PLAIN and no self-test over the magnitudes, so rows 69
       to 71 cited tests that did not exist yet.
     - serious
     - The patch carries the model with PLAIN and its self-test, the case
       generators with plain spans and random reserved bits, and the top,
       reset and credit latency benches.
     - make function-top-eco (CI) and make reset-xcheck-eco
   * - 77
     - Held as special wiring, the clock nets lost their double spacing in
       the scratch route, and new wires ran at the minimum spacing beside
       six of them (a spacing warning of the rule at six places in the
       splice and the finish). The 160 texel port registers on the
       _10935_ leaves arrived up to 1.74 ps later at SS, more than the
       window limit, which only the window's ends were held to. Leaves within
       1 ps of an end had no keep-out.
     - serious
     - Every net with a non-default rule keeps a keep-out of its rule's
       extra spacing, every leaf within 1 ps of an end keeps a free track,
       the splice fails on a spacing warning or any violation, and the window
       gate compares every top register's arrival with 2.1's (limit 1.0 ps).
       The texel port registers now move by +0.82 ps at most.
     - splice stage and window gate of make eco-top (r35)
   * - 78
     - The window record of the first run lacked TT and FF results: three of
       its six timing logs stopped before their result line, from a run that
       was stopped, so the gate had not judged those corners.
     - minor
     - The gate was run again at every corner, and its output is quoted in
       the run record.
     - make eco-top, window gate at SS, TT and FF (r35)
   * - 79
     - The plan said that in shift mode the changed endpoints read more
       setup, but the cfg_clk endpoints read less (rdata_low[1] +3,306.0 ps
       against +2,516.2 ps), since their shift clock is faster than 4 ns.
     - minor
     - Text corrected.
     - make eco-timing
