r22: make signoff from a clean clone for release 2.0
====================================================

``make signoff`` ran from a clean clone of commit 2e223bd with an empty
build folder and an empty HOME, at THREADS=8 on 15 cores, beside two DRC
draws of the tile on the r21 build. Wall time 2,545 s (42.4 minutes), exit
0. Both levels gave SIGNOFF PASS and every own check passed, and the clone
had no changed file afterwards.

.. code-block:: text

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    11 passed, 0 failed                    (check-tile)
    8 passed, 0 failed                     (check-tile, clock windows and models)
    SCAN PASS 8 chains, 1134 shift cycles
    XCHECK PASS tile: 154 edges checked
    XCHECK PASS top: 507 core and 103 cfg edges checked
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1313 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    12 passed, 0 failed                    (check-top)
    19 passed, 0 failed                    (floorplan and scan check)
    SCAN PASS 3 chains, 6144 shift cycles
    2 passed, 0 failed                     (check-handoff)

The tile's final GDS and DEF are byte-identical to r21's. Every figure of
both sign-off reports equals r21's but the simulator's run time, so the
README's table, written from r21, stands for r22 too.

.. code-block:: text

    r21 and r22: 6_final.gds and 6_final.def
    edi_tile GDS 6b5b9ccc05b0a6060ec97f6d063a3afd  DEF 177c47d64cc0c052f8d0a9100ee4b588
    edi_top  GDS 1be7012898d9593e0641b59dca7ecb17  DEF fca52c2217a3eb12ec2718ad5ebeceeb  (r22)

The top's layout of r21 could not be compared byte for byte. After r21,
``make picture-top-routed`` in the working tree rebuilt the top against the
placed tile views, because that target, unlike handoff, did not call make
again with the opened views. That overwrote r21's top in the working build
(its sign-off report was already written) and gave a picture and two DRC
draws of the top of a layout that no sign-off judged. We voided all three,
stopped the draws, made the target call make with the opened views as
handoff does, and drew the picture below from r22's build, where that target
ran no stage and left the final DEF unchanged.

.. image:: r22_edi_top_final.png
   :width: 300

The routed top of r22 on M3 and M4.

DRC on further draws of the tile
--------------------------------

On the r21 build, whose tile is byte-identical to r22's, the drc check ran
alone with seeds 1 and 2 (``signoff run -j 1 signoff/edi_tile.toml --only
drc --seed N --out build/signoff/drc_tile_sN``). Each passed with no marker
in a judged rule (15,363 and 15,212 stock markers in 11 rules that stock
blocks break too). With r22's own draw they covered 57 of the tile's 60
windows (``make drc-windows-tile``). Not drawn: column 0 row 3, column 10
row 2 and column 11 row 3.
