leerfish-edi plan
=================

leerfish-edi is the edge-directed interpolation sampler of one shader core's
texture unit. It takes spans of output samples and columns of source texels,
and returns filtered RGBA8 samples at four samples per clock. The block is
hardened on ASAP7 at 1.2 GHz (core_clk, 833.3 ps) at SS, 0.63 V, 100 C, as
sixteen copies of one hardened filter tile (edi_tile) under a top level
(edi_top) that holds the ports and the control. It contains no SRAM.
Releases 1.0 to 1.2 ran at 1.08 GHz (925.9 ps). Release 2.0 is the faster
speed grade of the same function, with the outline, pins, port budgets,
clock tree targets, latency and throughput of 1.x (see Speed grade 2.0).

The ports, registers and formats are given in the interface notes. This
document gives the function, the pipeline, the floorplan and the clocking.

Data flow
---------

Data moves north to south only.

- The span, texel and register ports enter on the north edge. The north strip
  holds the register file, the span sequencer and the distributor.
- The distributor drives one column bus into the north edge of each tile
  column. Each column holds eight tiles. A tile registers the bus and passes
  it out of its south edge into the next tile.
- Every tile computes one output row. The west column computes rows 0 to 7
  (north to south) and the east column rows 8 to 15. All sixteen tiles work on
  the same output column, each one clock behind the tile above it.
- Each column carries a 64-bit result chain south. A tile shifts the chain up
  by one byte and puts its own channel result in the low byte. Below the last
  tile the chain holds eight aligned bytes per clock, row 7 (or 15) in byte 0
  and row 0 (or 8) in byte 7.
- The south strip holds the collector. It takes both chains, turns four
  channel words into RGBA samples and sends 128-bit beats of four samples out
  of the result port on the south edge.

Each tile takes one sample every four clocks (12 taps per clock, one channel
per clock), so the block produces 16 x 12 / 48 = 4 samples per clock. One
sampler's share of a 3840 x 2160 frame is 1,036,800 samples, or 259,200 clocks
at that rate plus the first fill. The tiles never stall. Flow control is done
at issue: the sequencer issues a sample only when the texel columns that it
needs are in the tiles or on the bus with it, and four result credits are
reserved for its sample column.

Sampling
--------

Positions are unsigned 12.12 fixed point in source texels, with texel centres
on integers. A span covers 16 output rows and W output columns. Sample (i, j)
of a span lies at

- x(i) = x0 + i * sx, for i = 0 to W - 1, computed in 13.12 without
  wrap-around,
- y(j) = y0 + j * sy, for j = 0 to 15.

Both steps lie between 2^-12 and 1.0 (1 to 4096 in 1.12). Let X = floor(x),
fx = frac(x) (12 bits), and Y, fy likewise. The sample reads a 5 x 5 window of
texels with rows Y - 2 to Y + 2 and columns X - 2 to X + 2. A texel outside
the source image takes the value of the nearest texel on the image's edge
(rows and columns are clamped to 0 to height - 1 and 0 to width - 1). The
span must start inside the image: floor(x0) < width and floor(y0) < height.

Window positions are written L[r][c] and T[r][c], with r and c from 0 to 4 and
the texel (X, Y) at r = c = 2.

Luma
~~~~

L = (R + 2G + B) >> 2, an 8-bit value. Every other step is exact integer
arithmetic, so the RTL is bit-exact to the reference model.

Gradient, direction and strength
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gradient is the Prewitt operator of "DSP en Tiempo Real, Proyecto Final"
(Universidad Tecnologica Nacional, Facultad Regional Buenos Aires), section
"Filtro de Deteccion de Bordes", widened to the 5 x 5 window with the same
uniform row and column weights:

- gx = sum over r of (L[r][3] + L[r][4] - L[r][0] - L[r][1])
- gy = sum over c of (L[3][c] + L[4][c] - L[0][c] - L[1][c])
- ax = abs(gx), ay = abs(gy), magnitude m = ax + ay, as in the reference.

With the edge threshold T (register), the strength is 0 when m < T, and
otherwise min(7, 1 + ((m - T) >> 6)).

The direction is that of the edge, at right angles to the gradient. With
tan(22.5 deg) taken as 53/128, the first rule that holds gives the code:

.. list-table::
   :header-rows: 1

   * - rule
     - code
     - edge
   * - strength is 0
     - 0
     - horizontal
   * - 128 ay <= 53 ax
     - 1
     - vertical
   * - 128 ax <= 53 ay
     - 0
     - horizontal
   * - gx and gy of opposite signs
     - 2
     - along (1, 1)
   * - otherwise
     - 3
     - along (1, -1)

The x axis points east (rising column) and the y axis south (rising row).

Taps and distances
~~~~~~~~~~~~~~~~~~

The kernel has twelve taps: the 4 x 4 footprint of columns X - 1 to X + 2 and
rows Y - 1 to Y + 2, less its corners. Tap k sits at offset (dx, dy) from
(X, Y):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - dx
     - 0
     - 1
     - -1
     - 0
     - 1
     - 2
     - -1
     - 0
     - 1
     - 2
     - 0
     - 1
   * - dy
     - -1
     - -1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2

The tap texel is T[dy + 2][dx + 2]. Its offset from the sample, in 1/4096
texel, is ox = 4096 dx - fx and oy = 4096 dy - fy (signed, -8191 to 8192).
The offsets along the edge (a) and across it (c) are:

.. list-table::
   :header-rows: 1

   * - direction
     - a
     - c
   * - 0
     - abs(ox)
     - abs(oy)
   * - 1
     - abs(oy)
     - abs(ox)
   * - 2
     - (abs(ox + oy) * 181) >> 8
     - (abs(ox - oy) * 181) >> 8
   * - 3
     - (abs(ox - oy) * 181) >> 8
     - (abs(ox + oy) * 181) >> 8

181/256 stands for the square root of one half. With the stretch limit S
(register, 0 to 7) and s = min(strength, S), the stretched offset along the
edge is a' = (a * (16 - 2s)) >> 4, so a strong edge pulls texels along it
closer to the sample. The distance is the octagonal estimate

- d = max(a', c) + (min(a', c) >> 1)

and the table index is min(63, d >> 7), in steps of 1/32 texel.

Weight table
~~~~~~~~~~~~

The weights are signed 10-bit values from a fixed 64-entry table, entry n
being round(480 w((n + 0.5) / 32)) for the Catmull-Rom kernel w(t) =
1.5 t^3 - 2.5 t^2 + 1 below 1 and -0.5 t^3 + 2.5 t^2 - 4 t + 2 from 1 to 2.
The RTL and the model both hold the values below, which the verification
needs and nothing recomputes.

.. code-block:: text

    n  0- 7:  480  477  473  467  458  448  437  423
    n  8-15:  409  393  376  358  340  320  301  280
    n 16-23:  260  239  218  197  177  157  137  118
    n 24-31:  100   82   66   51   37   24   13    4
    n 32-39:   -4  -10  -16  -21  -25  -28  -31  -33
    n 40-47:  -34  -35  -36  -35  -35  -34  -33  -31
    n 48-55:  -29  -27  -25  -22  -20  -17  -15  -12
    n 56-63:  -10   -8   -6   -4   -3   -1   -1    0

Filter and normalization
~~~~~~~~~~~~~~~~~~~~~~~~

For each channel (R, G, B, A in that order, one per clock):

- acc = sum over k of w(k) * channel(k), a signed 21-bit value;
- the weight sum is s = sum over k of w(k), taken as 1 when it is below 1;
- n is the position of the leading one of s (0 to 12), and i is the six bits
  below it: i = ((s << (12 - n)) >> 6) & 63;
- the reciprocal is R(i) = round(2^17 / (64.5 + i)), 12 bits, from the table
  below;
- result = (acc * R(i) + 2^(n + 10)) >> (n + 11), an arithmetic shift, which
  rounds half up;
- the channel is the result clamped to 0 to 255.

.. code-block:: text

    i  0- 7: 2032 2001 1971 1942 1913 1886 1859 1833
    i  8-15: 1808 1783 1759 1736 1713 1691 1670 1649
    i 16-23: 1628 1608 1589 1570 1551 1533 1515 1498
    i 24-31: 1481 1464 1448 1432 1417 1402 1387 1372
    i 32-39: 1358 1344 1331 1317 1304 1291 1279 1266
    i 40-47: 1254 1242 1231 1219 1208 1197 1186 1176
    i 48-55: 1165 1155 1145 1135 1125 1116 1106 1097
    i 56-63: 1088 1079 1070 1061 1053 1044 1036 1028

Note that a flat image does not always come back exactly. The six-bit index
of the reciprocal table leaves up to 0.8% of error in the normalization, so a
channel above 64 can return up to 2 LSB off its flat value (the model checks
this bound). Channels of 64 and below always return exactly.

Column bus
----------

The distributor drives the same bus into both tile columns. Each tile
registers every field and passes it south unchanged, except the row position
of a span start command, to which it adds the y step. A bus cycle carries at
most one beat and at most one command.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - beat_valid
     - 1
     - a texel beat is on the bus
   * - beat_index
     - 2
     - beat 0 to 3 of the column; beat n holds column rows 5n to 5n + 4
   * - beat_bank
     - 1
     - window bank that the beat is written to
   * - beat_data
     - 160
     - five RGBA8 texels, row 5n + t in bits 32t + 31 to 32t (R low, A high)
   * - cmd_valid
     - 1
     - a command is on the bus
   * - cmd_kind
     - 1
     - 0 sample, 1 span start
   * - cmd_bank
     - 1
     - window bank of the command
   * - cmd_data
     - 46
     - sample: fx in 11:0. Span start: row position in 16:0 (5.12), y step
       in 29:17 (1.12), edge threshold in 42:30, stretch limit in 45:43

A column holds 20 source rows from the span's base row, floor(y0) - 2. Rows
outside the image are replaced by the distributor with the nearest edge row of
the same column, so the tiles never clamp. The row position of a span start
command is y(j) - floor(y0) for the tile of row j: the distributor sends
frac(y0) into the west column and frac(y0) + 8 sy into the east column. A tile
takes floor of it as the column row of its window row 0, and its fraction as
fy.

Window banks
~~~~~~~~~~~~

Each tile has two window banks of 5 x 5 texels with their luma, and each bank
holds its own span state (row offset, fy, y step, threshold, stretch limit)
from its last span start command. A beat writes the tile's rows of the column
into the bank's column buffer. Beat 3 completes the column: the bank's window
shifts one column west and the completed column enters at c = 4. A sample
command reads the bank that it names.

Bus rules
~~~~~~~~~

The distributor keeps these rules, and the tile relies on them:

1. The beats of a column go in order 0 to 3 on one bank, with no beat of
   another column of that bank between them. A column that a sample rides
   goes in four consecutive clocks.
2. Sample commands are at least four clocks apart.
3. A sample that needs a column that has not been sent rides beat 3 of that
   column. Otherwise the sample goes alone, or rides a beat of another
   column.
4. A span start command goes before the first beat of the span on its bank
   and after the last sample of the span before it on that bank.
5. The next span's first five columns (its preload) go to the other bank in
   cycles that the current span does not use. The first sample of the next
   span is its first command on that bank.

Because the window shifts only at beat 3, and a sample copies its window two
clocks after its command, beats 0 to 2 of a column may go before the last
sample that needs the column being replaced.

Tile pipeline
-------------

Clock 0 is the cycle in which a command is at the tile's north pins. A row's
work is registered at the end of its clock.

.. list-table::
   :header-rows: 1

   * - clock
     - work
   * - 0
     - command and beat at the north pins, input register
   * - 1
     - row select, column buffer and window write, luma of the new texels
   * - 2
     - sample start: copies of the 5 x 5 luma and the twelve tap texels, fx
       and the bank's span state
   * - 3 to 4
     - gx and gy, abs, magnitude; tap offsets for all four directions
   * - 5
     - direction and strength
   * - 6
     - offsets of the chosen direction, stretch along the edge
   * - 7
     - distances and table indexes
   * - 8
     - weight table, twelve signed 10-bit weights
   * - 9
     - channel R's twelve products, summed in pairs; weight sum
   * - 10
     - accumulator of the six pair sums; reciprocal table
   * - 11 to 12
     - multiply by the reciprocal, split at its bit 6
   * - 13
     - shift by the weight sum's leading one
   * - 14
     - round half up
   * - 15
     - clamp, result chain register
   * - 16
     - channel R at the south pins
   * - 19
     - channel A at the south pins

Channels G, B and A follow R through clocks 9 to 15 one clock apart. Every
value that a sample reads after clock 2 travels with it or is held for it
until its last use, so a sample started four clocks later never changes it.

Latency is measured for every sample at the tile's pins, from the later of
the beat that completes its footprint and the clock at which the tile can
first take it (four clocks after the previous sample's command), to its last
channel at the south pins. The limit is 22 clocks. The pipeline holds 19
clocks from command to last channel, and a command is at most three clocks
after the beat that completes its footprint (bus rule 3), so the limit holds
with no spare clock.

A sample that the sequencer holds for result credits is measured from the
later of these and the clock at which the first bus cycle after its
reservation reaches the tile. The result port has no ready and the receiver
may hold its credits for any time, so no design with finite result storage can
bound the latency from the completing beat alone. The interface notes give the
exact rule.

Sizing parameter
~~~~~~~~~~~~~~~~

TAPS_PER_CLOCK in edi_tile is 12, a parameter default that no instance
overrides. Throughput is 16 x TAPS_PER_CLOCK / 48 samples per clock. Of the
accepted range 6 to 12, only 6 and 12 divide the 48 tap-channels of a sample,
and 6 would need a pipeline re-cut to keep the latency limit.

Levels and units
----------------

The block has two levels, the tile macro and the top that instantiates it
sixteen times. The cell figures are our estimates before synthesis, with scan
flops, and the first synthesis count replaces them.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
     - cells (estimate)
   * - edi_tile
     - edi_tile_chain
     - column bus and result chain registers, row position adder, reset chain
     - 700
   * - edi_tile
     - edi_tile_capture, edi_tile_bank
     - row select, two window banks with column buffers, luma and span state,
       sample copies
     - 7,500
   * - edi_tile
     - edi_gradient
     - Prewitt sums, magnitude, direction and strength
     - 3,000
   * - edi_tile
     - edi_weights
     - tap offsets for four directions, stretch, distances, weight and
       reciprocal tables
     - 8,500
   * - edi_tile
     - edi_filter
     - twelve 10 x 8 multipliers, adder tree, reciprocal multiply, round and
       clamp
     - 8,300
   * - edi_tile
     - total
     -
     - 28,000, plus about 9% of area for the per-sample copies
   * - edi_top
     - edi_cfg, edi_cfg_cdc
     - register port, bank snapshot and its handshake
     - 600
   * - edi_top
     - edi_span_seq
     - span entries for two banks, last-position multiply, credit counter,
       issue plan
     - 2,000
   * - edi_top
     - edi_distributor, edi_column_buffer
     - texel port, edge row replacement, six column slots of four beats
       (3,840 flops), column queues per bank, bus registers
     - 8,500
   * - edi_top
     - edi_collector
     - three channel stages, hold for beats 1 to 3, result register
     - 1,200
   * - edi_top
     - edi_credit_return, reset synchronizers
     - credit pipeline from the south strip, four synchronizers
     - 50
   * - edi_top
     - total own cells
     -
     - about 12,500

The top figures are counted from the registers in the RTL with an allowance
for their logic, so they are estimates too. The column store that the second
review's span-change case called for (see the design review) holds six
columns of 640 bits and is about two thirds of the top, which puts the top
slightly above the 12,000 cells that the requirements give for it.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis at SS with LVT and RVT cells (run r01 in the run records)
gave these counts, before scan flops and layout:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area
     - estimate
   * - edi_tile
     - 18,778
     - 4,277
     - 26
     - 2,736 um2
     - 28,000
   * - edi_top, own cells
     - 12,542
     - 6,290
     - 44
     - 2,505 um2
     - 12,000

The tile is a third below its estimate, and the top a little above it. We
keep TAPS_PER_CLOCK at 12. A smaller count gives no reason to re-cut the
pipeline, and 12 is the largest accepted value and the only one that meets
both the rate and the latency. Nothing was added to or taken from the
function to move the count. The outline below is set from these counts.

Wrappers edi_clock_gate (kit clock gate with its test enable), edi_sync
(two-flop synchronizer) and edi_reset_sync (synchronizer with a scan_mode
bypass) are used at both levels. One module per file.

Clocks, resets and modes
------------------------

- core_clk runs at 833.3 ps and cfg_clk at 4.0 ns, asynchronous to each
  other. Setup uncertainty is 28 ps and hold uncertainty 8 ps, with 5% OCV
  on cells and nets. Hold is also checked at FF.
- The modes are func (scan_en 0, scan_mode 0) and shift (scan_en 1,
  scan_mode 1, both clocks at 5 ns). The sign-off limits use these names.
- The only crossings are the register bank snapshot with its request and
  acknowledge toggles (each through edi_sync, the snapshot held stable until
  the acknowledge returns) and the reset copies. The core copy of the bank is
  read only when a span is taken.
- Flops have synchronous resets only, because no ASAP7 scan flop has an
  asynchronous reset. Both reset inputs are synchronized for assertion and
  release in each domain by edi_reset_sync, so a reset acts two edges after
  the port and the clocks must run for its minimum length.
- The core reset reaches the tiles through the rst_in_n to rst_out_n chain,
  one register per tile, so a column leaves reset from north to south over
  eight clocks.
- The interface notes give the minimum lengths, the release order, the
  first edge at which a credit counts and what each port does around a
  reset.

Floorplan
---------

The tile outline comes from the cell estimate:

- 28,000 cells at about 0.14 um2 each with scan flops is 3,920 um2,
- the per-sample copies add about 9%, giving 4,270 um2,
- at 58% starting utilization the tile needs 7,370 um2,
- at about 4:1 that is about 172 x 43 um, long edges north and south.

The outline is fixed from the first synthesis count, not from this estimate.
From 2,736 um2 of cells, plus 0.073 um2 for each of the 4,277 flops when it
becomes a scan flop, the tile holds about 3,048 um2 of cells. At 58% that
needs about 5,255 um2 of core. At about 4:1 the tile is 143.424 x 36.72 um
(17 groups of 2.16 um of rows, and a whole number of M5 tracks), with
142.992 x 36.72 um (5,251 um2) of core.

The die follows from two columns of eight tiles. The plan's estimate was
354 x 390 um (2 x 172 um + a 10 um centre channel, and 8 x 43 um + seven 4 um
channels + a 10 um north strip + an 8 um south strip). From the synthesized
tile it is 298.998 x 356.4 um (106,562.9 um2):

- width: two tiles with their halos and a 9.96 um centre channel, on the
  placement grid,
- height: eight tiles at a 41.04 um pitch (4.32 um channels), a 19.44 um
  north strip and an 8.64 um south strip.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - die
     - 298.998 x 356.4 um (estimate before synthesis 354 x 390 um)
   * - tile columns
     - west column rows 0 to 7, east column rows 8 to 15, tile 0 of each at
       the north. The west column is mirrored (MY) so both clock edges face
       the centre channel.
   * - centre channel
     - 9.96 um, clock trunk and tap cells
   * - channels in a column
     - 4.32 um, routing only, where the abutting pin rows meet
   * - north strip
     - 19.44 um: register file, sequencer, distributor, facing the north pins
       (see below)
   * - south strip
     - 8.64 um: collector, facing the result pins
   * - taps
     - placed by the floorplan script in channel and margin rows, which are
       too short for the stock tap placement
   * - layers
     - tiles route to M6. The top routes to M7 and crosses the tiles on M7
       (credit return, scan). M8 and M9 carry power only.

The north strip was sized before the distributor's column store was
designed. The store's 3,840 flops and the rest of the north strip's logic
came to 6,290 flops at the first synthesis, so the strip is 19.44 um high
(44% of its rows are filled after placement, run r03), and the south strip
8.64 um.

Pins
~~~~

A tile has 286 pins on its north edge and 289 on its south edge (the result
chain's valid and channel have no north partner). They are on M5, whose
pitch is 48 nm, and every north pin is on the same track as its south partner.
At one pin per four tracks the busiest edge uses about 56 um of the 143 um.
core_clk, scan_en and scan_mode are on M4 on the short edge that faces the
centre channel.

The top has about 330 pins on the north edge (clocks, resets, register, span,
texel, scan_in, scan_en, scan_mode) and 149 on the south edge (result port and
scan_out). core_clk enters at the middle of the north edge, at the centre
channel.

Port budgets
~~~~~~~~~~~~

The sign-off limits give the outside delay of each top port, measured from
the mean clock arrival at the port registers. Every port that a budget binds
is registered at the boundary, and the rest of the period is left inside,
less the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - outside
     - inside
   * - texel (tex_valid, tex_data in, tex_ready out)
     - core_clk
     - 370 ps
     - 435 ps
   * - span (span_valid, span_data in, span_ready out)
     - core_clk
     - 415 ps
     - 390 ps
   * - result (res_valid, res_data out, res_credit in)
     - core_clk
     - 465 ps
     - 340 ps
   * - register (cfg\_ ports)
     - cfg_clk
     - 1.6 ns
     - 2.37 ns
   * - every port in shift mode
     - 5 ns
     - 2.0 ns (40%)
     - 2.97 ns

Ports are driven by BUFx2_ASAP7_75t_R and loaded with 4 fF. The inside share
holds one flop and the wire to the pin, so it has a large margin, and the
texel pins face the distributor's registers across the north strip.

The tile's budgets come from the hop between tiles. Every data path across a
tile boundary is one flop in the upper tile, its south pin, the abutting north
pin and one flop in the lower tile, so both tiles share one period:

- the two inside shares plus the clock skew between the two flops must fit in
  833.3 - 28 = 805.3 ps,
- the skew between the flops is at most 25 ps between tile clock pins plus
  36 ps between two port registers, each of which arrives within 18 ps of its
  tile's mean port-register arrival, taken as 62 ps. Each tile's own timing
  already sees its port registers against that mean, so only the 25 ps
  between tile pins is unseen, and the other 37 ps are margin that we keep,
- that leaves 743 ps, split equally: 371 ps inside each tile, so an outside
  delay of 434 ps on every north and south data pin (371 + 434 + 28 =
  833 ps),
- for hold, every tile input except scan_in is driven by a register, of the
  tile to the north or of the top, so it takes a minimum outside delay of
  10 ps (below), except scan_in and rst_in_n, and the outputs take none. Hold across the hop is judged
  again at the top, where the tiles are timed by their Liberty models and
  flat.

The 10 ps minimum comes from the driving register:

- the shortest clock-to-output of a tile at FF is 59.9 ps, from a port
  register's clock pin through SDFHx1, the inverter behind its QN and the
  output buffer to res_out_data[59], with the 5% early derate (release 1.0
  routed tile, run r11),
- the driving register may stand 25 ps early on the tile clock pins and
  18 ps early in its tile's port-register window, against the receiving
  tile's mean,
- 5% OCV on the driving tile's own clock path (128.7 ps at FF) takes 6.4 ps
  more,
- that leaves 10.5 ps, taken as 10 ps. The 8 ps hold uncertainty stays in
  the SDC on top of it.

The first tile of each column is driven by the top's bus, chain and reset
registers, whose delay to the tile pins is not covered by this sum. Our flat
hop check times every data input of every tile at FF and fails if any sees
less than 10 ps outside (43.4 ps at the least in run r14). scan_in of the
first tiles comes straight from the scan_in ports and keeps a minimum of 0.
So does rst_in_n: scan mode takes the first tiles' reset from the core_rst_n
port, and hold repair reads the functional SDC alone, so a functional
minimum of 10 ps left the shift-mode hold at FF 3.0 ps short in run r14. The
same minimums hold in shift mode.

The 18 ps window of the port registers is a budget of the tile's clock tree
and is checked by our skew script on the routed tile.

Clock tree
~~~~~~~~~~

core_clk enters at the middle of the north edge. A trunk of placed buffers
runs down the centre channel and drives the tile pairs, whose clock pins face
each other across it. The tree is balanced from the die centre, and cfg_clk
has a small tree of its own in the north strip.

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - plan
   * - tile clock pin to any tile flop
     - 350 ps
     - 280 ps
   * - skew inside a tile
     - 80 ps
     - 70 ps
   * - skew between tile clock pins, every corner
     - none
     - 25 ps
   * - block root to tile clock pin
     - none
     - 200 ps
   * - block root to any flop
     - 595 ps
     - 480 ps
   * - skew over the block
     - 100 ps
     - 95 ps

Every tile has the same internal spread, so the block's skew is the tile's
70 ps plus the 25 ps between tile pins. That is why the tile plans 70 ps
rather than its own limit of 80. The top's registers are balanced to arrive
inside the window of the tile flops, so they add nothing to the 95 ps.

The tile's tree is built for power as well as skew. It has 4,277 sinks, of
which about four fifths sit behind the 26 clock gates of the RTL. Each
gated net gets a tree of its own under its gate, balanced against the free
branches.

.. list-table::
   :header-rows: 1

   * - tree level
     - tile
     - top registers
   * - leaves
     - BUFx4, at most 16 sinks
     - sized by the builder from BUFx4, BUFx8 and BUFx12
   * - levels above the leaves and root
     - BUFx8 and BUFx12, root BUFx12
     - BUFx8 and BUFx12, root BUFx12, behind the port delay buffers
   * - skew aim of the builder
     - 30 ps
     - 10 ps
   * - layers
     - M4 to M6, estimated on M5
     - M4 to M7, estimated on M5

A BUFx4 leaf draws about 0.55 uW on the tile workload, an x8 or x12 leaf
1.3 to 2.1 uW. The skew between leaves is kept near release 1.0's, because
every shift from one flop to the next across two leaves pays it in hold. The
top keeps the builder's sizes: with BUFx4 leaves its registers spread over
14 ps at SS, wider than the tile flop window less its margins, and missed
that window at FF by 1.6 ps in run r14's first build.

Hold is repaired with the kit's hold cells HB1xp67 to HB4xp67, which are
freed only for the hold repair itself, because taken as port buffers they
doubled the slew at the tile's outputs.

Power grid
~~~~~~~~~~

The tile has M1 and M2 rails, M5 straps and M6 straps, and its M6 straps are
its supply pins. The top has an M8 and M9 mesh, joined to the tiles' M6
through M7 and to the strips' own grid. The block is fed from the SoC's bump
array: VDD and VSS bumps 16 um wide, each net's bumps 50 um apart, given to
sign-off as source points on the M9 straps under each bump. The M9 straps are
therefore aligned with the bump columns of their own net.

The drops of the two levels add, so the 2% static limit is shared out per
rail as 0.5% inside the tile and 1.5% at the top, from the bumps to the
tiles' M6 pins and the strips' rails.

Scan
~~~~

- Flops are mapped to DFFHQN cells (DFFHQx4 has no scan twin) and swapped to
  SDFH cells after the floorplan.
- Each tile has eight chains, stitched by location from scan_in on the north
  edge to scan_out on the south edge. Once the clock tree is built, each
  chain is put in order again so that consecutive flops hang on one leaf,
  and leaves of one parent follow each other, where the placement allows.
  A shift between two flops has no logic, so skew between their leaves
  falls straight on its hold. The chains keep their flops and their ends. scan_out of tile k feeds scan_in of
  tile k + 1, so a tile column forms eight chains of about 6,000 flops
  (estimate).
- The top adds two core_clk chains and one cfg_clk chain, 19 chains in all:
  scan_in[7:0] to the west column, [15:8] to the east column, [17:16] the
  top's core_clk chains and [18] its cfg_clk chain. The top's own chains are put in order by leaf in the same way.
- The clock gates are ICG cells whose test enable is driven by scan_en.
- scan_mode bypasses every reset synchronizer, and in a tile it takes the
  reset from rst_in_n.

Vt
~~

Cells are LVT and RVT by default. SLVT is used only where timing repair needs
it, and it stays at most 32% of the cells at each level.

Throughput and frame
--------------------

Each tile does 12 tap multiplies per clock and a sample needs 48 (12 taps, four
channels), so sixteen tiles give 16 x 12 / 48 = 4 samples per clock. One
sampler's share of a 3840 x 2160 frame is 3840 x 2160 / 8 = 1,036,800
samples, which is 259,200 clocks, or 216.0 us at 1.2 GHz (240.0 us at
1.08 GHz, exactly the 240 us that the requirement gives this pass). The
first fill of 58 to 61 clocks (derived from the RTL) adds 0.05 us. Every
span change must also be free. The
distributor's six column slots make that true for steps up to 0.5 with spans
of 17 or more columns, which covers upscaling a 1920 x 1080 source. The
interface notes (Rate) give the rate for other spans and steps.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - target
     - where it is measured
   * - period, uncertainty, port budgets, cells, IR drop per level, top
       routing layer
     - the locked sign-off limits of edi_tile and edi_top
   * - 4 samples per clock
     - top bench, workload run: FIGURE samples_per_kcycle is result samples
       x 1,000 / (last result beat cycle - first result beat cycle + 1) over
       back-to-back spans of at least 64 columns at step 0.5, goal at least
       4000
   * - latency at most 22 clocks
     - assertion on every sample in the tile bench, which also prints the
       figure from the completing beat alone
   * - tile and block insertion delay and skew, port-register window, SLVT
       share, partner pins, Liberty within 10 ps of the routed tile, flat
       timing
     - the project's own scripts

Release 1.2: exact flat normalization
-------------------------------------

Release 1.1 returns a flat footprint up to 2 LSB off in a channel above 64,
which shows as banding across flat regions of an upscaled frame. Release 1.2
returns every flat footprint exactly. It was built as an ECO on the routed
1.1 tile, whose patch, stages and sign-off configurations stay in release
1.2's own commit. From release 2.0 on the change stands in the RTL, the
model, the case generators and the benches, and both levels are built from
synthesis. Pins, latency (22 clocks) and throughput (4 samples per clock) do
not change.

Arithmetic
~~~~~~~~~~

Only the reciprocal changes. With m = s << (12 - n), the normalized weight
sum (4,096 to 8,191), the table index grows from six to nine bits:

- i = (m >> 3) & 511, the nine bits below the leading one;
- R(i) = round(2^20 / (512 + i + 0.5)), from 2,046 at i = 0 down to 1,025 at
  i = 511, so the reciprocal stays 12 bits and bit 11 stays 0;
- result = (acc * R(i) + 2^(n + 10)) >> (n + 11) as before.

Since s / 2^(n + 11) = m / 2^23, a flat channel v (acc = v * s) returns
floor(v * m * R(i) / 2^23 + 1/2), which is exactly v when the relative error
e = m * R(i) / 2^23 - 1 keeps v * abs(e) below 1/2. The index leaves m / 8
between 512 + i and 512 + i + 7/8, so the entry, taken at 512 + i + 0.5, is
within 0.5 / 512 of the exact reciprocal, and its rounding adds at most 0.5
LSB on 1,025 or more. That bounds abs(e) by 1.47e-3 and v * abs(e) by 0.37 for
every v up to 255, so every weight sum and every channel value comes back
exactly. The model checks this over every divisor 1 to 8,191 and every value
0 to 255, where the largest abs(e) is 1.18e-3 (0.30 LSB at 255).

In 1.1 the six-bit index picks round(2^17 / (64.5 + i)), so abs(e) reaches
0.78% and v * abs(e) reaches 2 LSB at 255. An eight-bit index still leaves
255 * (1/512 + 0.5/1,025) = 0.62, so 1 LSB. Linear interpolation in a
65-entry table, round(2^17 / (64 + i)) less ((R(i) - R(i + 1)) * f + 32) >> 6
with f the six bits below the six-bit index, is exact too.

We chose the nine-bit table on synthesis of the tile with each RTL (ideal
clocks, no wires, SS). The fan-in cone of the reciprocal registers is:

.. list-table::
   :header-rows: 1

   * - reciprocal
     - cells
     - area (um2)
     - latest arrival at clock 10 (ps)
     - slack (ps)
   * - 1.1, six-bit index
     - 166
     - 12.8
     - 624
     - +240
   * - nine-bit index
     - 428
     - 33.1
     - 626
     - +242
   * - six-bit index and interpolation
     - 534
     - 43.7
     - 695
     - +172

Synthesis reduces the 512 smooth, monotonic entries to about 430 cells, so
the nine-bit table is both smaller and faster than the interpolation, whose
table lookup, 6 x 6 multiply and subtract add 71 ps to the clock-10 path.
The tile grows by about 20 um2 before repair.

In the RTL
~~~~~~~~~~

- edi_weights, clock 10: the reciprocal table and its index. The reciprocal
  register is loaded at the end of clock 10 from weight_sum_q and channel R
  multiplies by it in clock 11. Both paths are single-cycle, and the register
  is held for clocks 11 to 14 by the clock-10 enable, so no multicycle path
  exists around it.
- Registers keep their names and widths. reciprocal[11] stays tied low.
- edi_filter is unchanged. The reciprocal lies between 1,025 and 2,046, and
  the filter's widths hold any reciprocal below 2,048.
- The new table changes 6,820 of the 9,744 results of case random_a (12,844
  of 38,976 channels) by the model, so every case file is written again
  from the model.

Speed grade 2.0
---------------

Release 2.0 closes the release 1.2 function at 1.2 GHz for a faster part:
core_clk 833.3 ps at SS, 0.63 V, 100 C, in func mode at both levels. The
supply, corners, floorplan slot, outline, pins, port budgets in ps, clock
tree targets in ps, latency in clocks, throughput per clock, IR shares and
the SLVT cap are those of 1.x. The shift clock and cfg_clk do not change,
but every crossing bound of one core_clk period (in the func and shift SDC)
follows the new period. At four
samples per clock eight samplers upscale 3840 x 2160 (259,200 clocks) in
216 us. Both levels are built again from synthesis, with the 1.2 reciprocal
table in the RTL.

Budgets at 833.3 ps
~~~~~~~~~~~~~~~~~~~

Every figure that follows the period is moved with it:

- the tile's hop budget (Port budgets above): 743 ps after uncertainty and
  skew, so 371 ps inside each tile and 434 ps outside on every north and
  south data pin, in the SDC and in the tile's sign-off configuration;
- the top's insides: texel 435 ps, span 390 ps and result 340 ps, the fixed
  outside budgets of the specification taken from 833.3 - 28 ps;
- the top's scan ports in func mode keep 40% of their clock outside
  (333.3 ps on core_clk, 1.6 ns on cfg_clk), and the configuration now
  states that share rather than 370 ps, so the two agree at any period;
- the crossing bounds of one core_clk period, in the func SDC and in the
  shift SDC;
- the design files' clocks, from which the sign-off command runs the
  benches and the power workload, and our reset benches and power report
  take the period from design.json.

The terms of the hop that do not follow the period were measured again on
the routed 1.1 tile that run r19 rebuilt, and on the 2.0 tile (r22), at FF
with the 5% early derate (run r24):

- the 62 ps of skew are the limits (25 ps between tile clock pins, twice
  18 ps within a tile's port-register window), not a measurement, and stay.
  The measured terms are far inside them (tile pins within 3.8 ps, port
  registers within 15.0 ps of their mean at SS in r21);
- the shortest clock-to-output of a data pin is 64.3 ps in 1.1
  (col_out_cmd_data[23], behind a clock path of 127.6 ps) and 64.0 ps in
  2.0 (res_out_data[62], behind 108.8 ps). Less 25 ps, 18 ps and 5% of the
  clock path, that leaves 14.9 ps and 15.6 ps, so the 10 ps minimum outside
  delay stands;
- the window plan, which keeps the top's registers inside the tile flop
  window at SS, TT and FF, is stated in ps and does not change.

Gap to close
~~~~~~~~~~~~

A register-to-register path on core_clk loses the whole 92.6 ps of the
period change. The other endpoints lose less, because their outside share
moves with them or stays:

.. list-table::
   :header-rows: 1

   * - endpoints
     - loss at 833.3 ps
     - release 1.2 slack at SS (r19)
     - expected at 833.3 ps
   * - tile, register to register on core_clk
     - 92.6 ps
     - +39.3 ps (1.1 layout), +11.7 ps (ECO path)
     - -53.3 ps, -80.9 ps
   * - tile ports (outside 480 to 434 ps)
     - 46.6 ps
     - not reported apart
     - their 1.2 slack less 46.6 ps
   * - top, core_clk paths, and ports with fixed outside budgets
     - 92.6 ps
     - +105.9 ps
     - +13.3 ps
   * - top scan ports in func (40% of the period outside)
     - 55.6 ps
     - not reported apart
     - their 1.2 slack less 55.6 ps
   * - cfg_clk endpoints
     - none
     - not reported apart
     - their 1.2 slack

On the routed 1.1 tile (the r19 rebuild, sign-off parasitics at SS), 83
endpoints fail by this rule in ten register groups. The top has none: its
worst core_clk endpoint is +105.9 ps at 925.9 ps (u_span_seq.setup1_product,
so +13.3 ps at 833.3 ps), no func scan port is within 150 ps, and cfg_clk
loses nothing. The tile's groups, with the worst path of each, and what the
2.0 build made of them (run r24 counts from the layouts of r19 and r22):

.. list-table::
   :header-rows: 1

   * - clock, register group
     - failing endpoints
     - worst path in 1.1
     - 1.1 slack, at 833.3 ps
     - 2.0 placed, signed off
   * - 0, u_chain.col_out_cmd_data (port)
     - 2
     - col_in_cmd_kind, the y-step adder
     - +39.3, -7.3 ps
     - +86.0, +23.2 ps
   * - 3, u_gradient.gx_q and gy_q
     - 11
     - u_capture.luma to the gx sum
     - +47.4, -45.2 ps
     - +33.1, +41.6 ps
   * - 3, u_weights.sum_floor_q and diff_floor_q
     - 10
     - u_capture.fx to the scaled sum
     - +71.5, -21.1 ps
     - +53.6, +40.2 ps
   * - 6, u_weights.along_q
     - 3
     - u_gradient.direction to the stretch
     - +77.4, -15.2 ps
     - +70.3, +52.8 ps
   * - 9, u_filter.group_q
     - 47
     - u_filter.channel_q to the pair sums
     - +39.3, -53.3 ps
     - +24.8, +29.6 ps
   * - 9, u_weights.weight_sum_q
     - 5
     - u_weights.weights to the weight sum
     - +42.7, -49.9 ps
     - +85.8, +43.1 ps
   * - 10, u_filter.accumulator_q
     - 4
     - u_filter.group_q to the accumulator
     - +67.8, -24.8 ps
     - +80.1, +56.6 ps
   * - 10, u_weights.reciprocal
     - counted on 2.0
     - u_weights.weight_sum_q to the table
     - ECO cone, not counted
     - +28.8, +48.3 ps
   * - 11, u_filter.lower_q
     - 1
     - u_weights.reciprocal to the lower product
     - +84.4, -8.2 ps
     - +104.1, +42.3 ps

Every group was closed the same way: synthesis at 833.3 ps with LVT and
RVT cells, sizing and the flow's repairs, with no SLVT cell and no RTL
change. The worst 1.1 path of each register group is 22 to 25 cells deep
(the port path 9), so it needed at most 2.4 ps a cell, which resizing and a
shift from RVT to LVT gave.

The release 1.2 tile is not the baseline, because its clock-10 cone was
placed around locked cells. Synthesis sizes the logic for the clock that the
SDC gives it, so the gap was measured on a build of the folded RTL at
833.3 ps, before any further change:

.. list-table::
   :header-rows: 1

   * - stage (run r21, edi_tile)
     - worst setup at SS
   * - synthesis (estimate of the layout, aim 90% of the period)
     - +85 ps
   * - detailed placement, ideal clocks
     - +24.8 ps
   * - clock tree, placement estimates
     - +7.9 ps
   * - detailed routing
     - +20.3 ps
   * - sign-off, extracted
     - +23.2 ps

Vt plan and freeze rule
~~~~~~~~~~~~~~~~~~~~~~~

SLVT is about 15% faster than LVT at SS. The plan keeps it out of synthesis
and gives it to the repairs only if LVT and RVT cannot close, up to the 32%
cap. In 1.0 the tile lost 27 ps from placement to sign-off, so we freeze a
build for sign-off once its placed WNS with the Vt plan in is at least 27 ps
above zero, or name the stage that recovers the rest.

Had LVT and RVT not closed, the fix was SLVT on the failing paths alone.
The worst paths of the 83 failing endpoints of 1.1 hold 630 cells (423 LVT,
207 RVT), about 3% of the tile's cells against the 32% cap. A path of 22
cells at about 30 ps each gains about 100 ps in SLVT, enough for the worst
group (-53.3 ps). The flow would assign them by a scripted swap after
placement and again after routing, by slack, rather than by the synthesis
library order, which puts SLVT into flops and clock buffers too. An SLVT
NAND2xp5 leaks about 10 times its LVT cell at TT (about 6 against 0.6 nW),
so 630 cells add about 4 uW to the tile, under 0.1% of its power goal.
Their cost in hold at FF is 15% of their own delay on any short path
through them, which the hold repair would meet; we did not measure it,
because no cell was swapped.

The first build of the folded RTL, with LVT and RVT alone, placed at
+24.8 ps, 2.2 ps short of that rule. The stage that recovers the rest is
the setup repair after global routing: the clock tree stage read +7.9 ps on
placement estimates, and detailed routing +20.3 ps. Since a whole tile build
takes minutes here, we ran it through and judged it at sign-off, where it
met the clock with +23.2 ps (a loss of 1.6 ps from placement). So no SLVT
cell was needed, and the RTL stayed as it was.

Hold, clock tree, IR drop and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shorter clock asks for faster logic, which also shortens hold paths.
We kept the 1.x hold repair and its cells, and counted the buffers against
their goals (600 in the tile, 1,000 at the top). The clock trees keep their
ps targets and window plan, and are measured again at sign-off. Current
rises by about 11% with the clock, so the top's static drop of 1.16% in
1.2 would reach about 1.29% of its 1.5% share, and the tile's 0.19% about
0.21% of its 0.5%. Measured in r21:

- hold buffers: tile 183, top 425 (1.2: 424 and 455), hold at FF +5.8 ps
  in the tile and +4.9 ps at the top;
- clock: tile pin to flop 231.7 ps, skew 27.4 ps at SS; block root to flop
  464.7 ps, skew 31.0 ps; the top's registers 2.1 ps inside the early end
  of the tile flop window at SS;
- IR drop: tile 0.24% and 0.26%, top 1.14% and 1.27% (VDD, VSS);
- power at TT: tile 5.955 mW, block 100.306 mW.

This section was completed after the first build (r21), and its gap count
by register group (r24) after the release runs (r23). Only the budgets
were set before r21, in the fold.

Targets
~~~~~~~

- every locked limit at 833.3 ps, SIGNOFF PASS at both levels;
- tile clock pin to flop at most 350 ps (plan 280) with skew at most 70 ps,
  tile pins within 25 ps and top registers inside the tile flop window, as
  in 1.x;
- flat timing across the tile edges, Liberty within 10 ps of the routed
  tile, partner pins, SLVT share, IR drop per level, hold buffers (tile
  600, top 1,000), as in 1.x;
- power at most 6.33 mW a tile and 106.7 mW for the block: the 1.1 goals
  of 5.70 and 96.0 mW scaled by 925.9 / 833.3, the same energy for each
  sample. Tile cell area at most 3,260 um2, as in 1.1.

Release 2.1: spare cells and decap
----------------------------------

Release 2.1 is release 2.0 built again with spare cells and decap in the
base layers of both levels, so that a later fix can be made in metal alone.
The RTL, function, clocks, outlines, pins, port budgets, clock tree targets,
latency and throughput are those of 2.0 (commit 2e223bd). The next change is
expected to be a metal-only functional ECO on the routed 2.1 database, judged
by the sign-off command's frozen check with the base layers kept (the same
cells in the same places, fill too). Every cell that such an ECO may need
must therefore stand in the 2.1 base already, tied off and near the logic.
The ECO's function is not known, so the mix and spread below follow the
design's own netlist and the usual kinds of metal fix, not a guess at the
fix.

We wrote this section after one trial placement of the tile with the
spares in (its figures are marked r27 below), before any routed build of
2.1. A review of it as written (design review, rows 58 to 65) moved the
north strip's bands onto its rows, widened both strips' bands to the die's
width, dropped the keep-out under the straps, priced each spare type from
its own timing and made the tile's gate clusters stronger.

Spare mix
~~~~~~~~~

A metal fix makes one of a few kinds of change: an inverted or swapped
condition, a gate or two of control logic, an added register bit with its
select, a select for a disable bit, or a setup or hold repair. The mix gives
each kind its cells, in the functions and drives that the routed 2.0
netlists use most (cells of 6_final.v, run r22):

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - 2.0 use, tile / top
     - fix that takes it
   * - inverter, two drives
     - INVx1_L, INVx4_L
     - 3,953 / 1,647 (the tile's most used gate)
     - inverted condition; INVx4 to drive a long or loaded net
   * - buffer, two drives
     - BUFx2_L, BUFx4_L
     - 1,254 / 3,093
     - setup repair by splitting a load or a long net
   * - NAND2, NOR2
     - NAND2xp5_L, NOR2xp33_L
     - 1,195 / 236 and 954 / 370
     - a gate of control logic, a qualified enable
   * - AND2, OR2
     - AND2x2_L, OR2x2_L
     - 170 / 27 and 214 / 65
     - a disable bit (AND with the enable) or a force bit (OR)
   * - AOI21, OAI21
     - AOI21xp5_L, OAI21xp5_L
     - 612 / 140 and 972 / 105
     - a gate and a qualifier in one stage
   * - AOI22, OAI22
     - AOI22xp5_L, OAI22xp5_L
     - 584 / 79 and 1,607 / 2,446 (the most used complex gate at both
       levels, synthesis's mux)
     - a select between two values, for a new register bit or a swapped
       condition
   * - XOR2, XNOR2
     - XOR2xp5_L, XNOR2xp5_L
     - 500 / 35 and 795 / 92
     - a condition inverted under control, a sum bit
   * - scan flop
     - SDFHx1_R
     - 4,277 / 6,290 flops, all SDFH, 3,558 / 5,972 of them SDFHx1_R
     - an added register bit
   * - hold delay
     - HB1xp67_R
     - 274 / 416 hold cells, HB1 the shortest
     - a hold repair
   * - clock gate
     - ICGx1_R
     - 26 / 44, all ICGx1_R
     - a new gated enable
   * - tie
     - TIELOx1_R
     - 0 / 135
     - one for each cluster, for the inputs of its spares

The logic spares are LVT because most cells on critical paths are, and a
fix through a spare is slower than the logic it replaces. Each full cluster
holds one cell of every type, so each type gets the same share: a fix of one
kind rarely needs two of a type in one place, and a fix of two needs the
next cluster, which the spread keeps near. Gate clusters (below) hold the
gates, inverters, buffers and the hold cell, without the flop and the clock
gate, because they serve setup and logic fixes in the cones with the least
slack, where a new register is no more likely than anywhere else. Their
two-input and complex gates are the x1 drives (NAND2x1, NOR2x1, AOI21x1,
OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1), which cost 8 to 30 ps less than
the xp5 and xp33 drives at 12 um.

Size
~~~~

Cluster widths come from the cells' LEF sizes, the tie cell included: a
full cluster is 7.074 um of row (1.910 um2) in 18 cells, a gate cluster
6.048 um (1.633 um2) in 16 and a top bank cluster, a full one with a cfg_clk
flop, 8.424 um (2.274 um2) in 19. Logic cell area is the sign-off figure of
2.0 (r21).

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare area
     - share of 2.0 logic cell area
   * - tile
     - 27 full, 15 gate
     - 726
     - 76.1 um2
     - 2.50% of 3,044.5 um2
   * - top's own cells
     - 42 full, 6 bank
     - 870
     - 93.9 um2
     - 2.89% of 3,244.8 um2
   * - block
     - 16 tiles and the top
     - 12,486
     - 1,311.0 um2
     - 2.52% of 51,956.8 um2

The top's share is the larger because its logic lies in three regions apart
(the north and south strips and the centre channel), each with clusters of
its own, and the scan ports' buffers spread both strips over the die's
width. It is within 0.2 point of the 3% cap, so the share is measured again
on the 2.1 build. Tile cell area with spares is expected near 3,121 um2,
under the 3,260 um2 goal.

Spread and distance
~~~~~~~~~~~~~~~~~~~

Clusters sit on a grid of columns and bands, each cluster on two adjacent
rows around its anchor, so a cluster is 3 to 4.3 um wide and 0.54 um high.
The rule is the routed (Manhattan) distance from a logic cell's centre to
the nearest spare of each type, measured by our spare check on the placed
and routed layouts.

- Tile: full clusters in nine columns 16 um apart (x = 8 to 136 um) and
  three bands of rows 12.2 um apart (y = 6.1, 18.4 and 30.6 um), so every
  cell is at most 8 + 6.2 um from a cluster centre, 1.8 um more from the
  farthest cell of the cluster and 1 um more where a cluster steps off a
  tap: 17 um for every type. Gate clusters halve the
  column pitch where the 2.0 cones with the least slack lie (fan-in cones of
  the register groups, from the r22 layout): the gradient sums at x = 10 to
  18 um (a column at x = 16), the filter adder tree, weight sum and
  reciprocal at x = 78 to 114 um (x = 80, 96 and 112) and the scaled sums of
  u_weights at x = 121 to 142 um (x = 128). There the gates, buffers and
  hold cell are within 12 um.
- Top: the north strip's 19.2 um of full rows (y = 336.96 to 356.13 um)
  take two bands (y = 341.8 and 351.3 um) of twelve columns 24 um apart
  (x = 18 to 282 um). In 2.0 its logic spans x = 40 to 260 um and the scan
  ports' buffers reach x = 10 and 289 um. A cell is then at most 12 + 4.8 um
  from a cluster centre, and 1.8 um more from the farthest cell of the
  cluster. The south strip (rows y = 0.27 to 8.64 um) takes one band
  (y = 4.3 um) of eleven columns 26 um apart (x = 16 to 276 um), whose scan
  port buffers reach x = 10.5 and 289.3 um: 13 + 4.3 + 1.8 um at most. The
  centre channel (7.8 um of rows between the tile halos, x = 145.6 to
  153.4 um) holds the clock trunk taps, one credit stage and, in 2.0, a spill
  of distributor registers at its north end. It takes a cluster every 26 um
  (y = 22 to 308 um), so 13 + 3.9 + 1.8 um at most, and one more at
  y = 332 um, since its north end lies 20 to 29 um from the north strip's
  clusters (row 66). Every top cell is then within 20 um.

An anchor moves along its rows only to step off a tap (taps stand in every
other row, 25 um apart), at most 3 um, and the stage stops if it can't find
a span. The distance figures above leave about 2 um for such moves, and the
spare check measures the real distances. Cells may stand under the M5
straps, as 3,290 of 2.0's logic cells do. The clusters keep off the pin
edges: the tile's bands are 6 um or more inside its north and south edges,
and the top's clusters lie in rows that stop at the tile halos.

A fix through a spare adds about twice the distance in wire, out and back,
on the driver that now feeds the spare, and the spare's own delay into its
load. The cost of each type was timed from its SS Liberty tables with the
platform's wire RC (0.173 fF/um), a 40 ps input slew, the 5% late derate
and an INVx1 driver (review of this plan, row 58):

.. list-table::
   :header-rows: 1

   * - spare type
     - at 12 um
     - at 16 um
     - at 20 um
   * - INVx1
     - 43 ps
     - 52 ps
     - 60 ps
   * - NAND2xp5
     - 53 ps
     - 63 ps
     - 73 ps
   * - AOI22xp5, OAI22xp5
     - 61 ps
     - 72 ps
     - 84 ps
   * - HB1xp67
     - 60 ps
     - 70 ps
     - 80 ps
   * - XOR2xp5
     - 68 ps
     - 80 ps
     - 91 ps
   * - NOR2xp33
     - 71 ps
     - 86 ps
     - 101 ps
   * - x1 gates of the gate clusters
     - 48 to 54 ps
     -
     - 64 to 70 ps

Two or three ps more come from the spare's input load on its driver. The
tile's worst register groups at SS in 2.0 (r21), the nearest spares and
what they can take:

.. list-table::
   :header-rows: 1

   * - register group
     - 2.0 slack
     - nearest spares
     - metal fix through a spare
   * - u_chain.col_out_cmd_data (port path)
     - +23.2 ps
     - gate cluster, 12 um
     - none
   * - u_filter.group_q (adder tree)
     - +29.6 ps
     - gate clusters, 8 to 12 um
     - none
   * - u_filter.upper_q, lower_q
     - +38.2, +42.3 ps
     - gate clusters, 12 um
     - none
   * - u_weights.sum_floor_q, diff_floor_q
     - +40.2 ps
     - gate clusters, 12 um
     - none
   * - u_gradient.gy_q, gx_q
     - +41.6, +47.5 ps
     - gate clusters, 12 um
     - none, but an inverter for gx_q
   * - u_weights.weight_sum_q, index_q
     - +43.1, +44.7 ps
     - gate clusters, 12 um
     - an inverter at most
   * - u_weights.reciprocal
     - +48.3 ps
     - gate clusters, 12 um
     - an inverter or a NAND2x1
   * - u_filter.accumulator_q
     - +56.6 ps
     - gate clusters, 12 um
     - any x1 gate

A logic fix in a group that can take none needs a new base layer, or a spare
close to its path by chance. At the top, 2.0's worst path (+78.2 ps) can take
an inverter, a buffer or a NAND2xp5 at 20 um, but not the AOI22, OAI22,
XOR2, NOR2 or hold spares. The figures of the 2.1 build replace these in the
run record.

Measured after the release (r33, design review row 67). Ten spare buffers
and hold cells were rewired into register data inputs on a copy of the
routed 2.1 tile and timed on its extraction. The added wire was twice the
distance, as above, but the delay was not the table's wherever the path ends
in one of the tile's weakest drivers, which feed most register data inputs
(INVxp33 and OAI22xp33 drive 2,143 of 3,025 such inputs with 150 ps or more
of slack): a BUFx2 spare at 12 um cost 69 and 104 ps behind an INVxp33 and a
hold cell 94 to 109 ps, against 36 ps for a BUFx2 spare behind a BUFx2
driver. The column of fixes that each group can take above therefore holds
only for drivers as strong as the INVx1 that the table assumes (the BUFx2
driver came out within it). At the top (r34) a BUFx2 spare at 20 um cost
90 and 98 ps behind an INVxp33 and an OAI22xp33 and 48 ps behind a BUFx2,
against the table's 60 ps for an INVx1, so the top's worst path takes a
buffer at 20 um only behind a strong driver. A metal ECO times each rewire
with its own driver on the routed database (``make spare-trial`` and
``spare-trial-top`` show how) and may take the signal from a stronger node
upstream.

Spare flops
~~~~~~~~~~~

Each full cluster holds a core_clk spare flop, and each top bank cluster
a cfg_clk one as well: six of them, in the north strip's clusters at
x = 138 to 210 um beside the register bank (u_cfg, x = 168 to 180 um), since a
new register bit takes a bank flop and its core copy. Every spare flop is a
sink of its domain's tree from the first build: its clock pin is on the
clock net before the tree is built, so the tree builder balances it with the
rest, and no metal ECO adds or removes a sink. At the top the early end of
the tile flop window has 2.1 ps to spare at SS in 2.0, and about 1 fF put on
or taken off a leaf later moves that leaf's other registers by about 3 ps.

D, SI and SE are on the cluster's tie net and QN is open, so a spare flop
never shifts. It stays out of the chains: the stitcher, the leaf reordering
and the floorplan check's chain count leave ``spare_`` cells out. No spare flop
is dont_touch, because the tree builder stops on a dont_touch sink; the
other spares and their tie nets are.

Their cost, estimated before the build:

- sinks: 27 more in a tile (0.6% of 4,277), 48 core_clk and 6 cfg_clk more
  at the top;
- clock power: about 0.4 uW a flop at TT (the clock pin's share of 2.0's
  register power, 2.39 mW over 4,277 flops less data activity), about
  11 uW a tile and 0.2 mW for the block, against the 6.4 mW of headroom to
  the block goal;
- skew and the window: the tree is built with the spares, so the tile's
  skew and the top's window margins are judged as in 2.0 on the 2.1 build;
- fault coverage: each spare's pins are stuck-at sites that no pattern can
  test (inputs tied, outputs open). They are about 3% of a tile's sites.
  We run no ATPG, so the figure is an estimate from the cell and pin counts.

The spare clock gate has its clock pin on the tie net as well. On a leaf it
would be a gated branch with nothing under it, which the tree builder
balances badly, and a fix that uses it must rewire its registers' clock pins
anyway. Using it costs its clock-to-output on top of the leaf: 32, 45 and
58 ps at SS for 2, 4 and 6 fF behind it, and 16 to 27 ps at FF (row 62).
In the tile that keeps a gated spare flop or two within the 80 ps skew limit
(27.4 + 32 ps), and the shift path into them needs a spare hold cell. At
the top it puts a core_clk register 32 ps or more outside the tile flop
window, so there a new gated enable is made on an existing clock gate's
enable input with a spare AND2 or OR2, and the spare clock gate serves
cfg_clk registers only.

Connections and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

Every data, scan and enable input of a spare goes to the TIELOx1 of its own
cluster, through the cluster's own tie net (spare_cNN_low), so no gate
floats and no input is wired to a rail. Every output is open. Instances are
named spare_cNN_type, with the tie cell spare_cNN_tie, so that a later
frozen check's exception and our own check can name them.

The floorplan stage places the clusters FIXED on planned legal sites after
the pins and before global placement, which then places the logic around
them. Placing them after global placement would push placed logic aside in
legalization, most of all in the dense cones that the gate clusters serve.
A cluster's anchor moves along its rows, up to 3 um, to the nearest free
span clear of taps and the top's fixed credit stages. The stage
writes the planned site and master of every spare into a record
(spares.csv), which our check compares with each later layout. No tree,
repair or legalization step moves, resizes or removes a FIXED or dont_touch
cell. The trial placement of the tile (r27) gave +31.9 ps at detailed
placement, against +24.8 ps for 2.0.

Decap
~~~~~

The kit's DECAP cells (DECAPx1 to x10, LEF only) are placed in the free
sites of every row in the detailed routing stage, before the router runs, so
that it routes around their M1. Each gap between cells keeps a reserve at
its east end: 0.54 um in the tile (a BUFx4 or two hold cells) and 1.08 um
at the top. No 2.1 stage adds cells after routing (the top's clock balance
resizes leaves within their own width), so the reserve is for the scripted
ECO on the routed database that the flow runs when routing leaves a
violation, which 2.0 did not need, and it lets such an ECO add hold cells
and buffers without taking decap out. Gaps narrower than the reserve and one
decap get none, and fillers take what is left at the finish. We expect
about half of the tile's free sites to take decap and more at the top, whose
strips have long gaps. More decap would leave no room for such a repair.

Decap has no Liberty view, so it adds nothing to the power or IR figures.
The final netlist leaves it out with the fillers and taps, so the scan
simulation, the hand-off netlist and the power workload never see it. The
GDS holds it from the kit's layouts, and DRC and LVS judge it with the rest
of the layout. The sign-off command counts no decap in its cell area.

Sign-off
~~~~~~~~

- Structure: tied spares need no entry (the sign-off command's closing
  notes), and an [[allow]] name that matches nothing fails, so we add one
  only for what a run reports. An open spare input would show as an
  undriven net.
- Equivalence: a spare flop has no counterpart in the RTL and drives
  nothing, so it is unobservable. The placed tile netlist with its 27 spare
  flops was proved equal to the RTL with registers free (r27). The sign-off
  command's equiv and rtl checks judge the final netlists.
- Power: spare leakage at TT is in the sign-off figure (the spares have
  Liberty views), decap is not.
- Clock tree, scan and crossings: spare flops count as sinks in the tree
  checks; they are in no chain; a cfg_clk spare's data input is a constant,
  so it makes no crossing.
- LVS and DRC: the first build shows what they make of decap and of the tie
  nets.

Own checks
~~~~~~~~~~

A spare check reads the placed and the routed layout of each level against
the record and the settings: spares by type and region, every data, scan
and enable input on its cluster's tie net, every spare flop's clock on its
domain's tree, every output open, every spare FIXED at its planned site and
of its planned master, none in a chain, the largest distance from a logic
cell to each type, and the decap count and area. It runs in CI's floorplan
check at placement and in ``make signoff`` on the routed layouts. The
hand-off gains a spare-cell map of both levels.

Targets of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

- every target of release 2.0, unchanged;
- power at TT within 2.0's goals (tile 6.33 mW, block 106.7 mW) with spares
  and decap in; tile cell area with spares at most 3,260 um2; hold buffers
  at most 600 in the tile and 1,000 at the top;
- spares 1.5% to 3% of each level's logic cell area, every logic cell
  within the plan's distance of every spare type (tile 17 um, top 20 um),
  every input tied and every flop on its domain's tree, every output open,
  every spare FIXED where the plan puts it, spare flops of both domains at
  the top, and the map in the hand-off;
- ``make`` rebuilds the routed 2.1 databases byte for byte from the commit.

Release 2.2: plain spans
------------------------

The compositor upscales several layers of a frame in one pass. Video and
game content wants the edge-directed kernel, while UI and text want plain
filtering. Up to 2.1 the only way to filter a span plainly is an
EDGE_THRESHOLD above every magnitude, which reaches the core through a
snapshot, so every switch between kinds of content drains the span queue
and costs a register round trip on cfg_clk. Release 2.2 makes span_data
bit 60 a per-span PLAIN bit and moves the ID to 0x0ED1_0002, so that
software can tell a part that honours PLAIN from one that ignores it.
Nothing else changes: pins, latency, throughput, the rest of the register
map, resets, clocks and the tiles are those of 2.1.

The change is a metal-only ECO on the routed 2.1 top as laid out in r40,
with every extraction of the flow made as sign-off makes it. The 2.1 RTL
and scripts stay as they are, so ``make`` rebuilds that top byte for byte. The RTL, bench, model and case changes
stand in a patch (eco/release_2_2.patch) that make applies to a copy of
the tree, and the ECO stages (flow/edi_top_eco) work on the routed 2.1
database. The tiles are not touched: the ECO top uses the 2.1 tile views
and the 2.1 tile sign-off.

We wrote this section after a first run of the ECO stages on a build of
2.1 (its figures are marked r35 below), which showed the hold cells that
the span input needs, and before any sign-off run of the ECO top.

Function and exactness
~~~~~~~~~~~~~~~~~~~~~~

A span taken with PLAIN set is filtered with strength 0 at every sample
(direction code 0, s = 0), exactly as with an EDGE_THRESHOLD above every
magnitude. Spans with PLAIN clear give the 2.1 results bit for bit, and
bits 63:61 stay reserved and ignored.

In gx + gy every luma has a weight of at most 2: weight 2 in rows 3 and 4
of columns 3 and 4, weight 1 in row 2 of those columns and in rows 3 and 4
of column 2, and 0 or less elsewhere. The positive weights add to 12, and
gx - gy is the same sum turned over, so m = max(\|gx + gy\|, \|gx - gy\|) is at
most 12 x 255 = 3,060, reached with luma 255 where the weight is positive and
0 elsewhere. Any threshold of 4,096 or more therefore gives m < T at every
sample, so forcing bit 12 of the 13-bit threshold is exact, and it needs one
OR gate. Forcing more bits would add gates whose mutants no test can kill.
The patched model proves the form over every magnitude from 0 to 3,060 in
its self-test.

In the RTL the span sequencer loads span_data[60] into span_plain_q on
every core_clk edge, with no enable and no reset, and each span entry loads
``bank_threshold | {span_plain_q, 12'd0}`` on its gated clock. An entry
loads only in the cycle after a span is taken, and span_data_q loaded the
same request at the edge before, so span_plain_q always holds that span's
PLAIN bit when it is read. The same register behind the span_ready gate
would therefore give the same results, and ``make plain-gate-proof``
proves that form of the span sequencer equal to the patched one from a
core reset with scan_en low. Behind the span_ready gate, as span_data_q is,
the register would not match a spare flop on an ungated leaf, and moving the
flop's clock pin to the gated clock would move a sink between leaves. The
ID is a constant of edi_cfg's read mux, so its select moves from bit 0 to
bit 1 of read_value.

Netlist change
~~~~~~~~~~~~~~

No tool computes the change, so we wrote it by hand from the 2.1 netlist,
one rewire at a time, with the spares nearest to the logic that they join.
Every spare below was tied and open in 2.1. Each pin is cut from its
cluster's tie net (spare_cNN_low) or, for outputs, was on no net.

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - role
     - why this one
   * - spare_c08_buf_large
     - BUFx4
     - port buffer of span_data[60], as on every other span bit
     - nearest to the pin (x = 130.5 um on M5), in the flop's cluster
   * - spare_c08_hold, spare_c17_hold
     - HB1xp67
     - hold delay on the port path
     - the flop's own and the next nearest (9.9 um); c04 and c09's are
       24 um away
   * - spare_c08_buf_small
     - BUFx2
     - last hold delay stage
     - the flop's cluster
   * - spare_c08_flop
     - SDFHx1
     - span_plain_q, on clknet_leaf_24_core_clk
     - 10.9 um from the pin against 20.6 um for c17's, and its leaf is
       neither early nor late in the window (below)
   * - spare_c08_inv_small
     - INVx1
     - turns QN the right way up
     - the flop's cluster, drives the long wire
   * - spare_c22_or2
     - OR2x2
     - bit 12 of the threshold that both entries load
     - 64 um of wire to its five pins against 70 um for c09 and 74 um
       for c23
   * - spare_c09_and2
     - AND2x2
     - bit 0 of the read data loses the ID term
     - 35 um to its pins against 42 um for c10
   * - spare_c10_or2
     - OR2x2
     - bit 1 gains the ID term
     - 37 um against 42 um for c09

The connections, with the 2.1 net names:

- span_data[60] to the c08 BUFx4, then the c08 hold cell, the c17 hold
  cell and the c08 BUFx2 into the flop's D (four new nets).
- The flop's SE on net3674, the scan enable of the registers beside it.
- The flop's SI on _06173_, the QN of u_span_seq.g_entry[0].left[6], whose
  chain hop to u_span_seq.g_entry[1].left[5] is cut. The flop's QN
  (eco_plain_n) takes that hop and feeds the c08 inverter.
- The inverter's output (eco_plain) and _14778_, bit 12 of the bank
  threshold from the INVxp33 _21965_, into the c22 OR2, whose output
  (eco_threshold_12) replaces _14778_ on the D pins of both entries'
  threshold[12] registers.
- Bit 0: the OAI211 _18664_ forms the X_STEP and Y_STEP terms of
  rdata_low[0] and, with both address bits 3 and 2 low, the ID term. Its
  B input, the select of addresses 0x00 to 0x0C (_11356_), is replaced by
  the c09 AND2 of _11356_ and _11365_ (address bit 2 or 3 set).
- Bit 1: net858 is the ID read term (no reset, a read access, address 0)
  that the seven set bits of the ID's upper half already take. The c10 OR2
  joins it to _11500_, the AOI31 output that fed rdata_low[1]'s D, and
  drives that D.

That is nine spares in five clusters and 22 nets changed: nine new ones,
five tie nets that lose pins, and span_data[60], _06173_, net3674, _14778_,
_11356_, _11365_, _11500_ and net858. No cell is added, removed, resized or
moved. The inputs of the used spares leave their tie nets, and every other
spare stays tied and open.

Paths
~~~~~

Each changed path is timed with its own drivers on the ECO's extraction
(``make eco-timing``, flow/edi_top_eco/3_timing.tcl), against the same
endpoints of 2.1. Figures from r40, functional mode, setup at SS and hold at
FF in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 2.1 setup, hold
     - 2.2 setup, hold
   * - spare_c08_flop/D from span_data[60]
     - -
     - +131.0, +21.9
   * - spare_c08_flop/SI from g_entry[0].left[6]
     - -
     - +662.2, +31.0
   * - g_entry[1].left[5]/SI (now from the spare flop)
     - +665.6, +29.8
     - +681.7, +23.3
   * - g_entry[0].threshold[12]/D
     - +620.4, +34.4
     - +509.0, +51.3
   * - g_entry[1].threshold[12]/D
     - +616.8, +31.7
     - +505.3, +51.0
   * - u_cfg.rdata_low[0]/D (cfg_clk)
     - +3,497.8, +48.0
     - +3,498.0, +48.2
   * - u_cfg.rdata_low[1]/D (cfg_clk)
     - +3,455.5, +44.8
     - +3,329.8, +73.5
   * - u_cfg.rdata_high bits with the ID term (cfg_clk)
     - +3,348.6 or more, +47.0 or more
     - +3,283.1 or more, +46.9 or more

The span input joins the span port's budget (415 ps outside, 0 ps
minimum). Without hold cells the path reads -11.2 ps at FF with the port
buffer and one hold cell, because the flop's clock arrives 36 ps after the
mean arrival that the budget is counted from. 2.1's span registers take an
HB3xp67 and an HB2xp67 each, and the clusters hold only HB1xp67, so the path
takes two of them and a BUFx2 (+21.9 ps in r40). In shift mode the same endpoints
read the same hold. Their setup is larger at 5 ns for the core_clk paths
and smaller for the cfg_clk ones, whose shift clock is faster than their
4 ns. The top's worst paths are 2.1's, with setup and hold moved by 0.05 ps
at most in the flow's own reading.

Scan
~~~~

The spare flop joins chain 16 (scan_in[16] to scan_out[16], core_clk)
between u_span_seq.g_entry[0].left[6] and u_span_seq.g_entry[1].left[5],
all three on clknet_leaf_24_core_clk, 0.5 to 2.5 um apart. Chain 16 grows
from 3,039 to 3,040 flops, and its inversions from odd to even, which the
scan bench takes from the trace. Chains 17
(3,040) and 18 (211) are unchanged. The two new shift hops hold by +31.0 ps
and +23.3 ps at FF (r40), with no hold cell. The chain is counted on the
ECO netlist by the scan trace, which passes hold cells and buffers, and
shifted in simulation (scan-top on the ECO netlist).

Layers and held wiring
~~~~~~~~~~~~~~~~~~~~~~

The ECO may change M1 to M5 and V1 to V4 (the pin access of the spares and
the span port's pin on M5). M6 to M9 and V5 to V8 keep every 2.1 shape, and
the frozen check names them. Each routed layer that we allow adds a mask to
the change: M4 and M5 carry the runs of 20 um and more and the port, and
below M4 the short hops of the north strip's rows would crowd M2 and M3 at
the spares' pins.

The router keeps sound wires but moves neighbours, clock trunks among them,
to make way for new ones, and it does so whatever the wire type. The
changed nets are therefore routed in a scratch session read from the DEF
after the netlist change, where every other net with wiring is made a
special net with its shapes as special wires. Only the changed nets take
their new wiring back into the layout, by a splice of the DEF, and every
other net keeps its 2.1 wiring entry for entry.

ASAP7 has no antenna rules (the sign-off command's antenna check is not
applicable on this kit), so the ECO has no antenna step.

Clock window
~~~~~~~~~~~~

The top's registers sit 4.4 to 5.9 ps inside the ends of the tile flop
window at SS, TT and FF in the routed 2.1 top (r40). New wire beside a clock
net moves its sinks through coupling (the 1.2 ECO made 785 tile registers up
to 7.3 ps later at SS with every clock wire held, r18), the frozen
clock_tree item compares cells, places and sinks but not wires, and metal
alone cannot resize the delay buffers that balance the window. The
registers at the ends of the window are on these leaves:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest top registers
     - latest top registers
     - window and margins (ps)
   * - SS
     - clknet_leaf_11__10906_ (column buffer slot 0), 412.6 ps
     - clknet_leaf_42_core_clk (distributor records), 434.7 ps
     - 408.1 to 439.7, 4.4 and 5.0
   * - TT
     - clknet_leaf_11__10928_ (column buffer slot 5), 304.9 ps
     - clknet_leaf_21__10921_ (column buffer slot 3), 323.0 ps
     - 299.0 to 328.8, 5.9 and 5.7
   * - FF
     - clknet_leaf_10__10937_ (sequencer setup), 242.4 ps
     - clknet_leaf_21__10921_, 260.3 ps
     - 237.2 to 265.0, 5.1 and 4.7

In the scratch route every leaf whose registers lie within 1 ps of an end at
any corner, every net on its path from the core_clk port, and the tile feed
from the port to each tile's core_clk pin with its delay buffers, keep a
keep-out one pitch wide beside each of their wires on M2 to M5. No top
register lies that close in r40, so only the tile feed's 14 nets are spaced.
A held net is a special net in the scratch session and loses its
non-default rule there, so each of the 276 nets with a rule (the tree's
double spacing) keeps a keep-out as wide as its rule's spacing beyond the
layer's own, and the splice stage fails on any spacing warning of a rule. A
keep-out of one pitch on every clock net left the router one violation it
could not clear beside net858 (r35). The used spare flop's leaf,
clknet_leaf_24_core_clk (414.0 ps at SS), lies 5.8 ps from the early end.

Each margin may move by at most 1.0 ps, a limit set before the first run,
and since the review of this section (design review row 77) so may each top
register's own clock arrival. The window check on the ECO's own
extraction at SS, TT and FF is a gate of the ECO target (``make
eco-window``, scripts/window_margins.py against the 2.1 top timed the same
way).

Frozen table and extent
~~~~~~~~~~~~~~~~~~~~~~~

signoff/edi_top_eco.toml starts from the routed 2.1 top's DEF and keeps
ports, pins, pin_order, outline, placement, base_layers and clock_tree, with
layers V5 to V8 and M6 to M9. netlist and logic are left out, because the
function changes: nets are cut and joined, and spare gates join the logic.
Its goals are 0 cells added, removed, resized and moved, and at most 22
nets rerouted, the count above. Equivalence compares the final netlist with
the resynthesized patched RTL, and the structure check no longer allows
span_data[60] as an unread input.

Stages and checks
~~~~~~~~~~~~~~~~~

``make eco-top`` checks the start database's checksum against the 2.1
manifest and runs, each saving a database: the netlist change (1_netlist),
the scratch route (2_route), the splice and its checks (2_splice), the 2.1
finish stage on the ECO's folder (6_final views, GDS merged with the 2.1
tile), and the window gate. ``make signoff`` adds the ECO top's sign-off and
its own checks: scan shift with the new flop in chain 16, the four-state
reset simulation and the credit latency bench on the patched copy, the 2.1
checks of the top (flat timing, window, hold buffers, layers, abstract) on
the ECO top, the spare check with the used spares connected as planned and
every other one tied and open, the touched paths, and the hand-off with the
ECO top's views (``make handoff-eco``) and its SDC read back, and the
PLAIN register proof above. ``make
eco-masks`` compares the merged GDS of 2.1 and 2.2 layer by layer, and
``make drc-windows-eco`` names the DRC windows that hold the ECO's wires and
the draws that covered them.

Targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

- plain spans bit-exact to the patched model and to the model at
  EDGE_THRESHOLD 0x1FFF, every other result as in 2.1, ID 0x0ED1_0002,
  bits 63:61 ignored;
- SIGNOFF PASS of edi_top_eco with the frozen table above, 0 cells added,
  removed, resized or moved, at most 22 nets rerouted, only the nine spares
  above used;
- every top register inside the tile flop window at SS, TT and FF on the
  ECO's extraction, each margin moved by 1.0 ps at most;
- every target of release 2.1 at the top, unchanged;
- edi_tile and edi_top of 2.1 rebuilt byte for byte and signed off as
  before.
