r08: partition, first full pass to GDS and sign-off
===================================================

This run took the partition from synthesis to GDS on a fresh build folder,
with the bank gap of 2.16 um between the two SRAMs of a bank (design review
D9), the subtree balance in the tree stage only, and the router capped at 24
iterations. It ran with ``make part-route`` and then ``make part-final``
at 8 threads, beside the top's run r09 (6 threads). The RTL is unchanged
since r06 (last RTL commit 27d7d80).

Stages
------

=========== ======= ============ ============ ==========================================
Stage       Time    Setup WNS    Hold WNS     Note
=========== ======= ============ ============ ==========================================
synthesis   100 s   --           --
placement   288 s   --           --           global and detailed
tree        90 s    -87.0 ps     -72.7 ps     504 balance buffers, subtree means 358.9 to 384.5 ps
repair      207 s   +4.0 ps      +3.5 ps      placement wires; 98 setup and 8,114 hold buffers
global      1,358 s -39.1 ps     -54.0 ps     on its own wires, before its repair
route                -111.6 ps   -90.8 ps     after repair (256 setup, 981 hold buffers) and the
                                              incremental route
detailed    10,186 s --           --           0 markers after 10 iterations
route
final       38 s    --           --           fill, extraction; GDS 93 MB
=========== ======= ============ ============ ==========================================

Times are at SS on the stage's own parasitics, with both corners loaded
(each stage's log, ``build/eac_part/logs``). The worst path after the
global route's repair runs from ``u_fill/bank_buffer`` to the ``we_in`` pins
of the buffer-0 SRAMs of banks 2 and 3, through a NAND2x1 that drives 16
loads (56.8 fF, a 637 ps edge)::

    16   56.8  636.9  232.1  875.1 ^ u_tile_bank/_1555_/Y (NAND2x1_ASAP7_75t_SL)
     4   18.8  252.3  240.3 1115.4 v u_tile_bank/_1557_/Y (INVx3_ASAP7_75t_SL)
                            -111.6   slack (VIOLATED)

The repair had met this path on its own estimate; the detour of the
incremental route and the legalized hold buffers lost it again.

Detailed route
--------------

============= ======= =========
Iteration     Markers Time
============= ======= =========
0             20,258  25 min
1             3,616   31 min
2             2,914   26 min
3             427     23 min
4             56      11 min
5             24      18 min
6             8       9 min
7, 8          4       6 min
9 (stubborn)  0       18 min
============= ======= =========

The route took 2 h 47 min at 8 threads and peaked at 22.6 GB. The four
M4 spacing markers of r06 at the SRAM abutment are gone with the bank gap;
the last markers were M3 spacing and one M4 short, which the stubborn-tile
iteration cleared.

ECO stage, stopped
------------------

The ECO stage (``flow/part/eco.tcl``) ran on the route and was stopped in
the first iteration of its detailed route. On the extracted layout it read::

    worst slack max -56.28
    worst slack min -68.62
    [INFO RSZ-0032] Inserted 1846 hold buffers.
    eco: 3307 nets to route again
        Completing 70% with 1025705 violations.

A million markers in the first iteration on 3,307 rerouted nets means the
router was not routing only those nets around the kept wires; the cause was
not found in this run. The final stage therefore takes the detailed route
directly (``PART_FINAL_FROM``, default ``5_2_route``), and the ECO stays
apart (``make part-eco``) until it converges. Hold and setup on the route
are what the repair before routing left.

Sign-off
--------

``signoff run signoff/eac_part.toml -j 4 --record`` ran on the final
database and GDS (19 min). Its verdict was SIGNOFF FAIL: 22 checks passed,
and six failed, three of them only on stale rows of ``signoff/pending``
(routing, drc and lvs pass on this layout; the rows, written for r02 and
r06, are removed). A second whole run (without ``--record``, 23 min) on the same layout with
the new rows gave SIGNOFF OPEN: 26 checks pass, slack, clocks and
electrical are open on their rows, and the ``record`` check finds all 18
figures within 2% of ``runs/signoff.csv`` (IR VDD 0.23% and VSS 0.25%).

=========== ======== ==================================================
Check       Result   Figure
=========== ======== ==================================================
lock, size, pass
structure,
design,
grid, equiv
placement,  pass     power 51.4 mW (activity from the bench)
power,
macros,
parasitics,
corners
ir          pass     VDD 0.23%, VSS 0.25% against the 0.4% share
                     (SRAM power from Liberty: an estimate)
crossings   pass
bench, rtl, pass     mutants: survivor 95 (control),
coverage,            ``eac_texel_addr.sv:152`` ``tap_used[0]`` stuck at 1,
gatesim,             within the check's bar, but still to be killed by a
mutants              better test
exceptions, pass
constrained,
sdc, goals
routing     pass*    0 markers, 0 shorts (* failed only on the stale row)
drc         pass*    the deck on 40 of 198 windows (* stale row)
lvs         pass*    metal and vias traced to the cells' pins (* stale row)
slack       fail     setup -56.3 ps func SS (7 endpoints, u_fill/bank_buffer
                     into the buffer-0 SRAMs' ce_in and we_in); hold
                     -68.6 ps FF (386 endpoints), -52.0 ps TT (212),
                     -27.9 ps SS (15), u_fill/bank_data into the SRAMs'
                     wd_in and u_tile_bank scan links
electrical  fail     slew: 111 pins at SS, 57 at TT, 48 at FF, worst
                     0.799 ns against 0.32 ns at u_tile_bank/_2228_/C;
                     capacitance: u_tile_bank/_1555_/Y 54.0 fF against
                     46.1 fF
clocks      fail     port skew 119.7 ps against 47.2 ps (2 of 952 port
                     registers, u_reorder/g_entry[32]); clock slew
                     158.0 ps against 60 ps at TT on 2 of 7,416 pins
=========== ======== ==================================================

Figures written to ``runs/signoff.csv``: 44,437 cells after synthesis,
die 18,662 um2, core 17,468 um2, cell area 7,777.7 um2, wire 360,570 um,
power 51.4 mW.

All remaining failures trace to two things that the ECO stage was written
for: one NAND2x1 in ``u_tile_bank`` that drives the control pins of the
buffer-0 SRAMs (setup, slew and capacitance), and hold on the extracted
layout (the repair before routing works on estimates). The worst hold path
runs from ``u_fill/bank_data`` into an SRAM write-data pin (``wd_in``); its
clock paths were not examined in this run.

Own checks
----------

On ``build/eac_part/6_final.odb``:

- ``make scan-part``: 17 chains of at most 437 flops, 2,236 bits shifted
  through the routed netlist, 0 wrong (SCAN PASS).
- ``make slvt-part``: 57,905 cells, SLVT 21.16% against 32% (LVT 15,777,
  RVT 29,877, SLVT 12,251).
- ``make check-floorplan``: all rules hold on the stitched placement (bank
  keep-outs, orientation, pass-through column, pin edges and order, layers
  M1 to M6, 7,416 scan flops, 17 chains of at most 437).

- ``make shift-skew-part`` (with the final SPEF): FAIL, the shift group
  spreads 236.0 ps at SS and 144.4 ps at FF against 100 ps, from
  ``u_slot_arbiter/block_buffer`` (268 ps) to ``u_reorder/g_entry[32]``
  (504 ps); two late leaf nets, the same as the port-skew item.
- ``make fourstate``: PASS on both levels (0 unknown control samples).

Layout
------

.. image:: images/r08_part_routed.png
   :width: 640

The bank SRAMs stand in two rows of four along the north edge, each bank's
pair 2.16 um apart; the pass-through register column runs between the bank
pairs and the datapath fills the south.
