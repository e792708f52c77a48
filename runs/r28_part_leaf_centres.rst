r28: partition with every leaf buffer at its flops
==================================================

This run took r25's stitched placement (commit f97d16e) through the tree,
repair, global and detailed route, the ECO, the final stage and the views,
all at the flow's 8 threads, then a whole sign-off run and the project's
own checks.

Why the run
-----------

r27 failed the clock pin slew at TT (66.4 ps on 7 pins) and left two
router markers in the gather crossbar, one of them a VDD short on M4.
Both trace back to where the tree builder puts leaf buffers. It builds each
subtree as an H-tree over the subtree's bounding box and leaves the leaf
buffers at its branch points, not at their flops. On r27's route 358 of the
692 leaf buffers stood more than 5 um from the middle of their flops, 24 of
them more than 20 um (up to 53.6 um):

- The slew miss was ``clkbuf_3_4_0_u_tile_bank/data_clk[3]``, a BUFx12 at
  (123.1, 76.4) um whose 8 flops stand in one column at x = 148 to 149 um.
  Its edge is 14 ps at the buffer and 66 ps at the far flop.
- ``u_seam``'s 24 entries each spread their 75 flops over about 70 x 36 um
  of the gather crossbar, so their subtrees share one bounding box and the
  builder put 24 leaf buffers on each of the same 8 branch points. The VDD
  short at (71.8, 87.2) um is on the output wire of the leaf buffer of
  entry 11 that stands there.

The tree stage now moves every buffer that drives flops alone, with the
builder's dummy load on its net, to the middle of its flops, and spreads
these buffers over the 2.16 um bins with the gated subtrees' buffers
(``flow/part/cts.tcl``). On r25's stitched database the tree stage alone
(4 threads) left 48 leaf buffers more than 5 um from their flops and none
more than 10 um apart from the 8 SRAM clock buffers, which stand at the
SRAM pins by design.

r27's 8 data slew misses (up to 0.402 ns at SS) were INVx1 cells of
``u_tile_bank`` that drive ``bank_data`` 37 to 51 um into ``u_gather``,
routed around the crowded spot. The ECO now gives the driver of any data
net whose worst load edge is over 300 ps at SS a faster twin while the edge
shrinks and its outputs keep the hold margin. On r27's route this took the
three nets from 402.2, 332.1 and 311.4 ps to 288.5, 272.7 and 255.1 ps with
4 swaps.

Results
-------

=================================== ================== ==================
Item                                r27                r28
=================================== ================== ==================
gated flops' latency after the tree 432-474 ps         428-476 ps
leaf buffers moved to their flops   --                 1,072 with their dummy
                                                       loads, 4.1 um mean
hold buffers: tree's repair, GRT    7,014, 612         2,439, 216
global route before its repair      -34.67 / -14.60 ps -94.10 / -114.25 ps
global route after its repair       -28.66 / -23.73 ps -31.21 / -18.27 ps
router markers, iterations 0 to 6   19,135 ... 2       19,418, 3,077,
                                                       2,396, 127, 16, 16, 0
detailed route                      1 h 42 min         2 h 22 min
ECO swaps (slew, hold, setup)       97                 10, 140, 2
=================================== ================== ==================

The tree's repair needed 2,439 hold buffers, back at r25's level (r27:
7,014). The global route read worse timing before its repair (hold -114.25
ps on a scan link of ``u_tile_bank``'s output word 2), which its repair
took to -31.21 / -18.27 ps with 216 hold buffers. The router ended clean
after its 6th iteration, for the first time since r08.

The ECO read setup -2.77 ps and hold -0.79 ps on the route's parasitics
and ended at +2.66 / +8.01 ps. Its new slew pass found 13 nets over 300 ps
at SS and made 10 swaps, but six stayed over::

   eco: slew on bank_data\[146\], driven by u_tile_bank/_1537_ (INVx1_ASAP7_75t_SL): 761.1 to 572.9 ps
   eco: slew on u_tile_bank/_0312_, driven by u_tile_bank/_1586_ (AO21x1_ASAP7_75t_SL): 419.7 to 419.7 ps
   eco: slew on u_tile_bank/_0582_, driven by u_tile_bank/g_output\[3\].word\[6\]$_DFF_P_ (SDFHx1_ASAP7_75t_SL): 585.8 to 529.5 ps
   eco: slew, 13 nets over 300 ps at SS, 10 swaps, 6 still over

``bank_data[146]`` spans 37.2 um between its pins, and its extracted
capacitance is 42.1 fF (r27: 23.7 fF), about 200 um of wire: the router
took it far round. The three worst nets all run from ``u_tile_bank``'s
output words at x = 145 to 150 um west to ``u_gather`` and
``u_tile_bank``'s own multiplexers at x = 102 to 120 um, along y = 79 to
84 um.

Sign-off
--------

``signoff run signoff/eac_part.toml -j 8 --record`` (12 min) gives
**SIGNOFF FAIL** with 23 checks passing. Routing, DRC and LVS fail only
because their pending rows now cover nothing: the route, the DRC deck and
the LVS trace are clean.

======================== ==================================================
Item                     r28
======================== ==================================================
setup, func SS           +1.65 ps
hold, every mode         SS +16.6 ps, TT +13.4 ps, FF +8.0 ps
slew                     8 pins over at SS (worst 0.573 ns on
                         ``u_gather/_3572_/A``), 5 at TT (0.447 ns),
                         25 at FF (0.384 ns on ``u_tile_bank/_1412_/A``)
capacitance              0 pins over
port skew, func          22.6 ps at SS against 47.2 ps
clock pin slew, TT       179.5 ps against 60 ps on 1 of 7,416 pins,
                         ``u_tile_bank/g_output[1].word[63]``
IR drop                  0.27% against 0.4%
power                    52.61 mW (SRAM power from Liberty: an estimate)
routing, DRC, LVS        clean
======================== ==================================================

The clock slew miss is a single leaf net,
``clknet_3_3__leaf_u_tile_bank/data_clk[1]``: a BUFx12 at (50.5, 87.5) um
drives 5 flops spread over x = 27.9 to 52.9 um with 33.2 fF, so here too
the wire is several times the span of its pins. Its edge is 14.7 ps at the
buffer and 178 ps at the far flop.

Own checks on the same database: shift-group skew 76.1 ps at SS and 69.4
ps at FF (``make shift-skew-part``, pass; r27 56.4 and 34.7 ps), latest
flop ``u_tile_bank/g_output[1].word[63]``, the one behind the slow leaf;
scan shift through all 17 chains of at most 437 flops, 2,236 bits, 0 wrong
(``make scan-part``); SLVT 21.40% of 57,792 cells (``make slvt-part``).

Open
----

- Data slew at all three corners, on five nets whose routes are several
  times their pin span, all in ``u_tile_bank``'s output region. The repair
  at global route saw them inside its 20% margin. Candidates for the next
  run: a larger driver for nets over about 30 um driven by x1 cells before
  routing, or a shorter ``-max_wire_length`` for the repair, and a look at
  the route congestion along y = 79 to 84 um.
- Clock pin slew on one leaf net of ``u_tile_bank``'s output word 1
  (179.5 ps, 33.2 fF), whose route is also far longer than its span.

.. image:: images/r28_part_routed.png

The routed partition (cell outlines, straps and pins).
