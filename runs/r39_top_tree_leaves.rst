r39: top clock leaves, partition clock pins and constant partition inputs
=========================================================================

Three runs of the top from synthesis to the tree's repair, at the top's 6
threads, in a worktree of their own, on partition views written from r37's
``4_2_repair`` database (``make PART_VIEW_SOURCE=4_2_repair top-repair``).
Those views come from a placed partition with its tree and placement
estimates, not from a routed one, so every timing figure here is an
estimate on the placement estimate at SS, fit to compare the runs with
each other and not with a sign-off. The runs were stopped after the
tree's repair: no global or detailed route, no sign-off.

* baseline: the flow of commit bf5a606;
* the leaf changes and the constant inputs (first form of the latch relays);
* the same with the latch relays as they are now (the flow that landed).

Why the runs
------------

r34's sign-off of the top left 21 register clock pins over 60 ps at TT
(165.1 ps on ``u_output/g_skid[1].u_skid/count[1]``), the partition clock
pins at 66 to 170 ps, and 17 data pins over their slew, the worst two the
constant bit 63 of the ray word at ``u_part3`` and ``u_part0`` (0.921 and
0.457 ns against 80 ps). A probe of the baseline's tree (a session at SS
reading each clock net that drives flops) showed why:

* 179 of 401 leaf nets had flops spread over more than 30 um or a driver
  more than 30 um away; the worst spanned 170 um (7 flops of a clock gate
  along the spine, 138 ps). The leaf balance put its leaf buffers at the
  driver, and the builder leaves a gate's few flops on one net.
* The latch clusters were grouped by height alone and spread up to
  141 um along the partitions' edges.
* Each partition's clock feed ended a whole step short of the pin (74 um
  for ``u_part0``), and the pin takes 14.3 fF, the partition's own wire to
  its root buffer: 98 to 157 ps at the four pins. A lockup latch relay on
  that last net adds its wire (r34: two relays on ``u_part1``'s).
* Bit 63 of each partition's ray word is the constant 0. Synthesis drives
  all four from one tie cell in the ray stepper through a BUFx2 each, and
  ``repair_design`` leaves a constant net as it is (tried again on the
  repaired database: 28 other nets mended, these four unchanged).

The changes
-----------

* ``flow/top/leaf_balance.tcl``: a leaf whose flops spread over more than
  the builder's cluster diameter (30 um) or that reads a slow edge is split
  at the median of its longer side until each part lies within it, each
  part on a buffer at its centre; a leaf whose driver stands more than
  30 um from its centre gets one; a leaf buffer of the balance stands at
  the centre of its flops, its delay buffers at the driver.
* ``flow/top/cts.tcl``: latch clusters within the diameter both ways; the
  last feed buffer of each partition clock beside the pin; no relay on the
  net that drives a partition clock pin.
* ``flow/top/global_place.tcl``: each partition input held constant gets
  a tie cell of its own, placed beside the pin, and the buffers and the
  emptied tie cell go (4 pins).

Results
-------

From the tree stage's log and the probe on the repaired database
(placement estimates, SS):

======================================== =================== ===================
Item                                     baseline            landed flow
======================================== =================== ===================
core tree sinks after the leaf balance   798.8 to 859.9 ps   702.6 to 732.0 ps
split buffers, leaf buffers              6 leaves, 1,585     74, 1,573
leaves over 30 um (span or driver)       179 of 401          1 of 448 (30.8 um)
worst register clock pin slew            138.1 ps            36.7 ps
partition clock pins                     97.6 to 156.6 ps    20.3 to 22.7 ps
latch clusters                           8                   21
``ray_data[63]`` at the four partitions  213.8 to 892.7 ps   tie cells beside
                                                             the pins
slew violators after the repair          31                  45 (scan enable
                                                             ends, below)
setup after the repair                   -139.5 ps           -71.0 ps
setup TNS after the repair               -3,747.7 ps         -149.3 ps
hold after the repair                    +7.0 ps             -47.5 ps
tree stage, repair stage                 1,335 s, 1,032 s    1,771 s, 224 s
======================================== =================== ===================

The baseline's worst setup path was a clock gate's enable in ``u_output``'s
skid (the gate clocked 306 ps ahead of the flops below it); with the
changes the worst is ``m_axi_rdata[255]`` into ``u_axi_read``'s
``r_head``, the port budget path of the pending setup row. The worst hold
path is ``m_axi_rvalid`` into ``u_axi_read``'s ``outstanding`` (-47.4 ps),
also a port path, and the tree's hold repair stopped after 644 buffers with
RSZ-0064 where the baseline's put in 10,067. The 45 slew violators are the
scan enable's ends in ``u_fill_drops`` (up to 347 ps against 320 ps),
which the flow times from ``scan_en`` in the scan enable stage after global
route, not at this stage. The first form of the relays (beside their feed)
gave two latch buffer inputs 637 and 655 ps; the landed form keeps the
relay halfway and only keeps it off the pin's net.

.. figure:: images/r39_top_tree_repair.png

   The top after the tree's repair with the landed flow (cell outlines and
   the M5 and M6 straps).

Not run
-------

Global route, the test modes' hold stage, detailed route, sign-off, flat
timing and our own checks. The hold figure above and the port paths need
the routed partition's views; whether the leaf and feed changes hold their
slew once routed is open until the top is routed again.
