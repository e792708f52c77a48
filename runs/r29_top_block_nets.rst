r29: top on r27's partition views, global route without the slow repair
=======================================================================

This run rebuilt the top from synthesis on r27's partition views (the
design with the fill head copies of design review D2 and the 78 scan
ports of D13) through the tree, repair, global route, the test modes' hold
stage, detailed route and the final stage, at the top's 6 threads, then
a whole sign-off run, in a worktree of commit
9d459ce with the global route stage of commit 3a5dc08. Its chains stage
predates commit 7dd4bf4, so its long scan links have no link buffer; the
tree's repair buffered them instead.

Why the run
-----------

The top had not been routed since r14 (r08's partition views). r24's global
route stage never ended: its slew repair legalized the whole top after
nearly every buffer on the last 3,300 nets, which lie on partition and SRAM
pins (r24 record). The stage now holds the 3,972 nets on block pins through
its first slew repair round and repairs those that the route takes over
their limit in a second round of their own.

Results
-------

Stage figures at SS from the stages' own logs (placement estimates up to
the tree's repair, global-route estimates after it):

============================== ===================== =====================
Stage                          setup WNS / TNS (ps)  hold WNS (ps)
============================== ===================== =====================
detailed placement (ideal)     -121.66 / -384.5      --
chains (ideal, no link buffer) -194.03 / -4,234.6    --
tree                           -315.60 / -8,417.8    -105.55
tree's repair                  -117.39 / -343.4      +3.11
global route, before repair    -164.91               -67.35
global route, after repair     -159.71 / -436.7      -20.45
============================== ===================== =====================

The tree's repair put in 8,208 hold buffers. The global route stage took
30 min (1,821 s), where r24's had not ended after 87 min. Its first slew
round held 3,972 nets and put 295 buffers on 151 others in 1.5 min; 10 held
nets were over their limit and took 6 buffers in the second round; 12 pins
stay over their limit after it. A first version of the stage without the
second round took 1,491 s.

The test modes' hold stage (10 min) ends every mode at both corners above
zero on global-route estimates:

============ =============== ===============
Mode, corner hold before     hold after
============ =============== ===============
shift SS     -133.98 ps      +22.60 ps
shift FF     -54.75 ps       +8.02 ps
capture SS   -79.76 ps       +43.41 ps
capture FF   -51.07 ps       +9.97 ps
============ =============== ===============

Worst setup after the test modes' hold stage, read on placement estimates
(a throw-away report, func at SS)::

   u_fill_drops/g_drop[3].u_head/u_gate/u_cell/ENA  -132.54 (VIOLATED)
   u_fill_drops/g_drop[0].u_head/u_gate/u_cell/ENA  -112.90 (VIOLATED)
   u_fill_drops/g_drop[2].u_head/u_gate/u_cell/ENA   -50.90 (VIOLATED)
   u_fill_drops/u_tail_gate/u_cell/ENA               -38.00 (VIOLATED)
   u_fill_drops/g_drop[1].u_head/u_gate/u_cell/ENA   -36.07 (VIOLATED)
   u_ray_stepper/g_partition[0].u_direction_gate/u_cell/ENA  -25.11 (VIOLATED)
   u_output/u_skid_gate/u_cell/ENA                   -17.95 (VIOLATED)

The fill head copies' gates lead. The path starts at ``u_part0``'s
``fill_ready`` (651 ps after the partition's clock pin in the slow view),
goes through the shared pop logic near the staging SRAMs, and ends at the
gate of the copy under ``u_part3``, about 530 um of spine in all. A clock
gate checks its enable at its own clock, which comes at 643 ps, 210 ps
ahead of its 256 flops (855 ps mean). The ray stepper's and the output's
gates are the same kind of path, from ``ray_ready`` and ``pix_ready``.

Slew on the same estimate: ``ray_data[255]`` runs from a BUFx2 of the ray
stepper at x = 331.8 um to ``u_part3``'s ``ray_data[63]`` pin at x = 547 um
with a 600 ps edge against the view's 80 ps, and ``u_part0``'s
``ray_data[63]`` is as bad. The tree's repair and both slew rounds of the
global route left these nets as they were. Why is not traced. Six leaf
buffers of the register clock tree (``clkbuf_leaf_*_top_clk_regs``) see
450 to 490 ps at their inputs, from a branch buffer about 100 um away.

Register-enable trial
---------------------

A copy of the flow on the same views with the copies and the tail loading
by register enable instead of clock gates (commit 27b941f, taken back by
ba605db) did not gain:

============================= ========================= =========================
Stage                         clock gates (this run)    register enables
============================= ========================= =========================
detailed placement (ideal)    -121.66 / -384.5 ps       -155.04 / -90,172.8 ps
tree                          -315.60 / -8,417.8 ps     -323.27 / -259,739.8 ps
tree's repair                 -117.39 / -343.4 ps       -107.24 / -77,032.5 ps
============================= ========================= =========================

The enable then fans out to 256 multiplexer selects in each copy, and the
buffer tree for that costs about what the gates' early check did, on 1,030
endpoints instead of five.

Detailed route
--------------

The detailed route started at 07:15 once the partition's route (r28) had
ended, since the two do not fit in memory together, and ended clean after
its 6th iteration in 72 min (16,668, 2,868, 1,803, 82, 11, 11 and 0
markers). The final stage and the GDS followed.

Sign-off
--------

``signoff run signoff/eac_top.toml -j 8`` on the routed top (the worktree
has no locked limits beside it, so ``lock`` reads N/A there) gives
**SIGNOFF FAIL** with 15 checks passing (66 min); clocks is open on 4 of
30 items, and power and levels fail behind the netlist error below:

============== ==========================================================
Check          r29
============== ==========================================================
placement,     pass
grid, macros
drc            only its pending row fails, since nothing fails under it:
               the M5.W.3 class of r14 is gone
lvs            pass
routing        the router's 0 markers
slack          setup func SS -203.9 ps, ``u_part3``'s ``fill_ready`` into
               the drop 3 copy's gate enable, 47 endpoints; hold func FF
               -17.1 ps (``u_output`` into a line buffer SRAM address),
               shift SS -49.8 ps (register-side synchronizers' scan link),
               capture FF -26.0 ps on 400 endpoints (head copy of drop 3
               into ``u_part3``'s ``fill_data``)
electrical     5 pins over at every corner, worst ``u_part3``'s
               ``ray_data[63]`` at 0.478 ns against 80 ps at SS
parasitics     7 nets without parasitics: the latch clock relays
rtl, structure error: Yosys rejects the routed netlist, whose 7 latch
crossings,     clock relay buffers share their names with their nets
equiv,
gatesim, ir
bench,         pass
coverage,
mutants
============== ==========================================================

The relay naming is fixed in commit 1dbe41e (the tree stage alone on the
stitched top leaves no cell named like a net) and has not been through a
routed run.

Open
----

- The fill head copies' gate enables (design review D2): the load of all
  four copies depends on every partition's ready within one cycle. Moving
  the check to the flops did not help; the next step is a drop-by-drop
  load that depends only on its own partition's ready and on registered
  state.
- The ray bus nets that repair leaves unbuffered, and the register clock
  tree's long branch.
- The link buffers of commit 7dd4bf4 were not in this run.

.. image:: images/r29_top_hold.png

The top after the test modes' hold stage (cell outlines, straps and pins):
the four partitions as their abstracts, the spine's SRAMs and cells below,
and the bands of the fill head copies under each partition's south edge.
