r04: tile clock tree, routing and sign-off
==========================================

The placed tile of r02c went through the clock tree, global and detailed
routing, fill and the merge into GDS, and its views were written at SS, TT
and FF, each in a session with only its own corner loaded. The whole tile
sign-off then passed.

The clock tree is built with wires estimated on M5 and a tree of LVT buffers.
Setup is repaired at SS and hold at FF in one session, with 8 ps of hold
margin to cover the 4 to 6 ps that flat timing loses inside a block. A trial
with 10 ps of margin gained 1.1 ps of hold at sign-off, lost 13 ps of setup
and added about 320 hold buffers, so we kept 8 ps.

The router's own extraction read about 10% more capacitance per net (median)
than the sign-off extraction, and models written from it were up to 8.1 ps
off the sign-off timing at the tile's ports. The finish stage now extracts
with OpenROAD, whose SPEF is the one that sign-off reads, and the models agree
within 0.4 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cell area (um2), utilization
     - notes
   * - placed, ideal clock
     - +51.5
     - 0
     - -
     - -
     - 3,173, 60.4%
     -
   * - clock tree
     - +7.7
     - 0
     - +12.7
     - +8.0
     - 3,300, 62.8%
     - 206 clock buffers, 1,262 hold buffers
   * - global route
     - +16.8
     - 0
     - +24.6
     - +8.1
     - 3,325, 63.3%
     - overflow 0 after two extra iterations, 373 more hold buffers
   * - detailed route
     - +22.1
     - 0
     - +24.9
     - +6.6
     - 3,325, 63.3%
     - 0 DRC after 6 iterations, 95,030 um of wire
   * - sign-off
     - +24.5
     - 0
     - +15.2 (TT)
     - +7.3
     - 3,307, 63.3%
     - see below

Of the 1,635 hold buffers, 829 drive scan inputs, 305 data inputs, and 501
stand behind other hold buffers. Every stage takes seconds at 4 threads, and
a second run gave identical DEFs at every stage.

Sign-off, ``signoff run signoff/edi_tile.toml --record``, at commit 10d4243
with the bench files then in the working tree:

.. code-block:: text

    PASS  slack        30 of 30 items passed, 72 s
    PASS  clocks       10 of 10 items passed, 179 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  drc          3 of 3 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 307 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 348 s
    figures: setup_slack_ns=0.024456 hold_slack_ns=0.007338 cell_area_um2=3307 power_mw=6.0157
    SIGNOFF PASS edi_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The DRC deck ran on 36 of the die's 60 windows and found 15,113 markers in 10
rules that a stock block also breaks, which sign-off does not judge. LVS on
ASAP7 traces the GDS's metal and vias to the cells' pins and extracts no
devices. The static IR drop is 0.30% against the tile's share of 0.5%.

Our own checks on the routed tile (``make check-tile``), with sign-off's
extraction and the derates taken off so that the tree is measured alone:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - limit
   * - clock pin to any flop
     - 245.4 ps
     - 180.0 ps
     - 143.5 ps
     - 350 ps (plan 280)
   * - skew
     - 10.5 ps
     - 12.6 ps
     - 14.3 ps
     - 80 ps (plan 70)
   * - port-register window
     - 3.7 ps
     - 3.3 ps
     - 3.9 ps
     - 18 ps (plan)
   * - Liberty against the routed tile, 1,134 port checks
     - 0.4 ps
     - 0.3 ps
     - 0.2 ps
     - 10 ps

SLVT share: 0 of 21,363 cells (5,395 LVT, 15,968 RVT). Partner pins: 286 of
286 on their south partner's M5 track. Each of these checks was seen to fail
on a bad input: the placed tile without a tree, a model written from the
placed tile, masters renamed to SLVT, and one pin moved by a track.

Open: the VSS follow-pin rails at the north and south edges stand 9 nm past
the die, which the router reports 409 times (GRT-0041). Abutting tiles share
these rails, and sign-off does not flag them.

.. image:: r04_edi_tile_final.png
