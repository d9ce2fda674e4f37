r23: release runs of 2.0
========================

On the build of r22, in the same clean clone of 2e223bd with no file
changed, the sign-off command ran with its release bars at each level, one
level after the other, each with its own output folder (8 threads for the
command), beside two DRC draws of the top at 2 threads each.

.. code-block:: text

    signoff run -j 8 signoff/edi_tile.toml --release --out build/signoff/release_tile
    PASS  drc          3 of 3 items passed, 296 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edi_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run -j 8 signoff/edi_top.toml -D tile_views=build/edi_top/tile_views --release --out build/signoff/release_top
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1325 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=3244.8 ... power_mw=100.31 period_ns=0.8333 setup_slack_ns=0.078235 hold_slack_ns=0.004949 ...
    SIGNOFF PASS edi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 308 s and the top's 1,329 s. Their figures equal those
of r22, and the clone had no changed file afterwards (git status). The
release's RTL, flow and scripts are those of commit 2e223bd; later commits
change the picture target of the Makefile, which builds nothing, and the
records.

DRC on further draws of the top
-------------------------------

Beside the release runs, on the same build, the drc check ran alone with
seeds 1 and 2 (``signoff run -j 2 signoff/edi_top.toml -D
tile_views=build/edi_top/tile_views --only drc --seed N --out
build/signoff/drc_top_sN``, about an hour each). Both passed with no marker
in a judged rule (152,337 and 147,960 stock markers in 14 rules that stock
blocks break too). With r22's draw, which the release run repeats, they
covered 454 of the top's 1,080 windows (``make drc-windows-top``); the other
626 were not checked.

CI
--

``.ci/run`` from a clean clone of commit 0a6c750, with an empty HOME, took
598 s and passed.
