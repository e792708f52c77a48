Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% derates and 28 ps setup uncertainty; "ideal" means no clock tree yet.
Figures that rest on the SRAMs' typical-only view (10% derate) are estimates.

=== ======== ============== ======== ======== ========= ======== === =========== ===================
Run Level    Stage reached  WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (um2)  Record
=== ======== ============== ======== ======== ========= ======== === =========== ===================
r01 eac_part detailed place -18.3    -89.9    --        --       --  17,468 core r01_part_placed.rst
r02 eac_part detailed route +4.3     0        -20.8     0        87  18,662 die  r02_part_routed.rst
r03 eac_top  detailed place +44.4    0        --        0, probe --  146,425 die r03_top_placed.rst
r04 eac_part global route   -42.0    -162     -61.2     0        --  18,662 die  r04_part_grid_tree.rst
r05 eac_top  detailed route -195     -9,472   +0.8      0        2   148,195 die r05_top_routed.rst
r06 eac_part detailed route -40.5    -97.9    -3.7      0        4   18,662 die  r06_part_grid_halo.rst
r07 eac_top  global route   -56.7    -1,191   +7.4      0        --  --          r07_top_grt_fixes.rst
r08 eac_part GDS, sign-off  -56.3    -244     -68.6     0        0   18,662 die  r08_part_first_pass.rst
r09 eac_top  test hold, GRT -16.3    -379     -12.7     0        4   --          r09_top_first_pass.rst
r10 eac_top  GDS, sign-off  -45.2    -1,195   -183.5    0        5   149,968 die r10_top_routed.rst
r11 eac_part ECO, stopped   --       --       --        --       --  18,662 die  r11_part_eco.rst
r12 eac_part route, stopped -36.4    -198     -50.7     0        688 18,662 die  r12_part_tree.rst
r13 eac_top  test hold, GRT -40.0    --       -31.4     0        --  --          r13_top_grt.rst
r14 eac_top  GDS, sign-off  -35.8    -1,092   -37.4     0        0   149,968 die r14_top_routed.rst
r15 eac_part GRT, overflow  -67.2    -673     -17.5     GRT-0116 --  18,662 die  r15_part_chain_window.rst
r16 eac_part route, stopped -50.2    -380     +2.0      0        42  18,662 die  r16_part_routability.rst
r17 eac_top  route, lost    -51.2    -145     -27.5     0        0   --          r17_top_latch_edges.rst
r18 eac_part route, stopped -33.0    -146     -1.8      0        36  18,662 die  r18_part_tag_gates.rst
r19 eac_top  test hold, GRT -12.2    -31      -27.2     0        --  --          r19_top_outgoing_latches.rst
r20 eac_top  test hold, GRT -28.7    -53      -7.4      0        --  --          r20_top_short_tree.rst
r21 eac_part route, no ECO  -5.0     -5.0     -4.3      0        9   18,662 die  r21_part_pixel_gates.rst
r22 eac_top  test hold, GRT -69.8    -150     -14.2     0        --  --          r22_top_relay_feeds.rst
r23 eac_part GDS, sign-off  +4.7     0        +6.4      0        9   18,662 die  r23_part_threshold_eco.rst
r24 eac_top  GRT, stopped   -18.8    -34.8    +7.6      0        --  --          r24_top_input_edges.rst
r25 eac_part GDS, sign-off  -2.5     -2.5     +8.0      0        29  18,662 die  r25_part_spread_clock_cells.rst
r26 eac_top  chains, ideal  -189.5   -4,352   --        --       --  --          r26_top_fill_copies.rst
r27 eac_part GDS, sign-off  +0.7     0        +5.9      0        2   18,662 die  r27_part_spread_roots.rst
r28 eac_part GDS, sign-off  +1.7     0        +8.0      0        0   18,662 die  r28_part_leaf_centres.rst
r29 eac_top  GDS, sign-off  -203.9   -1,182   -49.8     0        0   149,968 die r29_top_block_nets.rst
r30 eac_part ECO, stopped   --       --       --        --       --  18,662 die  r30_part_eco_wires.rst
r31 eac_top  GRT, stopped   +8.1     0        -13.1     0        --  --          r31_top_drop_loads.rst
r32 eac_part GDS, sign-off  +9.6     0        +0.2      0        2   18,662 die  r32_part_scan_enable_budget.rst
r33 eac_top  GRT, overflow  -1,888   --       -149.2    GRT-0116 --  --          r33_top_strip_route.rst
r34 eac_top  GDS, sign-off  -81.8    -4,165   -46.9     0        0   156,282 die r34_top_bus_channel.rst
r35 eac_part shorts, failed --       --       --        --       2   18,662 die  r35_part_shorts_stage.rst
r36 eac_part GDS, sign-off  +9.6     0        +0.2      0        0   18,662 die  r36_part_grid_relief.rst
r36 eac_top  sign-off, r34  -81.8    -4,165   -46.9     0        0   156,282 die r36_part_grid_relief.rst
r37 eac_part GDS, sign-off  +3.3     0        -10.8     0        23  18,662 die  r37_part_leaf_span.rst
r39 eac_top  tree's repair  -71.0    -149     -47.5     --       --  --          r39_top_tree_leaves.rst
=== ======== ============== ======== ======== ========= ======== === =========== ===================

``signoff.csv`` holds the main figures of the last whole sign-off run of
each level. It is written by ``signoff run --record`` (eac_part: r28, eac_top: r36's
sign-off of r34's layout) and
committed as written; the sign-off's ``record`` check compares later runs
with it.
