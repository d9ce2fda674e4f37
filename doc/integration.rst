leerfish-edi integration notes
==============================

leerfish-edi is the edge-directed interpolation sampler of one shader core's
texture unit, one of eight in the GPU. It is delivered as a hard block on
ASAP7, 298.998 x 356.4 um, with sixteen copies of the filter tile (edi_tile,
143.424 x 36.72 um) placed as macros under a top level (edi_top). The
texture L1 abuts its north edge, where the span, texel and register ports
are, and the result receiver sits at its south edge. Both outlines were set
from the first synthesis count and are locked.

The README gives the sign-off state of the release and the run and commit
behind every figure. Figures below without a run name come from the clean
run r11 of release 1.0 at 925.9 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - root
     - notes
   * - core_clk
     - 833.3 ps (1.2 GHz)
     - middle of the north edge, at the centre channel
     - shared with the texture L1 and the shader core. Block root to any
       flop is at most 595 ps with at most 100 ps of skew (figures below).
   * - cfg_clk
     - 4.0 ns
     - north edge, beside the register port
     - asynchronous to core_clk. Only the register bank crosses, through a
       request and acknowledge handshake inside the block.

In scan shift both clocks run at 5 ns. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in every mode. core_clk may run at any period from 833.3 ps
to 1.25 ns with cfg_clk at 4.0 ns. Only 833.3 ps was signed off and
simulated, and the interface notes (Top ports) give the reasons for the
range.

The core_clk insertion from the port to the registers, measured flat on the
routed block of release 2.2 without derates, on the SPEF of the hand-off
(run r40), is the figure to balance the texture L1 and the shader core
against:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest register (ps)
     - latest register (ps)
     - skew (ps)
     - tile clock pins (ps)
   * - SS
     - 408.1
     - 439.7
     - 31.6
     - 210.8 to 214.1
   * - TT
     - 299.0
     - 328.8
     - 29.8
     - 158.5 to 161.6
   * - FF
     - 237.2
     - 265.0
     - 27.8
     - 128.5 to 131.4

The tiles hang on a trunk of placed buffers down the centre channel, and
the top's own registers are sized into the window of the tile flops after
routing, so the earliest and latest registers are tile flops at every
corner. The port budgets below count from the mean arrival at the port
registers, so an outside path that is balanced to the mean needs no
allowance for the block's insertion.

Resets
------

core_rst_n and cfg_rst_n are asynchronous, active low, and synchronized
inside the block for assertion and release, so both clocks must run while
either is low.

- Hold either reset low for at least 52 core_clk cycles and 12 cfg_clk
  cycles.
- The two may be released in either order, and either may be used alone.
- The texture L1, the span source and the result receiver must be reset by
  core_rst_n with the block. After a core reset they discard all earlier work,
  and the L1 starts again with beat 0 of the first column of the first new
  span.
- The receiver returns its slots as res_credit pulses from the second core_clk
  edge after the first one that samples core_rst_n high. A pulse one edge
  earlier is lost. A receiver that releases core_rst_n without regard to
  core_clk waits until its own third edge.
- span_ready rises no earlier than the twelfth core_clk edge after the first
  one that samples core_rst_n high, once the tile reset chain has run and the
  register bank has reached the core.

The interface notes give the edge-by-edge behaviour.

Ports
-----

Every port that a budget binds is registered at the block boundary. The
budgets are the outside delay, measured from the mean clock arrival at the
port registers, and the block is built and signed off with every port driven
by BUFx2_ASAP7_75t_R and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - port group
     - edge
     - clock
     - outside delay
     - partner
   * - register (cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata)
     - north
     - cfg_clk
     - 1.6 ns
     - register master
   * - span (span_valid, span_data, span_ready)
     - north
     - core_clk
     - 415 ps
     - shader core span source
   * - texel (tex_valid, tex_data, tex_ready)
     - north
     - core_clk
     - 370 ps
     - texture L1, abutting
   * - result (res_valid, res_data, res_credit)
     - south
     - core_clk
     - 465 ps
     - result receiver
   * - scan (scan_en, scan_mode, scan_in in, scan_out out)
     - north (in), south (out)
     - shift clocks
     - 40% of 5 ns
     - test controller

The budgets are given for both directions of each port. The pin order and
layers are given in the pin-order file, and the top routes up to M7.

Result receiver
---------------

The result port has no ready. The receiver gives the block one res_credit
pulse per free slot, and the block sends one beat (four RGBA8 samples) per
credit. The block holds no credits after a core reset and counts at most 255,
so the receiver must have between 4 and 255 slots.

For full rate the receiver needs 39 + Q slots, where Q is the number of
core_clk edges from the edge at which it takes a beat to the edge at which the
block samples the matching pulse. A receiver that drives res_credit from a
register loaded with the beat has Q = 1 and needs 40 slots. Fewer slots lower
the rate roughly in proportion to the slots rounded down to a multiple of
four, as the interface notes (Credits) give, but are otherwise safe.

Texture L1
----------

For each span, in the order in which the block took the spans, the L1 sends
the source columns inside the image that the span's window touches, each once
and in rising order, four 160-bit beats per column. Rows outside the image may
carry any value, and the block repeats the edge columns and rows itself. The
beats carry no index, so a column that is cut short by anything other than
core_rst_n cannot be recovered. The interface notes give the exact column
range and beat layout.

The distributor holds up to six columns, so the L1 can run ahead of the
filter by that much. With an L1 that never pauses, back-to-back spans at steps
up to 0.5 and of 17 or more columns run at the full rate of four samples per
clock. The interface notes (Rate) give the cost of every other span change.

Programming
-----------

The register port is a four-phase request and acknowledge handshake on
cfg_clk, and cfg_ack rises one cfg_clk cycle after the block samples cfg_req.
Writes always complete, even while the core is in reset. To change the
settings of later spans:

1. write X_STEP, Y_STEP, SRC_SIZE, EDGE_THRESHOLD and STRETCH_LIMIT as
   needed,
2. read STATUS until PENDING is 0, and send no span meanwhile if X_STEP or
   SRC_SIZE was written, nor across a cfg reset that changes them, because
   the L1 takes a span's column range from those two,
3. send the spans that need the new values.

Spans sent before PENDING reads 0 after writes to the other registers may use
the old values, the new ones or a mix. Steps outside 2^-12 to 1.0 saturate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - outline
     - 298.998 x 356.4 um. Rows stop one row (0.27 um) short of the north
       and south edges, so no metal of the block lies outside it
   * - north edge
     - core_clk (at the middle), cfg_clk, core_rst_n, cfg_rst_n, register,
       span and texel ports, scan_in, scan_en, scan_mode, 328 pins
   * - south edge
     - result port and scan_out, 149 pins
   * - routing
     - the block uses M1 to M7 for signals and clocks, and M8 and M9 for its
       power mesh over the whole outline, so the chip routes nothing over the
       block below the pad layer. Tiles use M1 to M6.
   * - power
     - VDD and VSS pins are the M9 straps. They are placed over the SoC's
       bumps (16 um wide, each net's bumps 50 um apart), so the block needs the
       bump map before its grid is final.
   * - IR drop
     - at most 2% static per rail inside the block, of which 0.5% is in the
       tiles and 1.5% at the top. The SoC grid above M9 is not in this budget.

Hand-off views
--------------

``make handoff`` collects the views into build/handoff, with manifest.csv
giving the size in bytes and the SHA-256 of every file. The tile's views come
from the routed tile, whose sign-off passed (run r22), and the block's from
the routed top.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - edi_tile/edi_tile.lef
     - abstract of the tile macro. M1 to M6, every layer that the tile uses,
       are blocked over the whole tile except around each signal pin on M4
       and M5, where the top's wires reach it.
   * - edi_tile/edi_tile.gds, edi_tile.v, edi_tile.spef
     - layout, netlist and parasitics of the routed tile
   * - edi_tile/edi_tile_ss.lib, edi_tile_tt.lib, edi_tile_ff.lib
     - timing models, within 10 ps of the routed tile at every port
   * - edi_tile/edi_tile_pins.csv
     - the tile's pins by edge, with layer, position, track and partner
   * - edi_top/edi_top.odb, edi_top.def
     - routed database of the block and its DEF
   * - edi_top/edi_top.gds
     - layout of the block with the tiles merged
   * - edi_top/edi_top.v, edi_top.spef
     - netlist of the top, with the tiles as instances of edi_tile, and its
       parasitics
   * - edi_top/edi_top_func.sdc, edi_top_shift.sdc
     - constraints of the functional and scan shift modes
   * - edi_top/edi_top_pins.csv
     - the block's ports by edge, in order, with layer and position

The opening around a pin is the pin's width plus 72 nm on each side, and it
reaches 72 nm past the pin's inner end. Inside it, the tile's own wire into
the pin is part of the pin's port, and metal of any other tile net (on the
next track at 13 south pins) stays blocked with its exact shape, so the
abstract covers all of the tile's metal (check-top, tile_abstract).

Our committed SDC counts the port budgets from the mean clock arrival at the
registers, through a helper of our sign-off command. The hand-off SDC is
written by the timer from the routed top with SS, TT and FF loaded together,
so each budget refers to the clock pin of one register (``-reference_pin``),
the one nearest the mean at all three corners. For core_clk that pin is
within 0.02 ps of the mean at every corner, and for cfg_clk within 0.6 ps.
The file needs nothing beyond the netlist, the Liberty and the SPEF.
``make check-handoff`` reads each hand-off SDC back with only the hand-off
files and the kit. It fails on any warning from the SDC, and on any of the
five worst setup and hold paths of a group, at any corner, that differs from
the committed SDC's by more than 0.1 ps.

Both pin-order files have the same columns, one row per signal pin.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - edge
     - north, south, west or east
   * - order
     - position along the edge, from west to east on the north and south
       edges and from north to south on the west and east edges
   * - pin, direction
     - port name and direction
   * - layer
     - metal layer of the pin
   * - x_um, y_um
     - centre of the pin from the level's origin
   * - track
     - index of the pin's track on its layer, counted from the first track of
       the DEF
   * - partner
     - for a tile pin on the north or south edge, the pin on the same track
       and layer at the other edge

Spare-cell map
~~~~~~~~~~~~~~

Both levels carry spare cells in their base layers for metal-only ECOs. They
stand in clusters of two adjacent rows, each with one cell of every spare
type of its kind and one TIELOx1 tie cell, and every spare and tie is FIXED.
The tile has 42 clusters and the top 48, with 726 and 870 cells, ties
included (run r28). The hand-off holds one map per level,
edi_tile/edi_tile_spares.csv and edi_top/edi_top_spares.csv, listed in the
manifest. ``make spare-maps`` writes them from the routed DEFs, with one row
per spare and tie cell, sorted by cluster and then by instance. The tile's
gate clusters hold the x1 drives of the two-input and complex gates, the
full clusters the xp5 and xp33 drives (doc/plan.rst, Release 2.1, gives the
mix and the setup cost of a fix at each distance).

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - level
     - edi_tile or edi_top
   * - instance
     - cell name, spare_<cluster>_<type> (spare_c05_nand2, spare_c03_flop_cfg)
   * - master
     - library cell
   * - type
     - spare type from the name (nand2, flop, clock_gate and so on), or tie
   * - cluster
     - cluster name, c00 upwards
   * - x_um, y_um
     - lower-left corner of the cell from the level's origin
   * - orient
     - orientation (R0 or MX)
   * - row
     - name of the site row that holds the cell
   * - tie_net
     - the cluster's tie net, which the tie cell drives low
   * - clock_net
     - for a spare flop, the clock net on its CLK pin, and empty otherwise

A metal fix uses the cells as follows:

- Every input of a spare, but a spare flop's CLK, is on its own cluster's
  tie net, and that net reaches no cell outside the cluster. A fix cuts the inputs that it needs
  from the tie net and leaves the others tied.
- Every output is open, so a fix only adds wires from it to the new loads.
- A spare flop's CLK is on a leaf of its domain's tree (core_clk, or
  cfg_clk for flop_cfg at the top), so the flop is clocked and balanced
  already. Its SI and SE stay tied and it is in no scan chain, so a fix
  that takes it into use stitches it into a chain of its leaf by rewiring,
  as release 2.2 does (below).
- The clock gate's CLK, ENA and SE are all on the tie net, so a fix that
  uses it moves CLK onto a tree net as well. Its clock-to-output (about
  32 ps at SS for 2 fF) falls on the registers behind it. In the tile that
  fits one or two flops within the skew limit. At the top it would put a
  core_clk register outside the tile flop window, so there a new core_clk
  enable goes through a spare AND2 or OR2 on an existing gate's enable, and
  the spare clock gate serves cfg_clk registers.
- Decap cells (decap_<n>) fill about half of the tile's free sites and
  three quarters of the top's. They cannot be used as logic.
- A fix costs more than the plan's table behind a weak driver. In a trial
  on a copy of the routed tile (r33), a BUFx2 spare at 12 um added 69 and
  104 ps at SS behind an INVxp33, the driver of most register data inputs,
  and 36 ps behind a BUFx2; a hold cell at 12 um added 94 to 109 ps. At the
  top (r34) a BUFx2 spare at 20 um added 90 and 98 ps behind weak drivers
  and 48 ps behind a BUFx2. Time each rewire with its own driver on the
  routed database. The same trials showed that such a rewire keeps every
  base layer: the sign-off command's frozen check found the cells, their
  places, the fill and the clock tree unchanged, with only the touched nets
  routed again.

The spares of each level are held to the floorplan's record of them on the
placed and the routed layout (``make check-spares-tile-placed``,
``check-spares-tile``, ``check-spares-top-placed`` and ``check-spares-top``).

Release 2.2 views
-----------------

Release 2.2 adds per-span plain filtering and a new ID as a metal-only ECO
of the routed 2.1 top (runs r35, r40; doc/plan.rst, Release 2.2). For the
chip team:

- The ECO starts from the 2.1 top as laid out again in r40, with every
  extraction of the flow made as sign-off makes it. Its base layers differ
  from the first 2.1 build's in 138 of the top's clock buffers, resized in
  place, so a 2.2 part takes the base masks of r40. The tile is the first
  build's, byte for byte. The hand-off SPEF of each top is sign-off's
  extraction of its DEF (``make check-handoff``).

- span_data bit 60 is PLAIN. A span taken with it set is filtered with
  strength 0 at every sample, as if EDGE_THRESHOLD were above every
  magnitude, and a span with it clear gives the 2.1 result bit for bit.
  Bits 63:61 stay reserved. ID reads 0x0ED1_0002, and a part that reads
  0x0ED1_0001 ignores bit 60. Pins, pin order, outlines, budgets, clocks,
  latency, throughput and the tiles are those of 2.1.
- The ECO top uses nine spares of five north-strip clusters, listed with
  their new connections in the hand-off's spare map, which gains two
  columns: state (used or free) and, for a used spare, its pins and nets.
  Every other spare is still tied and open at its site.
- The PLAIN register is the c08 spare flop (spare_c08_flop), stitched into
  top chain 16 between u_span_seq.g_entry[0].left[6] and
  u_span_seq.g_entry[1].left[5], so chain 16 is now 3,040 flops and no
  longer inverts. Scan patterns of 2.1 do not fit 2.2.
- The ECO changed eight masks of the top: M2 to M5 and V1 to V4, all inside
  x = 130.5 to 186.0 um, y = 341.6 to 356.4 um of the north strip. M1, the
  base layers, M6 to M9 and V5 to V8 are 2.1's, and every cell below the
  top, the tile included, is identical (the merged GDS of both releases
  compared layer by layer, ``make eco-masks``).
- The hand-off of 2.2 (``make handoff-eco``) holds the 2.1 tile views and
  the ECO top's database, DEF, GDS, netlist, SPEF, SDC by mode, port order
  and spare map, with a manifest.

The ports' worst setup and hold against 2.1, in ps, setup / hold, 2.1 then
2.2, from the layout tool's timing of each top (r40) on its extraction with
the tile models, one corner a session (``make eco-ports``). The sign-off
figures of both tops are in the README.

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - span inputs
     - +114.5 / +51.5; +114.5 / +51.5
     - +205.2 / +33.5; +205.2 / +33.5
     - +257.9 / +18.6; +257.9 / +18.6
   * - span_ready
     - +175.2 / +135.9; +174.6 / +136.3
     - +239.6 / +71.2; +239.2 / +71.5
     - +281.0 / +48.2; +280.8 / +48.5
   * - texel inputs
     - +158.8 / +54.9; +158.7 / +56.4
     - +250.2 / +34.4; +250.1 / +35.6
     - +298.7 / +18.1; +298.6 / +18.1
   * - tex_ready
     - +148.2 / +196.6; +148.2 / +196.6
     - +236.7 / +112.9; +236.6 / +113.0
     - +292.2 / +78.7; +292.1 / +78.7
   * - res_credit
     - +160.9 / +13.7; +160.9 / +13.7
     - +211.1 / +10.2; +211.1 / +10.2
     - +241.0 / +4.8; +241.0 / +4.8
   * - result outputs
     - +92.1 / +70.0; +92.1 / +70.0
     - +177.3 / +40.5; +177.3 / +40.5
     - +221.8 / +26.6; +221.8 / +26.6
   * - register inputs
     - +2,210.4 / +40.2; +2,210.4 / +40.1
     - +2,263.4 / +19.2; +2,263.5 / +19.1
     - +2,292.9 / +8.6; +2,292.9 / +8.6
   * - register outputs
     - +2,101.8 / +108.2; +2,101.4 / +108.3
     - +2,195.8 / +69.2; +2,195.5 / +69.2
     - +2,246.8 / +48.0; +2,246.7 / +48.0

The only new port path is span_data[60], at +131.0 ps setup at SS and
+21.9 ps hold at FF (r40), inside the span group's figures above. The
sign-off command reads the top's worst hold, on res_credit, 2.6 ps higher at
SS and 1.0 ps higher at FF than on the 2.1 top, although no wire or cell of
that path changed. The port budgets count from the register nearest the mean
clock arrival, and coupling that moves the mean by a few hundredths of a ps
can make another register the reference (traced in r35, not traced again in
r40). Port paths compared between two layouts can jump by that much
whenever the reference register changes.

Release 2.1 views
-----------------

Release 2.1 is release 2.0 with spare cells and decap in the base layers of
both levels (run r30). For the chip team:

- Pins, pin order, outlines, port budgets, clock targets, latency and
  throughput are those of 2.0, and the RTL is unchanged.
- Each level's netlist holds the spare cells (spare_cNN_type) and their tie
  cells (spare_cNN_tie, nets spare_cNN_low), 726 in each tile and 870 in
  the top's own cells. The spare flops are sinks of their clock trees and
  stand outside the scan chains, and scan patterns see no change. The
  hand-off's spare maps list every spare with its master, site and tie net
  (Spare-cell map, above).
- Decap (decap_N, the kit's DECAP cells) stands in the GDS and the DEF and
  is left out of the netlists, as fillers and taps are: 995.2 um2 in each
  tile and 5,510.8 um2 in the top's rows.
- Power at TT on the locked workloads is 101.783 mW for the block (2.0:
  100.306 mW) and 6.029 mW a tile (5.955 mW), of which the spare cells take
  0.710 mW over the block, nearly all in the spare flops' clock pins. Decap
  has no power view and is not counted. Static IR drop is 1.15% on VDD and
  1.28% on VSS at the block, 0.25% and 0.28% in the tile.
- The tile was placed and routed again, so its models' port arcs moved
  against 2.0's (at 20 ps and 4 fF, SS: setup -33.0 to +60.4 ps, hold
  -54.4 to +40.5 ps, clock to output -63.1 to +43.7 ps). The models lie
  within 1.3 ps of the routed tile at every port, and the block signed off
  with them.
- The top's registers sit 2.0 ps inside the early end of the tile flop
  window at SS and 2.0 ps inside the late end at FF, so the clock root's
  latency and skew at the block's clock pin should be held as for 2.0.
- The routed databases rebuild byte for byte from the release commit: two
  builds gave the same checksum for every file of the manifest (r31).

Release 2.0 views
-----------------

Release 2.0 is the 1.2 GHz speed grade: both levels are built again from
synthesis at 833.3 ps with release 1.2's function, so every view is new
(run r21). For the chip team:

- core_clk is 833.3 ps. The port budgets in ps, the clock root targets
  (595 ps, 100 ps of skew), pins, pin order, outlines, latency (22 clocks)
  and throughput (4 samples per clock) are those of 1.x.
- The tile's pins keep their names, edges, layers and tracks. Its netlist
  is a new synthesis, so instance and net names inside it differ from 1.2.
- The tile models lie within 1.6 ps of the routed tile at every port (SS,
  TT and FF). The block's SDC files state 833.3 ps in func mode; shift mode
  is unchanged.
- The top's registers sit 2.1 ps inside the early end of the tile flop
  window at SS, and the block's hold at FF is +4.9 ps, so the clock root's
  latency and skew at the block's clock pin should be held as they were for
  1.x.
- Power at TT on the locked workloads is 100.306 mW for the block (1.2:
  92.007 mW) and 5.955 mW a tile (5.461 mW). Static IR drop is 1.14% on
  VDD and 1.27% on VSS at the block, 0.24% and 0.26% in the tile. No cell is
  SLVT at either level.

The tile's port arcs against 1.2's models, read at 20 ps of transition and
4 fF of load (run r24, ``make liberty-compare-tile``), change by:

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - setup
     - -35.9 to +76.9 ps
     - -23.7 to +56.9 ps
     - -16.2 to +45.7 ps
   * - hold
     - -55.2 to +15.5 ps
     - -41.3 to +2.8 ps
     - -32.3 to -2.3 ps
   * - clock to output
     - -81.9 to +18.9 ps
     - -53.9 to +4.0 ps
     - -44.4 to +1.6 ps
   * - minimum period
     - 914.2 to 803.8 ps
     - -74.1 ps
     - -52.5 ps

The largest setup increase is on col_in_cmd_data, whose inside share is
now 371 ps. The clock tree path of the models is 22 to 33 ps shorter at SS,
which moves most outputs earlier. The block signed off at every corner with
these models (r22).

Scan
----

The block has 19 scan chains, shifted at 200 MHz with scan_en and scan_mode
both high. scan_in[7:0] and scan_in[15:8] run through the west and east tile
columns, tile 0 to tile 7, and each tile holds 534 or 535 flops of each chain,
so a column chain has about 4,280 flops. scan_in[17:16] are the top's two
core_clk chains (3,039 and 3,040 flops, and 3,040 each in release 2.2,
whose PLAIN register joins chain 16) and scan_in[18] its cfg_clk chain
(211 flops). Every scan_in is on the north edge and every scan_out on the
south edge. ASAP7's scan flop has only an inverted output, so a chain with an
odd number of flops inverts. scan_en also forces the clock gates on, and
scan_mode bypasses the reset synchronizers so that the resets come straight
from the ports. The chains exist only in the netlists after placement; in
the RTL scan_out is 0. The lengths come from the placed netlists
(``make scan-tile scan-top``).

Known limits
------------

- Latency is 22 clocks by the definition of the interface notes, counted
  from the latest of the completing beat, four clocks after the previous
  sample command and the credit reservation. Counted from the completing
  beat alone, later samples of a shared footprint take longer: 26 clocks for
  the second sample at step 0.5, and 4(k - 1) more for the k-th (139 clocks
  in the tile bench at x step 3/4096).
- A sample that reuses its window and waits for late credits is measured
  from its credit reservation. No design with finite result storage can
  bound it from the beat (design review row 18).
- In release 1.1, channels above 64 of a flat image can come out up to
  2 LSB off, a property of its six-bit reciprocal index. Release 1.2
  returns every flat footprint exactly.
- A span change can cost idle clocks, up to 16 and 20 after a span of one
  column (interface notes, Rate). Changes are free only at steps up to 0.5
  with spans of 17 or more columns, or of 16 after a span of four or more.
  Above 0.5 the six-column store would need about 4 / (1 - s) columns to
  hide a change.
- The margins inside the block are thin in two places: the top's registers
  lie 4.4 to 5.9 ps inside the ends of the tile flop window, and hold at FF
  is +5.0 ps at the top (res_credit into the credit return) and +9.1 ps in
  the tile (runs r40, r30).
