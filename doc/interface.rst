leerfish-edi interface notes
============================

The block has one register port on cfg_clk and three data ports on core_clk.
Software programs the steps, the source size and the edge controls through
the register port. The shader core sends span requests, the texture L1 sends
texel columns, and the block returns filtered samples on the result port,
which the receiver paces with credits. Function and formats of the samples
are given in the plan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     -
     - north
     - data ports and tiles, 833.3 ps
   * - cfg_clk
     - in
     - 1
     -
     - north
     - register port, 4 ns, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - cfg_rst_n
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - north
     - register request
   * - cfg_write
     - in
     - 1
     - cfg_clk
     - north
     - 1 write, 0 read
   * - cfg_addr
     - in
     - 8
     - cfg_clk
     - north
     - byte address
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - north
     - write data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - north
     - register acknowledge
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - north
     - read data, valid while cfg_ack is high
   * - span_valid
     - in
     - 1
     - core_clk
     - north
     - span request valid
   * - span_data
     - in
     - 64
     - core_clk
     - north
     - span request
   * - span_ready
     - out
     - 1
     - core_clk
     - north
     - span request accepted when high with span_valid
   * - tex_valid
     - in
     - 1
     - core_clk
     - north
     - texel beat valid
   * - tex_data
     - in
     - 160
     - core_clk
     - north
     - five RGBA8 texels
   * - tex_ready
     - out
     - 1
     - core_clk
     - north
     - texel beat accepted when high with tex_valid
   * - res_valid
     - out
     - 1
     - core_clk
     - south
     - result beat valid
   * - res_data
     - out
     - 128
     - core_clk
     - south
     - four RGBA8 samples
   * - res_credit
     - in
     - 1
     - core_clk
     - south
     - one pulse returns one result buffer slot
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable
   * - scan_mode
     - in
     - 1
     -
     - north
     - scan mode, bypasses the reset synchronizers
   * - scan_in
     - in
     - 19
     -
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 19
     -
     - south
     - scan chain outputs

The block is signed off and simulated with core_clk at 833.3 ps and cfg_clk
at 4.0 ns. It supports core_clk at any period from 833.3 ps to 1.25 ns with
cfg_clk at 4.0 ns. A longer core_clk period only adds setup slack, hold does
not depend on the period, and the port budgets are in ps. The edge counts of
Resets hold while four core_clk cycles are shorter than two cfg_clk cycles,
which makes a cfg reset alone reach the core end of the register handshake
before the cfg end. Periods above 833.3 ps were neither simulated nor timed.

Span requests
-------------

A span request is taken in a cycle with span_valid and span_ready both high.
span_data must hold steady while span_valid is high and span_ready low.
span_valid may fall before the request is taken, which withdraws it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - x0, unsigned 12.12
   * - 47:24
     - y0, unsigned 12.12
   * - 59:48
     - W - 1, the span's output columns less one (W from 1 to 4096)
   * - 60
     - PLAIN: filter the span with strength 0 at every sample
   * - 63:61
     - reserved, write 0, ignored

A span uses the register bank held by the core when the span is taken.
floor(x0) must be below the source width and floor(y0) below the source
height. The L1 takes a span's column range from X_STEP and SRC_SIZE, so no
span may be sent while a write to either is pending, or across a cfg reset
that changes them. Nothing at the ports tells the L1 which bank a span took,
and a span whose columns the L1 counts from another bank misaligns every
later span until a core reset.

A span taken with PLAIN set is filtered with strength 0 and direction code
0 at every sample, exactly as if EDGE_THRESHOLD were above every magnitude,
whatever the bank holds. PLAIN belongs to the span, so spans of both kinds
may follow each other back to back with no register write, at the same
latency and rate. A span with PLAIN clear is filtered as in release 2.1.
Parts that read ID 0x0ED1_0001 (release 2.1 and earlier) ignore bit 60.

Texel columns
-------------

For each span, in the order in which spans are taken, the L1 sends the source
columns from max(0, X(0) - 2) to min(width - 1, X(W - 1) + 2), each once and
in rising order, where X(i) = floor(x0 + i sx). A column is four beats. Beat n
holds rows b + 5n to b + 5n + 4 of the column, with b = floor(y0) - 2 and row
b + 5n + t in tex_data bits 32t + 31 to 32t (R in the low byte, A in the
high). Rows outside the image may hold any value: the distributor replaces
them. A beat is taken in a cycle with tex_valid and tex_ready both high.
tex_valid may fall before the beat is taken, which withdraws it, and tex_data
may change while tex_ready is low, because the block registers tex_data only
at an edge at which tex_ready is high.

The port carries only columns inside the image. The block repeats the edge
columns itself: at the left border the first column sent serves every window
column below 0, and at the right border the last column sent serves every
window column at or above the width. A span whose columns are all at one
border still gets exactly the columns that the rule above gives (a 1 x 1
image has one column per span).

The L1 sends the columns of one span after the last column of the span before
it and never interleaves two spans. The beats carry no column or span index,
so the block counts them: the L1 must send exactly the beats that this rule
gives. Pauses of any length are allowed between beats and do not change the
results or the latency of a sample (the distributor holds a column until it is
complete before it sends it to the tiles).

Result beats
------------

For each span in the order taken, and each output column i from 0 to W - 1,
the block sends four beats. Beat m holds rows 4m to 4m + 3 of that column,
row 4m + t in res_data bits 32t + 31 to 32t (R in the low byte, A in the
high). res_valid is high for exactly one cycle per beat. The receiver has no
ready and must have a free slot for each credit that it has returned.

Credits
~~~~~~~

After a core reset the block holds no credits. Each core_clk edge at which
res_credit is sampled high returns one slot, so a receiver may hold it high
for several cycles to return several slots. The block sends a beat only
against a credit.
The sequencer reserves the four credits of a sample column before it issues
the sample, or, for a sample that rides a new texel column, before that
column's beat 0 goes to the tiles. A pulse reaches the credit counter three
clocks after the block samples it. A pulse that reaches the counter in the
cycle of a reservation is counted, so the count falls by three in that cycle.
The counter saturates at 255, and a receiver must never have more than 255
slots.

Reservations are made every four clocks at most. A sample column's four beats
are taken by the receiver 32 to 35 clocks after its credits are reserved. Let
Q be the number of core_clk edges from the edge at which the receiver takes a
beat to the edge at which the block samples the pulse that returns its slot
(Q = 1 for a receiver that drives res_credit from a register loaded with the
beat). At full rate a credit is then away for 36 + Q to 39 + Q clocks, and the
receiver needs

    credits for full rate = 39 + Q

slots, so 40 for Q = 1. This is derived from the RTL and was checked in a
simulation of the RTL outside the bench at Q = 1 to 3, where one slot fewer
lowers the rate. With fewer slots the block issues less often, and the rate
falls roughly in proportion to the slots rounded down to a multiple of four
(within 2% at Q = 1 and 7% at Q = 2 or 3, r42), because a sample column
reserves four credits at once and a returned credit counts only from the
next four-clock reservation slot (7 slots give the rate of 4, 0.10 result
beats per clock at Q = 1).

A span that starts on an idle block sends the first four columns of its
preload to the tiles without credits, and its first sample rides the fifth.

Rate
----

Each tile starts one sample every four clocks, so the block returns one result
beat (four samples) per clock while a span runs, and a span of W output
columns needs 4W clocks of issue slots. A span also needs its first five
window columns (the preload, 20 beats) in the idle window bank before its
first sample, and N = X(W - 1) - X(0) more columns while it runs, one for each
shift of the window. At the borders the repeated edge columns count in N and
in the preload, because the distributor sends them to the tiles like any
other column. The column bus and the texel port each carry one beat per
clock.

The bound for any design with these ports is therefore 4W - 4N free beats in
a span against 20 for the next preload: a span change can cost nothing only
when W - N >= 5. Since N <= floor(frac(x0) + (W - 1) s), this holds at every
x phase when

    W >= (5 - s) / (1 - s),

which is 9 columns at step 0.5, 17 at 0.75 and 41 at 0.9. At exactly 1.0,
N = W - 1, and every change costs at least 16 clocks.

The block reaches this bound only where its column store allows. The L1 sends
the next span's columns after all of the current span's, so they enter the
distributor's six column slots only as the current span frees them, and go
to the tiles only in issue slots in which the current span sends no column.
The next span's start command also waits until that span has been taken. For
back-to-back spans with an L1 and a span source that never pause and enough
credits, the block gives:

- no lost clock at a span change when s <= 0.5 and W >= 17, nor when
  W = 16 and the span before has four or more columns. A 16-column span that
  starts on an idle block or after a span of one to three columns can be
  followed by 4 idle clocks, because a span with W - N = 8 that starts with
  an empty store leaves the six column slots no slack,
- never more than 16 clocks between the last result beat of a span and the
  first of the next, or 20 after a span of one column at steps below 1.0, so
  back-to-back spans run at no less than 4W / (W + 4) samples per clock
  (2/3 for a span of one column),
- exactly 16 clocks per change at step 1.0 (the bound above),
- above step 0.5 a cost of up to 16 clocks per change (20 after a span of
  one column) that depends on W, s and the x phases (for example up to 12
  clocks at 0.75 with W = 64, so at least 3,820 samples per 1,000 clocks).

The 20 clocks after a one-column span come from the two span entries. The
sequencer holds one span per window bank, so a third span is taken only when
the first retires. Its take, its two setup clocks and its span start then
come after the one-column span's preload has long been sent, and its own
five preload columns need 20 clocks against the four result clocks of the
one-column span.

These figures are derived from the RTL's sequencer and distributor and were
checked in simulations of the RTL outside the bench, with a receiver of 60
slots at Q = 1 and an L1 and span source that never pause: spans of one
width at a time with W from 1 to 128 and steps from 2^-12 to 1.0, random
mixes of widths 1 to 160 at steps from 2^-12 to 1.0, three-span sequences
with a one-column span in the middle (W 64, 1, 1; 64, 1, 16; 32, 1, 64;
16, 1, 1) at steps from 2^-12 to 0.75, 16-column spans at step 0.5 after
spans of one or more columns, and eight runs of one sampler's frame share as
4,050 spans of 16 columns at random x positions and phases at step 0.5. Gaps
on the texel or span port add at most the clocks that they take, rounded up
to the four-clock issue slot, once the column store is empty. At step 1.0 an
L1 gap of G clocks costs 4 ceil((G - s) / 4) result clocks, where s, from 0
to 3, is the phase of the issue slot against the texel stream (for a span
that starts on an idle block, its first fill less 58 clocks), so a gap of 1
clock costs 0 or 4 (r42). A span with floor(x0) below 2 is the exception.
The block repeats its first column r = 2 - floor(x0) times, so the L1 runs
r columns ahead of the bus, and a gap costs 4 ceil((G - s - 4r) / 4) result
clocks when G is above s + 4r and nothing otherwise.

The first span after a reset, or after the block has run dry, has a first
fill: from the edge at which the span is taken to the edge at which the
receiver takes its first result beat is 58 to 61 clocks with an L1 that sends
a beat in every clock that tex_ready allows (the spread is the phase of the
four-clock issue slot).

One sampler's share of a 3840 x 2160 frame is 1,036,800 samples. At four
samples per clock with free span changes (for example spans of 32 columns at
step 0.5) that is 259,200 clocks plus one first fill, at most 259,261 clocks,
or 216.05 us at 1.2 GHz. Sent as spans of 16 columns at step 0.5 it takes at
most 259,265 clocks, because the first span can be followed by 4 idle
clocks. In four of the eight simulated runs of that case it was, and the
frame took 259,262 to 259,263 clocks.

Latency
-------

Latency is measured for every sample at a tile's pins, to the clock in which
its last channel (A) is at the tile's south pins, from the latest of:

- the clock in which the beat that completes its footprint is at the tile's
  north pins,
- four clocks after the previous sample command at the tile's north pins,
- for a sample held for result credits, the clock in which the first bus
  cycle that the distributor drives after the sample's credits are reserved
  is at the tile's north pins.

The limit is 22 clocks. The second point is the plan's rule for samples that
share a footprint: no design that takes one sample per four clocks per tile
can start such a sample sooner. The third point follows from the result port.
It has no ready, the receiver may withhold credits for any length of time,
and the tiles never stall, so a design with finite storage for results must at
some point hold a sample whose footprint is complete until its credits come.
No bound counted from the completing beat alone can hold for every credit
pattern, and we hold the sample before it starts rather than buffer its
results. The sample command follows the first bus cycle after the reservation
by three clocks, and a sample that rides a new column has that column's four
beats sent in consecutive clocks after the reservation, so the third point
never comes later than the first for such a sample. The reservation lowers
the credit count at the closing edge of a clock R. The first bus cycle that
the distributor drives after it is at the first tile's north pins in clock
R + 2, and at the k-th tile down a column in R + 2 + k, and the sample
command follows it three clocks later.

The clocks between the ports and the tile pins are fixed, as derived from
the RTL and seen in two runs of the top bench with the pins probed (r41):

- a column whose last beat is taken at the texel port in clock T has its
  beat b at tile 0's north pins in clock T + 4 + b when the distributor
  sends it at once, which it can when clock T + 2 ends an issue slot, and up
  to three clocks later otherwise,
- a bus cycle at tile 0's north pins in clock t is at tile k's in clock
  t + k, in both columns,
- channel A of a sample at tile k's south pins in clock c is at the south
  end of its column in clock c + 7 - k, and the result beat that carries the
  sample is on res_data in clock c + 8 - k + m, where m is the beat of the
  sample's row (rows 0 to 7 are tiles 0 to 7 of the west column, rows 8 to
  15 those of the east column, and beat m holds rows 4m to 4m + 3).

Registers
---------

Addresses are byte addresses, and every register is 32 bits. An address that
is not a multiple of 4 is unmapped. Unmapped addresses
read 0 and ignore writes. Bits not listed read 0. EDGE_THRESHOLD and STRETCH_LIMIT keep the
listed bits of a write and drop the rest (0x2000 writes 0), while the steps
saturate as the table says.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - ID
     - RO
     - 31:0
     - 0x0ED1_0002
     - block identifier (0x0ED1_0001 up to release 2.1, which has no PLAIN)
   * - 0x04
     - X_STEP
     - RW
     - 12:0
     - 0x1000
     - x step, 1.12. A write outside 1 to 4096 saturates to the nearer end.
   * - 0x08
     - Y_STEP
     - RW
     - 12:0
     - 0x1000
     - y step, 1.12, saturates as X_STEP
   * - 0x0C
     - SRC_SIZE
     - RW
     - 11:0, 27:16
     - 0x0FFF_0FFF
     - source width - 1 in 11:0, height - 1 in 27:16
   * - 0x10
     - EDGE_THRESHOLD
     - RW
     - 12:0
     - 0x0040
     - magnitude at which strength 1 begins
   * - 0x14
     - STRETCH_LIMIT
     - RW
     - 2:0
     - 4
     - largest stretch applied along an edge
   * - 0x18
     - STATUS
     - RO
     - 0
     - 0
     - PENDING: a write to 0x04 to 0x14 has not yet reached the core's copy

Saturation applies to the value written. The register reads back the
saturated value, and the reference model saturates alike. A write is judged
on all 32 bits of cfg_wdata as an unsigned number, so 0x0001_0000 and
0xFFFF_FFFF saturate to 0x1000.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake. The requester raises cfg_req
with cfg_write, cfg_addr and cfg_wdata, and holds them until it sees cfg_ack
high. The block performs the access once, raises cfg_ack (with cfg_rdata for
a read) and holds it until cfg_req falls, then it lowers cfg_ack. A new
request may start once cfg_ack is low.

cfg_ack rises at the cfg_clk edge after the one at which the block first
samples cfg_req high, and falls at the edge after the one at which it first
samples cfg_req low. This holds whatever the core does, including while
core_rst_n is low.

Writes complete in the cfg_clk registers whatever the core is doing. The cfg
side passes a snapshot of the whole bank to the core through a request and
acknowledge toggle pair, whenever the bank has changed and no transfer is in
flight. PENDING is set by every write to 0x04 to 0x14 (even of an unchanged
value), including writes made while the core is in reset, and cleared when
the core has acknowledged a snapshot taken after that write. It therefore
stays 1 for as long as the core is held in reset after such a write. Software
that needs a span to use new settings reads STATUS until PENDING is 0 before
it sends the span.

While neither reset is low, PENDING reads 0 at most 9 cfg_clk cycles plus
8 core_clk cycles after the cfg_clk edge at which cfg_ack rises for the last
write that set it. The worst case is a snapshot taken at that edge without
the write, so two transfers follow, each with a crossing into core_clk and
one back. That takes 7 cfg_clk plus 6 core_clk cycles when every
synchronizer takes the new level at its first edge, as in simulation, and
each of the four crossings can add one cycle of its clock. A PENDING bit
that stays 1 longer while both resets are high means a lost transfer.

The normal programming sequence is therefore: write the registers, read
STATUS until PENDING is 0, then send the spans that need the new values.
Spans taken before PENDING reads 0 may use the old bank, the new one, or (when
the writes straddle two snapshots) a mix of the two.

Resets
------

core_rst_n and cfg_rst_n are asynchronous inputs, active low. Each is
synchronized for assertion and release in its own domain, and again in the
other domain, where it resets that domain's end of the register handshake.
Every flop has a synchronous reset, so both clocks must run while either reset
is low.

Either reset must be held low for at least 52 core_clk cycles and at least
12 cfg_clk cycles. The two ends of the register handshake must be in reset
together, with every toggle in flight cleared, before either is released. The
cfg_clk end takes up to three cfg_clk cycles to see a reset and as many to see
its release, so four cfg_clk cycles is the least that works, and the core
needs 11 core_clk cycles to put the last tile of a column in reset. We
specify 12 cfg_clk cycles (48 ns) and 52 core_clk cycles (43.3 ns), each
well above the least that works, for margin.

Assertion
~~~~~~~~~

Let edge A be the first rising core_clk edge at which core_rst_n is sampled
low. The top logic is in reset from edge A + 2, and span_ready, tex_ready and
res_valid are low after that edge. A span or texel transfer at edge A, A + 1
or A + 2 (valid and ready both high) may be seen as taken by the source and is
then discarded. Because the span source and the L1 share core_rst_n (below),
they drop the same work. A result beat at those edges carries a valid result,
which the receiver drops with the rest of its state. The credit count is
cleared at edge A + 2, with any pulses still on their way to it. The tiles enter reset one clock apart, tile 0 of each column
at edge A + 3 and tile 7 at edge A + 10.

For cfg_rst_n the same holds in the cfg_clk domain: the register logic is in
reset from the second cfg_clk edge after the one that first samples it low,
and cfg_ack is low after that edge.

Release of core_rst_n
~~~~~~~~~~~~~~~~~~~~~

Edge 0 is the first rising core_clk edge at which core_rst_n is sampled high.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - core_rst_n sampled high by the first synchronizer flop
   * - 1
     - synchronized core reset released. The top logic, including the
       res_credit input stage and the credit counter, runs from edge 2.
   * - 2
     - first edge at which a res_credit pulse counts. One sampled at edge 1
       or earlier is lost.
   * - k + 2
     - tile k of each column leaves reset (tile 7 at edge 9)
   * - L
     - the bank transferred after the reset lands in the core
   * - the later of 12 and L + 2
     - span_ready rises (it is registered, so the first span can be taken at
       the next edge). tex_ready rises once a span has been taken.

PLAIN is taken with the request that carries it and holds no state of its
own, so the first span taken after either reset is filtered as its own bit
60 says, and a span discarded by a core reset leaves nothing behind.

The bank transfer needs the release to reach the cfg_clk domain and a request
toggle to cross back, so L is at most 4 cfg_clk cycles plus 4 core_clk cycles
after edge 0 (counted from the later release when both resets were low).

A receiver that releases its own reset without regard to core_clk cannot know
which edge is edge 0, because the first synchronizer flop can resolve a
release near an edge either way. Such a receiver must count edges from its own
release and send its first credit no earlier than its own edge 3.

Release of cfg_rst_n
~~~~~~~~~~~~~~~~~~~~

The register logic runs from the second cfg_clk edge after the first one
that samples cfg_rst_n high, so a cfg_req held through the reset is
acknowledged at the third. After a cfg reset alone the default bank is sent
at once, and it lands in the core at a core_clk edge L that is at most
4 cfg_clk cycles plus 4 core_clk cycles after the release. span_ready rises
at L + 2, or later while the sequencer still holds two spans.

Each reset alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what is cleared
     - bank in the core afterwards
   * - core_rst_n alone
     - sequencer, distributor, collector, credit counter, all tiles, the core
       end of the register handshake, and (through its copy in the cfg_clk
       domain) the cfg end. Registers keep their values, and the register
       port keeps working. A snapshot in flight is dropped and PENDING stays
       set for its writes.
     - the current bank, sent once after the release
   * - cfg_rst_n alone
     - registers to their reset values, PENDING to 0, the cfg end of the
       handshake, and (through its copy in the core_clk domain) the core end.
       Spans already taken keep the bank that they took. PENDING reads 0
       while the default bank is on its way, and span_ready waits for it.
     - the default bank, sent once after the release and before the next
       span is taken
   * - both
     - everything above
     - the default bank, after the later release

The two resets may be released in either order. The bank transfer starts once
both ends of the handshake are out of reset, so after the later release, and
the snapshot is taken at the first cfg_clk edge after that. A write made
while the core is in reset is therefore in the bank that the core gets.

Let edge B be the first core_clk edge at which cfg_rst_n is sampled low. A
cfg reset alone clears the core's bank valid state at edge B + 2, and
span_ready and tex_ready are low from edge B + 4 until the default bank has
landed. A span taken up to edge B + 4 uses the bank that the core held before
the reset. Spans already taken keep issuing from the columns held by the
distributor, and continue once tex_ready rises again. cfg_ack is low during a
cfg reset, and a cfg_req that is still high after the release is taken as a
new request.

Sources that share core_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The L1, the span source and the result receiver are reset by core_rst_n with
the block. After a core reset each of them discards all earlier work: the
span source starts again with new spans, the L1 restarts with beat 0 of the
first column of the first span taken after the reset, and the receiver frees
every slot and returns one credit per slot, the first at edge 2 or later.
Results of spans taken before the reset are lost. The beats carry no index,
so the block cannot detect an L1 that goes on with an old column.

Port behaviour
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - during core reset
     - after core reset
     - during cfg reset
     - after cfg reset
   * - span_ready
     - low
     - low until the later of edge 12 and L + 2
     - low
     - low until the default bank has landed
   * - tex_ready
     - low
     - low until a span has been taken, then high while the column store has
       room for a taken span's columns
     - low
     - low until the default bank has landed
   * - res_valid
     - low
     - low until the first new result
     - results of taken spans continue
     - results continue
   * - res_credit
     - ignored
     - counted from edge 2
     - counted
     - counted
   * - cfg_ack, cfg_rdata
     - port works
     - port works
     - cfg_ack low
     - first request after the release is served normally

res_data carries no meaning while res_valid is low. scan_out is 0 in
functional mode.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write while a snapshot is in transit to the core
     - the write completes and sets PENDING. The snapshot in transit is not
       changed, and the write goes in the next snapshot.
   * - register write in the cfg_clk cycle in which a snapshot is taken
     - the write is not in that snapshot, and PENDING stays set until the
       next one lands
   * - writes to two registers that straddle a snapshot
     - a span taken between the two landings uses the first write and not
       the second. PENDING reads 1 until both have landed.
   * - span taken at the core_clk edge at which a bank lands
     - the span uses the new bank. A span taken at an earlier edge uses the
       old one. (A span uses the bank as it stands after the edge at which it
       is taken.)
   * - res_credit pulse reaching the counter in the cycle of a reservation
     - both count: the count falls by three
   * - res_credit pulse with the count at 255
     - lost. A receiver with at most 255 slots cannot cause it.
   * - read and write of one register
     - the port serves one request at a time, so the order is the request
       order. A read after a write returns the saturated value written.
   * - write to ID, STATUS or an unmapped address
     - ignored, acknowledged normally, PENDING unchanged
   * - read of STATUS at the cfg_clk edge at which PENDING clears
     - returns 1, the value before the clear
   * - two spans and their texel columns
     - texel columns follow the order in which the spans were taken. The L1
       may send the next span's columns straight after the last column of
       the span before it, once that span has been taken.
   * - texel beat offered before its span is taken
     - not taken: tex_ready is low while no taken span still needs columns
   * - transfer in the assertion window of core_rst_n
     - may be seen as taken, and is discarded

Tile ports
----------

Every tile is the same macro (edi_tile, TAPS_PER_CLOCK 12, never
overridden). Each north pin has a partner south pin on the same M5 track.
core_clk, scan_en and scan_mode enter on the short edge that faces the centre
channel, on M4.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - core_clk
     - in
     - 1
     - inner
     - clock
   * - scan_en
     - in
     - 1
     - inner
     - scan shift enable, also the test enable of the clock gates
   * - scan_mode
     - in
     - 1
     - inner
     - scan mode, takes the tile reset from rst_in_n
   * - scan_in
     - in
     - 8
     - north
     - scan chain inputs (unread in the RTL)
   * - scan_out
     - out
     - 8
     - south
     - scan chain outputs (0 in the RTL)
   * - rst_in_n
     - in
     - 1
     - north
     - reset chain input
   * - rst_out_n
     - out
     - 1
     - south
     - rst_in_n registered once
   * - col_in_beat_valid
     - in
     - 1
     - north
     - column bus, as in the plan
   * - col_in_beat_index
     - in
     - 2
     - north
     -
   * - col_in_beat_bank
     - in
     - 1
     - north
     -
   * - col_in_beat_data
     - in
     - 160
     - north
     -
   * - col_in_cmd_valid
     - in
     - 1
     - north
     -
   * - col_in_cmd_kind
     - in
     - 1
     - north
     -
   * - col_in_cmd_bank
     - in
     - 1
     - north
     -
   * - col_in_cmd_data
     - in
     - 46
     - north
     -
   * - col_out_*
     - out
     - as col_in_*
     - south
     - col_in_* registered once
   * - res_in_data
     - in
     - 64
     - north
     - result chain from the tile above (0 into tile 0)
   * - res_out_valid
     - out
     - 1
     - south
     - the tile's own channel is in res_out_data[7:0]
   * - res_out_channel
     - out
     - 2
     - south
     - channel of that byte, 0 R to 3 A
   * - res_out_data
     - out
     - 64
     - south
     - {res_in_data[55:0], own channel byte}, registered

The tile registers rst_in_n into rst_q every clock and drives rst_out_n from
rst_q. Its own logic is in reset while rst_q is low, or while rst_in_n is low
in scan mode. col_out_* is col_in_* delayed by one clock, except the row
position of a span start command (cmd_kind 1), for which col_out_cmd_data[16:0]
is col_in_cmd_data[16:0] + col_in_cmd_data[29:17]. res_in_data[63:56] is
not read: the oldest byte leaves the chain in each tile.

A sample command at the north pins in clock 0 puts channel R at the south
pins in clock 16, G in 17, B in 18 and A in 19. res_out_valid is high in
exactly those four clocks for each sample, and res_out_channel counts 0 to 3
with them.

Tile port timing
~~~~~~~~~~~~~~~~

Every tile data port is registered at the boundary, and every north to south
path between tiles is one flop-to-flop hop across abutting pin rows. The
budgets are in the plan.
