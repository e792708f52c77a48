r07: top with the registered fill ready and the held group multiplexers, to global route
======================================================================================

This run took the top from synthesis to global route with the two RTL changes
that r05 called for and a new clock feed to the partitions. It used the
partition's views from r06's repair stage (``PART_VIEW_SOURCE=4_2_repair``),
whose pins match the final partition but whose timing is estimated, so every
figure here is an estimate. The top was not routed in detail, since the
partition's detailed route held most of the machine's memory meanwhile.
It ran with ``make top-grt PART_VIEW_SOURCE=4_2_repair`` at 6 threads.

RTL changes
-----------

The four partitions' ``fill_ready`` outputs no longer join combinationally
into the fill streamer. The beats wait in a two-entry gated skid
(``eac_fill_drops`` on ``eac_gated_skid``), so the streamer sees a registered
ready (design review D4). ``m_axi_araddr[5:0]`` and ``m_axi_arid[3:1]`` are
wired to zero instead of being registers loaded only with zero, which the
netlist turned into constants and sign-off's ``rtl`` check found different in
the first cycle. The top's bench, coverage and mutants pass with both changes
(``signoff run --only lock,design,bench,coverage,mutants``). The skid's
tail register adds 256 scan flops, so the top's 8 chains now hold 3,824 flops,
at most 478 in one. On the repaired top of this run ``rtl``, ``equiv`` and
``structure`` pass, as does ``crossings`` with the new ``[[crossing]]``
entries (14 of 14 items, run on the stitched placement with
``-D top_stage=3_3_chains``).

Group multiplexers
------------------

The first pass of this run showed why r05 had a 1.03 ns edge on a cloned
multiplexer. The tree builder moves a clock gate to the middle of its sinks
and clones it for far groups, and it treats the merge gate of each group
multiplexer as such a gate. It took ``u_part0``'s and ``u_part1``'s mode
multiplexers and the top's own 370 um and 170 um west of the gates that feed
them, on unbuffered nets::

    u_test_clocks/gen_part[0].u_mode_mux/u_merge/B  arrival 1554.0  slew 1198.4  at 282,59
    g_part[0].u_part/clk                           arrival 1787.7  slew   66.0
    g_part[3].u_part/clk                           arrival 1192.4  slew  150.0

(capture mode, FF, global-route parasitics). The partitions' clock pins then
spread over 595 ps in capture, where the tree builder had balanced only the
functional clock. The builder leaves fixed cells alone, so the multiplexers
are now locked while it runs. Each partition whose clock net has no lockup
latch on it gets a chain of tree buffers every 80 um from the east end, and
every partition pin is then delayed to one arrival, the core tree's less the
partition's insertion (design review D5). At the tree stage, on placement
wires at SS::

    cts: partition pins aimed at 614.4 ps (latest pin 543.4, core tree 1014.5)
    latency: partition pin          4 sinks,  615.6 to  646.5 ps, mean  628.5 ps
    latency: core gated flop     3168 sinks,  987.7 to 1049.7 ps, mean 1025.7 ps

Timing at global route
----------------------

Each pass was timed in each mode at both corners with the sign-off's SDC, in
a session a mode and corner, on global-route parasitics
(``estimate_parasitics -global_routing``). "Before" is the first pass with
r05's tree script; "after" is the last pass, with the multiplexers held, the
partition clock feeds, the register tree aligned below its multiplexer, the
clock gate enables cut in shift and the partition scan inputs bounded in
func:

======= ====== ========== ========== =========== ==========
Mode    Corner Setup WNS  Setup WNS  Hold WNS    Hold WNS
               before     after      before      after
======= ====== ========== ========== =========== ==========
func    SS     -137.4 ps  -56.7 ps   +17.8 ps    +7.4 ps
func    FF     +152.6 ps  +167.7 ps  -4.2 ps     -29.9 ps
shift   SS     +110.2 ps  -388.0 ps  -1,086.8 ps -75.3 ps
shift   FF     +322.2 ps  +328.0 ps  -319.1 ps   -57.8 ps
capture SS     -248.7 ps  -643.2 ps  -684.6 ps   -312.1 ps
capture FF     -129.7 ps  -180.8 ps  -487.8 ps   -218.8 ps
======= ====== ========== ========== =========== ==========

The flow's own figure at the end of global route (func, both corners loaded,
``scan_en`` free) went from setup -137 ps (TNS -4,497 ps) to -56.7 ps (TNS
-94 ps).

Two passes in between showed the causes. The register tree had 45 delay
buffers, set to the core tree's arrival from the ``clk`` port; in the test
modes both trees start at tap 2, where that left the register flops 1 ns
after the core flops (shift and capture hold -544 ps). Aligned below the
multiplexers it takes 24. The partitions' timing view timed ``scan_in`` in
func (-136 ps), where ``test_mode`` holds every partition's scan enable low,
so those pins now get the scan ports' 5 ns bound.

What is left:

- func SS setup: a clock gate enable in the output skid (-57 ps) and the AXI
  read skid's head register (-26 ps).
- func FF and capture hold: the pass-through bus into ``g_part[0]`` (-30 ps
  in func, -312 ps in capture at SS). The pass-through nets are held from pin
  to pin, so the flow gives them no hold buffer, and in capture the
  partitions' clock pins come later against the top's flops than in func,
  where the feeds were aligned.
- shift hold: ``u_regs`` scan links and the lockup latches into ``u_part3``
  (-75 ps).
- shift SS setup: ``u_part0``'s ``scan_in`` pins (-388 ps), long scan wires
  from the east end.
- capture SS setup: ``scan_out`` budgets from ``u_part0``'s and ``u_part1``'s
  lockup latches (-643 ps). Each latch opens at the falling edge, and its
  output crosses about 600 um of buffers to the pin.
- Slew at SS: 326 pins over the limit at global route, most of them
  placement buffers on long spine nets (worst 417 ps against 320 ps). The
  partition clock pins' worst edge fell from 1.2 ns at the merge inputs to
  429 ps at ``u_part2``'s pin in the middle pass, whose feed buffer the last
  pass added.

Our gate-level scan shift through all 76 chains (``make scan-top``), entered
through the TAP's SCAN instruction, passes on this global-route database with
the routed r06 partition: 33,488 scan flops traced, 15,560 bits checked and
0 wrong.

What was not run
----------------

The top was not routed in detail, so there is no sign-off run, no layout
picture and no DRC, LVS or sign-off IR figure for it. Our own IR checks ran
on this database with wires estimated from placement (see r06). The slew
figures of the last pass were not read. The flat timing and shift skew
checks were not run on this top, and the scan shift ran on its global-route
netlist, not a routed one.
