r40: the top extracted as sign-off extracts, and laid out again from its clock balance
======================================================================================

The tile's final parasitics already came from OpenROAD's extraction of its
final DEF with the cut resistance set, as sign-off extracts. Every other
routed extraction, and all of the top's (routed stage, clock balance rounds,
finish, and the ECO top through the same finish stage), ran inside the
laypnr session with its own extraction. So the top's hand-off SPEF was not
the extraction that sign-off judged, and the top's own clock checks, the
clock balance that sizes the top's registers into the tile flop window, the
flat timing against the models and the ECO's window gate all read it.

Fix: ``extract_routed`` in flow/common.tcl writes a DEF of the session and
extracts it in OpenROAD with scripts/extract_parasitics.tcl, which first
gives every cut layer its resistance from the platform's via values. The
tile's finish stage calls the same procedure. The extraction script joined
the common inputs of every stage (commit dceee58). ``make check-handoff``
now extracts the hand-off DEF again and compares the hand-off SPEF with it
net by net (e04b2d1).

The build ran at 8 threads on an empty build folder at dceee58, then the
ECO and every own check on the same build (00f254d). The clean run at the
end of this record repeated it from a clean clone.

The two extractions
-------------------

The routed top before clock balance (5_route.def, the same file in both
builds) extracted both ways, 22,203 nets compared:

.. code-block:: text

    hand-off SPEF build/edi_top/5_route.spef: 22208 nets, written by laypnr
    reference build/edi_top/5_route.spef: 22204 nets, written by OpenROAD
    nets with another total capacitance 22202, median ratio 1.1496
    nets with another total resistance 22204, median ratio 0.9793

The layout session's extraction reads 15% more capacitance per net
(median) and 2% less resistance. OpenROAD's extraction of the same DEF
without the cut resistance keeps every capacitance and reads 0.479 of the
resistance. On the tile the layout session's extraction was used only for
the routed stage's report, so the tile's database, DEF, GDS, netlist, SPEF
and Liberty came out byte for byte as release 2.1's (6_final.odb
65fbcea2...); only its 5_route.spef changed.

The first 2.1 top on sign-off's extraction
------------------------------------------

Release 2.1's routed top (rebuilt at 58f9587, checksum b2c06fc7..., equal
to the release) was extracted from its final DEF as sign-off does and put
through the top's clock, flat, boundary and hop checks. It fails the window
check at SS:

.. code-block:: text

    FAIL top_in_tile_window ss: top registers 406.0 to 437.6 ps (spare_c27_flop/CLK, ...), tile flops 407.7 to 439.3 ps

The clock balance had placed the earliest top register 2.0 ps inside the
window on its own extraction, and on sign-off's it is 1.7 ps outside. The
late margins also shrink: 1.7 ps at SS, 1.1 ps at TT, 0.7 ps at FF.

Clock balance on sign-off's extraction
--------------------------------------

With the new extraction the tile flop window from flat timing of the routed
top moved 2.6 to 3.6 ps later and the top registers 0 to 3.9 ps later
before balancing. The clock balance stage then dropped the same delay
buffer as before (clock_delay_12201), sized the remaining one from BUFx8 to
BUFx3, resized 150 leaves and 10 branch buffers in round 1 (161 cells, the
first build 24), and found nothing to change in round 2:

.. code-block:: text

    clock balance routed slow: top registers 412.6 to 434.7 ps, window 410.1 to 437.7 ps with the margin
    clock balance routed typical: top registers 304.9 to 323.0 ps, window 301.0 to 326.8 ps with the margin
    clock balance routed fast: top registers 242.4 to 260.3 ps, window 239.2 to 263.0 ps with the margin

Against the first 2.1 build the top's base layers differ in 138 clock
buffers resized in place (size or threshold implant) and the fillers beside
them. No cell was added, removed or moved.

Before and after
----------------

Each layout timed on each extraction with the same scripts (top_clock.tcl,
flat_timing.tcl, boundary_paths.tcl, tile_hops.tcl); the session
extraction of the new layout was made by the old procedure's commands on
its final database in a session loaded as the finish stage loads it
(checked on the first build, where it gave the first build's SPEF net for
net). ps; window margins are early / late.

.. list-table::
   :header-rows: 1

   * - check
     - first 2.1 build, session extraction
     - first 2.1 build, sign-off extraction
     - r40, session extraction
     - r40, sign-off extraction (hand-off)
   * - block root to latest flop SS / TT / FF
     - 436.0 / 325.5 / 262.1
     - 439.3 / 328.4 / 264.7
     - 436.4 / 325.8 / 262.4
     - 439.7 / 328.8 / 265.0
   * - block skew SS / TT / FF
     - 31.9 / 30.1 / 28.0
     - 33.3 / 29.8 / 27.8
     - 31.9 / 30.1 / 28.0
     - 31.6 / 29.8 / 27.8
   * - tile clock pin spread SS
     - 3.7
     - 3.4
     - 3.7
     - 3.4
   * - window margins SS
     - 2.0 / 2.4
     - -1.7 / 1.7 (fail)
     - 5.3 / 3.6
     - 4.4 / 5.0
   * - window margins TT
     - 6.8 / 2.2
     - 5.4 / 1.1
     - 7.4 / 6.7
     - 5.9 / 5.7
   * - window margins FF
     - 5.9 / 2.0
     - 5.0 / 0.7
     - 5.9 / 6.0
     - 5.1 / 4.7
   * - flat against models, largest difference of 12 groups, SS / FF
     - 0.7 / 0.3
     - 0.7 / 0.3
     - 0.7 / 0.3
     - 0.7 / 0.3
   * - core_clk setup SS, hold FF (flat timing, derates)
     - +45.1, +8.6
     - +68.5, +8.6
     - +31.4, +8.6
     - +55.1, +8.6
   * - worst boundary setup SS, hold FF
     - +88.6, +38.3
     - +95.8, +39.2
     - +91.4, +31.0
     - +98.4, +31.9
   * - worst hop into a tile, hold FF
     - +14.8
     - +13.0
     - +14.5
     - +13.0

On sign-off's extraction the new layout keeps every top register 4.4 ps or
more inside the window at every corner, where the first build missed it at
SS. Insertion and skew move by less than 4 ps between extractions and stay
far inside 595 ps and 100 ps.

Sign-off
--------

Tile and top signed off on this build, the tile with release 2.1's
figures. Top, ps:

.. list-table::
   :header-rows: 1

   * - figure
     - first 2.1 build (r36)
     - r40
   * - setup func SS / TT / FF
     - +68.5 / +204.9 / +236.8
     - +55.0 / +203.1 / +238.5
   * - hold SS / TT / FF
     - +32.9 / +17.0 / +8.6
     - +16.8 / +9.3 / +5.0
   * - power at TT
     - 101.783 mW
     - 101.72 mW
   * - top's own cell area
     - 3,372.8 um2
     - 3,369.1 um2
   * - IR drop VDD / VSS
     - 1.15% / 1.28%
     - 1.15% / 1.28%

.. code-block:: text

    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=101.72 ... setup_slack_ns=0.055046 hold_slack_ns=0.005019

Two margins fell and are listed as thin in the README. The worst setup
path at SS is now u_span_seq.g_entry[0].x[14] to setup2_x_last_int[11]
(+55.0 ps), whose launch leaf the balance made later. The worst hold is
still res_credit into u_credit_return.credit_south, whose clock arrives
10.3 ps later at SS and 0.6 ps later at FF than in the first build while
the mean arrival of the top registers, from which the port budgets count,
moved 1.1 and 2.3 ps earlier; its hold fell to +16.8, +9.3 and +5.0 ps.
The clock balance does not look at port hold, and no target is missed.

Hand-off read-back
------------------

.. code-block:: text

    FAIL handoff_spef: the hand-off SPEF is not the sign-off extraction of the hand-off DEF   (2.1 hand-off at 58f9587)
    FAIL handoff_spef: ...                    (OpenROAD extraction of the r40 DEF without cut resistance)
    PASS handoff_spef: 22203 nets match the sign-off extraction of the hand-off DEF          (r40, 2.1 top and ECO top)

Release 2.2 ECO on the new top
------------------------------

The ECO's start check holds the new top's checksum (a7853ea5...). With no
top register within 1 ps of a window end, only the tile feed's 14 clock
nets keep a free track in the scratch route (48 nets on the first build).
The other ECO stages ran as they were:

.. code-block:: text

    PASS window_margin ss early: 4.44 ps before, 4.43 ps after, moved -0.01 ps (limit 1.0)
    PASS window_margin ss late: 4.99 ps before, 5.01 ps after, moved +0.02 ps (limit 1.0)
    PASS register_arrivals ss: 6127 top registers, 84 moved by over 0.1 ps, largest +0.84 ps at u_distributor.tex_data_q[144]$_DFF_P_/CLK, 0 in one layout only (limit 1.0)
    summary: 8 of 47 layers changed (M2, V1, V2, M3, V3, M4, V4, M5), 0 of 443 cells below the top differ

New paths at SS setup / FF hold: span_data[60] to the PLAIN flop +131.0 /
+21.9, its SI hop +662.2 / +31.0, the next hop +681.7 / +23.3, threshold[12]
of both entries +509.0 / +51.3 and +505.3 / +51.0.

Clean run
---------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
68e5560 with an empty build folder and HOME: 5,365 s, exit 0, beside the CI
run for its first 21 minutes and two DRC draws (below) for the rest.

.. code-block:: text

    SIGNOFF PASS edi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS edi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    eco start: build/edi_top/6_final.odb is release 2.1's
    SIGNOFF PASS edi_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS handoff_spef: 22203 nets match the sign-off extraction of the hand-off DEF     (2.1 top)
    PASS handoff_spef: 22213 nets match the sign-off extraction of the hand-off DEF     (ECO top)
    Verdict: EQUIVALENT (exit 0) ...                                                   (PLAIN register proof)
    SIGNOFF RUN exit 0 after 5365 s

Every own check passed with the counts above (check-tile 11, spares 30,
31 and 33, scan-tile, both reset X-checks, both credit latency benches at
22 clocks, check-top 12 on both tops, scan trace 19, scan shift, hand-off
read-back 3 of 3 on both tops, the ECO's window gate). Both hand-off
manifests equal the working build's, so both tops rebuild byte for byte
(2.1 top a7853ea5..., tile 65fbcea2...), and the tile's ten hand-off files
equal the first 2.1 build's. The rows that --record wrote into
runs/signoff.csv are committed with this record.

CI: ``.ci/run`` from a clean clone of 68e5560 with an empty HOME passed in
1,273 s beside the clean run.

DRC draws
---------

The drc check ran alone on the ECO top of the working build (the same GDS
as the clean run's, by the manifest) with seeds 1 to 4 (``--only drc --seed
N``, each with its own --out), two at a time at three threads, 3,172 to
3,345 s each beside the clean run.

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - stock markers
   * - default seed (sign-off runs)
     - 0
     - 150,829
   * - seed 1
     - 0
     - 153,894
   * - seed 2
     - 0
     - 149,726
   * - seed 3
     - 0
     - 152,995
   * - seed 4
     - 0
     - 153,375

The five draws covered 621 of the top's 1,080 windows and each covered all
ten windows that hold the ECO's wires (``make drc-windows-eco`` with the
five folders). The stock counts equal those of the first build's ECO top
(r37) draw for draw. The 2.1 top of r40 had only the default draw of its
sign-off.

Not run here: the release runs, and DRC draws of the r40 2.1 top beyond
the default one.
