r25: latency of samples held for result credits
================================================

The interface notes (section Latency) count the latency of a sample that the
sequencer holds for result credits from the first bus cycle after its credit
reservation. No bench had measured that clause since release 1.0: the tile
bench has no credits, and the top bench checks results but not their
latency (the design review, row 18). We added a top-level testbench for it,
tests/credit_latency/edi_credit_latency_tb.sv, run by ``make
credit-latency`` on the RTL of commit 625135a with the simulator at four
threads. The RTL and the locked benches were not changed.

Method
------

The bench acts as register master, span source, L1 and result receiver of
edi_top. Every span is one flat colour, so every sample must return that
colour exactly, and the bench counts result beats and channel A at every
tile against the sample columns that it queued. It reads the column bus
and result outputs of all sixteen tiles through hierarchical references,
and the sequencer's credit counter, which no port shows.

- The reservation clock R of a sample column is the clock at whose end the
  counter falls by four, or by three when a pulse arrives in that clock.
  Every change of the counter is checked against the pulses that the
  receiver sent three clocks before, and every reservation must find four
  credits, fall on the four-clock grid and belong to a queued column.
- The first bus cycle that the distributor drives after the reservation is
  at tile 0 in clock R + 2, and at the tile k hops down its column in
  R + 2 + k. The bus cycle of clock R + 1 is launched by the same edge that
  lowers the counter.
- A sample column counts as held when the counter was below four at a plan
  edge (R - 4, R - 8 and so on) after its span was taken and after the
  previous reservation. The third point applies to held samples only.
- The completing beat is the beat that carries the last footprint row of
  the window's newest column, as in the tile bench, found by counting the
  columns on each bank at each tile since the span start.

Credit patterns and spans
-------------------------

Each phase runs four groups of spans on an 80 x 40 image, and each group
runs dry before the next is programmed. The receiver returns no more credits
than the queued columns need, so every group starts with an empty counter.

.. list-table::
   :header-rows: 1

   * - phase
     - credit pattern
   * - gap10, gap50, gap200
     - four pulses (the credits of one sample column), then 10, 50 or 200
       clocks with res_credit low, repeated
   * - random
     - bursts of 1 to 8 pulses, with gaps of 0 to 3 clocks (a quarter of
       the draws), 4 to 43 (three eighths) or 44 to 260 (three eighths),
       seed 25
   * - free
     - a pulse in every clock while the 255-slot receiver has a free slot

.. list-table::
   :header-rows: 1

   * - group
     - x step, y step
     - spans
     - what it covers
   * - 1
     - 1.0, 1.0
     - 2 of 24 columns, from x 0.25 y 0 and x 55.5 y 23.25
     - every sample rides a new column, so its footprint completes after
       the reservation; left, top, right and bottom borders
   * - 2
     - 0.5, 0.5
     - 2 of 48 columns
     - every second sample reuses its window
   * - 3
     - 1/16, 1365/4096
     - 2 of 48 columns, the second ending at column 78
     - up to 16 samples per window, and a preload sent while the span
       before it waits for credits
   * - 4
     - 0.75, 1.0
     - 4 of 3 columns
     - span changes, and a span at the last row

Results
-------

Every one of the 20,160 samples (1,260 sample columns at 16 tiles) returned
its colour and was measured. The worst latency by the definition is 22
clocks, at the limit with no spare clock, in every phase.

.. list-table::
   :header-rows: 1

   * - phase
     - clocks
     - samples
     - held
     - held, footprint complete first
     - worst latency
     - from the beat alone
   * - gap10
     - 4,221
     - 4,032
     - 3,952
     - 2,272
     - 22
     - 706
   * - gap50
     - 14,256
     - 4,032
     - 4,032
     - 2,304
     - 22
     - 2,822
   * - gap200
     - 51,904
     - 4,032
     - 4,032
     - 2,304
     - 22
     - 10,770
   * - random
     - 16,496
     - 4,032
     - 2,512
     - 1,552
     - 22
     - 3,490
   * - free
     - 1,840
     - 4,032
     - 64
     - 0
     - 22
     - 198

.. code-block:: text

    FIGURE credit_latency_clocks 22
    FIGURE credit_latency_from_beat_clocks 10770
    FIGURE credit_latency_from_previous_command_clocks 499
    FIGURE credit_latency_from_reservation_clocks 22
    held samples above the limit without the third point: 8432, the longest 495 clocks
    longest from the beat alone: span 25 column 4 row 0, beat in clock 48273, reservation 59019, channel A 59043
    worst latency where the latest point is the beat 22, the previous command 19, the reservation 22
    sample command at tile 0 5 to 5 clocks after its reservation, result beats 32 to 35
    546 sample columns ride a column, whose beat 0 is at tile 0 2 to 2 clocks after the reservation
    1260 reservations, 367 of them in the clock of an arriving pulse
    1260 sample columns, 20160 samples measured of 20160, 5040 result beats of 5040, 5040 credits returned, 0 errors
    CREDIT LATENCY PASS worst 22 clocks over 20160 samples, limit 22

Counted from each point alone, the worst figures are 10,770 clocks from the
completing beat, 499 from four clocks after the previous command (the first
sample of a group after the one before has run dry) and 22 from the
reservation. Every held sample whose footprint was complete first, 8,432 of
them, would exceed the limit without the third point. The longest wait from
the beat belongs to a span whose preload went to the idle bank while the
span before it spent 48 columns waiting for credits. The sample command
reached tile 0 exactly five clocks after the reservation in all 1,260
columns, and the result beats left 32 to 35 clocks after it, as the
interface notes give. The whole target took about 2 s of wall time, and
seeds 1 to 5 of the random phase also gave 22 clocks.

Failing inputs
--------------

The check was run on three bad inputs, none of which is kept:

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - ``CREDIT_LATENCY_PLUSARGS=+latency_limit=21``
     - FAIL, 8,977 samples above 21, the first span 0 column 0 row 0
       (beat 237, reservation point 237, channel A 259), and make stops with an error
   * - a copy of the RTL with one more register on each tile's own channel
     - FAIL, worst 23 clocks, 8,884 samples above 22, and result beats 36
       clocks after their reservation
   * - a copy of the bench whose receiver returns four credits fewer than
       its columns need
     - FAIL after 4,000 clocks without progress, 752 of 768 samples and 188
       of 192 result beats, "results missing"

``+latency_limit`` above 22 is refused with a fatal error.

Not checked
-----------

- The figure rests on reading the first bus cycle after the reservation as
  clock R + 2 at tile 0. If the cycle launched by the edge that lowers the
  counter (R + 1) counted instead, every held sample whose footprint was
  complete first would measure 23 clocks. R + 2 agrees with the notes'
  statement that the sample command follows that bus cycle by three clocks,
  and with beat 0 of every ridden column arriving in R + 2.
- RTL only. No netlist was run, and the bench is not in the sign-off run
  list, so CI does not run it.
- No texel or span pauses, no reset after the first, and the default edge
  threshold and stretch limit.
- Only a receiver that pulses on the core clock with 255 slots. A small
  receiver whose credits follow its results was not run as a pattern of
  its own.
