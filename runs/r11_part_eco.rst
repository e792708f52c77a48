r11: partition ECO on the routed database
=========================================

This run took r08's detailed route (``5_2_route.odb``, unchanged RTL and
flow before it) through a rebuilt ECO stage, ``make part-eco``, at 8
threads. The ECO had not converged in r06 and r08, so the first part of
this run was finding out why.

Causes of the sign-off misses
-----------------------------

We read r08's final database with the sign-off's own parasitics
(``parasitics/FF.spef`` and ``SS.spef``) in OpenSTA.

Hold at FF. Of the 386 endpoints under zero, 268 are the inputs of the four
bank 0 and bank 1 SRAMs. Their clocks arrive at 264 to 284 ps, against 185
to 197 ps for banks 2 and 3 and about 180 ps for the flops that launch into
them. The head of their clock chain, ``clock_balance_1377040``, hangs on a
leaf net of 225 um, mostly on M3 and M4, and its input sees 97.6 ps of wire
delay and a 230 ps edge at SS. The rest are flops of ``u_reorder`` entries
32, 43 and 11 behind leaf nets with the same fault, which also make the port
skew and shift-group skew items::

    1   0.9578  0.0113  0.0976  0.2066 ^ clock_balance_1377040/Y (BUFx2_ASAP7_75t_L)
                0.0500  0.3340   library hold time
                       -0.0686   slack (VIOLATED)

Slew. The 111 pins over at SS are already over on the global-route
database (900 ps at ``u_tile_bank/_2228_/C`` there, 799 ps at sign-off),
although that stage's ``repair_design`` reported its 33 slew misses
mended; timing and hold repair and the incremental global route after it
made them. The worst net, ``u_tile_bank/net5652``, is a BUFx3 driving
62 fF over 350 um of wire to four SRAM address gates.

Why the ECO did not converge
----------------------------

Its detailed route read about 650,000 to 700,000 markers a third of the way
into its first iteration, whatever the ECO had changed. Three short runs of
the router on r08's route, each stopped there, settled the cause:

========================================================= ============
Session before ``detailed_route``                          Markers at 30%
========================================================= ============
``read_db`` only (the route as it is)                      411
the ECO's steps without any edit, with extraction          699,398
the ECO's steps without any edit, without extraction       411
========================================================= ============

``extract_parasitics`` in the same session leaves the router reading the
untouched route as broken. The ECO now extracts in a session of its own
(``flow/part/extract.tcl``) and reads the SPEF. The router then still laid
a new route along every guide in the database (track assignment on all
414,599 wires), so a first fix kept guides on the changed nets only (track
assignment on 1,499 wires). It then stopped with DRT-1231, no access point
for ``u_fill/_1358_/A``, 16 minutes into its first iteration. That cell is
an XNOR2x1 16 um from the nearest change, and the ECO had touched neither
of its nets. Routing the nets of every cell within 1 um of a change as well
(2,254 nets) stopped on the same pin, so the stage now keeps every net's
guides.

Rounds
------

Round 1 mends the long clock wires and the slew and capacitance misses,
round 2 hold and setup on the parasitics extracted from round 1's route.
Each round is a session of its own, as is each extraction
(``PART_ECO_ROUNDS`` stops after the first).

Round 1 puts a BUFx12 halfway between the driver and the slow pins of 11
clock nets (every clock pin over 60 ps at SS), among them the SRAM chain
head and both ``sram_clock`` nets of banks 0 and 1, and ``repair_design``
inserts 31 buffers and resizes 10 cells on 45 nets: 97 changed nets in all.

=========================================== ========================================
Round 1 attempt                             Outcome
=========================================== ========================================
extraction in the same session              about 690,000 markers at 30% of the
                                            first iteration, stopped
extraction apart, only changed nets' guides DRT-1231 on ``u_fill/_1358_/A`` 16 min
                                            into the first iteration
as above, nets of every cell within 1 um of DRT-1231 on the same pin, 14 min in
a changed one routed again (2,254 nets)
every net keeps its guides                  its make ended on a SIGTERM of unknown
                                            source 52 s into the first iteration
=========================================== ========================================

``u_fill/_1358_`` (an XNOR2x1 16 um from the nearest change) and both its
nets were untouched. The likely cause is that the router took up the wires
of a net without guides and had no access point ready for it. The last form, with every guide kept,
has not yet run to its end, and the final stage still takes r08's detailed
route (``PART_FINAL_FROM`` stays ``5_2_route``). No figure of r08's
sign-off changed in this run.

Mutant 95
---------

The mutation check's one survivor in the partition (``tap_used[0]`` of
``eac_texel_addr`` stuck at 1) was read through to the partition's ports.
On a first-pass seam footprint of side U_LOW or V_LOW it makes the slot's
buffer read tap T00's SRAM once more. That read only loads the bank's
output register, which the gather stage forces to zero for an unused tap
and which is loaded again before any later slot uses it, and the seam's
park and re-entry never look at ``tap_used``. No port can differ, which
the check's own proof did not settle in its seven frames. The unit bench
of ``eac_texel_addr`` (``tests/cases/unit/eac_texel_addr.vec``) does see
it: with the line forced, 38 of 3,012 cycles differ in the bank address,
against a pass on the RTL; the partition bench's eleven runs passed with
identical port traces on both.
