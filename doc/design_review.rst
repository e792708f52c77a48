Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, what was changed and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in ``tb/eac_part_tb.sv`` and ``tb/eac_top_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With columns ``4i + k`` per partition, a vertical cube edge over
       columns 30 and 31 of a block gives two partitions 32 crossings each
       in 256 rays. They need 288 slots, the joined fill and the tag-matched
       merge hold the others, and the cluster gives 60.4 pixels per 17 clocks.
     - serious
     - Pixel (x, y) goes to partition ``(x + r(y)) mod 4`` with ``r(y)`` the
       two low bits of y reversed. The seam limit is stated per partition and
       per block.
     - top bench ``seams`` (vertical, horizontal and diagonal edges at the
       largest allowed rate) and ``workload``, which prints the cluster rate
   * - R2
     - Reorder depth chosen by cell count. At depth 16 the 16th new ray stalls
       the address stage with the seam re-entry behind it, and the partition
       deadlocks; at 24 each seam costs about 3 cycles.
     - serious
     - Window checked at the slot arbiter for new rays only; re-entries hold
       their entry and are never held back. Depth 48 (see C5).
     - partition bench ``seam_burst`` (runs of consecutive crossings and
       blocks of all crossings) and ``workload``
   * - R3
     - A partition-wide buffer switch at the first ray of block n+1 lets the
       rays of block n still in flight, and their re-entries, read the new
       tile and header.
     - serious
     - Every slot carries its buffer select bit. A buffer is released only
       when its block's last ray has issued and its count of reads in flight
       (a seam ray until its second read) is zero.
     - partition bench ``blocks`` (back-to-back blocks from different tiles
       with crossings in their last rows) and ``workload``
   * - R4
     - A 30-wide block gives two partitions 7 columns and the merge stops on
       unequal tags; a 2-wide block gives two partitions no ray, so they never
       release a buffer.
     - serious
     - Widths 4 to 32 in steps of 4, heights 1 to 32. Any other descriptor is
       rejected with an error status and skipped.
     - top bench ``shapes`` (a 4x1 block, a 28x3 block and rejected
       descriptors between good ones)
   * - R5
     - ``rst_n`` alone during a tile burst lets the first read after reset
       take the rest of the old burst as descriptor data, and dropping a
       pending ``ARVALID`` breaks AXI.
     - serious
     - The read master drains before it enters reset, keeps a pending
       ``ARVALID`` until accepted, and shows ``STATUS.CORE_RESET``.
       Descriptor and tile reads use different IDs.
     - top bench ``core_reset`` (reset in mid-burst and with ``ARVALID``
       pending, then a register read and a new list right after)
   * - R6
     - ``scan_en`` falling 0.5 to 3 ns after a ``tck`` fall switches
       ``u_part3``'s multiplexer onto a tap that is still high, so its chains
       shift one bit short or see an extra edge.
     - serious
     - Delay line of inverter pairs; ``tck`` low for 10 ns around a
       ``scan_en`` change, allowed only from 5.5 ns after the last fall until
       1 ns before the next rise; a clock gating check on each group
       multiplexer's select; TAP flops out of the chains.
     - gate-level scan shift simulation (shift, capture, shift) through all
       76 chains of the routed netlists of both levels, 15,560 bits and none
       wrong, and the gating checks of the shift and capture timing in the
       top's sign-off (r10)
   * - R7
     - The stage budget was taken as 790 ps. Flop clock-to-output, setup and
       the derates leave about 715 ps, and the stage table summed to exactly
       28 and the seam path to exactly 46.
     - serious
     - Budget 715 ps a stage; filter in 3 cycles leaves one spare cycle after
       the address stage; seam path 45 of 46.
     - placed timing at SS with scan flops, clock gates and derates; the
       partition bench ``latency`` run prints both latencies
   * - R8
     - A top IR share of 1.8% fed at bump centres scales to about 5.4%, and
       Liberty's SRAM clock energy adds to any extra figure.
     - serious
     - Split 0.4% partition and 2.0% top; bumps fed over their pad footprint
       on M9; M8 and M9 a dense power-only mesh; the configuration states how
       the SRAM figures add up.
     - both levels' ``ir`` sign-off (partition 0.23% and 0.25% in r08, top
       1.80% and 1.70% in r10) and the flat IR analysis on the routed top,
       2.26% at 1.25 times the workload and 1.24% in shift (r10); SRAM power
       comes from Liberty, so these are estimates
   * - M1
     - 5,500 flops in 12 chains is 458 a chain, over the 450 that keeps 10%
       margin.
     - minor
     - 13 chains per partition, 60 scan pins at the top.
     - floorplan and scan rule check on the placed design
   * - M2
     - 3,500 + 2,890 um2 at 54% needs 11,833 um2, and 136 x 85 um is already
       55.3%.
     - minor
     - First outline 138 x 86 um, recomputed from the first synthesis.
     - floorplan and scan rule check (utilization)
   * - M3
     - Leaving test mode by a TAP reset switches the partition clock
       multiplexers while ``clk`` runs and can give a runt pulse.
     - minor
     - A core reset is required after leaving test mode.
     - specification rule; top bench ``tap`` leaves test mode and resets

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A block that straddles a cube edge has one tile with one face's
       texels, so rays whose major axis picks the other face read the wrong
       texels.
     - serious
     - The tile header carries three windows, each placing a rectangle of
       one face's texels in the tile with its own origin and orientation. Every
       tap is looked up by its own face. A tap that no window holds reads
       zero.
     - top bench ``straddle``; partition bench ``geometry`` (all
       orientations, windows at face edges, tile misses)
   * - C2
     - At power-up the read master's count of bursts in flight is random, so
       a drain on ``rst_n`` can wait for ever, and scan shift leaves the same
       random state.
     - serious
     - The AXI reset ``m_axi_aresetn`` clears the count at once. Power-up and
       the exit from test mode require ``rst_n``, ``m_axi_aresetn`` and
       ``reg_rst_n`` together.
     - top bench ``core_reset`` (from a random start with both resets)
   * - C3
     - A late fill lets block n+1 take the most recently filled buffer, which
       still holds tile n, and render from it.
     - serious
     - Blocks and fills alternate strictly between the buffers. A start ray
       takes the other buffer and waits until it holds a fill that no block
       has used.
     - partition bench ``blocks`` and ``backpressure`` (fills held back while
       rays wait)
   * - C4
     - At a cube corner the footprint needs two neighbouring faces, and a
       single second pass reads one.
     - serious
     - A footprint off face in both axes is clamped to the face's corner
       texel and takes no second pass. The specification defines the value.
     - partition bench ``geometry`` (corner rays on several faces)
   * - C5
     - A window of 32 entries checked at the arbiter gives about 13 pixels
       per 17 clocks with one crossing in 16, because a seam ray holds its
       entry for about 43 cycles from issue to retire.
     - serious
     - The depth is derived from arbiter to retire (at least 41) and set to
       48. The partition's cell count is judged at that depth.
     - partition bench ``workload`` (throughput figure)
   * - C6
     - Using the spare cycle for a product in face select or warp lengthens
       the seam loop too, giving 47 cycles.
     - serious
     - The spare cycle may only be used after the address stage.
     - partition bench ``latency`` (seam latency figure)

Changes during implementation
-----------------------------

These changes to the plan were reviewed the same way, by working the case
that motivated each one.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first synthesis gave 7,348 flops in the partition, so 13 chains
       would hold 565 flops each, over the 500 limit.
     - serious
     - 17 chains per partition (at most 437) and 8 in the top, 76 scan pins,
       by the plan's own rule of 10% margin at the first synthesis (10 top
       chains and 78 scan pins since D13).
     - chain rule of the floorplan check; ``make scan-part`` shifts through
       all 17 chains
   * - D2
     - A pipeline register at each partition drop of the fill and ray buses
       costs about 1,800 flops, and the partition's input budget already gives
       the top half a period for the spine wire.
     - serious (minor until r10)
     - Each ray port is driven straight from the stepper's register. The fill
       bus first left one shared register at the spine's centre, and flat
       timing of the routed top with the routed partition's netlist and SPEF
       (r10) refuted that: func setup -254.3 ps at SS on 282 ``fill_data``
       endpoints, where one BUFx5 drives all four partitions through 88 fF
       and a 1.33 ns edge that the partition's view does not carry (sign-off
       on the views reads -45.2 ps). The head entry of the fill beat buffer
       is now held in four copies (``eac_fill_head``, one per drop), each a
       kept hierarchy so that synthesis does not merge them. The floorplan
       puts each copy in a band of rows right under its partition's
       ``fill_data`` pins, so the spine wire moves to the copies' inputs,
       which have the top's whole cycle. The tail entry and the control stay
       near the staging SRAMs. The copies add 768 scan flops and need two more
       top chains (D13).
     - top placement r03 (+44 ps with ideal clocks); flat timing r10
       (-254.3 ps at SS); flat timing at SS on the global route of the top's
       rebuilt tree (r13, r08's partition netlist and SPEF): -67.4, -19.6,
       +37.9 and -61.3 ps through ``u_part0`` to ``u_part3``'s
       ``fill_data``. With the copies, the synthesized netlist keeps 4 x 256
       head flops, and the top's detailed placement (r26, ideal clocks, SS)
       puts each copy's flops a mean of
       3.5 to 5.4 um from their ``fill_data`` pins, with setup slack of
       +675 to +677 ps into the partitions' ``fill_data`` and +132 to +237 ps
       into the copies. The same placement misses setup by 113.2 ps on one
       endpoint of the tile fetch's descriptor state, whose cone runs from
       the core reset synchronizer at the east end to the centre and back,
       against +33.4 ps for the same flow on the design before the copies.
       The top bench, coverage and mutants pass on the RTL. On r27's
       partition views (r29, global route) the copies' clock gate enables
       miss setup at SS by up to 132.5 ps: the head load follows all four
       partitions' ``fill_ready`` across the spine, and a gate checks its
       enable at its own clock, about 210 ps ahead of its 256 flops. Loading
       the copies by register enable instead was tried and taken back (r29
       record): the enable's buffer tree to 256 multiplexer selects cost as
       much, and after the tree's repair 1,030 head flops missed (TNS
       -77,032 ps against -343 ps). Each copy now loads on its own
       partition's ready (D14). The routed flat timing run that settles the
       fill bus is still to come.
   * - D3
     - The spine SRAMs turned R90 give the router no access point on their M4
       pins (DRT-0073), so the top cannot be routed as planned.
     - serious
     - Upright SRAMs in two facing pairs with a pin channel in each. The spine
       grows from about 35 um to 92 um.
     - top placement r03 and its global-route probe (no overflow)
   * - D4
     - The four partitions' ``fill_ready`` outputs joined combinationally in
       the shared beat register ran across the spine into the fill streamer
       and its staging SRAMs: setup -234 ps in func at SS, and hold -1.09 ns
       in shift at SS, where the SRAMs are no scan cells (r05).
     - serious
     - The beats wait in a two-entry gated skid buffer, whose ready towards
       the streamer is a register. The partitions' readies end at the drop
       registers. 256 more flops.
     - top bench (all 12 runs) and mutants; the top's timing at global route
       (r07)
   * - D5
     - The tree builder moved and cloned the group multiplexers' merge gates
       towards the partitions, so each kept an unbuffered clock input from the
       east end: a 1.2 ns edge, and in capture the partitions' pins up to
       525 ps after the top's flops, so hold missed by up to 685 ps (r05, and
       r07 before the fix).
     - serious
     - The multiplexers are locked during the tree build. Each partition's
       clock is fed from the east end through tree buffers every 80 um and
       delayed so that the four pins arrive together, at the core tree's
       arrival less the partition's insertion delay.
     - the top's clock tree stage (pins within 31 ps) and its timing at global
       route in every mode (r07)
   * - D6
     - The tree builder starts ``clk`` at each group multiplexer at its own
       time, 95 to 376 ps apart at SS, while ``tck`` reaches the test inputs
       together. In capture the four partition clock pins then spread by
       285 ps against the top's flops, and hold across the spine missed by up
       to 288 ps at global route (r08 probe on the r07 floorplan).
     - serious
     - After the tree, each multiplexer's test input gets a delay equal to
       the lead of its functional input, measured in the func constraints
       (``u_part0`` 0, ``u_part1`` 94, ``u_part2`` 189, ``u_part3`` 282 and
       the top's two multiplexers 296 ps), so below the taps every group sees
       the func tree.
     - the top's clock tree stage and its timing in capture at global route
       and after routing (r09)
   * - D7
     - With all 76 scan pins at the east end, the chains of ``u_part0`` and
       ``u_part1`` ran the length of the spine to their pins, and shift setup
       at SS missed by 388 ps on those wires and their lockup latches (r07).
     - serious
     - Each partition's 17 ``scan_in`` and 17 ``scan_out`` pins sit on the
       south edge under that partition; the top's own 16 (20 since D13)
       stay at the east end. Shift setup at SS read +322 ps at global route afterwards.
     - floorplan check of the top (pin sides); shift timing at global route
       and after routing (r09)
   * - D8
     - The pass-through inputs need about 50 ps more delay at FF into
       ``u_part0``; the 261 hold buffers did not fit the 4.32 um column
       kept free beside the west ports, and legalization failed (DPL-0036).
     - minor
     - The west port column is 8.64 um wide, and the nets from the
       ``pt_in`` port buffers to ``u_part0`` stay free for hold buffers,
       which a shift-mode hold stage at each corner adds before detailed
       route.
     - the top's hold stage (``5_1_hold``) and its timing at FF after
       routing (r09)
   * - D9
     - The two SRAMs of a bank, abutted, put the lower one's ``read_data``
       pins against the upper one's M4 obstruction: 4 router markers, all M4
       spacing, where no other rule failed (r06).
     - minor
     - The bank's two SRAMs stand 2.16 um (two rows) apart; the floorplan
       check measures the gap.
     - floorplan check; the partition's detailed route (r08)
   * - D10
     - In capture the core and register trees take tap 2 through their own
       multiplexers and about 1 ns of test delay each, so their crossings,
       which func leaves without a hold check, and the scan links near them
       missed hold by up to 152 ps at SS on 460 endpoints, mostly from the
       derates on the two unshared branches (r09 at global route).
     - serious
     - The test-mode hold stage before detailed route repairs capture at
       both corners after shift, leaving the core ports to func's repair,
       since buffers there cost func setup (-93.5 ps at SS in a first try).
     - the stage reports of r09: capture hold at SS -151.9 to -12.7 ps, func
       setup unchanged at -16.3 ps. On the routed partition's views (r10) the
       capture repair stopped at -109 ps (RSZ-0064), and the sign-off reads
       capture hold -183.1 ps at SS, led by ``scan_in[71]`` into a
       ``u_regs`` scan input, which no repair takes: still open. r20 at the
       test-mode hold stage (global route, r08's views), with the top's tree
       275 ps shorter: capture hold +21.6 ps at SS and -7.4 ps at FF; not yet
       routed
   * - D11
     - At the tree stage of r12, 5,189 of the partition's 7,399 flop-to-flop
       scan links in location order ran between the subtrees of two clock
       gates, and such links drew most of the 8,114 hold buffers of r08's
       repair stage. The chains are now reordered after the tree, so every
       chain changes after the stitch stage has written its chain report.
       This change to the scan architecture had a review of its own, apart
       from its implementation.
     - minor
     - Each chain keeps its flops, its first and last flop, its pins, its
       length and its inversion, so its shift group, the 500-flop limit and
       the rule that no chain ends on a synchronizer's first stage hold as
       stitched. r12 walked each chain leaf by leaf under one clock gate:
       1,154 links still crossed a gate, and chain wire rose from 12,608 to
       37,431 um centre to centre, doubling the scan wire over the reorder
       buffer, whose detailed route then did not converge (r15 record).
       From r15 on, the next flop is picked from the 32 oldest flops left
       in the stitched order, where a step to another leaf costs 2 um more
       and one to another clock gate 10 um on top of that (21,544 um and
       2,792 crossings on r12's tree), and the oldest flop is taken once it
       has been passed over 32 times. No flop strays far from its stitched
       place (at most 96 places late in r16), though the bound is not
       strict: a flop behind the oldest gets no credit for waiting. No SI is
       left open and every QN net keeps its functional loads. The walk
       along a chain follows direct QN to SI links only, so the stage must
       run before any buffer goes on a link, and it stops with an error
       when a walk ends short of the chain's ``scan_out``.
     - ``make scan-part`` on r12's global-route database (leaf-by-leaf
       order): 17 chains, 7,416 of 7,416 scan flops, 2,236 bits checked and
       none wrong (SCAN PASS). ``make scan-bad`` on the same database, with
       every clock gate's test enable tied low, fails with 1,107 bits
       wrong. Sourced on r12's repair database, whose links carry hold
       buffers, the reorder stops with "chain 0 stops after 0 flops, short
       of scan_out[0]". CI checks the chains on the stitch stage's database
       only, before the reorder. For the window order, a separate review
       traced all 17 chains of r16 at the stitch, tree and global-route
       stages (same flops, ends and lengths, no open SI), ran the walk on
       228 synthetic chains, and ran ``make scan-part`` on r16's global
       route (``SCAN_INPUT=build/eac_part/5_1_grt.odb``: 2,236 bits, none
       wrong); ``make scan-bad`` there fails with 1,129 bits wrong.
   * - D12
     - The top's ``pix_ready`` decided the output line buffers' reads in the
       same cycle, so the port input reached their chip enables and
       addresses through five levels of logic. With 380 ps of the period
       outside the block, that path missed func setup by 40 ps at SS while
       its hold missed by 26 to 31 ps at FF (r13 at global route), and hold
       buffers on it from a first try took setup to -93.3 ps.
     - serious
     - A one-word skid register beside the pixel register takes a word that
       leaves the SRAM outputs while the port is stalled, and empties first.
       The reads follow registered state only, and ``pix_ready`` reaches
       four flops and two clock gate enables. The change adds 132 scan flops
       to the top (about 3,956 in 8 chains of at most 500).
     - The top bench, coverage and mutants on the change (all 12 runs pass,
       28 of 30 and 20 of 20 mutants caught, lines 98.6%). A separate
       directed bench drove the unit beside its earlier version through
       stalls of 1 to 60 cycles, ready toggling each cycle, stalls on a
       block's last word and across a buffer switch, and resets mid-stall,
       with five broken copies of the change each caught. A cone trace on
       the flattened netlist finds no SRAM pin after ``pix_ready``. Timing
       of the two gate enables waits for the next top run.
   * - D13
     - The fill head copies of D2 take the top from 3,956 to 4,724 scan
       flops. Eight chains of 500 hold 4,000, so the top's longest chain
       would need 591 flops.
     - serious
     - Ten top chains on ``scan_in`` and ``scan_out`` bits 77:68, so the top
       has 78 scan pins each way. Bits 17k to 17k + 16 stay with
       ``u_part<k>``, and the two new pins of each direction sit with the
       other top scan pins at the east end. Each top chain holds 472 or 473
       flops inside the top's shift group, 27 under the limit, which is a 5%
       margin where the first synthesis kept 10%.
     - The change had a review of its own, apart from its making, which
       accepted it with fixes. It found every chain within 500 flops and the
       top's shift group, no new chain crossing a group (so no new lockup
       latch), no chain ending on a synchronizer's first stage (7 first
       stages lie at positions 131 to 441 of chains 72 and 74 to 76), the
       new scan ports timed against tap 2 like the others, and nothing in
       the constraints, sign-off configuration or scripts tied to 76 ports.
       Its fixes: documents that still gave 76 pins or 8 chains (since
       corrected), the chain evidence made again on the flow's own placement
       (r26, stitched again: 10 chains of at most 473, floorplan check
       passes), and two left open. 13 scan links run over 200 um (12 before
       the change), loading functional registers, and want a scan buffer
       beside their driver; the floorplan check does not test the
       synchronizer rule after stitching. The top bench, coverage and
       mutants pass with the 78-bit ports, and ``make scan-top`` shifts
       through all 78 chains from the TAP on r26 with r23's routed
       partition: 15,152 bits, none wrong. The test modes' timing on the new
       chains has not been run.
   * - D14
     - The fill head copies of D2 were loaded together, so each copy's clock
       gate enable followed all four partitions' ``fill_ready`` within one
       cycle. On the routed top (r29, sign-off) func setup at SS missed by
       203.9 ps from ``u_part3``'s ``fill_ready`` into the gate enable of
       drop 3's copy, across about 530 um of spine.
     - serious
     - Each drop has its own head register, valid and pending flag, and its
       load depends only on its own partition's ready, the push and its own
       registers. A shared tail register takes every pushed beat, and the
       streamer's ready is a register that is high only while no drop is
       pending, so a push never overwrites a tail beat that a drop still
       needs. Drops can be one beat apart. The change had a review of its
       own, apart from its making, which found that every partition takes
       every beat once and in order under any pattern of the four readies,
       that a waiting beat stays valid and unchanged, that a reset of one
       cycle clears every drop, that the drops sustain one beat per cycle,
       and that a stall of L cycles on a busy drop costs L cycles, as before
       the change. Left open by the review: ``in_data`` and ``tail_data``
       both run to every band (512 bits along the spine instead of 256),
       each band gains 256 multiplexers, and the tail is now clocked on
       every beat, so the top's congestion and IR on the change need their
       own runs.
     - unit bench ``make unit-fill-drops`` (part of ``make unit``): seeds 1
       to 3 pass, 2000 beats in 2000 cycles with all readies high, stalls of
       1, 2, 5 and 17 cycles cost exactly that, and five broken copies of the
       change are each caught. ``make bench-top`` on this RTL: bench 17 of
       17, coverage 3 of 3, mutants pass.
