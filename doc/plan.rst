iringa-eac specification
========================

iringa-eac samples an equi-angular cubemap (EAC) frame for a 360-degree video
viewport. Software writes a list of block descriptors into the frame store.
Each descriptor names a screen block of 4 to 32 by 1 to 32 pixels, the ray
basis that spans it and the 32x32-texel source tile that covers it. The top
level `eac_top` fetches the descriptor and the tile, steps the rays, and sends
them to four identical sampler partitions `eac_part` (`u_part0` to `u_part3`,
west to east). A partition maps each ray to a cube face, warps the face
coordinates into EAC texel space, reads a 2x2 texel footprint from its tile
banks, filters it and returns the pixels in ray order. The top merges the four
pixel streams into four-pixel words and returns them to the compositor.

The design is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) and is
hardened in two levels, `eac_part` (placed four times) and `eac_top`.

.. contents::
   :local:
   :depth: 1


Work split
----------

Pixel (x, y) of a block goes to partition ``(x + r(y)) mod 4``, where ``r(y)``
is the two low bits of y in reverse order (``r = {y[0], y[1]}``). Every
four-pixel word of a row then holds one pixel from each partition, every
partition gets ``W/4`` rays of every row, and every partition needs the same
tile, so one broadcast fill stream serves all four.

The rotation also spreads a seam. A vertical cube edge that crosses a block
touches the same columns in every row, and because ``r(y)`` takes every value
once in four rows, the crossings of any column split evenly over the four
partitions. A horizontal edge touches whole rows, which split evenly by
construction. A one-pixel line of any slope puts at most half of its
crossings into one partition. The seam rate limit below is therefore stated
per partition and per block.

Block rules
~~~~~~~~~~~

A block is ``W`` pixels wide and ``H`` rows tall, with ``W`` in 4, 8, ..., 32
and ``H`` in 1 to 32. The tile fetch rejects any other descriptor (and one
whose tile address is not 4 KB aligned, or whose face-size code is 3). A
rejected descriptor sends no ray and no tile, sets ``STATUS.DESC_ERROR``,
counts in ``DESC_REJECTED`` and ``DESC_DONE``, and processing goes on with the
next descriptor. A block that runs past the edge of the view is cropped by the
compositor, not here.

Rates
~~~~~

A partition issues one slot per clock into its pipeline. A ray takes one
slot; a seam crossing takes a second slot and a second bank read. A partition
therefore delivers 16 pixels in 17 clocks when exactly 1 pixel in 16 crosses
a seam, and 1 pixel per clock with no seam. Four partitions give 64 pixels per
17 clocks, 3.99 Gpixel/s at 1.06 GHz. The seam limit (at most 1 crossing in 16
pixels) applies to every partition in every block.

A 32x32 block gives each partition 256 rays, which take 272 cycles at the
seam limit. In that time the top must fetch the next tile (128 AXI beats into
the staging SRAMs) and fill it into the partitions' back buffers (one header
beat and 128 data beats). The staging pair takes one AXI beat or gives one fill
beat per cycle, so a tile costs 257 of the 272 cycles (94%) when its beats
arrive ahead of the next descriptor's two beats. When the frame store returns
those two beats among the tile's beats, a tile costs 258. A view made of
blocks smaller than 32x32 is fill-bound: a block of ``P`` pixels needs
``max(17 P / 64, 257)`` cycles, or ``max(17 P / 64, 258)`` in the second
order, so every block of fewer than 992 pixels (every shape but 32x31 and
32x32) falls short of 64 pixels per 17 clocks. The throughput figures below
are for 32x32 blocks.


Ray word
--------

The top sends each partition 64-bit ray words on ``ray_data``.

======== ============ =========================================================
Bits     Field        Meaning
======== ============ =========================================================
16:0     ``dx``       direction x, signed two's complement
33:17    ``dy``       direction y, signed
50:34    ``dz``       direction z, signed
60:51    ``tag``      pixel tag, returned unchanged with the pixel
61       ``start``    first ray of a block
62       ``last``     last ray of a block
63       --           zero
======== ============ =========================================================

The direction need not be normalised. A zero direction gives face +x with face
coordinates (0, 0). The ray of a 1x4 block with W/4 = 1 and H = 1 carries both
``start`` and ``last``.


Cube faces
----------

Faces are numbered as in the usual cubemap convention. The major axis is the
component of largest magnitude, with ties going to x before y before z. The
face coordinates are ``a = sc / |ma|`` and ``b = tc / |ma|``, both in [-1, 1].

==== ====== ========= ========= ==========
Face Name   ``ma``    ``sc``    ``tc``
==== ====== ========= ========= ==========
0    +x     ``dx``    ``-dz``   ``-dy``
1    -x     ``dx``    ``+dz``   ``-dy``
2    +y     ``dy``    ``+dx``   ``+dz``
3    -y     ``dy``    ``+dx``   ``-dz``
4    +z     ``dz``    ``+dx``   ``-dy``
5    -z     ``dz``    ``-dx``   ``-dy``
==== ====== ========= ========= ==========

The ``u`` axis of a face is ``sc`` and the ``v`` axis is ``tc``. The source
axis of ``sc`` is z for faces 0 and 1 and x for the others; the source axis of
``tc`` is y for faces 0, 1, 4 and 5 and z for faces 2 and 3.


Arithmetic
----------

This section fixes every integer operation of the sampling path. The reference
model in ``model/`` and the RTL follow it bit for bit. ``>>`` is an arithmetic
shift (floor) on signed values. Widths are the smallest that hold every value
that can occur.

Face select (`eac_face_select`, 8 cycles)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. ``ax, ay, az`` are the magnitudes of ``dx, dy, dz`` (17 bits unsigned,
   0 to 65536).
2. The major axis is x if ``ax >= ay`` and ``ax >= az``, else y if
   ``ay >= az``, else z. ``face = 2 * axis + (ma < 0)``. ``M = |ma|``.
3. ``sc`` and ``tc`` are taken from the face table, 18 bits signed.
4. If ``M = 0`` the result is face 0 with ``a16 = b16 = 0``, and the steps
   below are skipped.
5. ``k`` is the number of leading zeros of ``M`` in 17 bits (0 to 16).
   ``Mn = M << k`` (bit 16 set), ``scn = sc << k``, ``tcn = tc << k``.
6. Seed: ``i = Mn[15:8]`` and ``r0 = SEED[i]`` with
   ``SEED[i] = ((1048576 // (513 + 2 i)) + 1) >> 1`` (10 bits, 513 to 1022).
7. Newton step: ``p = Mn * r0`` (27 bits), ``q = ((1 << 27) - p) >> 8``
   (19 bits), ``r1 = (r0 * q) >> 11`` (17 bits). ``r1 / 2^17`` is
   ``2^16 / Mn`` to about 17 bits.
8. ``a16 = (scn * r1) >> 17`` and ``b16 = (tcn * r1) >> 17``, each clamped to
   [-65536, 65536]. They are the face coordinates in Q1.16.

The unit passes on the face, the major axis and ``a16``, ``b16``.

Warp (`eac_warp`, 6 cycles)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The warp maps a face coordinate ``a`` to ``e = (4 / pi) atan(a)``, both in
Q1.16, with one quadratic in each eighth of [0, 1]. Two copies run side by
side, for ``a16`` and ``b16``.

1. ``neg = (a16 < 0)``, ``x = |a16|``, and ``x = 65535`` if ``x = 65536``.
2. ``s = x[15:13]``, ``w = x[12:0]``.
3. ``h = (C2[s] * w) >> 13``, ``g = C1[s] + h``, ``f = (g * w) >> 13``.
4. ``m = C0[s] + f`` clamped to [0, 65536]. ``e16 = neg ? -m : m``.

== ======= ======= ======
s  C0      C1      C2
== ======= ======= ======
0  -2      10460   -81
1  10375   10295   -227
2  20441   9834    -337
3  29936   9153    -401
4  38688   8346    -423
5  46611   7497    -413
6  53696   6669    -384
7  59982   5900    -346
== ======= ======= ======

The coefficients are least-squares fits on 200 Chebyshev points of each
segment, rounded to integers (``model/warp_coeffs.py`` recomputes them). The
largest error against the exact arctangent is 4.3 units of 2^-16, which is
0.07 texel on a 2048-texel face.

Texel coordinates (`eac_texel_addr`, 2 cycles)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A face is ``N = 2^L`` texels square, with ``L`` from the tile header
(face-size code 0, 1, 2 for L = 9, 10, 11). Texel ``i`` covers [i, i+1) and has
its centre at ``i + 0.5``. For each axis:

1. ``T = (e16 + 65536) >> (11 - L)``, the texel coordinate in Q.6
   (0 to ``64 N``).
2. ``Ts = T - 32``, ``i = Ts >> 6`` (-1 to ``N - 1``), ``f = Ts & 63``.

The footprint's taps are ``(ix + dx, iy + dy)`` for dx, dy in {0, 1}, with
weights ``64 - f`` and ``f`` on the low and high tap of each axis (7 bits,
0 to 64). An axis is off face low when ``i = -1`` and off face high when
``i = N - 1``.

* Neither axis off face: a normal footprint.
* Both axes off face (within half a texel of a cube corner): the footprint is
  clamped, with no seam pass. A low axis takes ``i = 0, f = 0``, a high axis
  ``i = N - 2, f = 64``. The pixel is then the nearest corner texel of the
  face, blended along neither axis. This settles the corner case, which has
  no single neighbouring face.
* Exactly one axis off face: a seam crossing. The pass reads the two on-face
  taps and parks them, and `eac_seam` sends a second pass for the two
  off-face taps.

Seam re-entry (`eac_seam`, 1 cycle)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second pass looks along the direction ``Q`` of the point just beyond the
crossed edge. In face A's own coordinates, ``Q`` has major component
``K = 16384`` with A's sign, the crossed axis at ``+KD`` (high) or ``-KD``
(low), and the other axis at the ray's own face coordinate, ``a16 >> 2`` or
``b16 >> 2``. ``KD = round(K tan(pi/4 (1 + 1/N)))`` is 16434, 16409 and 16397
for L = 9, 10, 11, which puts ``Q`` at the centre of the first texel column
beyond the edge. With ``SC`` and ``TC`` the u and v components:

==== ====== ====== ======
Face x      y      z
==== ====== ====== ======
0    K      -TC    -SC
1    -K     -TC    SC
2    SC     K      TC
3    SC     -K     -TC
4    SC     -TC    K
5    -SC    -TC    -K
==== ====== ====== ======

``|KD| > K >= |TC|``, so face select puts ``Q`` on the neighbouring face B.
The re-entry carries A's major axis, the buffer select and the reorder index.

Second pass on face B
~~~~~~~~~~~~~~~~~~~~~

The texel stage computes ``T`` for both axes of B as usual. The axis of B
whose source axis is A's major axis is the perpendicular axis ``p``; the other
is the along axis. The perpendicular index is ``ip = T_p >> 6`` clamped to
[0, N - 1], the edge column of B. The along axis takes its footprint base
``j`` and weight ``fB`` as usual, clamped like a corner axis when ``j = -1`` or
``j = N - 1``. The pass reads B's taps ``(ip, j)`` and ``(ip, j + 1)`` (in B's
(u, v) order), which are adjacent in the tile and so sit in two different
banks.

The pass has no further seam test. Its two taps meet the parked entry in the
gather stage.


Tile and header
---------------

A tile is 32x32 texels of 32 bits (1024 words, 4 KB). A texel holds
``Y = [9:0]``, ``Cb = [19:10]`` and ``Cr = [29:20]``; bits 31:30 are ignored.
The tile record is stored row by row, 32 texels (128 bytes) a row, so AXI beat
``n`` of the tile holds row ``n >> 2``, columns ``8 (n & 3)`` to
``8 (n & 3) + 7``, texel ``c`` in bits ``32 c + 31 : 32 c``.

The tile need not hold texels of one face only. Its header gives up to three
windows, each a rectangle of one face's texels placed somewhere in the tile.
A footprint near a cube edge then finds the neighbour's edge strip in one of
them, and a block that straddles an edge finds texels for each face it covers.

Each window has 52 bits:

===== ========== ==============================================================
Bits  Field      Meaning
===== ========== ==============================================================
2:0   ``face``   face 0 to 5; 6 and 7 mark an unused window
14:3  ``ox``     face texel column of the window's local (0, 0), signed
26:15 ``oy``     face texel row of the window's local (0, 0), signed
27    ``swap``   exchange local x and y
28    ``negx``   negate tile x after the swap
29    ``negy``   negate tile y after the swap
34:30 ``tx0``    tile column of local (0, 0)
39:35 ``ty0``    tile row of local (0, 0)
45:40 ``w``      width in face texels, 1 to 32 (0: unused)
51:46 ``h``      height in face texels, 1 to 32 (0: unused)
===== ========== ==============================================================

Lookup of a tap (face ``f``, texel ``(ix, iy)``): the first window in order
0, 1, 2 with ``face = f`` and ``w, h`` non-zero is taken. ``lx = ix - ox`` and
``ly = iy - oy``. The tap is inside when ``0 <= lx < w`` and ``0 <= ly < h``.
``(px, py) = swap ? (ly, lx) : (lx, ly)``, then ``px`` is negated if ``negx``
and ``py`` if ``negy``, and the tile position is
``tx = (tx0 + px) mod 32``, ``ty = (ty0 + py) mod 32``.

A tap that no window holds (no window of its face, or outside it) reads as
zero in all three channels. This is a tile miss. It costs nothing and is not
an error of the block, because the descriptor is software's to get right.

The header beat that starts each fill carries window 0 in bits 51:0, window 1
in 103:52, window 2 in 155:104, the face-size code in 157:156, and zeros
above.

Tile banks
~~~~~~~~~~

Each partition has four parity banks, bank ``(tx & 1) + 2 (ty & 1)``, and each
bank is a pair of 128x64 SRAMs, one for each buffer. Word ``8 r + k`` of bank
``(px, py)`` holds row ``2 r + py``, with column ``4 k + px`` in bits 31:0 and
column ``4 k + 2 + px`` in bits 63:32. A tap at ``(tx, ty)`` therefore reads
word ``8 (ty >> 1) + (tx >> 2)``, half ``(tx >> 1) & 1``. The four taps of a
footprint lie in a 2x2 square of the tile under any window orientation, so
each bank is read once.

Fill beats
~~~~~~~~~~

A fill is one header beat and 128 data beats on ``fill_data``. Data beat ``b``
carries the rows ``2 r`` and ``2 r + 1`` with ``r = b >> 3`` and ``k = b & 7``:

========= ============================================ ======================
Bits      Bank word                                    Bank address
========= ============================================ ======================
63:0      bank (0, 0): row ``2r``, word ``k``          ``8 r + k``
127:64    bank (1, 0): row ``2r``, word ``k``          ``8 r + k``
191:128   bank (0, 1): row ``2r + 1``, word ``k ^ 1``  ``8 r + (k ^ 1)``
255:192   bank (1, 1): row ``2r + 1``, word ``k ^ 1``  ``8 r + (k ^ 1)``
========= ============================================ ======================

The two rows use different words because the staging SRAMs are single-port:
word ``k`` of a row lies in the left staging SRAM for even ``k`` and in the
right one for odd ``k``, so one beat reads one address in each.


Filter
------

For each channel (10 bits), the filter forms two line blends and then blends
them:

1. ``r0 = X0 (64 - w0) + X1 w0`` and ``r1 = Y0 (64 - w1) + Y1 w1``.
2. ``p = r0 (64 - w2) + r1 w2`` and ``pixel = (p + 2048) >> 12``.

A normal or clamped footprint has ``X = (T00, T10)``, ``Y = (T01, T11)``,
``w0 = w1 = fu`` and ``w2 = fv``, where ``Tab`` is the tap at
``(ix + a, iy + b)``.

A seam pixel blends B's two edge texels into the off-face line and A's two
on-face taps into the on-face line. ``B0`` and ``B1`` are B's taps at ``j`` and
``j + 1``.

============= =========================== =========================== ======
Crossed side  X, w0                       Y, w1                       w2
============= =========================== =========================== ======
u low         ``(B0, B1)``, ``fB``        ``(T10, T11)``, ``fv``      ``fu``
u high        ``(T00, T01)``, ``fv``      ``(B0, B1)``, ``fB``        ``fu``
v low         ``(B0, B1)``, ``fB``        ``(T01, T11)``, ``fu``      ``fv``
v high        ``(T00, T10)``, ``fu``      ``(B0, B1)``, ``fB``        ``fv``
============= =========================== =========================== ======

The pixel is ``{Cr, Cb, Y}`` in 30 bits, Y in bits 9:0.


Partition pipeline
------------------

One slot enters the pipeline per clock. The pipeline has no stall: every
stage moves on every cycle, and a slot that is not issued is a bubble. The
window check at the slot arbiter is what keeps the reorder buffer from
overflowing.

========================================================== ================== ======
Stage                                                      Unit               Cycles
========================================================== ================== ======
Ray input register and ray FIFO                            `eac_part`         1
Slot arbiter (re-entry first)                              `eac_slot_arbiter` 1
Major axis, face, normalise                                `eac_face_select`  2
Reciprocal (seed table, Newton step)                       `eac_face_select`  4
Products ``a16``, ``b16``                                  `eac_face_select`  2
Warp for u and v                                           `eac_warp`         6
Texel coordinates, seam test, window lookup, bank address  `eac_texel_addr`   2
Bank read and output register                              `eac_tile_bank`    2
Gather crossbar, merge with parked taps                    `eac_gather`       1
Filter                                                     `eac_bilinear`     3
Reorder write and in-order retire                          `eac_reorder`      2
Pixel output register                                      `eac_part`         1
Spare                                                                         1
Total                                                                         28
========================================================== ================== ======

Latency is counted from the cycle in which ``ray_valid`` and ``ray_ready`` are
both high to the first cycle in which ``pix_valid`` is high with that pixel.
Without contention it is 27 cycles for a normal pixel. A seam pixel adds the
loop from the address stage back through `eac_seam` (1), the arbiter (1), face
select (8), warp (6) and the address stage (2), 18 cycles, for 45. The limits
are 28 and 46.

The spare cycle may only be used after the address stage. A cycle added to
face select or warp would lengthen the seam loop too and break 46.

Slot arbiter and reorder window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A re-entry from `eac_seam` always takes the slot. Otherwise the oldest ray of
the ray FIFO is issued if the window allows and, for a ``start`` ray, its
buffer is ready.

Each new ray takes the next reorder entry in ray order, from a pointer that
wraps at ``D = REORDER_DEPTH``. A registered count of free entries stands in
for the tag counter of twice the depth, so a depth that is not a power of two
works. The ray's ``tag`` is written into the entry at issue; the pipeline
carries only the entry number. A new ray is issued only while fewer than ``D`` rays hold an entry
(issued and not yet retired). A re-entry already holds its entry, so it is
never held back and the pipeline cannot deadlock on a full window.

A normal ray holds its entry for 25 cycles from issue to retire, and a seam
ray for 43. At the seam limit, about ``43 x 16 / 17 = 40.5`` new rays are
issued while a seam ray holds its entry, so full rate needs ``D >= 41``.
``REORDER_DEPTH`` is 48, the largest that the requirements accept. Because
at most one slot issues per cycle and, with ``pix_ready`` high, a ray retires
at most 43 cycles after it issued, no more than 44 rays hold an entry at once.
48 entries therefore never hold back a new ray unless the pixel port pushes
back, and any burst of crossings runs at the slot rate, one extra slot for
each crossing.

Reorder buffer
~~~~~~~~~~~~~~

The filter writes each finished pixel into its entry. The head entry retires
into the pixel output register when it is written and the output register is
free or being emptied (``pix_ready``). A ``pix_ready`` held low stops retire,
the window fills, and the arbiter stops issuing new rays. Slots in flight
finish into their reserved entries.

Buffers
~~~~~~~

A partition has two buffers (0 and 1), each with a header register and its
SRAM in each bank. Each buffer is in one of four states:

============ ==================================================================
State        Meaning
============ ==================================================================
``FREE``     may be filled
``FILLING``  a fill is being written into it
``READY``    holds a complete fill that no block has used
``IN_USE``   a block's rays read it
============ ==================================================================

Fills and blocks alternate strictly between the buffers, starting with
buffer 0 after reset. A fill goes into the next buffer in turn once that
buffer is ``FREE``; until then ``fill_ready`` is low. A ``start`` ray takes the
buffer after its previous block's buffer and waits at the arbiter until that
buffer is ``READY``. It waits even if the other buffer holds a complete tile,
so a late fill makes the block wait rather than render the previous tile.

Every slot carries its buffer select bit, and the bank read and header lookup
use it. The rays of two blocks can therefore share the pipeline. For each
buffer the partition counts the rays that have issued and whose last bank
read has not yet happened (a seam ray counts until its second read). A buffer
returns to ``FREE`` once its block's ``last`` ray has issued and its count is
zero, about 20 cycles later (38 with a seam crossing in flight).

Seam parking
~~~~~~~~~~~~

The first pass of a seam pixel writes its two on-face taps, its weights and
its crossing side into a parking FIFO in `eac_seam` as they leave the banks.
Re-entries issue in the order of their first passes, and always in the cycle
they reach the arbiter, so the second pass of each seam pixel meets its
parked entry at the head of the FIFO in the gather stage. The FIFO holds 24
entries, more than the 20 cycles from a first pass's bank read to its second
pass's gather.

Pass-through bus
~~~~~~~~~~~~~~~~

``pt_out`` is ``pt_in`` registered once on ``clk``. The 288 flops have no reset
and are scanned like the rest.


Top
---

Descriptors
~~~~~~~~~~~

Software writes ``DESC_COUNT`` descriptors of 64 bytes from ``DESC_BASE`` and
writes ``CTRL.START``. Descriptor ``n`` is read from
``(DESC_BASE + 64 n) mod 2^32`` as one burst of two beats (ARID 0, ARLEN 1,
ARSIZE 5, INCR). A list that runs past the top of the address space wraps to
address zero.

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
31:0        ``tile``     tile address, 4 KB aligned
37:32       ``width``    W, 4 to 32 in steps of 4
43:38       ``height``   H, 1 to 32
45:44       ``fsize``    face-size code (L = 9, 10, 11; 3 rejected)
99:48       window 0     as in the tile header
151:100     window 1
203:152     window 2
255:204     --           zero
279:256     ``d0x``      ray basis origin, 24 bits signed (beat 1 from here)
303:280     ``d0y``
327:304     ``d0z``
351:328     ``dux``      step per pixel to the right
375:352     ``duy``
399:376     ``duz``
423:400     ``dvx``      step per row downwards
447:424     ``dvy``
471:448     ``dvz``
511:472     --           zero
=========== ============ ===================================================

The tile is read as one burst of 128 beats (ARID 1, ARLEN 127, ARSIZE 5,
INCR). Descriptor and tile reads may return in either order, since their IDs
differ.

Rays
~~~~

The direction of pixel (x, y) is ``d = d0 + x du + y dv`` in 24-bit arithmetic
that wraps, and the ray's components are ``d >> 7`` (17 bits). Partition ``k``
receives, row by row, the pixels with ``(x + r(y)) mod 4 = k`` in increasing
``x``. The ray's tag is ``{seq, word}`` with ``word = y (W / 4) + (x >> 2)``
(8 bits) and ``seq`` the number of blocks accepted since ``START`` before this
one, modulo 4.
The stepper sends up to one ray per partition per clock.

Output
~~~~~~

The output unit takes one pixel from each partition when all four have one,
and checks that their tags agree (a mismatch sets ``STATUS.MERGE_ERROR``; it
cannot happen in a correct design). Lane ``j`` of the word is the pixel of
partition ``(j + r(y)) mod 4``, so lane ``j`` holds pixel ``x = 4 (word mod
(W/4)) + j``. Words go into one of two 256x128 line buffers, which are used in
turn, one block each. A block's words leave on the pixel port, in order, once
the block is complete in its line buffer, with ``pix_tag`` equal to the tag.
``pix_data`` bits ``30 j + 29 : 30 j`` carry lane ``j``.

The port's output register has a one-word skid register beside it. A word
leaves the line buffer's SRAM outputs whenever the skid register is empty,
into the output register if the port is free or being emptied and into the
skid register if not, and the skid register empties first. The buffer reads
are therefore decided from registered state, and ``pix_ready`` reaches only
the two registers' clock gate enables and four flops (``pix_valid``, the
skid's valid bit and the two flags that the counters follow). When it also
reached the SRAMs' chip enables and addresses, that one path missed func
setup by 40 ps at SS and hold by 26 to 31 ps at FF at the top's global route
(r13), because the 380 ps budget outside leaves too little for a path into
the SRAM pins. Without a stall the skid register stays empty, so a word
leaves as many cycles after its SRAM read as before, and one word leaves per
cycle while ``pix_ready`` stays high. The output register's input gains a
2:1 multiplexer.

Staging
~~~~~~~

The two 256x128 staging SRAMs act as one 256-word by 256-bit buffer with two
tile slots. The left SRAM holds texels 0 to 3 of each AXI beat and the right
one texels 4 to 7. Each cycle the pair either writes one AXI beat or reads one
fill beat. A slot is filled by one tile fetch and emptied by one fill, in
descriptor order.


Clocks
------

========= =========== ======== ===================================================
Clock     Port        Period   Domain
========= =========== ======== ===================================================
Core      ``clk``     943 ps   datapath of both levels
Register  ``reg_clk`` 4 ns     register port and register file
Test      ``tck``     5 ns     TAP always; every scan flop in shift and capture
========= =========== ======== ===================================================

The three clocks are asynchronous to one another. Control passes between
``reg_clk`` and ``clk`` by four-phase request and acknowledge handshakes,
each with two-flop synchronizers. A side starts a new request only when it
sees the other side idle, so a reset of either side leaves the handshake idle.


Modes and test
--------------

The TAP instruction ``SCAN`` drives ``test_mode``. The modes are:

=========== ============= =========== ==========================================
Mode        ``test_mode`` ``scan_en`` Clocks of the scan flops
=========== ============= =========== ==========================================
``func``    0             0           ``clk`` and ``reg_clk``
``capture`` 1             0           one tap of the ``tck`` delay line (2 ns)
``shift``   1             1           each shift group's own tap
=========== ============= =========== ==========================================

The five shift groups are ``u_part0`` (tap 0 ns), ``u_part1`` (1 ns), the top
with its own chains (2 ns), ``u_part2`` (3 ns) and ``u_part3`` (4 ns), at the
slow corner. The delay line is built from the kit's inverters in pairs, so
that rising and falling edges are delayed alike. Every chain lies within one
group and has at most 500 flops. The chain counts were fixed at the first
synthesis with 10% margin under 500 (450 flops a chain): the partition had
7,348 flops there, so it has 17 chains (``scan_in[16:0]``,
``scan_out[16:0]``), and the top had 3,526 scan flops of its own, in 8
chains. The pixel port's skid register and the fill head copies at the
partition drops have since grown the top past what 8 chains of 500 hold, so
it has 10 chains. The margin was there for growth between the first
synthesis and the stitch; the chain tables of the scan and test access page
give each chain's length in the delivered netlists. The flow stitches from
the final netlist and the floorplan check counts every chain, so a further
top change that adds flops must add
a chain with it. That makes 78 chains on the top's ``scan_in[77:0]`` and
``scan_out[77:0]``: bits 17k to 17k + 16 for ``u_part<k>`` and bits 77:68 for
the top. Scan pins are timed against the
top group. A connection from a top pin into a later group passes a lockup
latch on the top group's clock, and one out of an earlier group a lockup
latch on that group's clock; half a test period covers the offset.

All five taps are low together only from the latest tap's falling edge (about
4 ns after ``tck`` falls) to the next rising edge of ``tck``. A group
multiplexer that changes in any other interval cuts a shift edge short or
adds one. The test protocol is therefore:

* ``tck`` stays low for at least 10 ns around every change of ``scan_en``;
* ``scan_en`` changes only from 5.5 ns after the last falling edge of ``tck``
  until 1 ns before the next rising edge.

A clock gating check on each group multiplexer's select holds the layout to
that window. The shift entry analysis also times ``scan_en`` from the window
to every SE pin, clock gate test enable and partition ``scan_en`` pin at SS
and FF. Each partition keeps 1,000 ps of it, from its pin to its mean clock
arrival. The TAP's own flops are not scan flops and stay out of the
chains, since a shift edge would otherwise overwrite the instruction that
holds ``test_mode``.


Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer. The flops behind it use synchronous
resets, since the kit's scan flops have none. The frame store interface has
the AXI reset ``m_axi_aresetn`` as well.

=================== ============ ================================= ===========
Reset               Domain       Effect of this reset alone        Minimum
=================== ============ ================================= ===========
``rst_n``           ``clk``      see below                         16 ``clk``
``reg_rst_n``       ``reg_clk``  register file to reset values     8 ``reg_clk``
``trst_n``          ``tck``      TAP to Test-Logic-Reset, IDCODE   1 ``tck``
``m_axi_aresetn``   ``clk``      read master idle, its count of    16 ``clk``
                                 bursts in flight cleared
=================== ============ ================================= ===========

``rst_n`` alone resets every core flop except the AXI read master. The read
master stops issuing addresses, keeps a pending ``ARVALID`` until it is
accepted, and accepts and discards read data until every burst it issued has
returned ``RLAST``. Only then does it enter reset itself. ``STATUS.CORE_RESET``
reads 1 while any part of the core is in reset. The core reset reaches each
partition's ``rst_n`` through two registers near the partition, so the 16
cycles cover the synchronizer (2), that pipeline (2), and the clearing of
every pipeline and handshake in one cycle, with margin.

``m_axi_aresetn`` is the frame store interconnect's reset. It clears the read
master's count of bursts in flight at once, because the interconnect forgets
them too. It is asserted only together with ``rst_n``.

``reg_rst_n`` alone resets the register file and the register side of the
handshakes. The core goes on with the descriptor list it holds.

No port accepts a transfer while the logic behind it is in reset:
``ray_ready``, ``fill_ready`` and ``pix_valid`` are low, ``reg_ack`` does not
rise, and the read master's ``RREADY`` is high only for the drain. While
``STATUS.CORE_RESET`` reads one, a register access to a core register
completes with read data zero and a write is ignored.

At power-up the flops hold random values, and scan shift leaves random values
too. Power-up and the exit from test mode therefore require ``rst_n``,
``m_axi_aresetn`` and ``reg_rst_n`` together (and ``trst_n`` at power-up).
Leaving test mode by a TAP reset changes the partition clock multiplexers
while ``clk`` runs, which can give a runt pulse, so the core reset must come
after it.


Timing budget
-------------

A stage has 943 ps. The setup uncertainty takes 28 ps, and an SDFHx1 scan
flop at SS takes 97 to 125 ps from clock to output and about 35 ps of setup,
which leaves about 755 ps. The 5% derate applies to the data path and to the
part of the clock path that launch and capture do not share, so about 715 ps
of logic remain for a stage. A 17x17 multiply with its final add is close to
that at SS within the SLVT cap of 32% of cells, so operand widths are held to
what the arithmetic above needs and a product that does not fit is split over
a register inside its unit, without changing the unit's latency.

The bank SRAM's output is registered at once, because its access time, with
the 10% derate that a typical-only view takes, is about 240 ps.

Timing is judged at SS with the scan flops, clock gates and derates in place.
The RTL is repipelined until the placed partition's setup slack is within 5%
of the period (-47 ps) before clock tree work starts.


Partition floorplan
-------------------

The partition is 1.6:1 with its long side east-west, sized for 54%
utilization of cells, taps and macros over the core. The eight bank SRAMs
(16.7 x 21.6 um each) sit along the north edge in two rows of four, each
bank's two buffers stacked 2.16 um apart, in a block about 45 um tall. The
gap is two rows, because abutted SRAMs put the lower one's ``read_data``
pins against the upper one's M4 obstruction, where the router left spacing
errors. Banks 0 and 1 face
each other across a west pin channel and banks 2 and 3 across an east one,
because the macros' pins are all on one edge. The gather crossbar sits just
south of the bank block between the two channel mouths. The datapath fills the
south half as a U: ray port and face select in the south-west, warp in the
south centre, filter, reorder buffer and pixel port in the south-east. The
spine ports are on the south edge in the same order (ray, fill, pixel). The
pass-through pins are on the west and east edges at the height of the bank
block, the bus runs on M6 over the SRAMs, where only M1 to M4 are blocked, and
its 288 flops sit in a column between the two bank pairs. This keeps the bus
off the crossbar, the partition's most congested area.

The partition routes on M1 to M6 and its supply pins are its M6 straps.


Top floorplan
-------------

The four partitions sit in a row along the north of the die with 6 um
channels, each abutting its neighbour's pass-through pins straight across.
The south spine holds the top's logic and its four 256x128 SRAMs. The SRAMs
stand upright, because turned R90 (which would keep the spine about 35 um
tall) they leave the router no access to their M4 pins. Above them a band of
17.5 um carries the fill and ray buses to the partitions' south pins, since
the SRAMs block M1 to M4 and M6 is the only horizontal layer over them.
Global route keeps signals out of the 2.16 um strip above the partitions,
which has no rows for repair buffers. Tile fetch and the staging pair are at
the spine's centre below the AXI pins, the output unit and line buffers
beside them below the pixel pins, and the register port, TAP and test clocks
at the east end, with the top's own scan pins. Each partition's
scan pins sit on the south edge below that partition, so that the connections
into and out of the earlier shift groups stay short. The fill bus leaves a
beat buffer with one head register for each drop and a shared tail register.
Each head, with its own valid and pending flags, sits in a band of rows right
under its partition's ``fill_data`` pins. A head drives its partition over a
few microns, and it loads on its own partition's ready alone, so no
partition's ready crosses the spine into another drop's clock gate. A beat
that a busy partition cannot take yet waits in the tail, which takes every
beat, and the streamer's ready (``in_ready``) is a register that is high only
while no drop waits on the tail. The drops can therefore be one beat apart.
Each partition's ray port is driven straight from the stepper's register for
that partition, since the partition's port budget
leaves the top half a period for that wire. A full register at every drop of
both buses would cost about 1,800 flops, and the head copies cost 768. The
four partitions' ``fill_ready`` outputs end at the beat buffer's registers.
The buffer's own ready towards the fill streamer is a register, because joined
combinationally the four readies ran across the spine into the streamer and
its staging SRAMs and missed setup by 234 ps at SS. The group multiplexers
stay at the east end, and each partition's clock reaches it through a chain
of tree buffers, delayed so that all four clock pins arrive together. The tree builder starts ``clk`` at each
multiplexer at its own time, so the test input of each multiplexer is delayed
by the same amount. Below the taps every group then sees the tree of func, and
in capture the partitions and the top are aligned as they are in func. The top routes on
M1 to M7, and M8 and M9 carry power only.


Power grid and IR drop
----------------------

The IR limit is 3% per rail at 1.25 times the functional peak, the power of a
seam-heavy viewport with tile fill running. Static drop scales with current,
so this is 2.4% at the workload's power. It is split as 0.4% inside the
partition and 2.0% from the bumps to the partition pins and the top's cells,
because the drops of the two levels add.

Bumps sit on a 50 um grid over the cluster, VDD and VSS alternating in a
checkerboard, so each rail has one bump per 5,000 um2. The top's sign-off feeds
each rail on M9 over every bump's pad footprint. The partition grid uses M1
and M2 rails with M5 straps every 2.16 um and M6 straps every 2.7 um, one
VDD and one VSS strap in each pitch. Most of the partition's drop is in the
thin M2 rails and the single-cut via stacks from M2 to M5, so the M5 pitch
sets it. With both layers at 5.4 um the first routed run dropped 0.97%.
Denser straps (1.35 um) left global route without margin. The grid's halo
around each SRAM ends half a row inside the placement halo, because a halo
that ends on a rail removes that rail's via stacks along the SRAM's edge.
The top adds M7 straps over the partitions and spine and a dense M8 and M9
mesh. SRAMs count at 3 mW (128x64) and 6 mW
(256x128) at full rate and 0.2 mW idle. Shift mode is held to 3% by our own
analysis with random patterns at 50% flop toggle.
