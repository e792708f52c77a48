Scan and test access
====================

Every functional flop of both levels is a scan flop (SDFH, whose only output
is QN), and each clock gate takes the qualified scan enable as its test
enable. The TAP's own flops, the reset synchronizers and the lockup latches
are not scan flops. Chains are stitched by location after placement, each
between its own ``scan_in`` and ``scan_out`` pin, at most 500 flops long and
inside one shift group. Once the partition's clock tree is built, each of its
chains is walked again leaf by leaf under one clock gate, keeping its flops,
its first and last flop and its length, so that few links cross between the
subtrees of two gates and need hold buffers. Test mode is entered through the IEEE 1149.1 TAP,
whose private instruction ``SCAN`` hands the clocks of all scan flops to the
test clock ``tck``.

TAP instructions
----------------

The instruction register is 4 bits long, shifts in from ``tdi`` LSB first,
and captures ``0001`` in Capture-IR. Test-Logic-Reset, reached by
``trst_n`` or by five ``tms`` ones, selects ``IDCODE``. The current
instruction changes on the falling edge of ``tck`` in Update-IR, and ``tdo``
is driven on the falling edge in Shift-IR and Shift-DR only and is low
otherwise.

====== ========== ================= ====== ==================================
Code   Name       Data register     Length Effect
====== ========== ================= ====== ==================================
0001   ``IDCODE`` identification    32     captures ``0x1EAC0001``
1000   ``SCAN``   bypass            1      sets ``test_mode``, captures zero
1111   ``BYPASS`` bypass            1      captures zero
others            bypass            1      as ``BYPASS``
====== ========== ================= ====== ==================================

``0x1EAC0001`` is version 1, part number ``0xEAC0``, a manufacturer field of
zero and bit 0 one. It is the parameter ``IDCODE`` of `eac_tap`, and no real
manufacturer's code is used. ``test_mode`` is high while ``SCAN`` is
the current instruction, and ``trst_n`` clears it at once.

Each row is checked by the top bench's ``tap`` run and by the unit bench
``eac_tap_tb``. The top run reads 40 bits through ``IDCODE`` (the
identification, then ``tdi`` 32 bits late), 17 bits through ``BYPASS``,
``SCAN`` and six other codes (``tdi`` one bit late after a captured zero),
and shifts 8 bits through the instruction register (``0001``, then the
first 4 bits in). The unit bench loads all 16 codes and checks that only
``1000`` sets ``test_mode``, on the falling edge in Update-IR.

Shift groups
------------

================ ======= ========== ===============================
Group            Chains  Tap (SS)   Top pins
================ ======= ========== ===============================
``u_part0``      17      0 ns       ``scan_in/out[16:0]``
``u_part1``      17      1 ns       ``scan_in/out[33:17]``
top              10      2 ns       ``scan_in/out[77:68]``
``u_part2``      17      3 ns       ``scan_in/out[50:34]``
``u_part3``      17      4 ns       ``scan_in/out[67:51]``
================ ======= ========== ===============================

Each partition's 17 ``scan_in`` and 17 ``scan_out`` pins lie on the die's
south edge under that partition, so its chains reach the top's boundary by
a short wire. The top's own 20 scan pins lie at the east end, beside the
test clocks and the TAP.

The TAP's own flops run on ``tck`` itself and belong to no chain and no
group. The skew limit of 100 ps applies to the scan flops of each group,
which is what ``make shift-skew-part`` and ``make shift-skew-top`` measure,
and the lockup latches between groups are counted apart.

Scan pins are timed against the top group. Each chain into ``u_part2`` and
``u_part3`` passes a lockup latch (DLLx1) on the top group's clock after its
``scan_in`` pin, and each chain out of ``u_part0`` and ``u_part1`` passes a
lockup latch on that partition's clock before its ``scan_out`` pin, so half a
test period covers the 1 ns and 2 ns offsets.

Procedure
---------

We enter test mode from the functional mode by loading ``SCAN``. From the
falling edge of ``tck`` in Update-IR each group multiplexer takes its tap of
the ``tck`` delay line, with ``scan_en`` low, which is capture.

A pattern is then applied as follows:

1. Stop ``tck`` low and raise ``scan_en``. ``tck`` stays low for at least
   10 ns around every change of ``scan_en``, and ``scan_en`` changes only
   from 5.5 ns after the last falling edge of ``tck`` until 1 ns before the
   next rising edge. All taps of the delay line are low only in that window,
   and a group multiplexer that switches outside it cuts a shift edge short
   or adds one.
2. Shift with ``tck`` running at 5 ns, one bit a rising edge into all
   chains at once, with as many edges as the longest chain of either level
   has flops (the chain tables below give each chain's length), so that
   every chain is loaded. The lockup latches add no shift cycle.
3. Stop ``tck`` low and lower ``scan_en`` within the same window.
4. Give one ``tck`` pulse to capture. The scan flops of both levels take
   their D inputs on tap 2 of the delay line, so paths between the partitions
   and the top are timed as in the functional mode.
5. Raise ``scan_en`` again as in step 1 and shift the response out while
   the next pattern shifts in.

Every link of a chain runs from QN to SI, so a bit is inverted at each flop.
The flop at position p (counted from 1 at ``scan_in``) holds the input
inverted p - 1 times, and a chain of odd length inverts from pin to pin. In
capture mode ``rst_n``, ``m_axi_aresetn`` and ``reg_rst_n`` act at once,
past their synchronizers, so they must be held high unless a pattern tests
them, and they change only while ``tck`` is stopped.

We leave test mode by a TAP reset (``trst_n``, or five ``tms`` ones) or by
loading another instruction, with ``scan_en`` low. The partition clock
multiplexers then switch back to ``clk`` while it runs, which can give a
runt pulse, and scan shift leaves random values in the flops. ``rst_n`` and
``m_axi_aresetn`` must therefore be held low for at least 16 ``clk`` cycles
and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles, all three asserted after
``test_mode`` has fallen. ``STATUS.CORE_RESET`` reads zero once the core is
out of reset. The top bench's ``tap`` run leaves ``SCAN`` both ways and then
runs a list after these resets.

Timing of the scan ports
------------------------

The constraints of the test modes time all ports but ``tck`` and the JTAG
pins against the top group's clock, tap 2 of the delay line (about 2 ns after
``tck`` at SS), at the mean clock arrival of the top group's registers. The
top's scan timing may still change with the hold repair of the test modes.

================ ================================ ===============================
Port             Clock edge                       Budget outside the block
================ ================================ ===============================
``scan_in``      rising edge of tap 2             input delay 0 to 2 ns
``scan_out``     rising edge of tap 2             output delay 0 to 2 ns
``scan_en``      held constant in shift and in    window of 8 to 11.5 ns after
                 capture, timed from its window   the rising edge of ``tck``,
                 at shift entry (below)           with ``tck`` low for 10 ns
``tms``, ``tdi`` rising edge of ``tck``           input delay 0 to 2 ns
``tdo``          launched on the falling edge of  output delay 0 to 2 ns against
                 ``tck``                          the rising edge of ``tck``
================ ================================ ===============================

In the functional mode ``test_mode`` holds the internal scan enable low, and
``scan_in`` reaches only SI pins and lockup latches, so the scan pins are
asynchronous there.

Shift entry
-----------

A change of ``scan_en`` must reach every scan flop's SE pin, every clock
gate's test enable and both gates of every group multiplexer before the
first edge that follows it. The shift entry constraints
(``eac_top_shift_entry.sdc``) run ``tck`` at 12.5 ns with a 10 ns low phase,
hold ``test_mode`` high, and let ``scan_en`` change from 8 to 11.5 ns after
the rising edge. Both taps of each group multiplexer pass, so every group
is timed against its shift tap and the capture tap alike.

Setup binds on ``u_part0``. Its flops clock on tap 0, which is ``tck``
itself, about 1.06 ns after the ``tck`` pin at SS (0.69 to 0.75 ns to the
partition's clock pin and about 0.33 ns inside). A change 1 ns before the
rise therefore has about 2 ns to pass the enable gate in ``u_test_clocks``,
run along the spine and spread through the partition's enable tree. Each
later group has 1 ns more. At FF the delay line shrinks more than the
enable tree, so the top's own clock gates on tap 2 can bind there instead.
Hold has about 3 ns at every group, because
``scan_en`` changes no earlier than 8 ns after the rise and the latest tap
has clocked ``u_part3`` by about 5 ns.

The partition's stages time ``scan_en`` with a budget of 1,000 ps from its
pin to every SE pin and clock gate, counted to the partition's mean clock
arrival (``scan_enable_budget``). The top gets the rest:

=========== =============== =================== =======================
Group       Shift tap (SS)  Partition's share   Top's share, to the pin
=========== =============== =================== =======================
``u_part0`` 0 ns            1,000 ps            about 1 ns
``u_part1`` 1 ns            1,000 ps            about 2 ns
top         2 ns                                about 3 ns, to its own
                                                SE pins
``u_part2`` 3 ns            1,000 ps            about 3 ns
``u_part3`` 4 ns            1,000 ps            about 4 ns
=========== =============== =================== =======================

The top's share counts from the latest change of ``scan_en`` to the
partition's ``scan_en`` pin and leaves out the 28 ps setup uncertainty. The
partition views carry the setup and hold of ``scan_en`` to ``clk``, so the
top's stages time each pin against the partition as built rather than
against the budget.

The top's functional stages cut the paths through the enable gate, since a
``tck`` launch means nothing against ``clk``. The following analyses time
them instead, flat timing in its mode ``shift_entry``:

================================ ================= ====== ==================================
Analysis                         Database          Corner Ends
================================ ================= ====== ==================================
``make top-shift-entry``         placed top,       SS, FF multiplexer gates, and every scan
                                 partition views          enable end as an estimate
``flow/top/scan_enable.tcl``     after the repair  SS, FF every scan enable end, setup
                                 and global route         repaired
                                 stages
``make flat-timing``             routed top with   SS, FF every SE pin and clock gate test
                                 the partitions'          enable of both levels, each
                                 netlists and SPEF        partition's ``scan_en`` pin, the
                                                          multiplexer gates
================================ ================= ====== ==================================

Each analysis fails when a scan enable end is not timed from ``scan_en``.
The flat analysis counts the ends against the netlist's scan flops and
clock gates, and fails on any setup or hold miss as well. ``make
flat-timing-bad`` checks that it rejects a window that ends 1 ns after the
rise of ``tck`` and a clock gate whose test enable is held at 0.

Partition chains
----------------

The table is written by ``scripts/scan_doc.py`` (``make scan-doc``), which
traces every chain in the final netlist of the delivered partition, run r36
(``build/eac_part/6_final.v``), through the hold buffers that the flow put on
its links. Link cells are the buffers, inverters and latches between a chain's
pins and flops. The gate-level shift simulation ``make scan-part`` traces the
same chains in the database and shifts a pattern through all of them.

.. include:: generated/eac_part_chains.rst

Top chains
----------

The top's own chains are stitched by location in the same way, fanning out
from their pins at the east end of the spine, so each one runs the length of
the spine and back. Every flop on them is clocked through the top's own group
multiplexers (``u_top_mux`` or ``u_top_reg_mux``), which both pass tap 2 in
shift. The TAP's flops are not scan flops and stay out, and no chain ends on a
synchronizer's first stage. The table is traced in the final netlist of the
delivered top, run r34 (``build/eac_top/6_final.v``), and the second table
shows how the partitions' chains cross the top, with the side of each lockup
latch. The floorplan check traces every chain and its flops' clocks in the
stitched database (``make check-floorplan-top``).

.. include:: generated/eac_top_chains.rst

A few links of the top's chains are long, up to 322 um on the current
placement. A link from a flop that is longer than 50 um starts at a scan
buffer (BUFx2) placed beside that flop, so the flop's functional net carries
one buffer input instead of the scan wire. At SS the rising QN of SDFHx1
slows by 5.1 ps per fF, and the placement estimate gives 0.173 fF/um, so
50 um of scan wire costs the flop's functional path about 44 ps, under 5% of
the period. The links from the ``scan_in`` buffers get no link buffer,
because those buffers drive nothing else. The long wire behind each buffer
is left to the repair stage like any other net.

The chains stage on the r26 floorplan with r27's partition views (worktree
run) placed 38 link buffers, 29 between flops and 9 ahead of a ``scan_out``
buffer, and kept the scan order and chain lengths:

============================ ============== =============
Chains stage                 Without        With link
                             link buffers   buffers
============================ ============== =============
Flop links over 50 / 200 um  38 / 15        0 / 0
Worst setup slack (func, SS) -194.0 ps      -127.2 ps
Total negative slack         -4,235 ps      -480 ps
``desc_index[10]`` QN load   61.9 fF        6.0 fF
Cells                        35,673         35,711
============================ ============== =============

Before, the worst path started at ``u_tile_fetch/desc_index[10]``, whose
322 um link gave its QN a 758 ps edge. With its buffer that path has
+95.0 ps. The remaining miss (-127.2 ps) is on
``u_tile_fetch/desc_state[2]``, the path from the core reset synchronizer
that reads -121.7 ps before stitching.
