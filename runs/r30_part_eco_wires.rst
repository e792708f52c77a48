r30: partition ECO with wire edits, stopped in detailed route
=============================================================

This run took r28's routed partition (``5_2_route``) through a new ECO
stage that edits wires where no threshold swap can mend a slew miss, at the
flow's 8 threads. It stopped twice in the router and produced no database.
The script is kept on the branch ``eco-wires`` (commit c388e29) and is not
on main, so main's ECO is still r28's swap-only stage.

Cause of r28's slew misses
--------------------------

r28's sign-off left 8 data pins over 0.32 ns at SS, 25 at FF and one clock
pin over 60 ps at TT. The routed lengths show why:

============================================== ====== ======== ========= =======
Net                                            Span   Routed   Extracted Total R
                                               (um)   (um)     C (fF)    (ohm)
============================================== ====== ======== ========= =======
``bank_data[146]``                             37.2   191.4    42.1      5,598
``u_tile_bank/_0582_`` (output word 3, bit 6)  50.2   193.7    35.4      6,497
``u_tile_bank/_0312_``                         30.4   189.3    27.9      6,961
``clknet_3_3__leaf_u_tile_bank/data_clk[1]``   31.2   186.4    27.7      5,844
============================================== ====== ======== ========= =======

The first three run from output-word registers in the east pin channel
(x = 142 to 154 um, between banks 2 and 3) to ``u_gather`` and the word
multiplexers at x = 102 to 120 um, y = 79 to 84 um. Bank 2 lies between
them (x = 125.2 to 141.9 um, y = 60.5 to 105.8 um), and over it only M5 and
M6 are free, with M6 taken by the pass-through bus. The global router sent
the nets out through the channel's mouth below the bank and back up, and
its guides already spanned y = 52 to 108 um (``5_1_grt``), so the detour
is the global route's, not the detailed router's. At about 30 ohm/um, a
weak driver on such a wire cannot meet 0.32 ns, and the wire alone gives
about 200 ps. The plan puts the gather crossbar south of the bank block,
between the two channel mouths, where these nets would be short. The
placement has it in the middle region among the banks.

The clock pin is ``u_tile_bank/g_output[1].word[63]``, a flop in the west
channel served by a leaf buffer east of bank 1 (24.3 um away, across the
bank), while a sibling leaf of the same clock gate stands 1.2 um from it.

The FF pins are 25 scan enable pins of ``u_seam`` (up to 0.328 ns) on
``net6211``, a BUFx24 whose output edge is 11.7 ps but whose 73 loads see
0.328 ns.

Edits
-----

The stage looks at every net still over 300 ps after the swaps and at
every register clock pin over 55 ps. On r28 it made these edits::

   eco: clock pin u_tile_bank/g_output[1].word[63]$_DFF_P_/CLK at 185.0 ps moves from clkbuf_3_3__f_u_tile_bank\/data_clk\[1\] (24.3 um) to clkbuf_3_2__f_u_tile_bank\/data_clk\[1\] (1.2 um)
   eco: bank_data\[146\] (572.9 ps) gets u_gather/eco_slew_016791 at (143.4, 59.0) for 2 far loads
   eco: net717 (300.2 ps) gets eco_slew_116792 at (123.7, 59.0) for 1 far loads
   eco: net6211 (327.6 ps) split, 36 of its loads to eco_split_0
   eco: u_tile_bank/_0312_ (419.7 ps) gets eco_slew_216793 at (143.4, 59.0) for 1 far loads
   eco: u_tile_bank/_0582_ (529.5 ps) gets u_tile_bank/eco_slew_316794 at (143.4, 59.0) for 1 far loads
   eco: net1575 (303.4 ps) gets eco_slew_416795 at (68.7, 73.5) for 4 far loads
   eco: wires, 1 clock pins moved, 1 buffers split, 5 buffers inserted

Each buffer on a long data net stands where the straight way to its far
loads leaves the bank column, which is where the route turns, so each part
of the detour has its own driver.

Where it stopped
----------------

The first attempt stopped in legalization (DPL-0033, five cells off the
site grid), because the resizer had added a number to the buffer names that
the script asked for, so the new buffers were locked with the rest. The
script now finds each new buffer from its loads' new driver.

The second and third attempts placed all seven cells, and the detailed
router redid its whole first iteration over the design (20 GB, 395 markers
at 30%), then stopped::

   [ERROR DRT-1231] Pin pt_out\[101\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 786 DRT-1231

``pt_out[101]`` stands at (87.2, 77.2) um on ``net6286``, a net that no
edit touched. Computing the access points again after the placement
(``pin_access``, third attempt) did not change the stop. A fourth attempt (branch ``eco-wires``, commit a114cb4) destroyed
the wires of the net on each pin that the router reported without access
and routed again. It cleared ``net6286``, the router then stopped on
another untouched pin (``u_reorder/g_entry[12].pixel[5]`` D, ``net5465``),
and in the round after that its first iteration reached 2,009 markers at
90%, against 395 in the first round. It was stopped there at the end of
the working session. The router does not keep the old route as it is when
a few nets change, so the next attempt should route the new nets with the
rest held fixed, or the edits should move to the global route stage, before
detailed routing, where the detours are already visible.

Not run
-------

The final stage, views, sign-off and own checks were not run on this
stage. r28 remains the partition's latest signed-off database.
