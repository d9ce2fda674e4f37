r20: release runs of release 1.2
================================

On the build of the clean run r19 (commit 0c2a5ab), the sign-off command ran
with --release, in folders of their own, on the two ECO levels: the tile
first, then the top with its macro entry naming that run's report
(-D tile_report=build/signoff/release_tile_eco/report.json). The 1.1 levels
keep their release runs of r16, since r19 rebuilt them byte for byte.

.. code-block:: text

    signoff run -j 4 signoff/edi_tile_eco.toml --release --out build/signoff/release_tile_eco
    SIGNOFF PASS edi_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    figures: synth_cells=18948 cell_area_um2=3054 wire_length_um=1.07e+05 power_mw=5.4614 setup_slack_ns=0.011748 hold_slack_ns=0.001937
    tile exit 0 after 640 s

    signoff run -j 4 signoff/edi_top_eco.toml --release -D tile_report=build/signoff/release_tile_eco/report.json --out build/signoff/release_top_eco
    SIGNOFF PASS edi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    figures: bench_samples_per_kcycle=4000 synth_cells=13632 die_area_um2=1.0656e+05 core_area_um2=1.064e+05 cell_area_um2=3278.2 wire_length_um=1.8093e+05 power_mw=92.007 period_ns=0.9259 setup_slack_ns=0.10587 hold_slack_ns=0.007438 timed_endpoints=34264 exceptions=20 excepted_endpoints=702 max_delays_ns=3.9259
    top exit 0 after 2794 s

The figures equal r19's, and the levels check read the tile's release run.
The drc check of each release run drew the same windows as r19's own run
(0 judged markers). The top's run took 47 minutes, mostly in its mutants
(34 minutes) and DRC, which ran side by side.
