Scan and test access
====================

Every functional flop of both levels is a scan flop (SDFH, whose only output
is QN), and every clock gate takes the qualified scan enable as its test
enable. The TAP's own flops, the reset synchronizers and the lockup latches
are not scan flops. Chains are stitched by location after placement, each
between its own ``scan_in`` and ``scan_out`` pin, at most 500 flops long and
inside one shift group.

Shift groups
------------

================ ======================= ========== ===============================
Group            Chains                  Tap (SS)   Top pins
================ ======================= ========== ===============================
``u_part0``      17                      0 ns       ``scan_in/out[16:0]``
``u_part1``      17                      1 ns       ``scan_in/out[33:17]``
top              8                       2 ns       ``scan_in/out[75:68]``
``u_part2``      17                      3 ns       ``scan_in/out[50:34]``
``u_part3``      17                      4 ns       ``scan_in/out[67:51]``
================ ======================= ========== ===============================

Each partition's 17 ``scan_in`` and 17 ``scan_out`` pins lie on the die's
south edge under that partition, so its chains reach the top's boundary by
a short wire; the top's own 16 scan pins lie at the east end, beside the
test clocks and the TAP.

The TAP's own flops run on ``tck`` itself and belong to no chain and no
group. The skew limit of 100 ps applies to the scan flops of each group,
which is what ``make shift-skew-part`` and ``make shift-skew-top`` measure;
the lockup latches between groups are counted apart.

Scan pins are timed against the top group. Each chain into ``u_part2`` and
``u_part3`` passes a lockup latch (DLLx1) on the top group's clock after its
``scan_in`` pin, and each chain out of ``u_part0`` and ``u_part1`` passes a
lockup latch on that partition's clock before its ``scan_out`` pin, so half a
test period covers the 1 ns and 2 ns offsets.

Protocol
--------

Enter test mode by loading the TAP instruction ``SCAN``. Hold ``tck`` low for
at least 10 ns around every change of ``scan_en``, and change ``scan_en`` only
between 5.5 ns after the last falling edge of ``tck`` and 1 ns before the next
rising edge. Shift with ``scan_en`` high, capture with one ``tck`` pulse and
``scan_en`` low. Leave test mode by a TAP reset or another instruction, then
apply ``rst_n``, ``m_axi_aresetn`` and ``reg_rst_n`` together.

Every link of a chain runs from QN to SI, so a bit is inverted at each flop.
The flop at position p (counted from 1 at ``scan_in``) holds the input
inverted p - 1 times, and a chain of odd length inverts from pin to pin.

TAP instructions
----------------

====== ========== ==================================================
Code   Name       Effect
====== ========== ==================================================
0001   IDCODE     32-bit identification, ``0x1EAC0001``
1000   SCAN       ``test_mode`` set; chains on the scan pins
1111   BYPASS     one-bit bypass register
others            as BYPASS
====== ========== ==================================================

Partition chains
----------------

The table is written by ``scripts/scan_doc.py`` from the chain report of the
flow's stitching stage (``make scan-doc``). The gate-level shift simulation
``make scan-part`` traces the same chains in the netlist and shifts a pattern
through all of them.

.. include:: generated/eac_part_chains.rst

Top chains
----------

The top's own chains are stitched by location in the same way, fanning out
from their pins at the east end of the spine, so each one runs the length
of the spine and back. Every flop on them is clocked through the top's own
group multiplexers (``u_top_mux`` or ``u_top_reg_mux``), which both pass tap 2
in shift. The TAP's flops are not scan flops and stay out, and no chain ends
on a synchronizer's first stage. The floorplan check traces every chain and
its flops' clocks in the stitched database (``make check-floorplan-top``).

.. include:: generated/eac_top_chains.rst
