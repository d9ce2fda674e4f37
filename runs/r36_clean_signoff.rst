r36: clean make signoff of release 2.2
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 624e764 with an empty build folder and an empty HOME. It rebuilt
both 2.1 levels from the RTL, ran the ECO of the top, and signed off all
three configurations with every own check. Wall time 4,203 s (70 minutes),
exit 0. Two DRC draws of the ECO top (r37) ran beside it at 3 threads each,
so the time is longer than an unloaded run would take.

.. code-block:: text

    SIGNOFF PASS edi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    11 passed, 0 failed                    (check-tile)
    30 passed, 0 failed                    (check-spares-tile)
    8 passed, 0 failed                     (check-tile, clock windows and models)
    SCAN PASS 8 chains, 1134 shift cycles
    XCHECK PASS tile: 154 edges checked
    XCHECK PASS top: 507 core and 103 cfg edges checked
    CREDIT LATENCY PASS worst 22 clocks over 20160 samples, limit 22
    SIGNOFF PASS edi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    12 passed, 0 failed                    (check-top)
    31 passed, 0 failed                    (check-spares-top)
    19 passed, 0 failed                    (scan trace, 19 chains)
    SCAN PASS 3 chains, 6144 shift cycles
    2 passed, 0 failed                     (check-handoff)
    eco start: build/edi_top/6_final.odb is release 2.1's
    SIGNOFF PASS edi_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    XCHECK PASS top: 507 core and 103 cfg edges checked                 (patched copy)
    CREDIT LATENCY PASS worst 22 clocks over 20160 samples, limit 22    (patched copy)
    12 passed, 0 failed                    (check-top on the ECO top)
    33 passed, 0 failed                    (check-spares-top-eco)
    19 passed, 0 failed                    (scan trace of the ECO netlist)
    SCAN PASS 3 chains, 6144 shift cycles  (chain 16: 3040 flops)
    2 passed, 0 failed                     (check-handoff-eco)

Byte for byte
-------------

The rebuilt 2.1 databases have release 2.1's checksums: the top's
6_final.odb b2c06fc7... and the tile's 65fbcea2..., and the 2.1 hand-off
manifest of this run equals r30's on all 19 files. The ECO top's DEF, GDS,
netlist and SPEF equal those of r35, built in another folder, and so does
its hand-off manifest (19 files; the top's database 1067dca4..., GDS
15d4cc69...).

Figures
-------

The ECO top's sign-off figures equal r35's (setup +68.5 ps and hold +8.7 ps
at FF, power 101.786 mW, 22 nets rerouted, 0 cells changed), and they were
written into runs/signoff.csv as the first rows of edi_top_eco, so that the
record check can judge later runs. The record check was not applicable
here and is judged by the release run (r37). The tile and 2.1 top figures
equal r30's, and their rows did not change.

From the ECO top's own checks:

.. code-block:: text

    PASS top_in_tile_window ss: top registers 406.1 to 433.6 ps (...), tile flops 404.1 to 436.0 ps
    PASS flat_timing ss: 12 group checks within 10 ps of the models, none failing
    PASS hold_buffers edi_top: 542 hold buffers in 344 chains (limit 1000)
    PASS spare_used: 9 used spares with 23 pins on their recorded nets
    PASS register_arrivals ss: 6127 top registers, 84 moved by over 0.1 ps, largest +0.82 ps at u_distributor.tex_data_q[144]$_DFF_P_/CLK

Not run in this build: DRC draws beyond the sign-off's default one, and the
release run, both in r37.
