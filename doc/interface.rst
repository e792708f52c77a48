iringa-eac interfaces
=====================

This page specifies what is seen at the ports of `eac_top` and `eac_part`
and in the register map, fully enough to verify from. The formats of ray
words, tile headers, fill beats and descriptors are in the specification
(sections Ray word, Tile and header, and Top). The TAP instructions are in
*Scan and test access* (section TAP instructions), which also gives the
scan pins and the shift protocol.

Bench runs are named by their plusargs, ``+test=NAME`` of the top bench
``tb/eac_top_tb.sv`` or of the partition bench ``tb/eac_part_tb.sv``, and
the unit benches by their module (for example ``eac_regs_tb``).


Handshakes
----------

Every valid/ready port transfers a word in each cycle in which valid and
ready are both high at the rising clock edge. A sender keeps valid high and
the word stable until the transfer. A receiver may raise or drop ready at any
time. The receiving side of each port has a skid buffer or an input
register, so ready is a register output and no path runs combinationally
from an input to an output of either level. The partition's fill port has an
input register only, because it never stalls inside a fill, and
``fill_ready`` rises for a header beat only once the buffer that the header
is for is free.

No port accepts a transfer while the logic behind it is in reset. From the
first clock edge at which the reset is low, ``ray_ready``, ``fill_ready`` and
``pix_valid`` are low, ``reg_ack`` does not rise, and ``m_axi_rready`` is high
only to drain bursts that were issued before the reset. A transfer can still
complete at that first edge, because the ready or valid that the port shows
there was registered before the reset. The side in reset then forgets the
word: a receiver discards it, and a sender does not offer it again.


eac_top
-------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``clk``           in    1     core clock, 943 ps
``rst_n``         in    1     core reset, active low, asserted asynchronously
``reg_clk``       in    1     register clock, 4 ns
``reg_rst_n``     in    1     register reset, active low, asserted asynchronously
``tck``           in    1     test clock, 5 ns
``tms``           in    1     TAP mode select, sampled on the rising edge of ``tck``
``tdi``           in    1     TAP data in, sampled on the rising edge of ``tck``
``tdo``           out   1     TAP data out, changes on the falling edge of ``tck``
``trst_n``        in    1     TAP reset, active low, asynchronous
``scan_en``       in    1     scan shift enable, used only while ``SCAN`` is loaded
``scan_in``       in    78    chain inputs, 17 for each partition and 10 for the top
``scan_out``      out   78    chain outputs
================= ===== ===== ===================================================

The three clocks are asynchronous to one another. The minimum reset
lengths are 16 ``clk`` cycles for ``rst_n`` and ``m_axi_aresetn``, 8
``reg_clk`` cycles for ``reg_rst_n`` and one ``tck`` cycle for ``trst_n``.
``clk`` and ``reg_clk`` must run while their resets are low, because each
reset is released through a two-flop synchronizer. ``trst_n`` acts on the TAP
directly. It rises while ``tck`` is low, and the TAP obeys ``tms`` from the
next rising edge of ``tck``.

Frame store (AXI4 read master, on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``m_axi_aresetn`` in    1     interconnect reset, active low, only with ``rst_n``
``m_axi_araddr``  out   32    burst address, on a 64-byte line or a 4 KB page
``m_axi_arlen``   out   8     1 (descriptor) or 127 (tile)
``m_axi_arsize``  out   3     always 5 (32 bytes)
``m_axi_arburst`` out   2     always 1 (INCR)
``m_axi_arid``    out   4     0 for descriptors, 1 for tiles
``m_axi_arvalid`` out   1
``m_axi_arready`` in    1
``m_axi_rdata``   in    256
``m_axi_rresp``   in    2     a value other than OKAY sets ``STATUS.AXI_ERROR``
``m_axi_rid``     in    4
``m_axi_rlast``   in    1
``m_axi_rvalid``  in    1
``m_axi_rready``  out   1
================= ===== ===== ===================================================

At most one descriptor burst and two tile bursts are in flight. A burst never
crosses a 4 KB boundary. Beats are routed by ``m_axi_rid``, and bursts of the
two IDs may return in either order and interleave beat by beat. A beat with an
ID other than 0 or 1 is discarded and sets ``STATUS.AXI_ERROR``. The data of a
beat with an error response is used as it arrives.

Pixel port (on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``pix_valid``     out   1
``pix_ready``     in    1
``pix_data``      out   120   four pixels, lane j in bits 30j+29:30j
``pix_tag``       out   10    {block sequence mod 4, word index in the block}
================= ===== ===== ===================================================

A block's words leave in order once the block is complete in its line
buffer. A pixel is ``{Cr, Cb, Y}`` with Y in bits 9:0.

Pass-through bus (on ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``pt_in``         in    288   from the decoder, west edge
``pt_out``        out   288   ``pt_in`` of exactly four ``clk`` cycles before, east edge
================= ===== ===== ===================================================

The bus has one register in each partition and no reset. ``pt_out`` follows
``pt_in`` through all resets. In capture mode the registers run on the
capture tap of ``tck``, and ``pt_out`` is ``pt_in`` of four ``tck`` cycles
before.

Register port (on ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``reg_req``       in    1     request, held until the cycle of ``reg_ack``
``reg_we``        in    1     1 for a write
``reg_addr``      in    12    byte address; bits 1:0 are ignored
``reg_wdata``     in    32
``reg_ack``       out   1     one-cycle acknowledge
``reg_rdata``     out   32    valid in the cycle of ``reg_ack``, zero otherwise
================= ===== ===== ===================================================

A request is taken at a rising edge of ``reg_clk`` with ``reg_req`` high and
the port idle. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are held from the
request to the acknowledge, and ``reg_req`` is low in the cycle after
``reg_ack`` unless a new request starts. For a register of the register file
(``ID``, ``DESC_BASE``, ``DESC_COUNT``) or an unlisted address, ``reg_ack``
rises at the first edge after the edge that takes the request.

A core register is reached over a four-phase handshake to ``clk`` and back.
The request crosses a two-flop synchronizer into ``clk`` and is served at the
third ``clk`` edge after the edge that takes it. The acknowledge crosses a
two-flop synchronizer back, and ``reg_ack`` rises at the third ``reg_clk``
edge after that. With ``Tclk`` and ``Treg`` the two periods, ``reg_ack``
therefore rises at most ``ceil(3 Tclk / Treg) + 2`` ``reg_clk`` cycles after
the edge that takes the request. A request taken before the previous core
access's handshake has returned to idle first waits for that return, which
is the same two crossings with the request low and adds at most
``ceil(3 Tclk / Treg)`` cycles. At the nominal clocks, where three ``clk``
cycles (2.83 ns) fit in one ``reg_clk`` cycle, ``reg_ack`` comes 3 ``reg_clk``
cycles after the request is taken, or 4 right behind another core access.
While ``STATUS.CORE_RESET`` reads one, a core register acknowledges like the
register file, with read data zero, and a write to it is dropped.


eac_part
--------

All ports are on ``clk``. The partition's port budgets give each side half
of the period (471.5 ps in func).

================= ===== ===== ===================================================
Port              Dir   Width Meaning
================= ===== ===== ===================================================
``clk``           in    1     core clock in func, a tap of the test clock in test modes
``rst_n``         in    1     reset, active low, sampled on ``clk``
``ray_valid``     in    1
``ray_ready``     out   1
``ray_data``      in    64    ray word
``fill_valid``    in    1
``fill_ready``    out   1     low until a buffer is free for the next fill
``fill_data``     in    256   header beat, then 128 data beats
``pix_valid``     out   1
``pix_ready``     in    1
``pix_data``      out   40    {tag[9:0], Cr, Cb, Y}
``pt_in``         in    288   pass-through bus, west edge
``pt_out``        out   288   ``pt_in`` registered once, east edge
``scan_en``       in    1     scan shift enable, test enable of the clock gates
``scan_in``       in    17    chain inputs
``scan_out``      out   17    chain outputs
================= ===== ===== ===================================================

The partition's ``rst_n`` is synchronous. It must be low for at least one
``clk`` cycle, and the top holds it low for at least 16. The first fill beat
after reset, and the first after each complete fill, is a header beat. Rays of
a block may arrive before its fill, and the block's ``start`` ray then waits.
Pixels leave in the order of their rays.


Registers
---------

Registers are 32 bits at word addresses. An address not listed reads zero and
ignores writes, and fields not listed read zero. The register file is reset by
``reg_rst_n`` and the core registers by ``rst_n``.

====== ================= ====== ====== =========== ===================================
Offset Name              Access Domain Reset value Fields
====== ================= ====== ====== =========== ===================================
0x000  ``ID``            RO     reg    0x1EAC0100  identification
0x004  ``CTRL``          WO     core   reads 0     bit 0 ``START``, bit 1 ``CLEAR``
0x008  ``STATUS``        RO     core   0           see below
0x00C  ``DESC_BASE``     RW     reg    0           bits 31:6 base address, 5:0 read zero
0x010  ``DESC_COUNT``    RW     reg    0           bits 15:0 number of descriptors
0x014  ``DESC_DONE``     RO     core   0           descriptors finished since ``START``
0x018  ``DESC_REJECTED`` RO     core   0           descriptors rejected since ``START``
0x01C  ``BEATS_OUT``     RO     core   0           pixel beats sent since ``START``
0x020  ``BLOCKS_OUT``    RO     core   0           blocks whose last beat was sent
====== ================= ====== ====== =========== ===================================

=== ================ ===========================================================
Bit STATUS field     Meaning
=== ================ ===========================================================
0   ``BUSY``         a descriptor list is in progress, from ``START`` until the
                     last block's last beat is sent
1   ``DESC_ERROR``   a descriptor was rejected; sticky
2   ``AXI_ERROR``    an error response or an unknown ID was seen; sticky.
                     Beats drained after a core reset never set it, even
                     after ``rst_n`` has risen.
3   ``CORE_RESET``   the core, or its read master, is in reset
4   ``MERGE_ERROR``  the partitions returned different tags; sticky
=== ================ ===========================================================

``CORE_RESET`` is read in the register domain through a synchronizer, so it is
valid while the core is in reset, and the other bits read zero then. It stays
set until the read master has drained the bursts it issued and the core has
left reset. Until then the core registers behave as in reset, even after
``rst_n`` has risen, and a write to them, ``START`` included, is dropped.
Software therefore waits for ``CORE_RESET`` to clear after every ``rst_n``,
not only at power-up.

``DESC_DONE`` counts a rejected descriptor when it is rejected, and an
accepted one when the last fill beat of its tile is read from the staging
SRAMs.

Writing ``START`` with ``DESC_COUNT`` above zero while ``BUSY`` is zero copies
``DESC_BASE`` and ``DESC_COUNT`` into the core, clears the counters and the
block sequence, and sets ``BUSY``. ``CLEAR`` clears the sticky bits of
``STATUS``. Counters are 32 bits and wrap.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
buffer, bank or port, or states that their order is free, with the bench run
that checks it. A run marked *unit* is a unit bench of ``tb/unit/``.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Requests
     - Outcome
     - Checked by
   * - Write to ``DESC_BASE`` or ``DESC_COUNT`` while a list runs
     - The register takes the value at once. The list in progress keeps the
       values it started with, and the next ``START`` takes the new ones.
     - ``seams``, *unit* ``eac_regs_tb``
   * - ``START`` while ``BUSY`` is one
     - Ignored, with no effect on the list in progress.
     - ``seams``, *unit* ``eac_regs_tb``
   * - ``START`` with ``DESC_COUNT`` zero
     - Ignored.
     - ``reg_reset``, *unit* ``eac_regs_tb``
   * - ``START`` and ``CLEAR`` in one write
     - ``CLEAR`` acts first, so a list started by the write begins with the
       sticky bits clear.
     - ``shapes``, *unit* ``eac_regs_tb``
   * - ``CLEAR`` and a new error in the same ``clk`` cycle
     - The order is free, and the bit may read either way. An error taken
       after the ``CLEAR`` is acknowledged always sets it again, and one taken
       before the ``CLEAR`` was requested is always cleared.
     - ``seams`` (each error kind after a ``CLEAR``), but not in the same
       cycle
   * - ``START`` in the cycle in which the core clears ``BUSY``
     - The order is free. The write starts a list only if the core sees
       ``BUSY`` zero when the command arrives, so software reads ``BUSY`` zero
       before it writes ``START``.
     - back-to-back lists in ``shapes`` and ``straddle``, but not in the
       same cycle
   * - Read of a counter while the core counts
     - The value of some cycle between the request and the acknowledge.
     - all list runs (``BEATS_OUT``, ``BLOCKS_OUT`` polled), *unit*
       ``eac_regs_tb``
   * - Write to a read-only or unlisted address
     - Ignored, and acknowledged.
     - ``shapes``, *unit* ``eac_regs_tb``
   * - Access to a core register while the core is in reset
     - ``reg_ack`` rises at the first edge after the edge that takes the
       request, read data zero, a write dropped. ``STATUS`` reads
       ``CORE_RESET`` alone.
     - ``core_reset``, *unit* ``eac_regs_tb``
   * - ``rst_n`` during a core register access
     - The access completes. A read returns the value taken before the
       reset, zero with ``CORE_RESET``, or zero. A write is performed at most
       once and not after the reset. No acknowledge comes late.
     - ``resets`` (rst_n alone), *unit* ``eac_regs_tb`` (each ``clk`` cycle)
   * - ``reg_rst_n`` during an access
     - The access is abandoned and never acknowledged. A request held from
       the first cycle after the reset is taken at the third ``reg_clk``
       edge after ``reg_rst_n`` rises, when the register side has left reset
       through its two-flop synchronizer, and is then served normally.
     - ``reg_reset`` (each ``reg_clk`` cycle of a read), *unit*
       ``eac_regs_tb`` (reads and writes)
   * - ``rst_n`` and ``reg_rst_n`` together during a core register access
     - As for ``reg_rst_n`` alone if the reset comes before the acknowledge,
       else the access has completed. A ``START`` is never performed after the
       resets.
     - ``resets +seed=2`` (all four resets), *unit* ``eac_regs_tb`` (each
       ``clk`` cycle through the handshake's return to idle)

Frame store, tile path and pixel port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Requests
     - Outcome
     - Checked by
   * - Descriptor and tile beats interleaved on the read data channel
     - Each beat goes by its ID. Bursts of one ID return in order.
     - ``random +seed=3``, ``seams +seed=2`` and the other runs with
       interleaving
   * - An AXI beat to write and a fill beat to read in the same cycle, on the
       staging pair
     - The pair does one of them a cycle. The order is free and both
       complete, and a tile costs 257 or 258 of the 272 cycles of a 32x32
       block, depending on where the next descriptor's beats arrive.
     - ``workload`` (64.000 pixels per 17 clocks) and pixel values in
       all runs
   * - Fetch of the next tile while the fill of the previous one reads the
       other staging slot
     - Slots are filled and emptied in descriptor order. A fetch waits for a
       free slot and never overwrites a tile that is not yet filled.
     - ``seams +seed=2`` (frame store latency up to 200 cycles), pixel
       values
   * - A block completes while both line buffers hold blocks
     - The output unit stops taking pixels, the partitions' reorder windows
       fill and the partitions stop issuing rays. Nothing is lost.
     - ``seams +seed=2`` (one block let out at a time, 48 blocks)
   * - ``rst_n`` alone during bursts
     - No new address is issued. A pending ``ARVALID`` stays until it is
       accepted, and read data are accepted and discarded until each issued
       burst has returned ``RLAST``. ``CORE_RESET`` reads one until then.
     - ``core_reset``, ``resets``
   * - ``rst_n`` with ``m_axi_aresetn`` during bursts
     - The read master forgets its bursts at once, as the interconnect does.
     - ``resets`` (all resets in a tile burst)
   * - ``m_axi_aresetn`` alone
     - Not allowed. It is asserted only together with ``rst_n``.
     - not applicable
   * - ``rst_n`` with a beat held at the pixel port
     - ``pix_valid`` is low from the first edge in reset. The beat is taken
       at that edge if ``pix_ready`` is high there, and is never sent after
       it.
     - ``resets`` (a beat held 3 cycles)

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Requests
     - Outcome
     - Checked by
   * - A fill into the buffer that a block is reading
     - Cannot happen. The header of the fill waits (``fill_ready`` low) until
       the buffer is free, which is after the block's last ray has issued and
       its last bank read, including a seam's second read, has happened.
     - pixel values in all runs, and the header of fill n + 2 is not taken
       before the last ray of block n. ``workload`` and ``blocks`` release
       each buffer at the earliest cycle.
   * - Fill write and a ray's bank read in the same bank and cycle
     - Both proceed, since each buffer has a separate SRAM in each bank.
     - ``workload`` (fill running beside rendering)
   * - Two reads of one bank
     - Cannot happen. One slot issues per cycle and a footprint reads each
       bank once. A re-entry and a new ray in the same cycle give the slot to
       the re-entry, and the ray waits.
     - ``seam_burst``, ``workload``
   * - A ``start`` ray before its block's fill is complete
     - The ray waits at the slot arbiter, and the block renders the new tile,
       never the previous one.
     - ``blocks``, ``latency``, ``reset``
   * - Rays of two blocks in the pipeline
     - Each slot carries its buffer select and reads the tile of its block.
     - ``blocks``, ``workload``
   * - ``pix_ready`` low with the reorder window full
     - New rays stop at the slot arbiter, while re-entries and slots in
       flight finish into their entries.
     - ``backpressure +seed=3``
   * - ``rst_n`` during a fill beat, a ray or a held pixel
     - The ports close from the first edge in reset, and all pipelines and
       handshakes are clear after one cycle of reset. The next fill beat is a
       header.
     - ``reset``, ``reset +sweep`` (each of the first 258 fill beats)
   * - An access in the first cycle after ``rst_n`` rises
     - ``ray_ready`` and ``fill_ready`` rise at the first ``clk`` edge at
       which ``rst_n`` is high, and a ray or fill beat offered from then on
       is taken at the next edge.
     - ``reset``

Test access
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - Requests
     - Outcome
     - Checked by
   * - ``trst_n`` during a data or instruction shift
     - The shift is lost, the TAP goes to Test-Logic-Reset with ``IDCODE``,
       ``test_mode`` falls at once, and the access in the first ``tck``
       cycle after the reset is served.
     - ``tap``, *unit* ``eac_tap_tb``
   * - Five ``tms`` ones from any state
     - Test-Logic-Reset, ``IDCODE``, ``test_mode`` low.
     - ``tap``, *unit* ``eac_tap_tb``
   * - Leaving ``SCAN`` while ``clk`` runs
     - The clock multiplexers change under a running clock, so ``rst_n``,
       ``m_axi_aresetn`` and ``reg_rst_n`` must follow.
     - ``tap``
   * - Register access in capture mode
     - The register file runs on the capture tap of ``tck``. ``reg_rst_n``
       and ``rst_n`` bypass their synchronizers and drive their domains'
       synchronous resets directly, and each acts at the next capture edge.
       ``rst_n`` acts in the partitions two capture edges later, through
       their reset pipelines.
     - ``tap``
