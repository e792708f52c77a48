r14: top routed with r13's fixes, on r08's partition views
===========================================================

This run took r13's top (test-mode hold with the clock gates opened in
shift, capture and leaf balance, grid stacks with a cut pitch and a 0.11 um
M3 pad) through detailed route, fill, extraction, GDS and a whole sign-off,
still on the views of r08's routed partition. It is commit 5161342, whose
func SDC also takes the partition ``scan_in`` exception through the
hierarchical pins in flat timing. All flow stages ran at 6 threads. The
RTL of commit a927f5b (the pixel port's skid register) came later and is
not in this run.

.. image:: images/r14_top_routed.png

The spine between x = 280 and 440 um, with the line buffer SRAMs, the cell
rows and the M3 and M4 wires:

.. image:: images/r14_top_spine.png

Detailed route
--------------

The router ended clean after nine iterations, where r10 had kept 5 M3
markers beside the VSS stacks from its 8th iteration to its 16th::

    [INFO DRT-0199]   Number of violations = 13739.
    ...
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:59:17, elapsed time = 01:14:33, memory = 15907.94 (MB), peak = 19604.06 (MB)

The narrower M3 pad took the markers away, and with them the router's
stubborn-tile iterations, which had taken r10 to 33.9 GB.

Sign-off
--------

``signoff run signoff/eac_top.toml -j 5 --record`` on this run's final
database and GDS, with r08's partition views. SRAM figures rest on their
typical-only views and are estimates.

=============================== ================== ==================
Figure                          r10                r14
=============================== ================== ==================
Router markers                  5                  0
DRC, judged rules               V6.S.1-2-3: 92,022 M5.W.3: 74
LVS                             pass               pass
Setup, func SS                  -45.2 ps (99)      -35.8 ps (96)
Hold, func SS / FF              -- / -16.5 ps      -4.5 ps / -23.7 ps
Hold, shift SS / FF             -183.5 / -76.6 ps  -37.4 / -28.9 ps
Hold, capture SS / FF           -183.1 / -76.5 ps  -37.4 / -28.9 ps
Slew pins over, SS / TT / FF    221 / 76 / 98      238 / 55 / 69
IR, worst rail                  1.80%              1.80%
Power at the workload           226.5 mW           230.1 mW
=============================== ================== ==================

The worst paths have moved. Setup at SS now starts at ``m_axi_rdata[150]``
into ``u_tile_fetch/u_axi_read/r_tail[150]``, so the fill bus no longer
leads it. Hold at FF in every mode is ``pix_ready`` into the line buffer
SRAM's ``ce_in``, which a927f5b removes. Hold at SS in shift and capture
is ``u_regs/core_read_data[0]`` into the reset synchronizer
``u_core_reset_sync/first_stage`` through its scan input (17 endpoints in
shift). ``scan_in[71]`` no longer appears.

The DRC check found no V6 spacing marker, so the grid's cut pitch holds on
the GDS. A new class took its place: 74 M5.W.3 markers (an M5 shape
running east-west whose width is an even multiple of the minimum) on the
deck's 311 windows, all at x = 337.9 to 338.2 um and y = 85.1 to 85.9 um,
just under the partitions. They have not been traced to their source.

The first run found no sign-off of the partition where it looked, so it
counted no partition power (24.4 mW in all) and its ``levels`` check failed.
With r08's partition run in reach, ``--only power,ir,levels,clocks``
counted each partition at that run's 51.44 mW: 230.1 mW, IR 1.80% on the
worse rail against 2.0% (an estimate, with the SRAMs at Liberty's power and
``macro_mw``), and ``levels`` open on the partition's own OPEN verdict.

The ``clocks`` check stopped with an error, because the
``[[timing.offset]]`` pattern ``g_part?0?.g_scan*.g_earlier.u_latch*``
matched no register: a register is named down to its cell
(``g_part[0].g_scan[0].g_earlier.u_latch/u_cell``). The pattern now
reads ``g_part*0*.g_scan*.g_earlier.u_latch*`` and matches u_part0's 17
latches. ``--only clocks`` then passed 24 of 30 items:

=============================== ================== ==================
Figure                          r10                r14
=============================== ================== ==================
Port skew, func SS              143.9 ps (394)     117.8 ps (34)
Port skew, func TT              --                 51.4 ps (9)
Port skew, shift (tck) SS       704.6 ps           305.7 ps (7 of 7)
Clock pin slew, TT              167.6 ps (55)      67.8 ps (2)
=============================== ================== ==================

The func port skew is led by ``u_part2``'s incoming lockup latches (1.076
ns against a mean of 0.959 ns), and the shift port skew by the TAP's own
state register, which is clocked 306 ps ahead of the mean of the port
registers on ``tck``.

Own checks
----------

On this database, with r08's partition netlist, parasitics and database:

================================== ============== ============== ========
Check                              r10            r14            Limit
================================== ============== ============== ========
Scan shift, 76 chains              15,560 bits,   15,560 bits,   none
                                   0 wrong        0 wrong        wrong
Top shift group spread, SS / FF    299.8 / 221.5  130.7 / 92.9   100 ps
Partition groups, SS / FF          236 / 144      236 / 144      100 ps
Flat func setup, SS                -254.3 ps      -121.6 ps      0
Flat shift / capture hold, SS      -201.8 / -193.4 -37.4 / -37.4 0
Flat unconstrained endpoints       34             0
================================== ============== ============== ========

The partitions' groups are r08's tree and unchanged. The top's own group
now runs from ``u_tile_fetch/u_axi_read/r_head[40]`` (earliest) to
``u_tile_fetch/desc_fields[89]`` (latest). Flat func setup is led by paths
into the partitions' input hold buffers, from
``u_ray_stepper/g_partition[0].own_next`` (-121.6 ps) and
``u_fill_drops/u_beats/out_data[54]`` (-119.9 ps) into ``u_part0``, where
the partition views see the pin only. Inside each partition, hold reads
-27.9 ps on r08's own row. The lockup latches' half-cycle paths of r13
(-245.5 ps) are gone now that the exception goes through the hierarchical
pins. Flat timing at FF and the two IR scripts were not run on r14, for
lack of memory beside the partition's route.
