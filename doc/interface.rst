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
     - data ports and tiles, 925.9 ps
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

Span requests
-------------

A span request is taken in a cycle with span_valid and span_ready both high.
span_data must hold steady while span_valid is high and span_ready low.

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
   * - 63:60
     - reserved, write 0, ignored

A span uses the register bank held by the core when the span is taken.
floor(x0) must be below the source width and floor(y0) below the source
height.

Texel columns
-------------

For each span, in the order in which spans are taken, the L1 sends the source
columns from max(0, X(0) - 2) to min(width - 1, X(W - 1) + 2), each once and
in rising order, where X(i) = floor(x0 + i sx). A column is four beats. Beat n
holds rows b + 5n to b + 5n + 4 of the column, with b = floor(y0) - 2 and row
b + 5n + t in tex_data bits 32t + 31 to 32t (R in the low byte, A in the
high). Rows outside the image may hold any value: the distributor replaces
them. A beat is taken in a cycle with tex_valid and tex_ready both high.

Result beats
------------

For each span in the order taken, and each output column i from 0 to W - 1,
the block sends four beats. Beat m holds rows 4m to 4m + 3 of that column,
row 4m + t in res_data bits 32t + 31 to 32t (R in the low byte, A in the
high). res_valid is high for exactly one cycle per beat; the receiver has no
ready and must have a free slot for each credit that it has returned.

After a core reset the block holds no credits. Each res_credit pulse (high for
one cycle) returns one slot. The block sends a beat only against a credit.

Registers
---------

Addresses are byte addresses; every register is 32 bits. Unmapped addresses
read 0 and ignore writes. Bits not listed read 0.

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
     - 0x0ED1_0001
     - block identifier
   * - 0x04
     - X_STEP
     - RW
     - 12:0
     - 0x1000
     - x step, 1.12; a write outside 1 to 4096 saturates to the nearer end
   * - 0x08
     - Y_STEP
     - RW
     - 12:0
     - 0x1000
     - y step, 1.12; saturates as X_STEP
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

Saturation applies to the value written; the register reads back the
saturated value, and the reference model saturates alike. A write is judged
on all 32 bits of cfg_wdata, so 0x0001_0000 saturates to 0x1000.

Register handshake
~~~~~~~~~~~~~~~~~~

The register port uses a four-phase handshake. The requester raises cfg_req
with cfg_write, cfg_addr and cfg_wdata, and holds them until it sees cfg_ack
high. The block performs the access once, raises cfg_ack (with cfg_rdata for
a read) and holds it until cfg_req falls; then it lowers cfg_ack. A new
request may start once cfg_ack is low.

Writes complete in the cfg_clk registers whatever the core is doing. The cfg
side passes a snapshot of the whole bank to the core through a request and
acknowledge toggle pair, whenever the bank has changed and no transfer is in
flight. PENDING is set by a write and cleared when the core has acknowledged
a snapshot taken after that write. Software that needs a span to use new
settings reads STATUS until PENDING is 0 before it sends the span.
