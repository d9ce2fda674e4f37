Runs
====

Each run that decided something has a record beside this table. WNS and TNS
are setup at SS in func mode with 28 ps uncertainty and 5% derates; before
the clock tree they use ideal clocks and placement estimates of the wires.
A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - cbf36b0
     - edi_tile
     - synthesis
     - +93 (estimate)
     - 0
     - -
     - -
     - -
     - 2,736
   * - r01
     - bd98251
     - edi_top
     - synthesis
     - +94 (estimate)
     - 0
     - -
     - -
     - -
     - 2,505
   * - r02a
     - cbf36b0
     - edi_tile
     - detailed placement
     - -42.1
     - -203.7
     - -
     - -
     - -
     - -
   * - r02b
     - cbf36b0
     - edi_tile
     - detailed placement
     - +22.2
     - 0
     - -
     - -
     - -
     - -
   * - r02c
     - 3073436
     - edi_tile
     - detailed placement
     - +51.5
     - 0
     - -
     - -
     - -
     - 3,173 (60.4%)
   * - r03a
     - bd98251
     - edi_top
     - detailed placement
     - -249.9
     - -249.9
     - -
     - -
     - -
     - -
   * - r03b
     - fd77808
     - edi_top
     - detailed placement
     - +74.1
     - 0
     - -
     - -
     - -
     - -

   * - r04
     - 10d4243
     - edi_tile
     - sign-off (SIGNOFF PASS)
     - +24.5
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 3,307 (63.3%)
   * - r05
     - 11d7b36
     - edi_top
     - sign-off (SIGNOFF FAIL: routing, IR drop)
     - +77.9
     - 0
     - +2.5
     - not recorded
     - 8,746 router markers
     - 3,493
   * - r06
     - 8e42ac0
     - edi_top
     - sign-off (failed only on stale open rows)
     - +78.5
     - 0
     - +2.3
     - 0 after routing
     - 0
     - 3,493
   * - r07
     - b3e5d37
     - edi_top
     - sign-off (SIGNOFF PASS)
     - +78.5
     - 0
     - +2.3
     - 0 after routing
     - 0
     - 3,493
   * - r08
     - e754ef3
     - edi_tile
     - clean make signoff (SIGNOFF PASS)
     - +24.5
     - 0
     - +7.3
     - 0
     - 0
     - 3,307
   * - r08
     - e754ef3
     - edi_top
     - clean make signoff (SIGNOFF FAIL: no TT tile view)
     - -
     - -
     - -
     - -
     - -
     - 3,493
   * - r10
     - e81f375
     - edi_tile
     - sign-off (SIGNOFF PASS)
     - +30.5
     - 0
     - +3.6
     - 0
     - 0
     - 3,287
   * - r10
     - e81f375
     - edi_top
     - sign-off, stopped (routing: 17,981 end-of-line faults at tile pins)
     - -
     - 0
     - -
     - 0
     - not run
     - -
   * - r11
     - 351058a
     - edi_tile
     - clean make signoff (SIGNOFF PASS)
     - +30.5
     - 0
     - +3.6
     - 0
     - 0
     - 3,287
   * - r11
     - 351058a
     - edi_top
     - clean make signoff (SIGNOFF PASS)
     - +93.9
     - 0
     - +1.8
     - 0
     - 0
     - 3,457
   * - r12
     - 351058a
     - both
     - release runs (SIGNOFF PASS at both levels)
     - as r11
     - 0
     - as r11
     - 0
     - 0
     - as r11
   * - r13
     - 351058a
     - both
     - DRC on four further draws (top) and two (tile)
     - -
     - -
     - -
     - -
     - 0
     - -
   * - r14
     - 87667e0
     - edi_tile
     - sign-off (working build)
     - +39.3
     - 0
     - +1.5
     - 0
     - 0
     - 2,986
   * - r14
     - 87667e0
     - edi_top
     - routed, own checks (working build)
     - +97.7 (flow)
     - 0
     - +7.9 (flow)
     - 0
     - -
     - -
   * - r15a
     - 04c8c06
     - edi_tile
     - clean make signoff (SIGNOFF PASS)
     - +39.3
     - 0
     - +1.5
     - 0
     - 0
     - 2,986
   * - r15a
     - 04c8c06
     - edi_top
     - clean make signoff (SIGNOFF FAIL on the record check alone)
     - +105.9
     - 0
     - +7.4
     - 0
     - 0
     - 3,278
   * - r15b
     - a483b60
     - both
     - clean make signoff (SIGNOFF PASS at both levels), layout as r15a
     - as r15a
     - 0
     - as r15a
     - 0
     - 0
     - as r15a
   * - r16
     - a483b60
     - both
     - release runs; DRC on four further draws (top) and two (tile)
     - as r15a
     - 0
     - as r15a
     - 0
     - 0
     - as r15a
   * - r17
     - 00f4ac7
     - both
     - clean make signoff (SIGNOFF PASS at both levels), layout as r15a;
       DRC on 14 further draws (top) and 11 (tile)
     - as r15a
     - 0
     - as r15a
     - 0
     - 0
     - as r15a
   * - r18
     - 4340317
     - edi_tile ECO
     - ECO on the routed 1.1 tile (nine-bit reciprocal table), SIGNOFF PASS
       at edi_tile_eco; top on the ECO tile's views
     - +11.7
     - 0
     - +1.9
     - 0
     - 0
     - 3,054.0
   * - r19
     - 0c2a5ab
     - all four
     - clean make signoff of release 1.2 (SIGNOFF PASS at edi_tile, edi_top,
       edi_tile_eco and edi_top_eco); 1.1 as r15, ECO as r18; DRC on
       further draws of the ECO layouts
     - tile +11.7, top +105.9
     - 0
     - tile +1.9, top +7.4
     - 0
     - 0
     - 3,054.0
   * - r21
     - f89c689
     - edi_tile
     - synthesis at 833.3 ps (release 2.0, the 1.2 table in the RTL)
     - +85 (estimate)
     - 0
     - -
     - -
     - -
     - 2,586
   * - r21
     - f89c689
     - edi_tile
     - detailed placement
     - +24.8
     - 0
     - -
     - -
     - -
     - 3,011 (design)
   * - r21
     - f89c689
     - edi_tile
     - clock tree, hold repair
     - +7.9
     - 0
     - +8.1
     - -
     - -
     - 3,062 (design)
   * - r21
     - f89c689
     - edi_tile
     - detailed routing; sign-off (all checks but record)
     - +20.3; +23.2
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 3,044.5
   * - r21
     - f89c689
     - edi_top
     - sign-off on the r21 tile (all checks but record and levels)
     - +78.2
     - 0
     - +4.9 (FF)
     - 0 (97 tracks over the adjusted capacity on 87 edges, all with
       free tracks)
     - 0
     - 3,244.8
   * - r22
     - 2e223bd
     - both
     - clean make signoff of release 2.0, SIGNOFF PASS at edi_tile and
       edi_top, every own check passed; tile DRC on two further draws
     - tile +23.2, top +78.2
     - 0
     - tile +5.8, top +4.9
     - as r21
     - 0
     - 3,044.5
   * - r27
     - 533db1a
     - edi_tile
     - release 2.1: spares at the floorplan, decap before routing;
       detailed placement; routing; sign-off (all checks but record)
     - +31.9; +15.9; -
     - 0
     - -
     - 0
     - 0
     - 3,114.6
   * - r27
     - 16e0b35
     - edi_top
     - detailed routing and clock balance (window missed by 1.3 ps at FF,
       not signed off)
     - +39.8 (flow estimate)
     - 0
     - +5.3 (flow estimate)
     - 0
     - -
     - -
   * - r28
     - d10654b
     - both
     - reviewed spare plan; tile SIGNOFF PASS with two own checks failed
       (scan chain 7 cut, port register window 19.1 ps); top sign-off
       stopped before drc
     - tile +25.3, top +73.8 (flow estimate)
     - 0
     - tile +7.9 (FF)
     - 0
     - 0
     - 3,125.2
   * - r29
     - b4a1081
     - both
     - scan order mended; tile SIGNOFF PASS and every own check passed;
       top sign-off failed clocks (slew 61.8 ps at TT)
     - tile +26.7, top +77.8
     - 0
     - tile +9.1, top +2.3 (FF)
     - 0
     - 0
     - 3,124.7 (top 3,358.2)
   * - r30
     - ed8f816
     - both
     - clean make signoff of release 2.1, SIGNOFF PASS at edi_tile and
       edi_top, every own check passed; a second build gave the same
       layouts
     - tile +26.7, top +68.5
     - 0
     - tile +9.1, top +8.6
     - 0
     - 0
     - 3,124.7 (top 3,372.8)
   * - r31
     - fc471a1
     - both
     - release runs on r30's build (PASS at both levels), DRC on two
       further draws of the tile (four of the top unfinished), hand-off
       manifests of two builds equal
     - as r30
     - 0
     - as r30
     - as r30
     - 0
     - as r30
   * - r32
     - fc471a1
     - edi_top
     - DRC on four further draws of r30's top (seeds 1 to 4), each PASS;
       621 of 1,080 windows over five draws
     - as r30
     - 0
     - as r30
     - as r30
     - 0
     - as r30
   * - r33
     - fb967b6
     - edi_tile
     - spare rewiring trial on a copy of r30's routed tile: ten spares
       rewired into register inputs, 30 nets routed again, every base layer
       kept (frozen check), paths timed
     - +26.7
     - 0
     - +9.1
     - 0
     - 0
     - 3,124.7
   * - r34
     - 3d6b8e8
     - edi_top
     - spare rewiring trial on a copy of r30's routed top: six spares
       rewired, 18 nets routed again, every base layer kept (frozen check),
       paths timed
     - +68.5
     - 0
     - +8.6
     - 0
     - 0
     - 3,372.8
   * - r35
     - 240e77e
     - edi_top_eco
     - metal-only ECO of r30's routed top: nine spares rewired, 22 nets
       routed with every other wire held; sign-off passed but for the
       record row of the new configuration
     - +68.5
     - 0
     - +8.7
     - 0
     - 0
     - 3,372.8
   * - r36
     - 624e764
     - edi_tile, edi_top, edi_top_eco
     - clean make signoff of release 2.2: 2.1 rebuilt byte for byte, the ECO
       and every own check; SIGNOFF PASS at all three
     - +26.7, +68.5, +68.5
     - 0
     - +9.1, +8.6, +8.7
     - 0
     - 0
     - 3,124.7, 3,372.8, 3,372.8
   * - r37
     - eb06a1c
     - edi_top_eco
     - release run on r36's build, SIGNOFF PASS; drc with seeds 1 to 4 on
       the ECO top, 0 judged markers
     - +68.5
     - 0
     - +8.7
     - 0
     - 0
     - 3,372.8
   * - r38
     - c528d3c
     - edi_span_seq of 2.2
     - proof of the PLAIN register's surviving mutant against the patched
       RTL: equivalent from a core reset in functional mode; no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r39
     - fb4d365
     - edi_tile, edi_top, edi_top_eco
     - clean make signoff with the PLAIN register proof: the views and
       figures of r36 again; SIGNOFF PASS at all three
     - +26.7, +68.5, +68.5
     - 0
     - +9.1, +8.6, +8.7
     - 0
     - 0
     - 3,124.7, 3,372.8, 3,372.8
   * - r40
     - 68e5560
     - edi_tile, edi_top, edi_top_eco
     - every routed extraction as sign-off makes it; the top laid out again
       from its clock balance, the ECO on it, clean make signoff; SIGNOFF
       PASS at all three
     - +26.7, +55.0, +55.0
     - 0
     - +9.1, +5.0, +6.0
     - 0
     - 0
     - 3,124.7, 3,369.1, 3,369.1
   * - r41
     - 25d99dd
     - edi_top RTL
     - the clocks between the ports and the tile pins, probed in two runs of
       the top bench; no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - r42
     - 2fc7769
     - edi_top RTL
     - texel gaps at step 1.0 and the rate of receivers of 4 to 44 slots,
       probed in 2,263 runs of a bench beside the top; no layout
     - -
     - -
     - -
     - -
     - -
     - -

Records:

- r01_first_synthesis.rst: cell counts, TAPS_PER_CLOCK and the outline
- r02_tile_placement.rst: the tile's floorplan and placement
- r03_top_placement.rst: the top's floorplan and placement
- r04_tile_route.rst: the tile's clock tree, routing, views and sign-off
- r05_top_route.rst: the top's clock tree, routing and first whole sign-off
- r06_top_fixes.rst: routing against the opened tile views and wider M8 and
  M9, and r07, the same layout signed off
- r08_clean_baseline.rst: the first make signoff from a clean clone
- r09_clock_balance.rst: rails inside the outlines, and the top's tree
  balanced into the tile flop window on the routed layout (flow runs, no
  sign-off)
- r10_balanced_signoff.rst: sign-off of that layout, and the tile pins'
  own wires given to the pins
- r11_clean_signoff.rst: make signoff from a clean clone at 351058a, both
  levels signed off, with the figures against r04 and r07
- r12_release.rst: the release runs of 1.0
- r13_drc_seeds.rst: DRC on further draws of windows at both levels
- r14_power_recovery.rst: hold cells, fractional-drive cells, scan order by
  leaf and the tile input minimum, against release 1.0
- r15_clean_signoff.rst: make signoff from a clean clone for release 1.1,
  twice, with the figures against r11
- r16_release.rst: the release runs of 1.1 and DRC on further draws
- r17_scan_cleanup.rst: the scan flow's repeated loops joined, make signoff
  from a clean clone with byte-identical layouts, and DRC on further draws
- r18_eco_tile.rst: the release 1.2 ECO on the routed 1.1 tile, its timing
  closure, the routing with the clock nets held, and its first sign-off
- r19_clean_signoff.rst: make signoff from a clean clone for release 1.2,
  and DRC on further draws of the ECO layouts
- r20_release.rst: the release runs of 1.2
- r21_respin.rst: release 2.0, the 1.2 function built from synthesis at
  833.3 ps, its gap against 1.2 and its first make signoff
- r22_clean_signoff.rst: make signoff from a clean clone for release 2.0,
  and DRC on further draws of the tile
- r23_release.rst: the release runs of 2.0
- r24_gap_and_views.rst: the 1.1 gap at 833.3 ps by register group, the
  hop terms at FF, the 2.0 tile models against 1.2's, and DRC on two more
  draws of the top
- r25_credit_latency.rst: the latency of samples held for result credits,
  in a bench of its own with credits withheld
- r26_spare_check.rst: the spare check on the first 2.1 layouts, and its
  failures on mutated copies
- r27_first_build.rst: the first build of release 2.1 and what stopped it
- r28_reviewed_build.rst: the build after the plan's review, with a cut scan
  chain and a chain-end window miss
- r29_scan_order_build.rst: the mended scan order, and the top's clock slew
  miss
- r30_clean_signoff.rst: make signoff from a clean clone for release 2.1,
  the byte-for-byte rebuild, and r31, the release runs and DRC draws
- r32_top_drc_draws.rst: DRC of the 2.1 top on four further draws
- r33_spare_trial.rst: ten spares rewired into register inputs of the routed
  2.1 tile, the cost of each rewired path, and the sign-off of that copy
- r34_spare_trial_top.rst: the same trial at the top, with six spares
- r35_eco_plain_spans.rst: the release 2.2 ECO of the routed 2.1 top
  (PLAIN and the new ID through nine spares), its sign-off and own checks
- r36_clean_signoff.rst: clean make signoff of release 2.2
- r37_release_eco.rst: the release run of the ECO top and its DRC draws
- r38_plain_gate_proof.rst: the proof that the PLAIN register's surviving
  mutant, behind the span_ready clock gate, equals the patched span
  sequencer
- r39_clean_signoff.rst: clean make signoff of release 2.2 with that proof
- r40_signoff_extraction.rst: every routed extraction made as sign-off
  makes it, the first 2.1 top judged on it, the top laid out again from its
  clock balance, the 2.2 ECO on the result and a clean make signoff
- r41_port_pin_clocks.rst: the texel port to tile pin, tile to tile and
  tile to result port clocks of the interface notes, probed in simulation
- r42_gap_and_credit_rate.rst: the cost of a texel gap at step 1.0 by the
  phase of the issue slot, and the rate of a receiver with too few slots

signoff.csv holds the figures of the last recorded sign-off run of each level.
