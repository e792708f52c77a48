r19: top with the outgoing lockup latches on their partition's feed
===================================================================

This run took r17's top (RTL a927f5b, r08's partition views) from its scan
stitching through the tree, repair, global route and the test-mode hold
stage with two changes to ``flow/top/cts.tcl``, at 6 threads. It was not
routed in detail: r20 replaced it before the machine was free.

Causes and fixes
----------------

**u_part1's outgoing latches.** In r17 the outgoing lockup latches of
``u_part0`` and ``u_part1`` stayed on the tree builder, which hung them on
their partition's clock feed and balanced them against the partition's
insertion delay from its view. They opened 55 ps after their target::

    cts: latches after clkbuf_1_0__f_part_clk\[1\]_regs open at 1141.5 ps, 55.2 ps after their target

They are now taken off the builder like the top group's latches. Each
cluster along the partition's edge gets a tree buffer and a relay, fed from
the cell of the partition's own feed (multiplexer to clock pin) whose
falling edge leads the target by the feed lead, and delay buffers close
the rest::

    cts: u_part1 latches 10 fed from part1_clock_feed_18196, falling edge at 846.1 ps for 1090.0
    cts: 10 delay buffers after latch_clock_relay_2, mean arrival of 10 pins from 854.6 to 1094.6 ps for 1090.0

**Delay chains that overshoot.** The chains that bring a clock pin to its
target were built in rounds and never taken back, so a round could pass
the target by several buffers: ``u_part3``'s clock pin came out at
807.1 ps for 723.7 in r17, 83 ps late. The newest buffers of a chain are
now taken out again while the mean stays more than half a step late.
u_part3 came out at 749.4 ps for 741.3, and the four partition pins within
12 ps of each other (r17: 90 ps).

What the run showed
-------------------

The core flops still came 1,075 ps after ``clk`` at SS. Read along the
clock path of ``u_ray_stepper/ahead[0]``, 27 of the builder's delay buffers
(440 ps) stand ahead of the top's multiplexer and six more (105 ps) ahead
of its register tree: the builder's latency balancer counted each
partition's clock pin with the view's longest tree path (448.9 ps) and
delayed the top's branch to match. This is what r20 takes up.

Results
-------

Stage reports at ``5_1_hold`` on global-route parasitics, setup and hold
WNS (``make top-stage-report REPORT_STAGE=5_1_hold``):

============== ================== ==================
Mode, corner   r17                r19
============== ================== ==================
func SS        -51.2 / -11.9 ps   -12.2 / -19.4 ps
func FF        +159.3 / -13.0 ps  +171.4 / -8.7 ps
shift SS       +154.3 / +35.5 ps  +147.3 / +25.6 ps
shift FF       +276.3 / +9.8 ps   +284.7 / +10.0 ps
capture SS     +128.0 / -27.5 ps  +121.0 / -27.2 ps
capture FF     +276.1 / -18.8 ps  +283.6 / -9.9 ps
============== ================== ==================

The func hold misses at SS are ``m_axi_rdata`` into ``r_tail`` (two
endpoints). Lockup latch offsets from the mean of all 3,895 flops and
latches on ``clk`` at the falling edge, on the global route with
placement-style parasitics (an estimate; the limit is 47.2 ps):

==================== ================ ================ ================
Latches              SS               TT               FF
==================== ================ ================ ================
u_part2 incoming     +6.7..+27.0      -22.4..-8.6      -29.5..-19.4
u_part3 incoming     +5.8..+9.6       -2.0..+2.1       -0.6..+3.6
u_part0 outgoing     -30.6..-17.2     -45.2..-34.4     -53.5..-44.6
u_part1 outgoing     -17.6..+0.3      -39.8..-24.9     -50.4..-36.7
==================== ================ ================ ================

The outgoing latches now lie within the limit at SS and TT but come up to
53.5 ps early at FF, since their delay chains of BUFx2 shrink more from SS
to FF than the BUFx12f tree that clocks the flops.
