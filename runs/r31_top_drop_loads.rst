r31: top with a load of its own for each fill drop, to global route
===================================================================

This run rebuilt the top from synthesis with the fill drops of commit
ed5a8cd (design review D14), on r28's partition views, with the flow of
main at that commit (the link buffers of commit 7dd4bf4, the latch clock
relay names of commit 1dbe41e and the global route stage of commit
3a5dc08), at the top's 6 threads, in a worktree. It ran to the global route
stage, which stopped in its slew repair.

Why the run
-----------

r29's sign-off missed setup at SS by 203.9 ps from ``u_part3``'s
``fill_ready`` into the clock gate enable of drop 3's head copy. The four
copies loaded together, so each gate enable followed all four partitions'
``fill_ready`` within one cycle across about 530 um of spine, and a gate
checks its enable about 210 ps ahead of its flops. Each drop now has its own
head register, valid and pending flag, and loads on its own partition's
ready alone. The readies meet only at the streamer's ready register, which
has a whole cycle.

Results
-------

Stage figures at SS from the stages' own logs (placement estimates up to
the tree's repair):

============================== ===================== =====================
Stage                          r29 (joint load)      r31 (load per drop)
============================== ===================== =====================
detailed placement (ideal)     -121.66 / -384.5 ps   -17.94 / -48.7 ps
chains (ideal)                 -194.03 / -4,234.6 ps -38.62 / -153.8 ps
tree                           -315.60 ps            -277.19 ps
tree's repair, setup           -117.39 / -343.4 ps   +8.14 / 0 ps
tree's repair, hold            +3.11 ps              -13.13 ps
hold buffers of the tree's     8,208 for 4,191       946 for 4,360
repair                         endpoints             endpoints
============================== ===================== =====================

Setup after the tree's repair is met for the first time on the top with
the fill copies. r29's chains had no link buffers, so the chains row and
the hold buffer count also carry commit 7dd4bf4, and the two changes are
not separated here. The hold repair stopped at its buffer limit
(RSZ-0064) with -13.4 ps on ``u_tile_fetch/tile_page[15]``'s scan input,
which the global route stage repairs again.

Where it stopped
----------------

The global route had no overflow (13.4% of the resources used, 19 min).
On its estimates, before repair, setup read -2,628.95 ps and hold
-543.71 ps (r29: -164.91 and -67.35 ps). The slew repair then stopped in
its own legalization::

   [INFO DPL-0034] Detailed placement failed on the following 30 instances:
   [INFO DPL-0035]  u_fill_drops/wire24842
   [INFO DPL-0035]  u_fill_drops/wire24714
   [ERROR DPL-0036] Detailed placement failed.
   Error: global_route.tcl, 91 DPL-0036

All 30 are wire buffers that the repair put on long nets of
``u_fill_drops``. Both ``in_data`` and ``tail_data`` now run to every drop,
512 bits along the spine where r29 had 256, and the review of D14 listed
that cost. A second run of the stage printed the place of every wire buffer when
the repair stopped: 1,353 of them, none over a partition or an SRAM, so
the 30 are not buffers put on top of a block. Why those 30 found no site
has not been found.

Not run
-------

The test modes' hold stage, detailed route, sign-off and flat timing were
not run on this design. Congestion and IR on the change (D14's open
points) are open.
