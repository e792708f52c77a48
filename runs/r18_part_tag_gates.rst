r18: partition with one clock buffer for each small gated subtree, to global route
==================================================================================

r16's detailed route stalled at 42 markers in one spot of the reorder
buffer (``runs/r16_part_routability.rst``). Each of the 48 reorder entries
has a clock gate for its tag field of 10 or 11 flops, and the tree builder
gave every such gate a root buffer, a leaf buffer and often a dummy load,
all at the centre of the field's flops. The tag fields lie interleaved in
the same rows, so those buffers and their clock wires stacked up at x = 105
to 120 um, y = 5 to 15 um.

The tree stage (``flow/part/cts.tcl``) now replaces the subtree of every
clock gate with no more flops than a leaf takes (16) by one BUFx12 at the
centre of its flops, after the tree builder and ahead of the subtree
balance. This run is commit 8209fb5's partition flow with that change,
from r16's placed and stitched database, at 8 threads::

    cts: 48 small gated subtrees on one buffer each, 144 buffers taken out

.. image:: images/r18_part_reorder_spot.png

The cells at x = 100 to 130 um, y = 0 to 20 um after global route.

Results
-------

================================ ============ ============
Figure                           r16          r18
================================ ============ ============
Setup WNS after the tree, SS     -87.8 ps     -68.1 ps
Hold buffers after the tree      5,851        5,349
Buffers of the subtree balance   546          569
Global route wire before repair  431,459 um   424,549 um
Setup WNS after repair           -50.2 ps     -33.0 ps
Hold WNS after repair            +2.0 ps      -1.8 ps
Hold buffers at global route     1,494        730
BUFx12 at x 108-122, y 4-14 um   95           40
Cells there                      648          654
================================ ============ ============

Hold WNS is the worse of the two corners that the stage loads. The gated
flops' clock arrivals at the tree stage span 383.4 to 464.2 ps (r16 384.2
to 464.2 ps), and the SRAMs sit at 363.2 to 371.5 ps as before. Global
route found no overflow.

The spot keeps as many cells, since the subtree balance and the hold repair
put more BUFx2 there (218 against 173), but the big clock buffers and their
clock nets fall from 95 to 40. Whether the router clears the spot is only
known from a detailed route; the section below gives it.

Detailed route
--------------

The detailed route ran twice from these databases at 8 threads and repeated
itself exactly::

    [INFO DRT-0199]   Number of violations = 18238.
    ... 3079, 2344, 335, 97, 36 ...
    [INFO DRT-0199]   Number of violations = 36.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
        Completing 10% with 36 violations.

Iterations 0 to 6 took about 2 h 15 min each time, against r16's 20,650 to
42 markers. The stubborn tiles iteration was a tenth done after about 7
minutes on the same 36 markers, and both runs were stopped there, so r18
has no routed database, final stage or sign-off. The 36 markers lie in the
reorder buffer at x = 125 to 140 um, y = 14 to 22 um, on the pixel fields'
clock nets: the 48 pixel gates still had a root buffer beside each gate and
four leaf buffers. r21 takes that up (``r21_part_pixel_gates.rst``).

