r06: partition with a lighter grid, the SRAM halo fixed and subtree balance in the ECO
======================================================================================

This run took the partition from the floorplan to detailed routing after r04
had shown that the 1.35 um M5 grid left global route no margin. It ran with
``make part-repair`` and ``make part-route`` at 8 threads, on r04's synthesis
(unchanged RTL).

Power grid
----------

We compared grids on r04's repaired partition with OpenROAD's own analysis
(``analyze_power_grid``, 20% activity on every net, the same for every grid),
rebuilding only the grid each time. The figures are relative, and the
sign-off reads its own activity:

================================ ========= ========= ================================
M5 pitch (M6 at 2.7 um)          VDD worst VSS worst Global route overflow cleared
================================ ========= ========= ================================
5.4 um                           0.80%     0.79%     --
2.7 um                           0.36%     0.65%     --
2.16 um                          0.25%     0.68%     after 33 extra iterations
1.92 um                          0.22%     0.67%     after 22 extra iterations
1.35 um (r04)                    0.16%     0.65%     failed (GRT-0116) in r04
2.16 um, grid halo 0.945 um      0.25%     0.26%     --
1.35 um, grid halo 0.945 um      0.16%     0.16%     --
================================ ========= ========= ================================

VSS stayed at 0.65% whatever the pitch. Its worst cells were one row at
y = 61.56 um, from the core's west edge to 14 um, where the drop rose along
the M2 rail::

    input468,VSS,M1,2.4030,61.5600,0.004066
    input302,VSS,M1,9.8010,61.5600,0.003247
    hold10250,VSS,M1,13.9590,61.5600,0.002318

That rail lies exactly on the edge of the SRAM grid's halo (1.08 um, four
rows) under bank 0, whose SRAM sits in the core's corner. pdngen dropped the
rail's via stacks along the SRAM's south edge, so the rail was fed only from
its east end. A grid halo of 0.945 um ends half a row inside the placement
halo, keeps those vias, and brought VSS to 0.26%. r02's sign-off figure
(VSS 0.97% against VDD 0.90%) carried the same fault. We chose 2.16 um, at
about a third fewer via stacks than r04, with 0.25% and 0.26% on this
scale. Scaled by r02's ratio of sign-off to this analysis on VDD (0.90 to
0.80), that is an estimate of about 0.29% against the 0.4% share.

Clock tree and repair
---------------------

=================== ============ ============ =================================
Stage               Setup WNS    Hold WNS     Note
=================== ============ ============ =================================
tree                -142.9 ps    -73.7 ps     500 balance buffers
repair              -15.3 ps     +5.9 ps      placement wires, no improver
global route        -67.5 ps     -6.7 ps      after repair on routed estimates
=================== ============ ============ =================================

At the tree stage the gated flops spread from 401.6 to 478.7 ps, and on the
global route's parasitics from 419.4 to 511.4 ps. The worst setup path at
global route runs from ``u_gather/filter_out[10]`` into
``u_bilinear/g_channel[2].s1_line_y[15]``; its logic takes 815 ps, and its
launch clock arrives 79 ps after its capture clock (450 and 371 ps with the
5% derates), so the skew between the two subtrees loses the path. The ECO
stage now runs the subtree balance again on the extracted layout, before its
repair.

Global route cleared its overflow after 38 extra iterations and took 20
minutes with the repair on its estimates (usage: M2 51%, M3 43%, M4 36%,
M5 18%, M6 26%).

Detailed route
--------------

============= ======= ==========================================
Iteration     Markers Time
============= ======= ==========================================
0             19,769  28 min
1             3,492   28 min
2             2,669   24 min
3             284
4             46
5, 6          34      11 min each
7 (stubborn)  4       44 min
8 to 63       4       about 30 s each
============= ======= ==========================================

The route took 3 h 19 min (11,945 s) at 8 threads and peaked at 20.8 GB. The
markers after iteration 2 were mostly M3 metal spacing (681), M2 end-of-line
keep-out (519) and M2 rechecks (217). The four that no iteration could
remove are one of a kind, M4 metal spacing where the two SRAMs of a bank
abut at y = 84.24 um, at the buffer-0 SRAM's ``read_data`` pin that ends on
its north edge::

    violation type: Metal Spacing
        srcs: inst:u_tile_bank/g_bank\[1\].g_buffer\[0\].u_sram/u_macro net:u_tile_bank/read_data\[192\]
        bbox = (30.8880, 84.2400) - (30.9120, 84.2880) on Layer M4

The pin's M4 shape ends on the SRAM's edge, and the north SRAM's M4
obstruction starts there, so any wire on the pin is too close to it. A row
of space between the two SRAMs of each bank is the fix for the next
floorplan; the router cannot mend it.

ECO stage
---------

The ECO stage ran twice on this route and was stopped both times in its
incremental global route, so it wrote no database. What its log showed
before that, on the extracted layout::

    worst slack max -40.51     (at its start)
    balance: round 1, 207 roots, subtree means 384.9 to 472.5 ps
    balance: round 3, 207 roots, subtree means 469.9 to 488.3 ps
    balance: 903 buffers ahead of subtree roots
    [INFO RSZ-0032] Inserted 3183 hold buffers.
    eco: 7778 nets to route again

Balancing the subtrees again moved 2,789 endpoints into hold misses, whose
repair took 3,183 buffers and left 7,778 nets to route again. That is far
more than the few nets an ECO should touch, and at the route's pace it would
have taken over an hour. The next run should balance on the global route's
parasitics in the repair stage instead, where the buffers cost no reroute.

Sign-off on the route
---------------------

Since the ECO had no database, the route itself went through the final
stage's fill and extraction (``flow/part/final.tcl`` reading
``5_2_route.odb`` in a scratch copy) and through part of the sign-off
(``signoff run signoff/eac_part.toml --only parasitics,corners,slack,clocks,electrical,power,ir,grid,placement,routing``).
Its GDS, DRC, LVS and the functional groups were not run.

============== ======== =====================================================
Check          Result   Figure
============== ======== =====================================================
placement      pass
grid           pass
parasitics     pass
corners        pass
power          pass     51.6 mW (activity from the bench)
ir             pass     VDD 0.22%, VSS 0.26% against 0.4% (r02: 0.90%, 0.97%)
routing        fail     4 M4 spacing markers at the SRAM abutments, 0 shorts
slack          fail     setup -40.5 ps func SS (8 endpoints); hold -3.7 ps
                        at FF in every mode (12 endpoints, u_reorder scan
                        links)
clocks         fail     clock slew 90.8 ps at TT against 60 (22 pins)
electrical     fail     slew 0.575 ns at SS against 0.32 (99 pins), in
                        u_tile_bank
============== ======== =====================================================

The IR figures are estimates, since the SRAMs' power rests on their Liberty
and the specification's figures. Our own shift-group skew check on the same
netlist and SPEF (``make shift-skew-part``) gives 94.3 ps at SS (379.1 to
473.4 ps) and 75.0 ps at FF, under the 100 ps limit, against 139 ps in r02.

.. image:: images/r06_part_routed.png
   :width: 600

On the same database our gate-level scan shift (``make scan-part
SCAN_INPUT=build/eac_part/6_final.odb``) shifted through all 17 chains of at
most 437 flops, shift, capture and shift, with 0 wrong bits of 2,236, and
the SLVT share (``make slvt-part``) is 21.94% of 58,150 cells.

With this partition and the top of r07 at global route (top wires estimated
from placement, so an estimate), the chip-level checks give::

    flat_ir: VDD 2.149% against 3.00% (worst partition pins at g_part[0].u_part)
    flat_ir: VSS 2.254% against 3.00% (worst partition pins at g_part[0].u_part)
    shift_ir: VDD 1.168% against 3.00% (worst partition pins at g_part[0].u_part)
    shift_ir: VSS 1.202% against 3.00% (worst partition pins at g_part[0].u_part)

The partition's own part of the flat figure is 0.281% on VDD and 0.324% on
VSS, against 1.12% and 1.22% with r02's grid.

What was not run
----------------

The ECO stage did not finish, so its repairs of setup, hold, slew and clock
slew were not measured on a routed database. The GDS, DRC, LVS and the
functional sign-off groups were not run on this route. The route's four
markers need a floorplan change.
