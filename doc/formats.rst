Data formats and internal interfaces
====================================

These are the formats that every unit, model and testbench shares. The
picture arithmetic below is the bit-exact definition that the C++ model and
the RTL both implement. Integer division is never used. ``>>`` is an
arithmetic (flooring) shift on signed values.

Video timing
------------

Every video interface uses the VESA 1024x768 at 60 Hz timing at 65 MHz.

============  ======  ===========  =====  ==========  =====
Direction     Active  Front porch  Sync   Back porch  Total
============  ======  ===========  =====  ==========  =====
Horizontal    1024    24           136    160         1344
Vertical      768     3            6      29          806
============  ======  ===========  =====  ==========  =====

Both syncs are active low. On the panels VS changes with the leading edge
of HS. The inputs take VS changing anywhere in the line. A line lasts
20.677 us, which is 1861 clocks of ``clk_warp`` (90 MHz) and 2481 clocks of
``clk_mem`` (120 MHz). Lines are numbered from the first active line, so
line 768 is the first front-porch line and line 805 the last back-porch
line.

For simulation only, register ``TEST_VLINES`` reduces the number of active
lines of every input check and of the output timing (blanking is unchanged).
It does not change the alert layer (256 x 192). Its reset value is 768 and
its range 1 to 768. The short frames of CI use it.

LVDS bit mapping
----------------

The scene input and both panels use the 24-bit VESA (SPWG) mapping on four
data pairs and one clock pair. Each pair carries a 7-bit word per pixel
clock. Bit 6 of a word is sent first. The clock pair carries ``1100011``.

====  =====  =====  =====  =====  =====  =====  =====
Pair  bit 6  bit 5  bit 4  bit 3  bit 2  bit 1  bit 0
====  =====  =====  =====  =====  =====  =====  =====
Y0    G0     R5     R4     R3     R2     R1     R0
Y1    B1     B0     G5     G4     G3     G2     G1
Y2    DE     VS     HS     B5     B4     B3     B2
Y3    0      B7     B6     G7     G6     R7     R6
====  =====  =====  =====  =====  =====  =====  =====

HS and VS are sent with their active-low polarity. On ODDR71B the word bit 6
goes to D0. The clock pair drives the scene PLL only, so the receiver finds
the word boundary from the data pairs. The right rotation shows DE (bit 6 of
Y2) in runs of exactly 1024 ones and 320 zeros, HS low for exactly 136 clocks
within each run of zeros, and bit 6 of Y3 always 0. The receiver slips until
two lines match and drops its lock on the first line that does not.

Layers and texels
-----------------

=========  ============  ========  ============  =====================
Layer      Source size   Texel     Tile (w x h)  Expansion to 8 bits
=========  ============  ========  ============  =====================
scene      1024 x 768    RGB565    4 x 4         ``{r5, r5[4:2]}``, ``{g6, g6[5:4]}``, ``{b5, b5[4:2]}``
sensor     1024 x 768    8 bit     8 x 4         none
symbology  1024 x 768    4 bit     8 x 8         ``s4 * 17``
alerts     256 x 192     2 bit     on chip       ``a2 * 85``
=========  ============  ========  ============  =====================

The scene is reduced from RGB888 by truncation (``r5 = R[7:3]``,
``g6 = G[7:2]``, ``b5 = B[7:3]``). Layer indices are scene 0, sensor 1,
symbology 2 and alerts 3. Color indices are red 0, green 1 and blue 2. Eye 0
is the left eye.

Texel ``(x, y)`` covers ``[x, x+1) x [y, y+1)`` in source coordinates, so its
center is at ``(x + 0.5, y + 0.5)``. A texel outside the source reads as 0 in
every layer.

Tile rows are staggered by tile column. Tile column ``i = x / w`` starts its
rows ``(i mod 4) * h / 4`` texel rows lower, so with ``o = (i mod 4) * h / 4``
a texel lies in tile row ``j = (y + o) / h`` at in-tile row ``r = (y + o) mod
h`` and in-tile column ``c = x mod w``. Column 0 has tile rows 0 to
``H/h - 1``, and the other columns have one more, part of which lies above
the source and reads as 0.

A tile is one SDRAM burst of eight 32-bit words (32 bytes). Texel ``(r, c)``
is element ``n = r * w + c`` of the tile. A scene element is 16 bits at byte
``2n``, a sensor element 8 bits at byte ``n``, and a symbology element 4 bits
at nibble ``n`` (low nibble first). Byte ``b`` of the tile is byte ``b mod
4`` (little-endian) of word ``b / 4``.

SDRAM map
---------

Each SDRAM is 4 banks x 4096 rows x 256 columns x 32 bits. A tile address
inside one part is 19 bits: bank (2), row (12) and tile column in the row
(5). Tile ``(i, j)`` of layer ``L`` and buffer ``f`` (0 to 2) is placed by:

* part ``p = (i + (i >> 2) + j) mod 2``
* bank ``i[3:2]``
* row ``ROW_BASE[L] + f * ROWS[L] + j``
* tile column in the row ``{i[7:4], i[1]}`` (scene), ``{0, i[6:4], i[1]}`` (sensor and symbology)

========== ========= ======= =========================
Layer      ROW_BASE  ROWS    tile columns x tile rows
========== ========= ======= =========================
scene      0         193     256 x 193
sensor     600       193     128 x 193
symbology  1200      97      128 x 97
========== ========= ======= =========================

The part select sends the tiles that a level source row enters (all with one
value of ``i mod 4``) to both parts alternately, and the bank rotates with
``i[3:2]`` over the same tiles.

Ring layout
~~~~~~~~~~~

A buffer written after a return (a ring buffer) numbers its rows ``y' = 0,
1, ...`` in arrival order. ``V`` is the number of active lines
(``TEST_VLINES``, 768 in use), ``T = V / h`` its tile rows and ``R`` its
origin, the number of rows stored before the first vertical sync, so a
source row ``y`` lies at ``y' = (y + R) mod V``. The ring layout is used
only when ``V`` is a multiple of 16, so ``T`` is even for every layer.

* Row ``y'`` of tile column ``i`` lies in tile row ``j' = ((y' + o) / h) mod
  T`` at in-tile row ``(y' + o) mod h``, with the stagger ``o`` above.
* Tile ``(i, j')`` is written into part ``(i + (i >> 2)) mod 2``, the part
  select without its tile row, at the bank, row ``ROW_BASE[L] + f *
  ROWS[L] + j'`` and tile column of the SDRAM map. Tiles ``i`` and ``i xor
  1`` still share an address in different parts, and every tile row of a
  column lies in one part. Rows ``T`` to ``ROWS[L] - 1`` of the buffer are
  not written.
* Tile row 0 of a column with ``o > 0`` holds the first ``h - o`` rows
  written (in-tile rows ``o`` to ``h - 1``) and the last ``o`` (in-tile rows 0
  to ``o - 1``). It is written once, after the last row.

The cache addresses a ring buffer as any other, with tile ``(i, j)`` of the
linear layout on its channel ``p = (i + (i >> 2) + j) mod 2``. The memory
side maps the request (``hmd_mem_system``). With ``R = h * d + q`` (``0 <=
q < h``), ``jA = (j + d) mod T``, ``jB = (jA + 1) mod T`` and ``Q = q * 8 /
h`` words, the part ``(i + (i >> 2)) mod 2`` reads:

* ``q = 0``: tile ``(i, jA)``, returned unchanged.
* ``q > 0``: tile ``(i, jA)`` and then ``(i, jB)``. Word ``w >= Q`` of the
  first is returned as word ``w - Q``, and word ``w < Q`` of the second as
  word ``w + 8 - Q``, the last of them with ``fill_last``. The other words
  are dropped, so the cache sees words 0 to 7 in order.

The fills go back on channel ``p`` whichever part read them. For each
layer a part serves one channel at a time, and a channel reads from one
part at a time: a request waits until the reads in flight of the part it
needs, or of the other part for the same channel, are back, unless they
are its own reads of the same ``q``. A channel stops adding reads to a part
that the other channel waits for, and an idle part wanted by both takes
first the channel it did not serve last. A plain buffer's misses go to the
part of their channel, as before.

Rows of the linear tile that lie outside the source land on rows of the
ring that hold other source rows, and the cache drops them as it drops
every texel outside the source.

Geometry
--------

Output pixel ``(x, y)`` has its center at ``(x, y)`` in display coordinates.
Each eye and color has a mesh of 33 x 25 nodes. Node ``(n, m)`` lies at
display position ``(32n, 32m)`` and is stored at index ``k = 33m + n``. A node
is the head-frame direction of its display point, three signed 18-bit values
``(dx, dy, dz)`` in Q2.16 (value = integer / 65536). The head frame has x to
the right, y down and z forward. In the mesh store a node is one 72-bit
SECDED word of 64 data bits ``{10'b0, dz, dy, dx}``.

The pose is a rotation matrix ``R`` of nine signed 18-bit Q2.16 elements
``r[a][b]``, row-major, which turns a head-frame direction into the source
frame. The source projection registers are ``PROJ_F`` (unsigned 16 bits,
Q10.6 texels), ``PROJ_CX`` and ``PROJ_CY`` (signed 18 bits, Q11.6 texels).

Coordinates are signed 18-bit Q11.6 texel values (range -2048 to
2047.984375). Each node yields two coordinate pairs per line: rotated
``(u, v)`` from ``s = R d``, and fixed ``(uf, vf)`` from ``s = d``. Each layer
selects one of them (``LAYER_CTRL.world``). The alert layer always uses the
fixed pair divided by 4, ``ua = uf >> 2`` and ``va = vf >> 2``.

Rotation, for each output component ``a``::

    acc  = r[a][0]*dx + r[a][1]*dy + r[a][2]*dz        (exact, 38 bits)
    s[a] = sat18((acc + 2^15) >> 16)

Reciprocal. A node is invalid when ``s[2] < 2^14`` (below 0.25), or when its
table word ``T[idx]`` is read with a double error. Otherwise
``sh`` is 0, 1 or 2 so that ``m = s[2] << sh`` lies in ``[2^16, 2^17)``::

    idx = m[15:8]          fr = m[7:0]
    T[k] = round(2^24 / (256 + k))            k = 0 .. 256 (T[0] = 65536)
    rm   = T[idx] - (((T[idx] - T[idx+1]) * fr + 128) >> 8)

``round`` is round half up. Projection of ``a`` in 0 and 1::

    q[a] = sat18((s[a] * rm + 2^(15 - sh)) >> (16 - sh))      (ratio, Q2.16)
    c[a] = sat18(C[a] + ((PROJ_F * q[a] + 2^15) >> 16))       (Q11.6)

where ``C[0] = PROJ_CX``, ``C[1] = PROJ_CY`` and ``sat18`` clamps to
``[-2^17, 2^17 - 1]``. The rotated pair is ``(u, v) = (c[0], c[1])``. The same
steps with ``s = d`` give ``(uf, vf)``.

Vertical interpolation. For output line ``y``, ``m = y >> 5`` and ``fy = y &
31``. For each node column ``n`` and each coordinate::

    P[n] = (N[m][n] * (32 - fy) + N[m+1][n] * fy) >> 5

``P[n]`` is valid when both nodes are valid.

Horizontal interpolation. For pixel ``x``, ``n = x >> 5`` and ``k = x & 31``::

    coord(x) = (32 * P[n] + k * (P[n+1] - P[n])) >> 5

which a forward-difference accumulator produces exactly. A pixel whose
``P[n]`` or ``P[n+1]`` is invalid samples 0 from every layer that uses that
coordinate pair.

Bilinear filter
---------------

For a layer sample at ``(u, v)`` in that layer's texels (Q11.6)::

    a  = u - 32          b  = v - 32
    x0 = a >> 6          y0 = b >> 6
    fx = a & 63          fy = b & 63
    top = t(x0, y0)   * 64 + (t(x0+1, y0)   - t(x0, y0))   * fx
    bot = t(x0, y0+1) * 64 + (t(x0+1, y0+1) - t(x0, y0+1)) * fx
    val = (top * 64 + (bot - top) * fy + 2048) >> 12

``t`` is the 8-bit expanded texel of the color being computed (the scene
channel of that color, or the monochrome value). ``val`` lies in 0 to 255.

Blend
-----

Each layer has ``LAYER_CTRL`` (enable, world, mode), ``ALPHA`` (9 bits, 0 to
256) and ``TINT`` (9 bits per color, 0 to 256). Scene and sensor are image
layers, symbology and alerts are overlay layers. For color ``c`` with the
filtered value ``val`` of layer ``L``:

* image layer: ``col = (val * TINT[c] + 128) >> 8`` and ``k = ALPHA``
* overlay layer: ``col = (255 * TINT[c] + 128) >> 8`` and ``k = (val * ALPHA + 128) >> 8``

Starting from ``acc = 0``, the layers are applied in the order scene,
sensor, symbology, alerts. A layer that is disabled, masked or not built is
skipped::

    mode 0 (over): acc = (acc * 256 + (col - acc) * k + 128) >> 8
    mode 1 (add):  acc = min(255, acc + ((col * k + 128) >> 8))

``acc`` is the 8-bit output of color ``c``. A layer is masked on a line when
its input is lost or not latched, or when it uses the rotated pair and the
line's pose age limit is reached. A pixel of a line that is not finished in
time is black.

Fragments
---------

The warp works on pixel pairs. For line ``y`` it issues, for every pair
``(2q, 2q+1)``, one fragment per color in the order red, green, blue, which
is 1536 fragments per line and eye. A fragment carries one window per stored
layer. The window of a layer is the 4x4 texel block at ``(wx, wy)`` that
holds the 2x2 bilinear quads of both pixels, with ``wx = min(x0)`` and ``wy =
min(y0)`` over the two pixels. When ``|x0(2q) - x0(2q+1)| > 2`` or
``|y0(2q) - y0(2q+1)| > 2`` in any layer, the pair is split and each pixel is
issued as a fragment of its own (a second clock), and the split counter
counts it. Only enabled, unmasked stored layers in which both pixels are
valid take part in the test. One counter covers both eyes.

The window of a fragment reads one texel from each of the 16 store banks.
Bank ``(bx, by)`` holds the texels with ``x mod 4 = bx`` and ``y mod 4 = by``.
A window spans at most two tile columns and two tile rows in each column, so
it touches at most four tiles, and these lie in four different directory tag
banks ``(i mod 2, j mod 2)``.

Tile cache
----------

Each stored layer has one cache that both eyes share: a data store, a tag
table and a stamp table in ``clk_warp``, and a fill path from ``clk_mem``.
Every fragment looks up the tiles of its three windows together, and the
three layers move through the lookup in step.

Placement
~~~~~~~~~

Tile ``(i, j)`` of a layer, ``j`` being the staggered tile row above, lives
in slot ``(i, j mod R)``. There is no victim choice. With ``jm = j mod R``
the slot number is ``s = i * R + jm``.

=========  =====  ===  =======  =====  ======  ========================  ======================
Layer      Tile   R    Columns  Slots  ``s``   Tag and stamp address     Store address
=========  =====  ===  =======  =====  ======  ========================  ======================
scene      4 x 4  8    256      2048   11 bit  ``{i[7:1], jm[2:1]}``     ``s``
sensor     8 x 4  8    128      1024   10 bit  ``{i[6:1], jm[2:1]}``     ``{s, c[2]}``
symbology  8 x 8  4    128      512    9 bit   ``{i[6:1], jm[1]}``       ``{s, r[2], c[2]}``
=========  =====  ===  =======  =====  ======  ========================  ======================

``r`` and ``c`` are the in-tile row and column of a texel. On the SDRAM
ports ``miss_slot`` and ``fill_slot`` carry ``s`` with the unused top bits
zero. Each column holds a band of 32 source rows.

Tags and stamps are split into four banks, number ``2 * j[0] + i[0]``. A
window touches at most two tile columns and two tile rows in each, so its
tiles of one layer lie in four different banks. Because R is even,
``jm[0] = j[0]``, and the part of a tile, ``(i + (i >> 2) + j) mod 2 = i[0]
^ i[2] ^ j[0]``, follows from its slot. Every fill of a slot therefore comes
from one part, in request order.

Data store
~~~~~~~~~~

A layer's store has 16 banks. Bank ``n = 4 * by + bx`` holds the texels with
``x mod 4 = bx`` and ``y mod 4 = by``, 2048 words each, at the store address
of the table. A word is the texel with its parity in the top bit (even
parity over all ``w + 1`` bits). A bank is a true dual-port EBR with its
output register (2048 x 9, two side by side for the scene): port A reads
for eye 0 and port B for eye 1. Element ``(r, c)`` of a tile in column ``i``
goes to bank ``(c mod 4, (r - o) mod 4)`` with ``o = (i mod 4) * h / 4``.

Windows leave in bank order. Element ``n = 4 * by + bx`` of
``win_scene[e]``, ``win_sensor[e]`` and ``win_symbol[e]`` is texel ``T(x,
y)`` of the window at ``(wx, wy)`` with ``x = wx + ((bx - wx) mod 4)`` and
``y = wy + ((by - wy) mod 4)``. A texel outside the source (``x`` outside 0
to 1023, or ``y`` outside 0 to ``active_lines - 1``) reads 0 and needs no
tile. A layer whose ``frag_win_en`` bit is low takes no lookup and reads 0.

Tag and stamp words
~~~~~~~~~~~~~~~~~~~

=====  ==========================================================
Bits   Tag field
=====  ==========================================================
0      valid
2:1    buffer index
7:3    ``j div R``
15:8   miss number, the part's issued count after the tile's request
16     parity, even over bits 16 to 0
=====  ==========================================================

A cleared tag is all zero. A stamp is the number of the eye's last
committed fragment that used the slot (8 bits) with an even parity bit
above it. The stamp word of a slot is ``{eye 1 stamp, eye 0 stamp}``.

Storage from ports
~~~~~~~~~~~~~~~~~~

Per layer and clock, each eye reads up to four tags (one per bank) and
writes up to four stamps, a miss writes one tag, and a conflict check reads
one stamp word. An EBR has two ports, and distributed RAM one write port and
one read port per copy:

* Tags. One EBR per bank and layer, port A read by eye 0 and port B by
  eye 1. A tag write takes the port of the eye whose fragment is being
  resolved, because that eye's tag read is stalled in that clock. 12 EBRs.
* Stamps. One EBR per bank and layer, eye 0 writing the low byte on port A
  and eye 1 the high byte on port B. When both eyes write one word in the
  same clock, port A writes both bytes. A check reads the word on the port
  of the checking eye, which writes no stamp while it waits. 12 EBRs.
* In distributed RAM the stamps would take 3584 slots x 2 eyes x 9 bits =
  64,512 bits (1008 DPR16X4 and their read multiplexers), and the tags,
  with one read copy per eye, 1904 DPR16X4. Either is far beyond the LUT
  budget, so both stay in EBR.

=============================================================  =====
Store                                                          EBR
=============================================================  =====
Data, scene 32, sensor 16, symbology 16                        64
Tags, 4 banks x 3 layers                                       12
Stamps, 4 banks x 3 layers                                     12
Fragment queues, 256 entries up to 252 bits, 512 x 36 mode     14
Total                                                          102
=============================================================  =====

That is 12 above the 90 of the cache budget. The queue is set by its width,
since one entry is written and one read in every clock, so its EBR count
does not fall with depth.

Lookup
~~~~~~

A fragment passes six stages per eye: accept, tile columns, tiles (tiles,
slots and tag addresses of the three windows), tag read, tag output register
and resolve.
Stages hold while the resolve stage holds. In the resolve stage every used
tile is one of:

* hit: valid, the layer's latched buffer, the same ``j div R`` and good
  parity;
* empty: a cleared tag with good parity, allocated at once;
* conflict: a valid tag of another tile, or a tag with bad parity (handled
  as a conflict with an unknown resident tile).

Every tag write of a layer is compared in the clock it is made with the
tiles of both eyes' fragments in the tag read, tag output and resolve
stages, and replaces their tag word. A fragment behind an allocation
therefore sees the new tile and miss number and hits, and so does the other
eye: two eyes that miss one tile make one request.

One engine per layer serves the misses of both eyes, one at a time, the eye
with the lower number first when both wait and then in turn. An allocation
writes the tag ``{buffer, j div R, miss = issued[p] + 1}``, sends the
request and increments ``issued[p]`` of the tile's part ``p``. It waits while
the part's request register is full, while the layer's fill credit is used
up, or while ``issued[p] + 1`` would lie 128 or more past the need of either
eye's oldest queued fragment.

A conflict check holds the slot for both eyes: no fragment with a tile in
that slot leaves the resolve stage until the check has ended and the new
tag is in place. It reads the slot's stamps and replaces the tile when both
of these hold, evaluated again in every clock:

* For each eye ``e``, the stamp is not in use: ``(stamp - consumed[e]) mod
  256`` is 0 or greater than ``committed[e] - consumed[e]``. A stamp with bad
  parity is in use until ``consumed[e]`` reaches the ``committed[e]`` of the
  clock the stamp was read.
* The resident tile's fill has completed: ``(miss - completed[p]) mod 256``
  is 0 or greater than ``issued[p] - completed[p]``. With bad tag parity, until
  ``completed[p]`` reaches the ``issued[p]`` of the clock the check started.

The check only waits on queued fragments and requested fills, so it cannot
deadlock. An allocation into a cleared slot stalls the eye's lookup for two
clocks, a conflict check that finds the slot free for six (selection,
stamp read, output register, stamp register, evaluation, tag write), and one
that drops a warm-up tile for seven. The other eye sees the
hold one clock late, so a stamp it writes to the slot in the clock of the
read makes the engine read again.

A fragment commits when every used tile hits, fewer than 248 of its eye's
fragments are committed and not consumed, and none of its tiles lies in a
slot held by the other eye's check. It takes the number ``committed[e] + 1``
(8 bits), writes it into the stamps of its tiles and enters the queue.

Warm-up fragments (``frag_warm``) take the same stages. Empty slots are
allocated, a conflict check that finds the slot in use drops that tile, and
hits need nothing. They take no number, write no stamp and are never queued.

Dependencies and release
~~~~~~~~~~~~~~~~~~~~~~~~

Completion is counted per layer and part in ``clk_warp``. A hit tile is
pending while ``(miss - completed[p]) mod 256`` lies in ``1 .. issued[p] -
completed[p]``. For each layer and part a queue entry holds a need: the
part's ``issued`` count at commit when one of its tiles there is pending,
and otherwise the part's ``completed`` count, which is met at once. At the
head, with ``d = (need - completed) mod 256`` and ``out = issued -
completed``:

* ``d = 0`` or ``d >= 128``: met;
* ``1 <= d <= out``: the head waits;
* ``out < d < 128``: a wait number beyond the issued count. The entry is
  released at once with its three stored layers masked.

These tests, and the pending test of a hit, use the completion count of the
clock before with an ``out`` formed from it and the next issued count, so
they can only delay a release by a clock. The pending test is made as the
tile enters the resolve stage, and a tag written for the tile while it waits
there makes it pending.

A queue entry is ``{three windows, side payload, masked, six needs}`` with
one parity bit over the whole entry, and an entry with bad parity is
released the same way. Both pulse ``queue_released``. The fragment number
of the head is counted as entries leave, since the queue keeps their order.

Fill path
~~~~~~~~~

In ``clk_mem`` each layer and part decodes its request words, offers the
miss, and collects the eight fill words of the accepted request into a tile
with a parity bit per texel. Whole tiles cross into ``clk_warp`` through one
asynchronous FIFO per layer, 16 tiles deep in distributed RAM, whose entry
is ``{marker, part, slot, texels with parity}``. A miss is offered only
while the tiles in that FIFO (as the write side sees them) and the accepted,
unfinished requests of both parts number fewer than 16, so fill words need
no back-pressure.

In ``clk_warp`` the layer's writer takes one tile at a time and writes it
into all 16 banks in 1 (scene), 2 (sensor) or 4 (symbology) clocks, taking
one read port for those clocks. It prefers the port of an eye that has no
read to issue, and otherwise alternates. That eye issues no read in those
clocks. In the clock after the last write ``completed[layer][part]``
increments. No count crosses between the clocks.

Read and data parity
~~~~~~~~~~~~~~~~~~~~

A head whose needs are met enters a ring of eight fragments in front of the
store. Each read forms the sums of the three window origins in one clock and
the 48 bank addresses in the next, and the window reaches the output
register three clocks after its addresses. A fragment holds its place from
the head until it leaves the output, seven clocks, so the ring needs at
least seven places for one fragment a clock. ``win_valid`` stays low while
the output holds a texel with bad parity in a layer that is enabled,
unmasked and inside the source.
The cache then requests the tile of the lowest such bank again into the same
slot, issues no read for either eye until ``completed`` of that part reaches
the refetch's miss number, and reads the held fragment and the ones behind
it again. ``parity_error`` pulses once for the fragment.

Sweep, double errors and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``sweep_start[L]`` the layer takes ``frame_buffer[L]`` as its buffer,
``frag_ready`` goes low, and once the lookup stages of both eyes are empty
every tag of the layer is cleared, two per bank a clock (256 clocks for the
scene, 128 for the sensor and 64 for the symbology). ``sweep_busy[L]`` is
high from ``sweep_start`` until the last tag is cleared.

A request word with a double error is reported on ``ecc_uncorrectable``.
The decoder holds it until every earlier request of that part has its fill
and then passes an empty marker tile, which counts as the request's
completion. The marker masks every fragment accepted so far (all three
stored layers, in the queue and in the lookup stages) and sweeps the layer,
so no fragment reads the slot that the lost request would have filled and
the eye does not hang.

The epoch and the resets follow doc/protocol.rst: the mem side is held in
reset by either domain's reset and advances the epoch, the tag side is
released three clocks after it, requests and fills of an older epoch are
dropped. After a ``clk_mem`` reset alone every fragment already accepted
leaves in order with ``win_masked = 3'b111`` and without waiting, and every
layer is swept.

Messages
--------

All fields are little-endian bit vectors in the order given, lowest first.

============  ======================================================  =====
Message       Fields                                                  Bits
============  ======================================================  =====
miss request  slot (11), i (8), j (8), buffer (2), epoch (2), eyes     40 + 7 SECDED
              (2), spare (7)
completion    gray-coded count per (layer, part) (8), epoch (2)       TMR
============  ======================================================  =====

The miss request crosses from ``clk_warp`` to ``clk_mem`` through an
asynchronous FIFO per layer and part whose entries are (47,40) SECDED words.
The eyes field names the stores that the fill writes (both, or only the eye
that found a parity error).
The completion count crosses the other way as a gray code through three
synchronizer chains, voted after the last flop. The epoch changes at every
reset of either side, and a request or completion of an old epoch is
dropped. The message model in formal/ fixes the remaining rules and
doc/protocol.rst records them.

SECDED
------

Every SECDED word in the design uses the code of ``hmd_secded_enc`` and ``hmd_secded_dec`` (rtl/common/):
extended Hamming, check bit ``k`` (``k < r``) covering the data positions
whose codeword index (counting from 1, powers of two skipped) has bit ``k``
set, and a last bit for overall even parity. A single error is corrected,
and a double error is flagged and counted.

Internal interfaces
-------------------

All interfaces are valid/ready unless stated. Widths are in brackets.

Scene receiver to scene writer (``clk_scene``)

=============  ====  ==================================================
Signal         Dir   Meaning
=============  ====  ==================================================
pix_valid      out   a pixel word is present (one per clock when aligned)
pix_de         out   data enable
pix_hsync_n    out   horizontal sync, active low
pix_vsync_n    out   vertical sync, active low
pix_rgb[24]    out   ``{R, G, B}``, 8 bits each
rx_locked      out   PLL locked and word alignment found
=============  ====  ==================================================

Cache to SDRAM port, per layer and part (``clk_mem``)

================  ====  ==================================================
Signal            Dir   Meaning
================  ====  ==================================================
miss_valid        c>m   a decoded miss request is offered
miss_ready        m>c   the port accepts it and will read the tile
miss_buffer[2]    c>m   buffer index
miss_i[8]         c>m   tile column
miss_j[8]         c>m   tile row
miss_slot[S]      c>m   slot (S is 10 for 1024 slots, 11 for 2048)
miss_epoch[2]     c>m   epoch
fill_valid        m>c   one word of a tile, never stalled
fill_word[3]      m>c   word index in the tile
fill_data[32]     m>c   word
fill_slot[S]      m>c   slot of the accepted request
fill_epoch[2]     m>c   epoch of the accepted request
fill_last         m>c   last word, the tile is complete
================  ====  ==================================================

The cache offers a miss only when it can take the eight words of every
accepted and undelivered request and of this one, so ``fill_valid`` needs
no back-pressure. The port returns the words of one layer's requests in
order.

Warp to cache, per eye (``clk_warp``)

==================  ====  ===============================================
Signal              Dir   Meaning
==================  ====  ===============================================
frag_valid          w>c   a fragment is offered
frag_ready          c>w   accepted by the tag stage
frag_win_x[3][12]   w>c   window column per stored layer, signed
frag_win_y[3][12]   w>c   window row per stored layer, signed
frag_win_en[3]      w>c   the layer is sampled by this fragment
frag_side[SIDE_W]   w>c   payload returned unchanged with the window
win_valid           c>w   the fragment's windows are read
win_ready           w>c   the datapath takes them
win_scene[16][16]   c>w   texel ``T(wx + n mod 4, wy + n / 4)`` at index ``n``
win_sensor[16][8]   c>w   same order
win_symbol[16][4]   c>w   same order
win_masked[3]       c>w   the layer's samples are to be dropped
win_side[SIDE_W]    c>w   the payload
==================  ====  ===============================================

Texels outside the source read as 0 and need no tile. Fragments leave in
the order they entered.

Frame control (``clk_warp`` and ``clk_mem``)

==================  ====  ===============================================
Signal              Dir   Meaning
==================  ====  ===============================================
latch_req           w>m   toggle, latch the newest ready buffer per layer
latch_ack           m>w   toggle, answer held until the next request
latch_buffer[3][2]  m>w   latched buffer per stored layer
latch_live[3]       m>w   a frame was published since the input returned
sweep_start[3]      w>c   invalidate the layer's tags (new buffer index,
                          already on ``frame_buffer`` in that clock)
sweep_busy[3]       c>w   sweep under way
frame_buffer[3][2]  w>c   buffer of the frame being drawn, per layer
frame_live[3]       w>c   the layer has a latched frame
==================  ====  ===============================================

Tiling writer to buffer manager, per stored layer (``clk_mem``)

======================  ====  ===========================================
Signal                  Dir   Meaning
======================  ====  ===========================================
frame_alloc             t>b   take buffer ``frame_buffer`` for a new frame
frame_buffer[2]         t>b   buffer index, fixed while a frame is written
alloc_ok                b>t   a free buffer can be taken
alloc_buffer[2]         b>t   the lowest free buffer
frame_ring              t>b   the frame being written is a ring buffer,
                              set with ``frame_alloc``
frame_origin_valid      t>b   pulse, ``frame_origin`` is the ring's origin
frame_origin[10]        t>b   ``R``, the row number of the first row
                              stored after the first vertical sync
frame_publish           t>b   pulse, both parts have taken the last tile
frame_drop              t>b   pulse, the frame is abandoned
ring_ok                 b>t   no ring buffer is held, a ring frame may
                              start
ring_valid              b>m   a published ring buffer is held
ring_buffer[2]          b>m   its index
ring_origin[10]         b>m   its origin ``R``
======================  ====  ===========================================

All frame requests leave registers of the tiler and are applied by the
buffer manager one clock later. ``frame_origin_valid`` comes at most once
a frame, in the clock the tiler starts the first row stored after the
vertical sync. A ring frame that sees no vertical sync has ``R = 0``, which
the buffer manager sets with ``frame_alloc``. ``ring_valid``,
``ring_buffer`` and ``ring_origin`` are set in the clock after the
``frame_publish`` of a ring frame and kept until that buffer is freed,
and ``ring_ok`` is their complement. The tiler samples ``ring_ok`` with
``alloc_ok`` at the first row of a frame, and a ring frame that finds it
low is not started, so the writer waits for the next vertical sync. The
memory-side map (b>m) reads the three held values combinationally for
every miss whose ``miss_buffer`` equals ``ring_buffer``, so a plain
buffer's miss is offered to its port in the same clock as before unless
that port still serves ring reads of the other channel. A ring miss with
``q > 0`` gets ``miss_ready`` in the clock that the port takes its first
read, because the cache may withdraw a miss it offers (its credit is shared
by both channels). The map keeps the second read's fields until a port
takes it, and the channel sends nothing else meanwhile.

Line messages, capture to tiler, per stored layer (source clock to
``clk_mem``, through the message FIFO)

======================  =================================================
Field                   Meaning
======================  =================================================
y[10]                   row number in the buffer (``y`` of a plain frame,
                        ``y'`` of a ring frame)
slot[S]                 staging slot of the row (S is 3, or 4 for the
                        symbology)
last                    last row of the buffer (``y = V - 1``)
kind[2]                 1 row stored, 2 abort
origin                  first row stored after the ring's vertical sync
ring                    row of a ring frame
parity                  even parity over the message, top bit
======================  =================================================

Line buffers (``clk_warp`` write side, per eye)

==================  ====  ===============================================
Signal              Dir   Meaning
==================  ====  ===============================================
lb_we               w>s   write one pixel
lb_slot[2]          w>s   line slot, output line mod 4
lb_x[10]            w>s   pixel
lb_rgb[24]          w>s   ``{R, G, B}``
lb_done             w>s   pulse, the line in ``lb_slot`` is complete
lb_line[10]         w>s   output line number of that line
scan_line[10]       s>w   output line being scanned out (synchronized)
scan_frame          s>w   toggles at the start of line 0
==================  ====  ===============================================

Register bus (``clk_warp``)

==================  ====  ===============================================
Signal              Dir   Meaning
==================  ====  ===============================================
bus_wr              h>u   write strobe
bus_rd              h>u   read strobe
bus_addr[16]        h>u   word address
bus_wdata[32]       h>u   write data
bus_rdata[32]       u>h   read data two clocks after ``bus_rd``, 0 when
                          the address is not the unit's
==================  ====  ===============================================

Test case files
---------------

The models, the testbench and the optics generator exchange these files in
tests/cases/ and in build folders.

=================  =========================================================
File               Format
=================  =========================================================
``*.ppm``          binary P6, 8 bits per channel (scene sources, outputs)
``*.pgm``          binary P5 (sensor at maxval 255, symbology at 15,
                   alerts at 3 and 256 x 192)
``meshes.txt``     six meshes in the order ``eye * 3 + color``, 825 lines
                   each of ``dx dy dz`` as decimal Q2.16 integers, node order
                   ``k = 33m + n``
``poses.txt``      one pose a line, ``serial r00 r01 r02 r10 .. r22`` as
                   decimal Q2.16 integers
``regs.txt``       register writes, ``address value`` in hexadecimal, applied
                   in order
``schedule.txt``   one output line a line, ``line pose_serial world_masked
                   layer_mask`` in decimal, ``layer_mask`` bit ``L`` set when
                   layer ``L`` is masked on that line
=================  =========================================================

The source frames of a case are ``scene.ppm``, ``sensor.pgm``,
``symbology.pgm`` and ``alerts.pgm``. Pose serials are 8 bits and wrap, and
the serials within one case are unique. ``world_masked`` masks only the
layers that use the rotated pair. A line shown black because it was not
finished in time has no entry, and the testbench counts it as a failure.
A pixel with an invalid coordinate pair samples 0, so an image layer that
uses that pair covers the layers below it with black, as the optics give no
picture there.

The schedule records what the timing decided, so the picture model needs no
timing. The testbench writes it from the design and checks the timing rules
on it separately.
