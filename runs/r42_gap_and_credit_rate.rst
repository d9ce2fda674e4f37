r42: texel gaps at step 1.0 and the rate of a small receiver
============================================================

Two statements of the interface notes were wrong. Rate gave the cost of an
L1 gap of G clocks at step 1.0 as 4 ceil((G - 1) / 4) result clocks, and
Credits said that the rate of a receiver with too few slots falls in
proportion to its slots rounded down to a multiple of four. Both came from
the RTL by argument. We probed the RTL of the top at 2fc7769 with a small
bench of its own beside edi_top (not committed as a test): both resets, the
register writes of each case, one span source and one L1 that never pause
except for the gap under test, and a receiver of K slots that returns each
slot Q edges after it takes the beat. Each case starts from a reset, so the
issue slot counter starts from zero, and the span is offered 0 to 3 clocks
later to take it at every phase of the slot. Edges are counted from the one
at which the span is taken.

Texel gaps
----------

One span of W = 160 at steps 1.0 in both axes, SRC_SIZE at its reset value,
y0 = 1000.0, 80 slots at Q = 1. The L1 holds tex_valid low for G clocks
(0 to 6, and 0 to 14 in the border cases) before beat b of the span. Beat 0
is taken at edge 5 and beat 319 at edge 324 in every case, and beat 320 at
edge 325 + G for a gap before it.

.. list-table::
   :header-rows: 1

   * - x0
     - gap before beat
     - runs
     - cost against 4 ceil((G - s) / 4), s = first fill - 58
   * - 1000.0
     - 320 to 323
     - 100
     - equal in every run
   * - 1000.0, 1000.5, 2.0, 3.0
     - 8 to 11, 320 to 323, 600 to 603
     - 1,200
     - equal in every run
   * - 3936.0, 3935.0 (right border)
     - the last column's beat 0
     - 120
     - equal in every run
   * - 1.0, 0.0 (left border)
     - 8 to 11, 320 to 323, 600 to 603, and 320 with G up to 14
     - 720
     - lower: equal to 4 ceil((G - s - 4r) / 4), and 0 up to G = s + 4r,
       with r = 2 - floor(x0)

The first fill was 58, 61, 60 and 59 clocks for the spans offered 0, 1, 2
and 3 clocks later, at every x0. Costs at x0 = 1000.0 (result clocks):

.. list-table::
   :header-rows: 1

   * - first fill
     - G = 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 58
     - 4
     - 4
     - 4
     - 4
     - 8
     - 8
   * - 59
     - 0
     - 4
     - 4
     - 4
     - 4
     - 8
   * - 60
     - 0
     - 0
     - 4
     - 4
     - 4
     - 4
   * - 61
     - 0
     - 0
     - 0
     - 4
     - 4
     - 4

The relation of s to the first fill follows from the RTL. The texel stream
does not depend on the slot: span_taken, the two setup clocks, the L1 record
and the registered tex_ready put beat 0 at edge 5, so column c of the span
has its last beat at edge 8 + 4c and is in its bank's queue for the plan
edge at 10 + 4c or the first one after it, 10 + 4c + s. The first sample
rides column 4 (plan edge 26 + s), and a sample column's first result beat
is taken 32 clocks after its plan edge, so the first fill is 58 + s. At step
1.0 every column is needed in the slot in which it can first go, so the
store never holds a whole column ahead, and a gap misses the slot only when
it is longer than s. At the left border the L1 sends one column fewer for
each repeated window column, so it stays r columns ahead and the slack is
s + 4r. At the right border the repeated columns come last and do not
change any earlier slot.

Rate of a small receiver
------------------------

Steps 0.5, SRC_SIZE 1920 x 1080, three spans of 48, 56 and 64 columns at
x0 = 100.25, 500.5 and 900.75 offered back to back, K from 4 to 44 at Q = 1,
2 and 3 (123 runs). The rate is the 672 result beats over the clocks from
the first to the last.

.. list-table::
   :header-rows: 1

   * - Q
     - rate against 4 floor(K / 4) / (39 + Q), K 4 to 40
     - examples
   * - 1
     - 1.000 to 1.014
     - K = 7: 0.101; K = 40: 1.000
   * - 2
     - 0.936 to 1.040
     - K = 4: 0.091 against 0.098; K = 33: 0.808 against 0.780; K = 40:
       0.913 against 0.976
   * - 3
     - 0.959 to 1.065
     -

A returned credit reaches the counter at any clock, but the counter is read
for a reservation only at the plan edge, so each credit's round trip is
rounded up to the four-clock slot, and the slots beyond a multiple of four
shorten some of the waits.

Change
------

The interface notes (Rate) now give 4 ceil((G - s) / 4) with s the phase of
the issue slot and its relation to the first fill, and the border case; the
general rounding rule before it is stated as a bound. Credits and the
integration notes (Result receiver) say "roughly in proportion", with the
spread at each Q. No RTL, constraint or flow changed, and no layout or
sign-off ran. The cases with the gap in a span that follows another span,
and gaps on the span port, were not probed.
