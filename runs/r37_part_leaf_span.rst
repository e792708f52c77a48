r37: partition with gated leaves split by span, taken back
==========================================================

This run rebuilt the partition from synthesis on a new machine with commit
7d80aab, at the flow's 8 threads, through every stage to the views, then a
whole sign-off run. The RTL and every other stage are those of r32 and r36.
The change was the fourth attempt at the partition's one open sign-off row,
clock slew at TT. It made the partition worse in every stage after the
tree, and commit 95f86c0 takes it back.

The change
----------

r32's route drew the leaf of ``u_reorder`` entry 39's pixel gate (one BUFx12
to 15 flops over 33 x 15 um) as a 70 um chain, and its far flops read a
78.9 ps clock edge at TT against 60 ps. The tree stage merges each small
gated subtree onto one buffer a leaf, split at the median of the longer
side when it has more than a leaf's 16 flops. The change split each half
again while its flops spread over more than 30 um (``gated_leaf_span``).
The tree stage reported::

   cts: 96 small gated subtrees on one buffer a leaf, 541 buffers taken out, 176 put in
   cts: the widest gated leaf spreads over 29.9 um (limit 30 um)

That is 32 more gated leaf buffers than r32's 144, all in the reorder
buffer's rows.

Results
-------

Stage figures at SS from the stages' own logs (global-route estimates, then
the route's extracted parasitics in the ECO):

=================================== ================== ==================
Item                                r32                r37
=================================== ================== ==================
global route after its repair       -13.96 / -7.28 ps  -22.43 / -27.64 ps
router markers, iterations 0 to 6   19,769, 2,993,     13,637, 2,887,
                                    2,173, 122, 7,     2,231, 143, 27,
                                    2, 2               23, 23
ECO before (setup / hold)           -6.77 / -8.47 ps   -6.52 / -20.53 ps
ECO after (setup / hold)            +9.57 / +0.22 ps   +3.35 / -10.78 ps
=================================== ================== ==================

The ECO's hold passes left 95 endpoints under their 8 ps margin that no
threshold swap could mend, and its slew pass found data nets over 300 ps in
``u_tile_bank`` and ``u_gather`` that a faster twin did not bring under
(``u_tile_bank/_0221_`` at 425.3 ps). The route's last 23 markers lie in
one spot of about 1 x 1 um at (91.4, 83.5) um, where ``u_seam``'s clock root
``clknet_0_u_seam/entry_clk[2]`` crosses ``u_gather``'s nets on M2 to M5.
The shorts stage mended the one short to VDD at (91.2, 79.6) um; the other
shorts are between signal nets, which it does not take.

Sign-off
--------

``signoff run signoff/eac_part.toml -j 4`` (22 minutes): **SIGNOFF FAIL**
with 24 checks passing; failed: routing, lvs, slack, electrical; open:
clocks. Lines from its report::

   fail hold/func/FF: -0.010782 ns (at least 0), u_tile_bank/g_output[1].word[31]$_DFF_P_/QN to u_tile_bank/g_output[1].word[62]$_DFF_P_/SI; 18 of 15568 endpoints miss, by 0.06631 ns in all
   fail slew/func/SS: 17 pins over; worst u_gather/_2996_/B 0.4749 ns (at most 0.32), u_gather/_3856_/A 0.4748 ns (at most 0.32)
   fail slew/func/TT: 96.527 ps (at most 60), u_tile_bank/g_output[1].word[62]$_DFF_P_/CLK; 2 of 7416 pins over
   fail shorts: 6 shorts: clknet_0_u_seam/entry_clk[2] to u_gather/net4595 on M2 at 91.233 83.547 um, ...

Entry 39's leaf is no longer among the slow clock pins, but two flops of
``u_tile_bank``'s output word 1 now read 96.5 ps at TT, so the row stays
open with a worse figure. Setup at SS was +3.3 ps and power 52.66 mW.

.. figure:: images/r37_part_routed.png

   The routed partition of r37 (cell outlines and the M5 and M6 straps).

Conclusion
----------

The split cured the leaf that it aimed at, but the 32 extra buffers and the
tree they changed moved every later stage, and the route, the hold repair
and the data slew came out worse than r32's on three rows that r36 passes.
Commit 95f86c0 restores r32's tree. The slew row stays open with r36's
figure (78.9 ps on 9 pins); this is its fourth attempt.

Not run
-------

Our own checks (scan shift, shift-group skew, SLVT share) and flat timing
were not run on this layout, which is not delivered.
