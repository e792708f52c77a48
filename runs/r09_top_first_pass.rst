r09: top, first full pass to GDS and sign-off
=============================================

This run took the top from synthesis to GDS on a fresh build folder, with
each partition's scan pins under that partition (design review D7), the
test inputs of the clock multiplexers delayed like their func inputs (D6),
the wider west port column (D8), and hold repair in shift and capture on the
global route. It used the partition's views from r08's repair stage
(``PART_VIEW_SOURCE=4_2_repair``), so that it could run beside the
partition's route: ``make PART_VIEW_SOURCE=4_2_repair top-hold``, then
``top-route`` and ``top-final``, at 6 threads. The partition's final views
were written from r08's ``6_final.odb`` by ``flow/part/views.tcl``, a
session a corner, for the top's sign-off (``-D part_views``). The RTL is unchanged since r07 (last RTL commit 27d7d80).

Stages
------

=========== ======= ============ ============ ==========================================
Stage       Time    Setup WNS    Hold WNS     Note
=========== ======= ============ ============ ==========================================
synthesis   35 s    --           --
placement   205 s   +47.8 ps     --           ideal clocks
tree        263 s   -242.1 ps    -100.0 ps    placement wires
repair      95 s    -116.8 ps    -16.5 ps     placement wires
global      1,229 s -161.6 ps    -34.8 ps     on its own wires, before its repair
route               -10.1 ps     -15.7 ps     after repair and the incremental route
test hold   132 s   see below                 shift and capture, each corner in a session
detailed    running
route
=========== ======= ============ ============ ==========================================

Times are at SS with both corners loaded, in func, from each stage's log
(``build/eac_top/logs``).

Clock tree
----------

At the tree stage, on placement wires at SS::

    cts: partition insertion 239.0 to 386.3 ps at the slow corner, aiming at 312.6
    cts: partition pins aimed at 643.4 ps (latest pin 533.2, core tree 956.0)
    cts: u_part0 clock pin at 639.4 ps
    cts: u_part1 clock pin at 637.1 ps
    cts: u_part2 clock pin at 640.0 ps
    cts: u_part3 clock pin at 709.7 ps
    cts: 22 delay buffers after u_test_clocks/u_top_reg_mux/u_merge, mean arrival of 135 pins from 219.4 to 644.2 ps for 634.4
    cts: gen_part\[1\].u_mode_mux test input 45.3 ps behind its func input's lead
    cts: gen_part\[2\].u_mode_mux test input 165.0 ps behind its func input's lead
    cts: gen_part\[3\].u_mode_mux test input 256.2 ps behind its func input's lead
    cts: u_top_mux test input 323.9 ps behind its func input's lead

``u_part3``'s pin overshoots its aim by 66 ps: its chain of eleven delay
buffers is the longest, and the step of one buffer is about 20 ps. The
partitions' insertion in the views (239 to 386 ps) comes from r08's repair
stage; the routed partition's differs, which the sign-off on the final views
shows.

Test-mode hold on the global route
----------------------------------

Each mode and corner ran in a session of its own (``flow/top/test_hold.tcl``),
each on the database of the one before, with the stage report
(``make top-stage-report REPORT_STAGE=...``, a session a mode and corner, on
global-route parasitics) before and after:

=========================== ================= =================
Mode, corner                Before (hold WNS) Hold buffers added
=========================== ================= =================
shift SS                    -144.3 ps         215
shift FF                    -21.1 ps          77
capture SS                  -151.9 ps         424
capture FF                  -56.3 ps          403
=========================== ================= =================

Capture was added in this run. Its misses were the crossings between the
core and register trees and the scan links beside them (``u_regs`` 214
endpoints, ``u_tile_fetch`` 96, ``u_fill_drops`` 44 and others, 460 at SS).
Both trees take tap 2 through their own multiplexer and about 1 ns of test
delay; in the worst path the common part ends at the delay line's tap 2
buffer, and the derates on the two unshared branches (836 ps early against
1,029 ps late after it) account for most of the miss::

    42.5 2290.9 ^ u_test_clocks/u_delay_line/_2_/Y (BUFx2_ASAP7_75t_L)
    ...
    -492.8 2835.4   clock reconvergence pessimism
    -151.9   slack (VIOLATED)

A first capture repair that took the ports too added 1,065 buffers at FF,
many on port paths, and cost func setup: pix_ready into the line buffer
SRAMs read -93.5 ps at SS, against -16.3 ps before. The repair now leaves
the core ports to func's repair (the register port keeps it, its func
budget being half a period). The stage reports after the hold stage:

======= ===== ============ ============
Mode    Corner Setup WNS   Hold WNS
======= ===== ============ ============
func    SS    -16.3 ps     +21.4 ps
func    FF    +219.1 ps    +6.4 ps
shift   SS    +148.6 ps    -6.4 ps
shift   FF    +310.6 ps    -6.5 ps
capture SS    +71.4 ps     -12.7 ps
capture FF    +278.9 ps    -38.8 ps
======= ===== ============ ============

Func SS and capture SS are from the final hold database. The other rows are
from the pass before it, which left the register port out of the capture
repair as well; capture FF there missed on ``reg_wdata``, which the final
pass repairs, and was not measured again. The func setup miss at SS is on
``m_axi_rdata`` into ``u_axi_read``; the shift hold misses are scan_in
ports whose port buffers the hold repair leaves alone.

Detailed route
--------------

The first detailed route was stopped after two iterations to add the
capture repair (1,988 markers at iteration 1). The second, on the final
hold database, reached 33 markers at iteration 6 and was stopped by the
kernel for memory in the first stubborn-tile iteration, while the
partition's ECO stage held 24 GB beside it (the router alone then held
27.8 GB). ``make top-final`` started it again at once:

============== ======= =========
Iteration      Markers Time
============== ======= =========
0              14,801  20 min
1              2,121   24 min
2              1,608   11 min
3              97      7 min
4              35      3 min
5, 6           33      1 min each
7 (stubborn)   9       37 min
8              4       0.3 min
9              4       4 min
10             4       0.4 min
11 (stubborn)  4       4 min
12 to 15       4       0.3 to 4 min
============== ======= =========

The four markers left are M3 metal spacing, and no iteration from the
8th to the 16th moved them. The stubborn-tile iterations grow the router
from about 20 GB to 42.5 GB (peak 43.1 GB), against 22.6 GB for the whole
partition route. The route ran without ``EAC_ROUTE_ITERATIONS``, so at the
top's default of 64 iterations, and at about 2 minutes an iteration it
would have ended some 70 minutes later with the same four markers. It was
stopped in iteration 16 to leave the session time for its records, so the
top has no routed database, GDS or sign-off from this run. The next run
should cap the router at about 12 iterations (the last marker count came
at iteration 8), find the four M3 spacing markers in its report and mend
them, and give the router the machine's memory alone.

The partition's final views differ from those of its repair stage in the
LEF's obstruction only by its height (107.627 um against 105.863 um of the
108 um outline), so the top's router may have used the 1.8 um strip along
each partition's north edge, which the routed partition now occupies; the
top's sign-off DRC and LVS on the merged GDS will show it.

Sign-off
--------

Not run on this top: it has no routed database yet. The top's rows in
``signoff/pending`` keep r05's sign-off figures beside r09's figures at
global route.

Own checks
----------

Not run on this top, for the same reason: scan shift from the TAP, flat
timing, the top's shift-group skew, shift-mode and flat IR, and the SLVT
share wait for its route. ``make fourstate`` passes on both levels.
