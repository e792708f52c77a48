r20: top tree without the builder's latency balance on the partitions
=====================================================================

This run took r19's top (RTL a927f5b, r08's partition views) from its scan
stitching through the tree, repair, global route and the test-mode hold
stage with the tree of commit 67f20be, at 6 threads. It has not been routed
in detail: the partition's route held the machine.

.. image:: images/r20_top_grt.png

The top at global route: the four partitions as abstracts along the north,
the spine's cells round the four SRAMs in the middle of the south half.

Cause
-----

In r19 the core flops came 1,075 ps after ``clk`` at SS. Along the clock
path of ``u_ray_stepper/ahead[0]``::

     78.9  clkbuf_1_0__f_clk/Y
    536.6  u_test_clocks/u_top_mux/delaybuf_68_clk/Y     (27 delay buffers, delaybuf_42 to _68)
    613.2  u_test_clocks/u_top_mux/u_merge/Y
    830.2  delaybuf_41_clk/Y                             (6 more, delaybuf_36 to _41)
   1080.9  leaf_delay_967723/Y

The builder's latency balancer took each partition's clock pin for a macro
with the view's longest tree path (448.9 ps) and delayed every other branch
of ``clk`` to match it, the top's multiplexer by 440 ps. The flow then aims
the partition pins at the core tree less the middle of the partition's
insertion (333.7 ps), so the balance only made both sides longer. On a
1.1 ns tree the 5% derates open over 100 ps between the top and a
partition and between a port's reference pin and its register, which is the
cause of the AXI read data row (r14, r17).

Changes
-------

- The four partition clock pins are taken off the builder and put back after
  it. With them off, the balancer still delayed each partition multiplexer's
  branch to the top's tree (25 buffers, 430 ps, ahead of ``u_part0``'s in a
  first try), so every delay buffer whose loads are only partition
  multiplexers is taken out::

      cts: 74 of the builder's delay buffers taken from ahead of the partition multiplexers

- Without the builder's partition pins their feed is laid by the flow, one
  tree buffer every 80 um. Those buffers are SLVT: in LVT a stage of
  ``u_part0``'s 625 um feed took about 54 ps at SS (a first try, also run
  with ``-no_insertion_delay``, whose leaf balance then needed 1,017 leaf
  buffers), in SLVT about 39 ps.

- The core tree is then delayed at its multiplexer to the partition pins'
  mean arrival plus the middle of their insertion::

      cts: partition pins aimed at 486.0 ps (latest pin 486.0, core tree 588.5)
      cts: 12 delay buffers after u_test_clocks/u_top_mux/u_merge, mean arrival of 3827 pins from 588.5 to 812.1 ps for 820.0

Results
-------

Stage reports at ``5_1_hold`` on global-route parasitics, setup and hold
WNS (``make top-stage-report REPORT_STAGE=5_1_hold``):

============== ================== ================== ==================
Mode, corner   r17                r19                r20
============== ================== ================== ==================
func SS        -51.2 / -11.9 ps   -12.2 / -19.4 ps   -28.7 / +38.4 ps
func FF        +159.3 / -13.0 ps  +171.4 / -8.7 ps   +88.6 / +3.9 ps
shift SS       +154.3 / +35.5 ps  +147.3 / +25.6 ps  +184.6 / +38.0 ps
shift FF       +276.3 / +9.8 ps   +284.7 / +10.0 ps  +303.8 / +8.1 ps
capture SS     +128.0 / -27.5 ps  +121.0 / -27.2 ps  +125.3 / +21.6 ps
capture FF     +276.1 / -18.8 ps  +283.6 / -9.9 ps   +304.8 / -7.4 ps
============== ================== ================== ==================

Clock arrivals at SS in the same reports: core gated flops 1,093.7 to
1,227.3 ps (mean 1,148.2) in r19, 822.0 to 937.8 ps (mean 873.2) in r20.
The repair after the tree met hold in func with 4,371 hold buffers (r19
stopped at -30.3 ps with 647), and global route's repair added 35 (r19 91).
Func hold now passes at both corners, with the AXI read data at +38.4 ps at
SS; the capture FF misses left are ``m_axi_rdata`` into ``r_head`` at
-7.4 ps. Func setup at SS is led by the fill bus into ``u_part0``::

    899.7  u_fill_drops/u_beats/out_data[101]$_DFF_P_/CLK
   1136.8  place6642/Y (BUFx4_ASAP7_75t_L), 72.2 fF
   1574.9  g_part[0].u_part/fill_data[101], 438.1 ps of wire, 1.31 ns edge
    -28.7  slack (VIOLATED)

Lockup latch offsets from the mean of all 3,895 flops and latches on
``clk`` at the falling edge, on the global route with placement-style
parasitics (an estimate; the limit is 47.2 ps):

==================== ================ ================ ================
Latches              SS               TT               FF
==================== ================ ================ ================
u_part2 incoming     +23.5..+31.3     -0.7..+22.4      -10.4..+17.5
u_part3 incoming     +16.6..+27.3     +3.5..+20.0      -0.7..+16.1
u_part0 outgoing     +5.0..+10.4      +11.1..+13.6     +16.7..+18.3
u_part1 outgoing     -34.9..+16.9     -11.9..+5.4      -2.0..+1.0
Worst clock pin slew 39.5 ps          33.3 ps          30.8 ps
==================== ================ ================ ================

Left open
---------

- The partition pins spread from 475.1 to 617.9 ps at SS in the stage
  report: ``u_part1``'s outgoing latches were fed from one of the BUFx2 of
  its partition's delay chain, whose load slowed that stage. Only tree
  buffers are feeds since commit 7fe170d; rerun to the tree stage, the
  partition pins span 476.5 to 498.3 ps at SS and every latch group ends
  within 12 ps of its target; r22 takes that run on to the test-mode hold
  stage (``r22_top_relay_feeds.rst``).
- The fill bus edge at the partition pins (1.31 ns). The partition view
  carries no slew limit on its inputs, so repair does not see it. A try
  that set a 320 ps limit on the whole design for repair (2,193 buffers in
  813 nets at the repair after the tree) left a leaf clock buffer's input at
  590.8 ps and func setup at SS at -145.8 ps at the test-mode hold stage; it
  was taken back and is not in the flow.
