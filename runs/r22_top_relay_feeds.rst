r22: r20's top with the latch relays on tree buffers only
=========================================================

This run repeated r20 (RTL a927f5b, r08's partition views, 6 threads) with
commit 7fe170d from the tree to the test-mode hold stage. In r20 a relay of
``u_part1``'s outgoing latches hung on one of the BUFx2 of that
partition's delay chain and slowed it, so the partition pins spread from
475.1 to 617.9 ps at SS in the stage report. Relays now hang on tree
buffers only. Not routed in detail.

Results
-------

Stage reports at ``5_1_hold`` on global-route parasitics, setup and hold
WNS:

============== ================== ==================
Mode, corner   r20                r22
============== ================== ==================
func SS        -28.7 / +38.4 ps   -69.8 / +38.9 ps
func FF        +88.6 / +3.9 ps    +182.5 / +5.7 ps
shift SS       +184.6 / +38.0 ps  +179.4 / +40.6 ps
shift FF       +303.8 / +8.1 ps   +300.7 / +10.2 ps
capture SS     +125.3 / +21.6 ps  +128.9 / +26.7 ps
capture FF     +304.8 / -7.4 ps   +300.5 / -14.2 ps
============== ================== ==================

At SS the partition pins now lie at 475.1 to 542.5 ps and the core gated
flops at 820.1 to 940.8 ps (mean 873.8). Func setup at SS is again the fill
bus into ``u_part0``, on another bit::

   1057.6  wire15525/Y (BUFx16f_ASAP7_75t_R)
   1192.4  place6927/Y (BUFx4_ASAP7_75t_R), 67.5 fF
   1590.5  g_part[0].u_part/fill_data[233], 398.1 ps of wire, 1.18 ns edge
    -69.8  slack (VIOLATED)

r20's -28.7 ps had u_part1's late pin in its favour on paths into that
partition; with the pins together, the fill bus's long unbuffered last
stretch into the partitions is what sets func setup. The capture FF misses
are ``m_axi_rdata`` into ``r_head`` (-14.2 ps, 44.3 ps in all).

Lockup latch offsets from the mean of all 3,895 flops and latches on
``clk`` at the falling edge, on the global route with placement-style
parasitics (an estimate; the limit is 47.2 ps):

==================== ================ ================ ================
Latches              SS               TT               FF
==================== ================ ================ ================
u_part2 incoming     +23.5..+31.3     -0.7..+22.4      -10.4..+17.5
u_part3 incoming     +16.6..+27.3     +3.4..+20.0      -0.7..+16.1
u_part0 outgoing     +5.3..+10.7      +11.3..+13.8     +16.9..+18.4
u_part1 outgoing     +10.8..+17.6     +7.7..+10.0      +5.9..+10.8
Worst clock pin slew 39.5 ps          33.3 ps          30.8 ps
==================== ================ ================ ================

Every group lies within 32 ps of the mean at each corner (r20: u_part1's
from -34.9 ps at SS).

