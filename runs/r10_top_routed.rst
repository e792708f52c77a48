r10: top routed to GDS on the routed partition's views
=====================================================

This run took the top from synthesis to GDS on the views of r08's routed
partition (``6_final``, a session a corner), with ``make top-hold``,
``top-route`` and ``top-final`` at 6 threads. Two things changed from r09.
The partition's LEF now obstructs M1 to M6 over its whole outline: the
abstract's obstruction had ended at the highest shape on each layer,
105.9 um at the repair stage that r09 used and 107.6 um once routed, so
the top could route over a strip that the partition's own wires take.
And the top's router stops after 16 iterations. The RTL is unchanged
(freeze at 27d7d80).

Stages
------

=========== ======= ============ ============ ==========================================
Stage       Time    Setup WNS    Hold WNS     Note
=========== ======= ============ ============ ==========================================
synthesis   46 s    --           --
placement   281 s   -12.9 ps     --           ideal clocks, global and detailed
tree        364 s   -150.5 ps    -116.7 ps    placement wires
repair      130 s   -123.0 ps    -16.7 ps     placement wires, 40 hold buffers
global      1,976 s -15.5 ps     -62.4 ps     after repair (28 hold buffers) and the
route                                         incremental route
test hold   148 s   see below                 shift and capture, a session each
detailed    6,451 s --           --           16 iterations, 5 markers left, peak
route                                         33.9 GB
final, GDS  77 s    --           --           fill, extraction, GDS with the
                                              partition's
=========== ======= ============ ============ ==========================================

Times at SS with both corners loaded, in func, from each stage's log.

Clock tree
----------

The views of the routed partition put its insertion between 218.5 and
448.9 ps at SS (239 to 386 ps in r09's views of the repair stage), so the
top aimed the partition clock pins at 693.2 ps::

    cts: partition insertion 218.5 to 448.9 ps at the slow corner, aiming at 333.7
    cts: u_part0 clock pin at 689.9 ps
    cts: u_part1 clock pin at 690.0 ps
    cts: u_part2 clock pin at 696.9 ps
    cts: u_part3 clock pin at 749.4 ps

``u_part3`` overshoots by 56 ps again, behind the longest chain of delay
buffers (twelve).

Test-mode hold
--------------

================ ================= =================
Mode, corner     Before (hold WNS) Hold buffers added
================ ================= =================
shift SS         -154.8 ps         178
shift FF         -54.1 ps          46
capture SS       -188.1 ps         40 (RSZ-0064, stopped at -109.4 ps)
capture FF       -55.5 ps          575
================ ================= =================

The stage report on the hold database (``make top-stage-report
REPORT_STAGE=5_1_hold``, own timing on global-route wires):

======= ====== ========== ==========
Mode    Corner Setup WNS  Hold WNS
======= ====== ========== ==========
func    SS     -43.9 ps   +15.2 ps
func    FF     +199.8 ps  +8.1 ps
shift   SS     +170.6 ps  -19.1 ps
shift   FF     +326.2 ps  -26.2 ps
capture SS     +79.7 ps   -158.3 ps
capture FF     +315.5 ps  -55.6 ps
======= ====== ========== ==========

These are worse than r09's. The worst capture miss is ``scan_in[71]``
straight into ``u_regs/command_desc_base[14]`` (SI): the capture repair
leaves ports to func, where ``scan_in`` has no budget, and the register
tree's flops are clocked about 670 ps after the core tree's in capture
(486 ps of that given back as common path). The func setup miss is
``m_axi_rdata`` into ``u_axi_read``, whose flops are clocked about 190 ps
ahead of the mean arrival that the port budget counts from, through seven
hold buffers. The route was started on this database all the same, for the
first routed top, GDS and sign-off.

Detailed route
--------------

=============== ======= ========= =========
Iteration       Markers Time      Peak
=============== ======= ========= =========
0               14,081  19 min    20.0 GB
1               1,861   25 min    21.2 GB
2               1,334   12 min
3               83      8 min
4 to 6          27, 26  2 min
7 (stubborn)    7       22 min    33.9 GB
8 to 16         5       15 min
=============== ======= ========= =========

The five markers left are M3 spacing between a signal net and VSS, all in
the spine between x = 310 and 371 um::

    violation type: Metal Spacing
        srcs: net:net7465 net:VSS
        bbox = (370.2240, 42.1370) - (370.2420, 42.1510) on Layer M3

A new stage (``5_3_drc``, ``flow/top/drc_repair.tcl``) removes the wires of
the nets named in the router's report and routes them again. Its router, in
a session of its own, read 632 markers after its first iteration in a route
that had 5, and it was stopped. The final stage takes the detailed route
(``TOP_FINAL_FROM``, default ``5_2_route``) until the repair converges.

GDS
---

The platform's stream-out reads the kit's GDS and then the partition's into
one layout, and KLayout adds a cell read twice to the first. Every standard
cell and via of the top's GDS came out with its shapes twice (BUFx2 with
146 shapes for 73), and one via name (``VIA_VIA45_1_2_58_58``) shared by
both designs took both designs' cuts. Sign-off's LVS stopped on it::

    fail gds/cells: 1 cells differ between the GDS and the database: eac_part is not drawn as in its library

The top's GDS is now written by ``flow/top/stream.py``, which empties the
partition's copies of the kit cells before reading it and renames the top's
vias of a shared name. Every cell of the partition's tree then holds the
same shapes layer by layer as the partition's own GDS. The whole sign-off
run below read the first GDS; ``lvs`` and ``drc`` ran again on the new one.

Sign-off
--------

``signoff run signoff/eac_top.toml -D part_views=build/eac_part_r08 -j 10
--record``, with the partition's r08 database, views and GDS kept in
``build/eac_part_r08`` (``6_final`` of r08, views a session a corner):

============ ======== ==========================================================
Check        Result   Figure or worst item
============ ======== ==========================================================
lock, size,  pass
design,
structure,
equiv, bench,
coverage,
gatesim,
crossings,
rtl,
placement,
mutants
grid, power, pass     IR VDD 1.80%, VSS 1.70% against the top's 2.0% share
ir,                   (SRAM power from Liberty: an estimate)
parasitics,
corners,
macros, sdc,
constrained,
exceptions
lvs          fail*    gds/cells on the first GDS; on the new one, with the
                      stale r05 row for a short removed, all 7 items pass
drc          fail     on the new GDS: V6.S.1-2-3, 92,022 vias of the core
                      grid's M2 to M7 stacks closer than 45 nm (the deck on
                      311 of 1,554 windows)
slack        open     setup -45.2 ps func SS (99 of 10,842 endpoints, the fill
                      bus from ``u_fill_drops/u_beats`` into ``u_part3``);
                      hold SS -183.5 ps shift, -183.1 ps capture, from
                      ``scan_in[71]`` into a ``u_regs`` scan input; func FF
                      -16.5 ps on ``u_tile_fetch`` scan links
electrical   fail     slew: 221 pins over at SS (place6624/Y 0.441 ns), 98 at
                      FF, 76 at TT
clocks       fail     port skew func 143.9 ps at SS against 47.2 ps (394 of
                      750 port registers, led by ``u_part2``'s lockup
                      latches); shift port skew 704.6 ps on the 24 lockup
                      latch registers; clock slew 167.6 ps at TT on 55 pins
routing      fail     the router's 5 M3 spacing markers to VSS, no others
levels       open     the partition's own verdict (OPEN, r08)
============ ======== ==========================================================

The verdict is SIGNOFF FAIL with 22 checks passing (5,327 s at 10 jobs),
made before the new pending rows.

The items that failed without a row are now rows of ``signoff/pending``,
and the stale r05 rows for the short and the two capacitances were removed.
``runs/signoff.csv`` holds this run's figures (``--record``).

Own checks
----------

On ``build/eac_top/6_final.odb`` with r08's partition (netlist, SPEF and
database from ``build/eac_part_r08``):

- ``make scan-top``: all 76 chains, 33,488 scan flops traced, entered
  through the TAP's SCAN instruction, shift, capture, shift, 15,560 bits and
  0 wrong (SCAN PASS).
- ``make slvt-top``: SLVT 13.84% of 31,920 cells against 32%.
- ``make check-floorplan-top``: all rules hold (on the stitched placement).
- ``make shift-ir``: VDD 1.244% and VSS 1.135% against 3%, bumps to the
  partitions' cells, 50% flop toggle at the test clock (SRAM power from
  Liberty, an estimate).
- ``make flat-ir``: VDD 2.264% and VSS 2.190% against 3% at 1.25 times the
  workload; the top's own flops at an estimated toggle of 0.2.
- ``make flat-timing``: FAIL. Func setup -254.3 ps at SS on 282 endpoints,
  from ``u_fill_drops/u_beats/out_data`` into the partitions'
  ``fill_data``: a BUFx5 drives 88 fF across the spine and on into each
  partition to its first buffer, an edge of 1.33 ns, which the partition's
  view does not carry (the sign-off on the views reads -45.2 ps there).
  Hold -68.6 ps at FF inside the partitions (their own item), shift hold
  -201.8 ps and capture hold -193.4 ps at SS, and 34 lockup latch inputs
  unconstrained in func::

      mode     corner  setup ps       TNS ps   viol   hold ps       TNS ps   viol
      func     slow     -254.3     -10806.1    282     -27.9       -354.5     62
      shift    slow      158.0          0.0      0    -201.8      -2164.6     98
      capture  slow      142.5          0.0      0    -193.4      -2662.0    139
      func     fast       51.1          0.0      0     -68.6     -43079.0   1626

- ``make shift-skew-top``: FAIL. Each partition's group spreads 236 ps at
  SS (its own late leaf nets), the top's 299.8 ps at SS and 221.5 ps at
  FF, from ``u_tile_fetch/u_axi_read/r_head`` (early) to
  ``u_tile_fetch/block_basis`` (late).

Layout
------

.. image:: images/r10_top_routed.png
   :width: 640

The four partitions, drawn as their abstracts, stand in a row over the
spine; the four spine SRAMs stand upright at its centre.

Next
----

The top's next run needs the core grid's M2 to M7 connection given a
``-cut_pitch``, ``scan_in`` hold in capture and a register tree balanced to
the core tree there, the fill bus buffered per partition across the spine,
and the partition's ECO; each of these is a row of ``signoff/pending``.
