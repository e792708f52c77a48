r23: partition routed, threshold-swap ECO, sign-off
===================================================

This run took r21's tree (commit d8aa4a2) with the leaf nets of the gated
subtrees named apart from their buffers (commit 7981438) from the chain
stitching through the tree, repair, global and detailed route (6 router
iterations, the flow's new default), the threshold-swap ECO (commits
5697915 and c91678b), the final stage and the views (commit 4193a2d), all
at the flow's 8 threads, then a whole sign-off run and the project's own
checks.

Why the run
-----------

r21's routed netlist named each of its 144 gated leaf buffers and its net
alike. Yosys rejects such a netlist, so the sign-off's rtl, structure,
crossings, equiv, power, ir and gatesim checks could not run on it and the
144 nets read without parasitics (r21's record). With the names apart, the
stages from the tree on had to run again.

The ECO stage before this one inserted buffers and routed again, in two
rounds. A copy of r21's route, with its 144 leaf nets renamed by a
throw-away script, showed why it never ended in time: round 1 put 55
clock buffers on the pixel clock pins over 60 ps at SS (the sign-off's
limit is 60 ps at TT, about 87 ps at SS for a BUFx12) and changed 116 nets,
and the router, in a session of its own, took up every net along its
guides: track assignment on all 403,487 wires, 44 minutes at 4 threads for
its first iteration, 3,938 markers after it. It was stopped there. Every
cell of the kit has L, R and SL abstracts that differ only in the implant
layer of their obstruction, so the new ECO mends timing by threshold swaps
alone, and no wire changes (``flow/part/eco.tcl``): hold endpoints under
8 ps get slower twins on their data path, or a faster twin on the driver
of their register's clock; setup endpoints under 2 ps get faster twins on
their data path; a swap stays only where the other check keeps its margin.
It times func with scan enable free at SS, TT and FF on the parasitics of
the route, extracted in a session of their own.

Results
-------

The tree, repair and global route at 8 threads gave the figures of r21,
which ran them at 4 (setup -24.98 ps, TNS -67.92 ps, hold -6.72 ps at
global route; no overflow), and so did the detailed route: 18,770, 3,248,
2,407, 151, 30, 11 and 9 markers in iterations 0 to 6 (2 h 8 min beside
other runs), the last 9 at the same places.

=================================== ======================= ======================
Stage                               Setup WNS (ps)          Hold WNS (ps)
=================================== ======================= ======================
detailed route, ECO's timing        -5.00                   -4.32
after the ECO, ECO's timing         +4.74                   +0.23
after the ECO, sign-off             +4.74 (SS)              +13.0 SS, +10.9 TT,
                                                            +6.4 FF
=================================== ======================= ======================

The ECO (141 s) made 217 swaps: 9 on the clock path of the latest scan
flops, then 208 for hold and setup.

The ECO's timing reads the route as sign-off read r21: -5.00 ps setup from
``u_gather/filter_out[8]`` into ``u_bilinear``, -4.32 ps hold on the scan
link from ``u_gather/filter_out[40]`` to ``filter_out[35]`` (a direct
QN-to-SI link whose capture leaf is 47 ps later than its launch leaf at
FF). Eight hold endpoints stay between 0.23 and 8 ps, where no swap keeps
the other check's margin. The ECO reads the SDC before the parasitics,
so its port budgets count from clock arrivals without wires, unlike the
sign-off's; its worst hold, +0.23 ps, is on a scan input port path that
sign-off reads above +6.4 ps.

The first form of the ECO (commit 5697915) mended setup and hold only, and
its final database read SIGNOFF FAIL only on routing, DRC, LVS and on the
rows of ``signoff/pending`` that had nothing left under them; the project's
shift-group skew check then read 124.3 ps at SS (limit 100 ps) and 63.7 ps
at FF. Its figures showed the cause: the 64 flops of ``u_tile_bank``'s
output word 0 came at 500 to 512 ps and every other scan flop before 470
ps, behind a balance chain of BUFx2 driving 4 to 6 fF of wire each and an
ICGx1 driving 4.7 fF with a 75 ps edge (59 ps of delay at SS)::

   319.37 ^ u_tile_bank/g_output[0].u_data_gate/clock_balance_5387348/Y (BUFx2_ASAP7_75t_L)
   360.42 ^ u_tile_bank/g_output[0].u_data_gate/clock_balance_7347544/Y (BUFx2_ASAP7_75t_L)
   419.49 ^ u_tile_bank/g_output[0].u_data_gate/u_cell/GCLK (ICGx1_ASAP7_75t_R)
   468.02 ^ clkbuf_0_u_tile_bank/data_clk[0]/Y (BUFx12_ASAP7_75t_L)
   510.53 ^ clkbuf_3_5__f_u_tile_bank/data_clk[0]/Y (BUFx12_ASAP7_75t_L)

Commit c91678b adds a first step: while the scan flops' clock arrivals
spread over 90 ps, the drivers on the latest flop's clock path take faster
twins. On r23 it made 9 swaps (the ICG to SL, the subtree's BUFx12 to SL),
and the spread fell to 84.0 ps in the stage's timing, without changing the
hold and setup that follow.

Sign-off
--------

The final database of commit c91678b's ECO gives **SIGNOFF OPEN** with 25
checks passing (``signoff run signoff/eac_part.toml -j 8 --record``);
routing, DRC and LVS are open on their rows of ``signoff/pending``. The
rows for setup, hold, slew, capacitance, port skew and clock slew were
removed, since nothing failed under them.

======================== ==================================================
Item                     r23
======================== ==================================================
setup, func SS           +4.74 ps, ``u_gather/filter_out[7]`` into
                         ``u_bilinear``
hold, every mode         SS +13.0 ps, TT +10.9 ps, FF +6.4 ps
slew, capacitance        worst 0.260 ns against 0.32 ns; 17.9 fF against
                         23.0 fF
port skew, func          21.6 ps at SS against 47.2 ps (950 port registers)
clock pin slew, TT       51.6 ps against 60 ps
IR drop                  VDD 0.17%, VSS 0.25% against 0.4%
power                    51.77 mW (SRAM power from Liberty: an estimate)
routing                  9 markers, 7 in the sign-off's own check
LVS                      3 shorts at those markers
DRC                      2 M4.AUX.3 at (145.0, 19.4) um (deck on 40 of 198
                         windows)
======================== ==================================================

Own checks on the same database: shift-group skew 84.0 ps at SS and 51.4
ps at FF (``make shift-skew-part``, pass; r08 236.0 and 144.4 ps); scan
shift through all 17 chains of at most 437 flops, 2,236 bits, 0 wrong
(``make scan-part``); SLVT 21.49% of 57,206 cells (``make slvt-part``).

Open
----

- Routing, DRC and LVS: the 9 markers. r18, r21 and r23 all end with
  markers in the same rows of the reorder buffer, where the pixel and tag
  fields' flops, their clock buffers and the straps' via stacks meet. No
  re-route of the marked nets alone has worked (trials below); the next
  step is to relieve the rows' density at placement and route again.
- The ECO reads its SDC before the parasitics (see above).
- ``flow/part/back_end.tcl`` still sets ``eco_slew_margin`` and
  ``eco_clock_slew`` for the ECO before this one; nothing reads them now.
  They go with the next change to that file, which reruns the stages from
  the tree.

Trials that are not in the flow
-------------------------------

- The ECO before this one on r21's route (above), stopped after its
  router's first iteration.
- A session that routed again only the 289 nets of the cells within 1 um
  of r21's sign-off markers, with the guides of every other net cleared:
  pin access took about 25 minutes at 2 threads, and the first iteration
  had 968 markers at 30% and was still at 50% when its 50-minute time-out
  stopped it.

.. image:: images/r23_part_routed.png

The routed partition (cell outlines, M5 and M6 straps and pins). The
markers lie at x = 140 to 148 um, y = 15 to 20 um, at the bottom right, and
one at (71.7, 63.5) um.
