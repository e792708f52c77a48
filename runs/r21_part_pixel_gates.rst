r21: partition with one buffer per leaf under the reorder buffer's pixel gates
=============================================================================

This run took the partition of r18 from its chain stitching through the
tree, repair and global route with the tree stage of commit d8aa4a2, at 4
threads. It has not been routed in detail.

Cause
-----

r18's detailed route ran twice from the same global route at 8 threads and
repeated itself exactly: 18,238, 3,079, 2,344, 335, 97, 36 and 36 markers
in iterations 0 to 6, then the stubborn tiles iteration 7 on the same 36,
a tenth done after about 7 minutes, where each run was stopped (the second
run set ``EAC_ROUTE_ITERATIONS=7``, which runs iterations 0 to 7). So r18
has no routed database. The 36 left lie at x = 125 to 140 um, y = 14
to 22 um in the reorder buffer, 16 of metal spacing, 6 end-of-line
keep-outs, 2 shorts and 12 rechecks, and their nets are the pixel field
clocks: ``u_reorder/g_entry[42].pixel_clk`` against
``clknet_0_u_reorder/g_entry[42].pixel_clk`` (seven markers), and the same
for entries 22 and 43. Each pixel field has 30 flops spread over about 60 x
20 um, since placement keeps each bit of all 48 entries in the output
multiplexer's slice, and the tree builder gave each field a root buffer
beside its gate and four leaf buffers: 240 BUFx12 and 48 root nets in the
same rows as the 48 tag fields. The gate's output and its root buffer's
output stand side by side, which is where the router stalled.

Change
------

A clock gate with at most 32 flops (``gated_leaf_limit``) now drives one
buffer for each leaf's worth of its flops, split at the median along their
longer side; the builder's dummy loads (buffers and inverters whose output
is open) go too, which had kept 34 pixel gates over the limit in a first
try::

    cts: 96 small gated subtrees on one buffer a leaf, 544 buffers taken out, 144 put in

Results
-------

================================ ============ ============
Figure                           r18          r21
================================ ============ ============
Setup WNS after the tree, SS     -68.1 ps     -73.7 ps
Gated flops' clock arrivals      383.4-464.2  407.3-515.9
Buffers of the subtree balance   569          757
Hold buffers after the tree      5,349        6,182
Global route wire before repair  424,549 um   439,861 um
Setup WNS after repair           -33.0 ps     -25.0 ps
Setup TNS after repair           -145.9 ps    -67.9 ps
Hold WNS after repair            -1.8 ps      -6.7 ps
Hold buffers at global route     730          108
BUFx12 at x 105-170, y 5-30 um   323          178
Cells there                      6,924        7,162
================================ ============ ============

Hold WNS is the worse of the two corners that the stage loads. Global route
found no overflow.

.. image:: images/r21_part_reorder_spot.png

Cell outlines at x = 100 to 175 um, y = 0 to 32 um after global route.

Open
----

The BUFx12 and root nets in the pixel rows fall by 145 and 48, which is
what the route stalled on; whether the router clears the spot is known only
from a detailed route. Against that, the gated flops' clock arrivals now
spread over 108.6 ps at SS against r18's 80.8 ps, since a pixel leaf of 15
flops reaches over about 30 x 20 um, and the subtree balance took 188 more
buffers; both count against the shift-group skew limit of 100 ps and have
to be read again on the routed tree.

Detailed route and sign-off
---------------------------

r21's global route was then routed in detail at 8 threads with
``EAC_ROUTE_ITERATIONS=6`` (1 h 56 min): 18,770, 3,248, 2,407, 151, 30, 11
and 9 markers in iterations 0 to 6. The final stage and the views took that
database as it was, without the ECO stage. A whole sign-off run on it
(``signoff run signoff/eac_part.toml -j 8``) read:

============================== ==================================================
Check                          r21 routed, no ECO
============================== ==================================================
slack, setup func SS           -5.0 ps, 1 of 15,568 endpoints (u_gather
                               ``filter_out[8]`` into u_bilinear ``s1_line_y``)
slack, hold FF (every mode)    -4.3 ps, 6 endpoints (u_gather ``filter_out`` scan
                               links)
slack, hold TT (every mode)    -0.3 ps, 1 endpoint (u_reorder pixel scan link)
electrical slew, capacitance   nothing fails (r08: 111 slew pins, 1 capacitance)
clocks port skew, slew at TT   nothing fails (r08: 119.7 ps, 158 ps)
routing                        9 markers: 7 at x 142-148, y 15-20 um on pixel
                               clocks and their neighbours, 1 VDD short on M3
                               at (71.7, 63.5)
lvs, drc                       3 shorts; 2 M4.AUX.3 at (145.0, 19.4)
rtl, structure, crossings,     could not run: Yosys rejected the netlist, since
equiv, power, ir, gatesim      the tree stage named each of its 144 gated leaf
                               buffers and their nets alike
parasitics                     the same 144 nets read without parasitics
============================== ==================================================

The rows of ``signoff/pending`` for slew, capacitance, port skew and clock
slew at TT had nothing under them on this run. Commit 7981438 names the
leaf nets apart from their buffers, which changes the tree stage, so r21's
route is not the flow's any more; r23 is the same tree from that commit.
