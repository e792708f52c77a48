r15: partition chain order in a window, stopped at global route
================================================================

r12's detailed route stopped at 688 markers after six iterations, where r08
had 24. This run rebuilt the partition from the tree stage with a cheaper
chain order, to take scan wire out of the reorder buffer. It stopped in the
global route stage, whose route after repair overflowed. All stages ran at
8 threads.

Where r12's extra wire went
---------------------------

Global-route guides of r08 and r12 (``5_1_grt.odb``) summed over the
reorder buffer's area (x 110 to 155 um, y 5 to 20 um), which has the
densest guides of the block on M3 to M5 in both runs:

============ ============ ============
Guide length r08          r12
============ ============ ============
Scan links   8,752 um     17,352 um
 of it M4-M6 1,361 um     6,784 um
Clock nets   19,510 um    19,898 um
Other nets   42,149 um    38,541 um
============ ============ ============

The leaf-by-leaf walk of r12 doubled the scan wire there and lifted it onto
the upper layers. The clock gates' flops are interleaved across the
datapath (24 seam entries of 75 flops each span the same 65 x 35 um, for
instance), so a chain that finishes one gate before the next keeps
crossing the same area. Pin counts per 5 um bin were the same in both runs
(at most 555 and 570), so pin density did not explain the difference.

Change
------

``flow/part/restitch.tcl`` now keeps each chain's stitched course as a
guide. The next flop is the cheapest of the 32 oldest flops left in the
stitched order, where a step costs its length plus 2 um to another leaf and
10 um more to another clock gate, and the oldest flop is taken once it has
been passed over 32 times. That bounds how long the oldest flop waits, not
every flop (in r16 none came more than 96 places late). Trials on r12's tree database, with the scan inputs short
of hold counted at the tree stage's placement estimate:

================================ ========== ============== ================
Order                            Chain wire Links across   SI pins short
                                            clock gates    of hold
================================ ========== ============== ================
Stitched by location             12,608 um  5,189          3,649
Window 32, 2 um, 10 um           21,544 um  2,792          1,931
Window 48, 2 um, 20 um           27,232 um  2,423          1,688
Window 64, 3 um, 30 um           32,016 um  2,141          1,478
Leaf by leaf (r12)               37,431 um  1,154          812
================================ ========== ============== ================

A first version chose by clock arrival instead of by leaf and gate. At 10
ps it left 160 late links, yet 2,932 scan inputs still failed hold, so the
arrival difference alone does not decide a link between two subtrees. The
derates on their unshared branches weigh as much.

Result
------

The tree stage reported ``restitch: after, 21544 um of chain wire, 2792
links across clock gates``. The repair stage then inserted 5,649 hold
buffers (r12: 3,490). Global route before repair was clean at 456,230 um
(r12: 478,697 um, r08: 442,830 um), but after 137 slew, 325 setup and 812
hold buffers the incremental route ended with::

    max displacement           17.9 u
    [ERROR GRT-0116] Global routing finished with congestion.

Run again with congestion allowed (outside the flow), the same stage gave
setup -67.2 ps and hold -17.5 ps at its estimate. The 5 um bins of the
reorder buffer hold 23.6 to 25.3 um2 of cells each, so the area is full,
and the legalizer moved the new buffers up to 18 um away. r08 and r12 were
as full there (21.8 to 25.3 um2), with fewer buffers to place.

What follows
------------

Global placement was only timing driven, at a uniform 0.62 target, and the
tree, port and hold buffers later fill the reorder buffer's area. r16 runs
it routability driven as well, so that placement spreads where the routing
estimate is congested, and keeps the window order. Not measured in r15:
detailed route, the clock figures after global route, and the own checks.
