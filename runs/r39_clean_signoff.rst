r39: clean make signoff with the PLAIN register proof
=====================================================

``make signoff`` gained one part, the proof of the PLAIN register's
surviving mutant (r38), so it ran again from a clean clone of commit
fb4d365 with an empty build folder and an empty HOME, as r36 did:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Wall time 4,064 s
(68 minutes), exit 0. The CI run of the same commit ran beside it for its
first 18 minutes.

.. code-block:: text

    SIGNOFF PASS edi_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS edi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    eco start: build/edi_top/6_final.odb is release 2.1's
    SIGNOFF PASS edi_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    XCHECK PASS top: 507 core and 103 cfg edges checked                 (patched copy)
    CREDIT LATENCY PASS worst 22 clocks over 20160 samples, limit 22    (patched copy)
    33 passed, 0 failed                    (check-spares-top-eco)
    SCAN PASS 3 chains, 6144 shift cycles  (ECO netlist)

The proof found the mutant equivalent, as in r38. Every own check of the
three configurations passed, with the same counts as in r36. Both hand-off manifests (2.1 and the ECO top, 19 files each)
equal r36's, the routed 2.1 databases have release 2.1's checksums (top
b2c06fc7..., tile 65fbcea2...), and the rows that --record wrote into
runs/signoff.csv equal the committed ones, so every figure of r36 stands.

Not run here: the release run and the DRC draws beyond the default one,
which r37 made on a build with the same views.
