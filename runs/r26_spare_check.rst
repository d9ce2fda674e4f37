r26: spare check on the release 2.1 layouts
===========================================

The release 2.1 flow places spare clusters at the floorplan and decap before
detailed routing. scripts/check_spares.tcl holds a placed or routed layout
of either level to the floorplan's spare record (spares.csv) and to the
settings, and scripts/spare_map.tcl writes the spare-cell map of a routed
level. We ran both on copies of the layouts that the flow had just written,
with openroad at four threads, and on mutated copies of the tile to see each
check fail once. The tile had been built with the spare settings of commit
533db1a and the top with the north bands at y = 341.8 and 351.3 um, and each
was checked against the settings that built it. No stage was run again and
the sign-off command was not run.

.. list-table::
   :header-rows: 1

   * - layout
     - DEF (sha256, first 8)
     - result
     - run time
   * - tile, placed (2_place.def)
     - d761bf9d
     - 29 passed, 1 failed (distance_aoi22)
     - 2.6 to 3.5 s
   * - tile, routed (6_final.def)
     - 86b83781
     - 30 passed
     - 3.6 to 4.9 s
   * - top, placed (2_place.def)
     - 74fe9cce
     - 14 passed, 17 failed (distance of every core_clk type)
     - 2.1 to 3.4 s
   * - top, routed before the clock balance (5_route.def)
     - 5fb7a016
     - 14 passed, 17 failed (the same)
     - 3.6 to 5.7 s
   * - top, routed (6_final.def)
     - 71e434ad
     - 14 passed, 17 failed (the same)
     - 4.9 to 6.1 s

The record held 678 cells in 39 clusters for the tile and 852 in 47 for the
top. At both levels every cluster holds its kind's types and masters near
its anchor, every spare and tie is FIXED on its recorded site, every input
is on its own cluster's tie net, every output is open, no spare is in a
chain, and every spare flop is on its domain's port net when placed. After
routing the tile's 27 spare flops reach core_clk through at most 5
buffers and inverters, and the top's 53 reach core_clk or cfg_clk through
at most 10 (11 before the clock balance). The maps of the routed tile and
top list 678 and 852 cells, every one on a named row.

.. code-block:: text

    PASS spare_area: 678 spare and tie cells, 66.97 um2, 2.20% of 3047.60 um2 in 21529 logic cells, range 1.5% to 3.0%
    PASS spare_clocks: 27 spare flops reach their domain's port through at most 5 buffers and inverters, 27 clock gates with CLK on the tie net
    PASS decap: 4959 decap cells, 1029.46 um2, 50.4% of 2041.16 um2 of free sites

The spare share is 2.24% of the logic cell area in the placed tile and 2.20%
in the routed one. At the top it is 3.08% placed and 2.83% routed (2,983.71
and 3,251.15 um2 of logic). The placed figure lacks the tree and repair
buffers, so the check judges the 1.5% to 3% range only after routing. Decap
fills 50.4% of the tile's free sites (4,959 cells, 1,029.5 um2) and 75.0% of
the top's (18,966 cells, 5,510.6 um2 of 7,350.5 um2). The detailed routing
stages printed the same counts and areas.

Distance to the nearest spare
-----------------------------

Largest Manhattan distance from a logic cell's centre to the nearest spare
of each type, in um (limit 16 in the tile and 20 at the top). The top's
flop_cfg is measured from the 211 cfg_clk registers, every other type from
every logic cell. The top's 5_route.def and 6_final.def give the same
figures. A brute-force count over every cell and spare of the placed DEFs
gave the same worst distances for the types that it covered (tile: flop,
clock_gate, aoi22, hold; top: flop, nand2, inv_large).

.. list-table::
   :header-rows: 1

   * - type
     - tile placed
     - tile routed
     - top placed
     - top routed
   * - flop
     - 14.15
     - 14.15
     - 21.76
     - 21.76
   * - inv_small, inv_large
     - 14.15, 14.18
     - 14.15, 14.18
     - 22.63, 22.71
     - 22.68, 22.71
   * - buf_small, buf_large
     - 14.17, 14.15
     - 14.17, 14.15
     - 22.57, 22.52
     - 22.57, 22.52
   * - nand2, nor2
     - 14.20, 14.42
     - 14.18, 14.39
     - 22.52, 22.46
     - 22.52, 22.46
   * - and2, or2
     - 14.69, 15.01
     - 14.66, 14.99
     - 22.19, 21.87
     - 22.19, 22.46
   * - clock_gate
     - 15.90
     - 15.58
     - 22.33
     - 22.33
   * - aoi21, oai21
     - 15.98, 15.98
     - 15.82, 15.93
     - 22.44, 22.38
     - 22.52, 22.36
   * - aoi22, oai22
     - **16.01**, 15.96
     - 15.79, 15.69
     - 22.33, 22.22
     - 22.33, 22.22
   * - xor2, xnor2
     - 15.93, 15.88
     - 15.61, 15.98
     - 22.57, 22.60
     - 22.57, 22.60
   * - hold
     - 15.96
     - 15.63
     - 22.46
     - 22.60
   * - flop_cfg
     - none
     - none
     - 17.55
     - 17.55

In the tile the worst cells are the south port buffers between the columns
at x = 24 and 40 um, about 10 um across and 6 um down from the band at
y = 6.1 um. The plan's own bound there is 8 + 6.2 + 2 = 16.2 um, so a
16 um limit is met only by where the cells happen to land: the placed tile
misses it by 0.01 um and the routed tile meets it.

.. code-block:: text

    FAIL distance_aoi22: 16.01 um at most from 20978 logic cells to the nearest of 39, limit 16.0 um, worst output1239 at (30.32, 0.41) to spare_c01_aoi22

At the top every failing cell lies in the centre channel's north end
(x = 146.6 to 153.2 um, y = 323.9 to 332.2 um), 20 to 29 cells for each
type. Everywhere else every type is within 19.7 um. The channel's clusters
stop at y = 308 um, and the north strip's lower band (y = 341.8 um) has no
cluster over the channel: its nearest are at x = 138 and 162 um. A cluster
in the channel near y = 334 um, or one in the lower band at x = 149.48 um,
would cover that end. The settings were left as they are.

.. code-block:: text

    FAIL distance_flop: 21.76 um at most from 14621 logic cells to the nearest of 47, limit 20.0 um, worst _18368_ at (153.17, 325.49) to spare_c22_flop
    FAIL distance_inv_large: 22.71 um at most from 14621 logic cells to the nearest of 47, limit 20.0 um, worst _24047_ at (150.25, 329.81) to spare_c22_inv_large

Checks seen to fail
-------------------

Each mutation changed one thing in a copy of the placed tile (2_place.def),
the routed tile (6_final.def) or the tile's record. The unchanged copies
gave the results above, so each mutated run shows only its own FAIL lines
besides distance_aoi22 of the placed tile.

.. list-table::
   :header-rows: 1

   * - mutation
     - FAIL lines
   * - spare_c05_nand2 moved one site east, (89.964, 5.94) to (90.018, 5.94)
     - spare_plan: spare_c05_nand2 at (90.018, 5.940) MX, plan (89.964, 5.940) MX
   * - spare_c05_nand2/B taken off the tie net spare_c05_low and left open
     - spare_inputs: 1370 data, scan and enable inputs on their cluster's
       tie net: spare_c05_nand2/B unconnected
   * - _20464_/A moved from its net to a new net driven by spare_c05_nand2/Y
     - spare_outputs: 638 of 639 spare outputs open: spare_c05_nand2/Y on
       spare_eco_y with 1 other pins
   * - spare_c05_flop put into a chain between u_chain.res_out_channel[1]
       and u_chain.res_out_valid (SI on the hop net _00002_, QN to the next
       SI)
     - spare_inputs (SI on _00002_); spare_outputs (QN on spare_chain_hop);
       spare_scan: spare_c05_flop/SI on scan net _00002_ from
       u_chain.res_out_channel[1], spare_c05_flop/QN drives spare_chain_hop
   * - routed tile: spare_c05_flop/CLK moved from its leaf to the gated
       clock of u_capture.bank[0].u_bank.buffer_row[0].u_row_gate.u_icg
     - spare_clocks: spare_c05_flop/CLK traced to
       u_capture.bank[0].u_bank.buffer_row[0].u_row_gate.u_icg
       (ICGx1_ASAP7_75t_R), not core_clk
   * - record line of spare_c07_xor2 without its orient field
     - plan_record: unparsed line 143; spare_plan: spare_c07_xor2 not in
       the record
   * - record line of spare_c07_xnor2 deleted
     - spare_plan: spare_c07_xnor2 not in the record
   * - empty record
     - plan_record: 0 cells, unparsed header; spare_plan: 678 cells not in
       the record
   * - CHECK_DEF naming a missing file
     - inputs: unreadable files (0 passed, 1 failed)
   * - the release 2.0 top (6_final.def from before the spares) against the
       2.1 record
     - 29 FAIL lines, among them every distance type ("no spare of this
       type"), spare_scan (no spare pin to check) and decap (0 cells)

The spare map of the release 2.0 top failed with "FAIL spare_map: 0 spare
and tie cells" and wrote no file.

Settings changed since
----------------------

Commit 226f29e gives the tile's gate clusters x1 gates, adds a gate column
at x = 128 um and caps a cluster's move at 3 um. Against those settings
the tile layouts above fail spare_clusters (the gate clusters' xp5 masters,
clusters c39 to c41 missing), spare_regions and tie_nets, as they should,
so the tile must be built again before its check can pass. Commit 271f067
raises the tile's distance limit to 17 um, under which the placed tile's
16.01 um passes. The top's results do not change.

Not run
-------

- No tile built with the settings of 226f29e was available, so the tile
  was checked only on the layouts of 533db1a.
- mk/spares.mk is not yet included by the Makefile. Its targets were run
  with ``make -f Makefile -f mk/spares.mk`` and the level folder set to a
  folder of copies (the four check targets and both maps).
- No mutation was made on the top.
