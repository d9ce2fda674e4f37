leerfish-edi plan
=================

leerfish-edi is the edge-directed interpolation sampler of one shader core's
texture unit. It takes spans of output samples and columns of source texels,
and returns filtered RGBA8 samples at four samples per clock. The block is
hardened on ASAP7 at 1.08 GHz (core_clk, 925.9 ps) at SS, 0.63 V, 100 C, as
sixteen copies of one hardened filter tile (edi_tile) under a top level
(edi_top) that holds the ports and the control. It contains no SRAM.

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
   * - 9 to 10
     - channel multiply; weight sum and reciprocal table
   * - 11 to 12
     - adder tree of twelve products
   * - 13 to 14
     - multiply by the reciprocal
   * - 15
     - round, clamp, result chain register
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

Sizing parameter
~~~~~~~~~~~~~~~~

TAPS_PER_CLOCK in edi_tile is 12, a parameter default that no instance
overrides. Throughput is 16 x TAPS_PER_CLOCK / 48 samples per clock. Of the
accepted range 6 to 12, only 6 and 12 divide the 48 tap-channels of a sample,
and 6 would need a pipeline re-cut to keep the latency limit.
