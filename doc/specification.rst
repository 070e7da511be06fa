Display processor specification
===============================

The display processor takes three streamed layers (scene, night sensor and
symbology) into two SDR SDRAMs, keeps a fourth layer (alerts) on chip, and
drives two 1024x768 panels at 60 Hz. For every output pixel of each eye and
color it interpolates an inverse-distortion mesh rotated with the latest head
pose, samples the four layers with bilinear filters and blends them. The two
eyes share the pose, the source frames, the output timing and the cache
directories. They differ in their meshes and in their cache data stores.

The data formats, the bit-exact arithmetic and the internal interfaces are in
doc/formats.rst and are not repeated here. The external ports and registers
are in doc/interface.rst, the clocks and resets in doc/clocks.rst, the upset
classes in doc/protection.rst, the pins and banks in doc/pins.rst and the
cache fill protocol in doc/protocol.rst.

Units
-----

=====================================  =====  =================  ====  ======
Unit                                   Count  Clocks             EBR   MULT18
=====================================  =====  =================  ====  ======
Scene receiver and capture             1      clk_scene          0     0
Sensor and symbology capture           2      clk_sensor,        0     0
                                              clk_symbol
Input staging and tiling writer        3      source, clk_mem    16    0
Return holding stores                  3      clk_mem            6     0
SDRAM controller and arbiter           2      clk_mem            0     0
Buffer managers                        3      clk_mem            0     0
Tile cache tags, stamps, miss stream   3      clk_warp, clk_mem  24    0
Tile cache data stores                 3      clk_warp           64    0
Fragment queue                         2      clk_warp           14    0
Pose and mesh unit                     2      clk_warp           28    32
Pixel lane (filters and blend)         4      clk_warp           0     80
Alert store and read port              1      clk_warp           8     0
Line buffers and scanout               2      clk_warp, clk_pix  12    0
Output timing and serializers          1      clk_pix            0     0
Host SPI port and registers            1      clk_warp           0     0
Voters, SECDED codecs, scrubbers       1      all                0     0
Night-mode curve (later release)       2      clk_warp           0     0
Total                                                            172   112
=====================================  =====  =================  ====  ======

The pose and mesh units hold the six meshes (24 EBRs) and the node buffers
(4). The reciprocal tables and the night-mode curves are kept in distributed
RAM. The cache rows follow the band cache of doc/formats.rst (one store per
layer for both eyes, tags and stamps in EBR by their ports). The device has 208
EBRs and 156 multipliers, so 38 EBRs and 44 multipliers are spare. The EBR
budget below was derived for the earlier cache and is kept for its
derivation of the other stores.

Utilization per unit
~~~~~~~~~~~~~~~~~~~~

``make synth`` keeps every unit of flow/units.csv as its own hierarchy up to
the report, and scripts/unit_table.py writes the table beside the plan's
rows (flow/unit_budget.csv). The cache row includes the lanes' quad
selection, so the datapath row is compared with 10,800 LUT4 and the cache
row with 12,000. The table of 2726b8e, after the triplicated state was cut
to what the protection classes require, with the table of a01f485 (the
first top with every layer) in the last column:

============================================  =====  ======  =====  ======  ===  ======  =========  ==============
Unit                                          Inst.  LUT4    CCU2C  FF      EBR  MULT18  Plan LUT4  LUT4 (a01f485)
============================================  =====  ======  =====  ======  ===  ======  =========  ==============
Color datapath                                6      7,691   2,458  15,538  0    80      10,800     7,822
Tile cache                                    3      14,469  2,079  12,883  102  0       12,000     19,315
Pose and mesh update                          3      3,346   1,079  7,118   26   28      5,000      4,301
SDRAM controller and arbiter                  2      3,005   78     2,236   0    0       4,400      4,385
Input port and tiling writer                  7      3,664   226    3,321   16   0       2,700      9,302
Scanout, line buffers, 7:1 LVDS               3      863     74     1,155   12   0       2,400      881
Host register bus and alert layer             3      2,547   62     2,423   8    0       2,000      4,793
Voters, ECC encoders, scrubbers (monitor)     1      1,215   92     915     0    0       6,000      1,294
Other (frame control, resets, status, glue)          1,595   147    1,910   4    0                  1,086
Total                                                38,395  6,295  47,499  168  108     45,300     53,179
============================================  =====  ======  =====  ======  ===  ======  =========  ==============

The design is within its 45,300 LUT4 as a whole, but three rows are still
over their own: the caches by 21%, the input ports by 36% and the host and
alert row by 27%. The caches also take 102 EBRs against their 90. At a9cc261
the host and alert row takes 2,414 LUT4, 63 CCU2C, 2,251 flip-flops, 28
DPR16X4 and 8 EBRs (``make synth``), 21% over its plan, and now holds the
second copies of the host settings that synthesis had merged away before
(runs/host-budget-a9cc261.md). At c5dbba9 the cache row takes 15,297 LUT4,
2,137 CCU2C, 12,798 flip-flops, 492 DPR16X4 and 102 EBRs (``make synth``),
27% over its 12,000, against 15,685 LUT4 at 2aa18d8. The changes between
the two are recorded in runs/cache-c5dbba9.md. The cuts
came from triplication (5,361 TMR bits at 02fa118, 3,018 at 2726b8e), from
the TMR register comparing its copies by parity, and from the cache's
stages carrying indices and tile bits instead of windows. Voters, codecs
and scrubbers sit inside the units, so their row holds only the fault
monitor. The 168 EBRs are two over the 166 of the EBR table without the
return holding stores, which came later.

Normal operation
----------------

Each input port captures its own raster in its own clock, checks the format
and writes whole source rows into a dual-clock staging buffer. The tiling
writer in ``clk_mem`` cuts complete tiles from staging and writes each as one
SDRAM burst. A layer is triple-buffered. The buffer manager publishes a
buffer once both SDRAM parts have completed its last tile write.

At output line 770 of every frame the warp domain latches one published
buffer per layer for both eyes, together with the blend, projection and
``CONTROL`` registers. A layer whose latched buffer index changed, or which
returns after a loss, has its tags swept (at most 2048 clocks for the
scene). The tag stages then
walk the footprint of output lines 0 to 3 without producing pixels, which
fetches the first rows' tiles. The pose units take the pose of line ``y``
and compute its nodes when scanout starts line ``y - 4``, and the fragments
of line ``y`` start when scanout starts line ``y - 3``. Either may start
later, and line 0 starts both at line 803.

For every line the pose unit of each eye rotates and projects the two node
rows of all three colors (198 nodes, both the rotated and the fixed pair),
and interpolates them vertically into the line's node buffer. The warp then
issues the line as 512 pixel pairs. Each pair takes three fragments, one per
color in the order red, green and blue. The tag stage looks up the tiles
under the fragment's windows, allocates slots and sends one miss per
missing tile. The fragment waits in the eye's fragment queue until its
fills have completed, then reads a 4x4 window per stored layer from the
eye's data stores. The two pixel lanes of the eye each take their 2x2 quads
from the window, filter the four layers and blend them into one 8-bit color.
After the blue fragment the lane writes its pixel into the line buffer.

One output timing generator in ``clk_pix`` reads both eyes' line buffers in
lockstep and drives both 7:1 serializers. A line that is not complete when
its first active pixel is due is shown black and counted as an underrun.

Units in detail
---------------

Input ports
~~~~~~~~~~~

The scene receiver deserializes four data pairs with IDDR71B at
``eclk_rx`` (227.5 MHz), finds the word alignment from data enable,
horizontal sync and the zero bit of the data pairs, reduces RGB888 to RGB565 and captures into staging. The sensor
(8-bit) and symbology (4-bit) ports have their data, syncs and data enable
registered at the pins in their own clocks. The three ports share one
capture, writer and tiler design (``hmd_video_capture``,
``hmd_layer_writer``, ``hmd_tiler``) with the layer as its parameter.

Each port checks the format. A line is good when data enable is high for
exactly 1024 consecutive clocks, the horizontal sync is 136 clocks wide and
the line period is 1344 clocks. A frame is good when 768 lines with data enable lie
between vertical syncs (``TEST_VLINES`` in simulation). A port is lost after
two consecutive bad line periods, when its clock stops (activity monitor in
``clk_mem``, no change of the source clock divided by 16 within 128
``clk_mem`` clocks, 1.07 us), or when the scene PLL unlocks. A port returns
after two consecutive good lines.

A bad line drops the frame being written and the buffer goes back unpublished,
so the previous frame stays the newest. The capture takes lines again from
the next vertical sync, once the lines before it were good. A line period
is judged at the horizontal sync fall that ends it, after its data enable.
A bad line found after the frame's last row has been stored (a wrong period
between the sync falls of lines V-2 and V-1, a wrong sync width on line
V-1, or data enable after line V-1) therefore does not drop that frame. A
loss before the publish still drops it.

Staging holds two tile rows per layer as 64-bit words with 8 check bits.
A staging word is one tile row of the scene (4 texels) or the sensor (8
texels) and one row of two symbology tiles (16 texels). For every stored
line the capture sends a line message (line number, staging slot, last line
of the frame, with even parity) through an asynchronous FIFO of 8 entries.
Tiles complete column by column because of the tile-row stagger, so the
tiler cuts a quarter of the tile columns every h/4 source rows: 64 scene
and 32 sensor tiles after every line, and 32 symbology tiles after every
odd line. After the last line of a frame the tiler runs h - 1 lines below
the source (zero rows) to complete the last tile row of every column, and
publishes the buffer when both parts have taken its last tile.

Each tiler queues at most four tiles per part. The SDRAM address of every
queued tile is kept with even parity in distributed RAM and checked as it
is read into the part's head register, a clock before the port may take
it. The head register carries a parity of its own, and the request is
offered only while it holds. A failed address is sent to the first tile of the buffer being written
instead, and the frame is dropped. A message with a parity
error is taken as an abort, and a line that is not the one after the last,
or whose slot does not follow, drops the frame. The message FIFO holds two
entries, so a tiler more than four lines behind its capture drops the frame:
the capture cannot send the fifth line, which is the one that wrote over
the oldest staging row still to be cut. A scene or sensor cut must
therefore finish within four line periods (82.7 us), which the urgent writes
keep.

Frame buffers and SDRAM
~~~~~~~~~~~~~~~~~~~~~~~

Each buffer manager holds the state of its layer's three buffers (free,
writing, ready, reading), the buffer latched with its ready flag, the early
latch and claim flags (input loss and return) and, for a buffer written
after a return, its origin. Every SDRAM access is one tile burst
(doc/formats.rst, SDRAM map).
Every burst closes its row with auto precharge. The controller opens the
next bank during the current burst and refreshes every 1800 clocks (15.0 us,
below the 15.625 us of 64 ms over 4096 rows by the longest wait for idle
banks). It decides an ACTIVE from the tile it has held since the last
clock, so a request that finds the part idle waits one clock more, while
back-to-back bursts lose nothing. The arbiter of a part serves refresh when due, then writes whose
tile has waited one line, then reads, then other writes.

Each part has three writers (scene, sensor, symbology) and three fill
clients (one per stored layer), and each group is served round robin from
the client after the last one granted. A fill client holds at most one
request in the port, so a miss waits for at most two other fills and the
urgent writes. A writer's tile becomes urgent when the next line's message
is waiting, so writes yield to fills for at most one line and then take the
part ahead of them. The arbiter picks from registers in the port: the held
miss of each fill client and the request flag and urgency of each writer. A
writer keeps its request and address until the grant takes them, so the
port holds no copy of a write address, and no path runs from one client
through the arbiter and the controller into another.

SDRAM start and restart
~~~~~~~~~~~~~~~~~~~~~~~

The controller counts the part's timing in ``clk_mem`` clocks (8.33 ns). The
figures are those of a 128 Mb x32 part of the 143 MHz grade, assumed and not
taken from a chosen data sheet:

==========  ===========  ======  ==========================================
Figure      Assumed      Clocks  Use in the controller
==========  ===========  ======  ==========================================
tRCD        20 ns        3       ACTIVE to READ or WRITE
tRP         20 ns        3       precharge to ACTIVE or AUTO REFRESH
tRC         70 ns        9       ACTIVE to ACTIVE, one bank
tRRD        14 ns        2       ACTIVE to ACTIVE, two banks (within tRCD)
tRAS        42 ns,       6       covered by the auto precharge distance,
            100 us max           and by the restart below
tWR         14 ns        2       last write word to auto precharge
tRFC        70 ns        9       AUTO REFRESH to any command
tMRD        2 clocks     2       LOAD MODE to ACTIVE
power-up    100 us       24,000  ``INIT_WAIT``, 200 us, first start only
==========  ===========  ======  ==========================================

The first start after configuration holds command inhibit with DQM high for
``INIT_WAIT`` clocks, then issues PRECHARGE ALL, two AUTO REFRESH and LOAD
MODE (burst 8, sequential, CAS latency 3), each after the wait of the one
before, and takes requests tMRD after LOAD MODE.

Every later start follows a reset of ``clk_mem``, alone or with the board
reset, and finds the part powered and its mode register set. The power-up
wait of an SDR part counts from stable power and clock, and the mode
register keeps its value until it is loaded again or power is lost, so
neither is owed again. What the reset may leave is a burst cut short, a
WRITE whose auto precharge is still running, a refresh under way or a row
opened without its column command. The longest of these is a WRITE with
auto precharge, which keeps its bank busy for 8 words, tWR and tRP (13
clocks). The restart therefore waits 13 clocks, then runs the same
sequence. PRECHARGE ALL closes a row left open, and LOAD MODE is repeated
because it costs 2 clocks. A restart takes 36 clocks (0.30 us) from the
release of the port's reset to the first request, and the first start
takes ``INIT_WAIT`` and 23 clocks (``make mem-test`` at 6b5c315,
tb_sdram_port, with four resets in traffic: at a random point, after an
ACTIVE, in a write burst and in a read burst).

The controller tells the two apart by a flag that no reset clears (three
copies, each set again from their vote). It is set four clocks after the
first LOAD MODE is decided, and only if the reset is still low then. LOAD
MODE reaches the pins two clocks after the decision and the part samples it
half a clock later, and until then the I/O preset of CS can cut it. Every
flop of the device starts at 0 at configuration, so a reconfigured device
makes the full wait.

The pins during a reset of ``clk_mem``:

============  =======================  ==========================  ============================
Pins          At the assertion         In the first clock after    Until LOAD MODE
                                       the release
============  =======================  ==========================  ============================
CS_n          high (I/O cell preset)   high, command inhibit       the restart commands only
DQM           high (I/O cell preset)   high                        high, low from the next clock
DQ            released (tristate       released                    released
              flop preset)
RAS_n, CAS_n  last value, then the     inhibit encoding            the restart commands only
WE_n, BA, A   inhibit encoding within
              three clocks
============  =======================  ==========================  ============================

The I/O cells take ``rst_mem`` asynchronously, and the three flops of each
DQ pad (output, tristate and input) share the cell's one reset. A write
burst cut by the reset therefore has its remaining words masked, and a read
burst's words are not taken. The tile belongs to a buffer that the reset
drops, so its contents do not matter. A row left open is closed by the
PRECHARGE ALL within 16 clocks of the release. A reset held for more than
about 100 us leaves that row open beyond tRAS max, and no row is refreshed
meanwhile. Only SDRAM contents can suffer, and they are not relied on after
a reset.

The board reset does not reach the system PLL, whose reset input is tied
low (doc/clocks.rst), so the part keeps its clock through it. A reset raised
by a loss of the system PLL lock takes the same short restart, although the
part's clock was then not stable for the length of the reset. No data sheet
rule covers that case, and it is not simulated.

Inside a port, the arbiter takes the port's reset synchronizer directly and
the controller a copy registered beside it (three flops, voted), so the
controller enters and leaves reset a clock after its arbiter. It takes no
request until its restart has ended, so the extra clock needs no
handshake. The held miss flags, the write request flags, the last-word
marks, the pick and the grant flag are cleared by the reset. The addresses,
tags and slots of the stages are not, because they are read only under one
of those flags.

Tile caches
~~~~~~~~~~~

Each stored layer has one directory and one 16-bank data store, both shared
by the two eyes (sizes in doc/formats.rst, Tile cache). Port A of every bank
reads for eye 0 and port B for eye 1. A fill is written in ``clk_warp``
through the port of an eye that is not reading, from the head of the
layer's tile FIFO. The texels and the store address of each write clock are
registered from the head in the clock before (the address with the write
clock and port, in one voted register), so the FIFO's distributed RAM read
ends at flip-flops.

Each eye forms the store addresses of a window in the clock before the read:
the tile column and texel column bit of its two column groups, and the row
group of every column group and bank row. A bank then only chooses between
the two column groups by its bank column and the window's ``x mod 4``, and
the four banks of a bank column share that choice. While the writer holds a
port, the write address replaces the column and row groups of that eye's
layer, so every bank takes it through the same choice and no bank has a
multiplexer of its own between a read and a write address.

The four tag banks of a layer are EBRs, and both eyes read them every clock
on their own ports. The four stamp banks are EBRs as well, each word holding
eye 0's stamp in the low byte and eye 1's in the high byte, placed with
their byte writes and output register (``hmd_tdpram``). Misses cross to
``clk_mem`` in one asynchronous FIFO per layer and part, 16 entries deep, in
(47,40) SECDED words, and whole tiles come back through one tile FIFO per
layer. Each part decodes a request over two clocks, the syndrome from the
encoder's check bits first and the correction of the flagged bit second,
and compares the epoch at the corrected word. A tile of part 0 is
written into the tile FIFO from its assembly register in the clock after
its last word, and a tile of part 1 waits in a register of its own until
the FIFO's write port is free. The FIFO's write enable and the select
between the two tiles are voted registers loaded from the next state. The
select is kept in four voted copies, each driving a quarter of the tile
word, and since all four load the same next state they hold the same value
whenever their votes do. Completion is counted where the fill is written.
A marker tile holds the writer for one clock without a port, so the tile
FIFO is taken only from the writer's own registers. The rules of merge, replacement, epochs and sweeps, and what the
models found, are in doc/protocol.rst. The tags and stamps take 24 EBRs,
which the EBR budget below does not hold.

The three caches therefore take 102 EBRs against the 90 of the plan: 64 for
the stores, 12 for the tags, 12 for the stamps and 14 for the fragment
queues. Both eyes read four tags of every layer in every clock, which takes
both ports of every tag block, and each eye's port of a stamp bank reads or
writes in every clock, so neither can share a block with the other. The
stamps would fit distributed RAM only with a copy for every reading eye,
about 2,700 DPR16X4 cells for the three layers. Read by the engine alone
after the select, they would add a clock to every conflict miss, beyond
the 288 clocks that case engine_conflict allows for 96 of them.

While a fragment is in the tag stages of its eye, its windows and side
payload wait in a distributed RAM of eight entries, and the stages carry
only its index, the split of each window into tiles and the tag results.
A stage keeps the tile of each tag bank as the upper bits of ``i`` and
``j``, because the bank gives their low bits, and the slot, tag address,
``j div R`` and part are wired from them. The payload is written into the
fragment queue in the clock after the commit, with a parity bit formed at
the accept and folded into the entry's parity. A fragment takes its slot
in the ring in front of the store as it enters the head, and the side
payload is read from that slot while the window waits at the output.

A tag write that a tile meets between its tag read and the resolve stage
is kept as one hit bit. The tile then counts as pending, and when another
tile took the slot, the part's issued count at the engine's select stands
for that tile's miss number, and the tile asks the engine for nothing in
the clock after the write. Both can only make a fragment or a conflict check
wait longer than the exact miss number would.

One miss engine per layer takes the misses of both eyes one at a time:

* A miss on an empty slot is allocated in the clock after the select, so a
  miss takes 2 engine clocks.
* For a conflict miss the stamps have already been read. Each eye's port of
  every stamp bank reads the slot of the eye's resolve stage in every clock
  in which the eye commits nothing, and the word is registered out of the
  block RAM. The slot read is the one of the stage before while the resolve
  stage is empty, or resolved or masked and not served, and the resolve
  stage's own otherwise, so the choice comes from registers ahead of the
  stage move. A read of the stage before in a clock in which the stages
  stay is dropped. Every word is judged against both eyes' fragment windows
  where it is read, and only the results for the check in hand, which the
  engine's voted eye and bank select, are registered for the next clock. The slot is held for both
  eyes from the clock after the select and allocated in the clock after
  that, so a conflict miss takes 3 engine clocks.
* The other eye sees the hold a clock late and may still commit on the slot
  in the select clock or the next. Such a stamp write counts as busy
  without a read, since its fragment cannot have left by the decision.
* A fragment leaves its resolve stage one clock after the engine's last
  clock for it, because the stage registers the new tag. With one miss a
  fragment it therefore takes 3 clocks, and 4 with one conflict miss, where
  the cycle-level model counts 2 and 3.

``make cache-test`` times the scene engine with both eyes offering (cases
engine_miss and engine_conflict): 96 misses in 172 clocks and 96 conflict
misses in 255, against 213 and 504 at 02fa118 (runs/cache-engine.md).

The engine sends no request that would leave half the count range or more
of a part outstanding (doc/protocol.rst, wrap limit), so the fragment wait
can compare counts modulo 256. The test against the eyes' floors is
registered a clock ahead with one request to spare, so a part stops one
count short of the limit.

Warp and pixel lanes
~~~~~~~~~~~~~~~~~~~~

Each eye has two pixel lanes. A lane takes one color of its pixel per clock
and steps through the three colors, so a fragment serves one color of a
pixel pair. Each lane has four bilinear filters (scene, sensor, symbology
and alerts) and the blend. The horizontal mesh interpolation is a
forward-difference accumulator per color and coordinate pair, stepping two
pixels a pair.

This replaces the plan's six per-color datapaths. With one window per pixel
holding all three colors, a pixel whose colors lie more than two texels
apart needed a second clock. At the optics' separation that was most
pixels, and 2048 clocks a line do not fit in 1861. A window that holds one
color of two adjacent pixels fits whenever their sample positions lie within
two texels, which holds wherever the local minification is below 2,
whatever the separation. A line then costs 1536 clocks. A pair that does not
fit is split and counted in ``SPLIT_COUNT``.

The tile caches return each window in bank order, so element ``4 (y mod 4) +
(x mod 4)`` holds the window texel with those residues. The fragment payload
carries, for every pixel and coordinate pair, ``x0 mod 4`` and ``y0 mod 4``
of the pixel's quad. Because the window holds the whole quad, these name its
four banks directly and the lane needs nothing of the window origin. Each
lane takes the two bank rows of its quad, then the two banks of each row,
for the scene channel of the fragment's color, the sensor and the
symbology. This quad selection (``hmd_warp_quad``) is counted with the tile
caches.

The four filters of a lane run side by side, each in six clocks with three
multipliers. The blend applies the layers in the order of doc/formats.rst
with two multipliers a layer. A blend takes the running value two clocks
after its filtered value and gives its result three clocks later, so the
blends of a lane follow one another every three clocks, and the
filtered value of a later layer waits 3, 6 or 9 clocks. A lane therefore
takes 20 clocks from its quads to its color value, and 20 multipliers. A
layer that is disabled, masked on the line or dropped by the cache
(``win_masked``) is blended with a zero weight, which passes the running
value through unchanged in both modes. Values that only wait beside the
lanes (the later layers' filtered values and each fragment's position, slot
and color) wait in distributed RAM rings rather than in flip-flops, and so
do the rotated coordinates and node items beside the reciprocal and the
projection of the pose unit. The multipliers of the filters, the blends and
the pose unit keep their input and output registers inside the DSP blocks.
Symbology and alert texels are
expanded to 8 bits after the quad selection. The pixel is written to the
line buffer after its blue fragment, and the datapath never stalls the
cache (``win_ready`` is always high).

The frame control copies ``LAYER_CTRL``, ``ALPHA``, ``TINT`` and the
projection registers at the line 770 latch into a triplicated register, and
the pose units, the line table and the blend use that copy, so a frame and
its warm-up see one set of settings whenever the host writes them.

After the line 770 latch and the sweeps, the frame control starts lines 0 to
3 of the coming frame as warm-up lines with the current pose. Their
fragments reach the tag stages marked ``frag_warm`` and are dropped there
once they have allocated and requested their tiles, so they write no pixel
and count no split. A warm-up line is never masked for pose age and takes no
alert samples. Its line table entry is rewritten when the real line starts.
A layer disabled at the latch takes no lookup and no SDRAM read, warm-up
lines included.
The four lines take about 6,200 clocks (3.3 lines), and the latch, the
sweeps (at most 1.1 lines) and the warm-up fit the 33 lines before line 0
starts at line 803. A warm-up line that has not started when line 0 of the
scan begins is dropped as late.

``make synth`` at 850e765 counts 10,452 LUT4 in the color datapath row
(both eyes' fragment generators, alert stages and lanes) against its 10,800,
so the row has 3% left, and 3,159 LUT4 in the pose and mesh row against its
5,000. Out of context at 120 MHz the warp block reaches 109.1 and 105.5 MHz
and one eye 116.5 and 116.1 MHz on seeds 1 and 2
(runs/warp-timing-850e765.md).

Pose and mesh units
~~~~~~~~~~~~~~~~~~~

Each eye's unit holds its three meshes (825 nodes of 72-bit SECDED words,
4 EBRs each), a reciprocal table and a double-buffered node buffer. It
computes one projection per clock, rotated pairs first, 396 projections a
line, and interpolates 396 coordinates vertically. The table holds ``T[k]``
and ``T[k] - T[k+1]`` in one 31-bit word (25 data bits and 6 check bits),
which gives the exact ``rm`` of doc/formats.rst from one read.

The frame control takes the pose of a line when it starts both pose units
on the line's nodes, and records it with its serial, the pose-age decision
and the layer mask in a line table that both eyes read. Both eyes therefore
show every line with the same pose and the same layers.

Alerts
~~~~~~

The alert layer (1536 words of 32 texels) is kept in 72-bit SECDED words in
8 EBRs of the 2048 x 9 shape, so the read needs no bank multiplexer. The two eyes read it through one round-robin port of the store.

Alert samples are taken before a fragment enters the tile caches, so they
never wait on a fill, and they use the fixed pair, so they are never masked
for pose age. The alert stage of each eye takes each pixel's fixed
coordinate divided by 4, reads the pixel's quad from its alert window and
puts the four 2-bit texels and the two 6-bit fractions into the fragment
payload. The lanes filter and blend them like the stored layers. An alert
word written by the host is seen by every line whose first fragment leaves
the alert stage after the write, because that fragment empties the windows
and drops the reads still in flight. A line in flight during the write may
show old and new words side by side, even within one pixel.

Each eye keeps one window per color, shared by its two lanes because they
take adjacent pixels. A window holds four alert rows of two half words (16
texels each), 256 bits, and the three colors of a slot share one address of
a distributed RAM. The window is placed one row above the upper quad row of
the pixels it serves and at the half word that holds their leftmost texel.
A row change in either direction therefore finds the next row loaded, and
the half word to the right is read as soon as the pixels enter the one
before it. The first fragment of a line places the windows of all three
colors at its own position. A fragment whose quads are not all loaded waits
at the head of the alert stage. Pixels whose alert positions lie more than
two rows or columns apart are served one after the other, so any mesh gives
the exact result.

A line costs a window 8 reads at its start, 4 at each 16-texel boundary
that the pixels cross and 2 at each row change. The fixed footprint of the
steepest optics mesh spans 267 alert columns, 17 boundaries, so a window
reads 8 + 68 = 76 half words a line plus two for each row change. The warp
unit bench measured the load on that mesh with every layer on (below). The
most reads of one eye in any scan line were 307, so both eyes together
use at most 33% of the port's 1861 clocks a line.

A lane read is taken in a clock in which its request is up and the port is
free. The grant leaves the store's tag register in the next clock, and the
word and ``rd_valid`` leave registers three clocks after the grant, four
after the take. A client offers a request for one clock and learns from the
grant in the next clock whether it was taken. A request left up in the clock
of its grant is taken again, so a client must not hold one request for two
clocks. The eye's request and the grant each start at a flop, so no path
runs from one side through the other within a clock.

The store lies between the two eyes, which are placed at opposite sides of
the warp block, so each eye registers the grant, ``rd_valid`` and the word
again as they arrive and decides only from its own registers. The grant and
``rd_valid`` move the eye's flight pointers, so their registers are
triplicated like the pointers. Without them, ``rd_valid`` ran from the
store's voter across the block into the eye's flight count and room (9.96 ns
of routing and logic, ``hmd_warp`` out of context at 2aa18d8, seed 2).

The store serves host accesses and scrub reads and write-backs first, one
clock each, and then the eyes in turn. A request of an eye therefore waits
for at most one grant of the other eye and for the host and scrub clocks in
between: one clock per alert word while the host loads the layer (one in 576
clocks at 10 MHz), one per host read, and one scrub read in 1024 clocks with
a write-back only after a corrected error. Neither eye starves. A client
that offers from an even number of channels while the others offer in every
clock can have its turn fall on the clocks of one channel only, so the other
channel's request waits until a host or scrub clock shifts the turn.
``make io-alert-test`` measures this with four clients offering from two
channels each in every clock and a scrub interval of 16 clocks: no client
waited more than 5 clocks between grants, and one request waited 25
(eb673d8). The eyes offer from three channels, so each channel's offers fall
on both phases of the turn. No bench has measured a three-channel client
against this case.

=======================================  =====  ==========  ===========  ==================
``make warp-test``, eye 0 and eye 1      Lines  Reads a     Most reads   Wait clocks a line,
                                                line, mean  in a scan    mean (worst line)
                                                            line
=======================================  =====  ==========  ===========  ==================
case ``optics`` at 5b497e7               0-39   249, 260    307, 305     3.5, 9.8 (16, 25)
the same with ``--lines 768``            0-767  247, 247    307, 305     17.1, 19.0 (28, 28)
case ``optics`` at d909fb0               0-39   168, 176    307, 306     2.6, 8.4 (18, 33)
case ``optics`` at 850e765               0-39   168, 176    307, 307     2.7, 7.7 (19, 29)
=======================================  =====  ==========  ===========  ==================

A wait stops the eye's fragments, so the waits come out of the 325 spare
clocks of a line (warp time below).

Each eye offers its requests from three channels in turn, one a clock. A
channel learns from the eye's grant register, two clocks after its offer,
whether it was granted, and in that clock takes the next pick or offers its
refused request again. An eye can therefore have a request granted in every
clock. A new request is issued only while the reads granted and not yet
answered, the offers whose grants are not yet known and the new one fit the
eye's eight places in flight.

Before the eyes offered from two channels, the store took a lane's request
at most every other clock. ``make warp-test`` at a9cc261 against an export
of 1c8563e, eye 0 and eye 1:

=====================  ==================  ==================  ==================
Case                   Reads a line, mean  Wait clocks a       Most reads in a
                                           line, mean          scan line
=====================  ==================  ==================  ==================
``optics``, 1c8563e    167.8, 175.4        2.42, 6.98          307, 305
``optics``, a9cc261    166.8, 174.3        2.48, 7.44          301, 302
``layers``, 1c8563e    326.6, 326.2        40.06, 41.85        567, 557
``layers``, a9cc261    323.9, 324.1        50.19, 50.39        550, 551
``full``, 1c8563e      165.8, 165.6        15.26, 15.39        570, 557
``full``, a9cc261      164.6, 164.7        16.78, 16.87        554, 555
=====================  ==================  ==================  ==================

The optics mesh loses under half a clock a line. The synthetic ``layers``
case, whose alert footprint is wider than any optics mesh, loses about ten.
Every case shows no underrun and no pixel error.

With the grant and the answer registered again in the eye and three
channels, ``make warp-test`` at 850e765 against an export of main at 2aa18d8,
eye 0 and eye 1, with the wait clocks of the worst line in parentheses:

=====================  ==================  ========================  ==================
Case                   Reads a line, mean  Wait clocks a line,       Most reads in a
                                           mean (worst line)         scan line
=====================  ==================  ========================  ==================
``optics``, 2aa18d8    168.0, 175.5        2.63, 8.38 (18, 33)       307, 306
``optics``, 850e765    168.1, 175.6        2.69, 7.69 (19, 29)       307, 307
``layers``, 2aa18d8    329.5, 328.7        59.27, 58.60 (167, 168)   557, 555
``layers``, 850e765    327.7, 327.5        51.40, 52.05 (130, 129)   551, 554
``full``, 2aa18d8      167.1, 166.9        29.61, 29.78 (153, 141)   560, 564
``full``, 850e765      166.2, 166.2        17.89, 18.16 (128, 150)   552, 563
=====================  ==================  ========================  ==================

The answers arrive a clock later than at 2aa18d8, and a refused request is
offered again a clock later, but the ``layers`` and ``full`` cases wait
fewer clocks. Both runs pass all 34 cases with no underrun and no pixel
error. The cause of the difference was not traced.

Scanout
~~~~~~~

Each eye's line buffer holds four lines of 1024 x 24 bits (4096 x 4 per
EBR, 6 EBRs). The timing generator follows doc/formats.rst, Video timing.
Both serializers have the same pipeline length and use edge clocks from the
one output PLL, so the panels stay within one pixel clock of each other.

Host port
~~~~~~~~~

The SPI slave is oversampled in ``clk_warp`` and turns transfers into
register bus reads and writes (doc/interface.rst). Its sequencing, the bus
master's frame state and address counter, the bus strobes, ``CONTROL``,
``TEST_VLINES``, the committed pose, ``POSE_SERIAL``, the pose age and the
counters are triplicated. Meshes, alerts and tables are written through the
second port of their EBRs, shared with the scrubber.

The data on the way to a register is checked rather than triplicated. Each
received byte carries a parity bit counted from the same pin samples as its
bits, and the bus word keeps a parity bit for its address and one for its
data up to the bus, where the strobe is withheld if either fails. A command
or address byte that fails ends the transfer as an ignored one, and so does a
refused bus word, so a pose frame with a refused element does not commit. The staged
pose elements carry a parity bit and are repaired from the shadow, and a
commit that finds a failing element waits for the repair (three clocks) and
is refused only when the element's shadow words fail too. The mesh ``dx`` and ``dy`` words and the alert low half are staged
with their part of the word's check bits, so an upset there is stored as a
correctable error. The alert write address carries a parity bit over its two
stages. Every refusal is reported as a 20-clock disagreement, which the
fault monitor counts as uncorrectable and which sets the fault bit, so the
host sees ``host_irq`` and writes again. The blend and projection settings
are held in a first copy with a parity bit, a second copy that follows it
and a shadow in distributed RAM, from which host reads are answered and a
failing copy is repaired (doc/protection.rst). Read data on its way back to
the host is not protected.

The host port and ``hmd_warp_regs`` take their resets (``rst_host``, and
``rst_regs`` of the warp) through triplicated registers of their own, two in
each unit, so the synchronizer's voted output drives the twelve flops of
four local registers and each local copy drives its part of a unit from
beside it. The reset reaches these
units one clock after the synchronizer releases or asserts it. The bus
carries no word until three bytes after ``spi_cs_n`` falls, so no transfer
meets the clock in which one unit is out of reset and the other is not.

Sizes and margins
-----------------

The figures below are derived from the formats, the video timing and the
assumed SDRAM efficiency. Those that the cycle-level model (perf/) measures
are collected in the last table with the full-size runs that measured them.

SDRAM bandwidth on the worst line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line lasts 20.677 us, 2481 ``clk_mem`` clocks. A tile is one burst of 8
words. We assume 70% efficiency, 11.43 clocks a tile, so one part delivers
336 MB/s. The steepest mesh reads A = 1.44 source texels per output pixel
(m = 1.2 both ways), and each stored tile is fetched once for both eyes.

New tiles per line are L A / (w h) per layer, with L = 1024:

=========  ======  =========  ===========  =========================
Layer      w x h   A = 1.0    A = 1.44     worst line, A = 1.44
=========  ======  =========  ===========  =========================
scene      4 x 4   64         92.2         153.6
sensor     8 x 4   32         46.1         76.8
symbology  8 x 8   16         23.0         38.4
total              112        161.3        268.8
=========  ======  =========  ===========  =========================

The worst line comes from the stagger. A quarter of the tile columns cross
a tile row every h/4 source rows, and an output line advances m = 1.2
source rows, so a line crosses one or two such boundaries (scene and
sensor, h/4 = 1) or zero or one (symbology, h/4 = 2). The worst line is
2 / 1.2 = 1.67 times the mean.

Writes are 1024 x 3.5 / 32 = 112 tiles a source line on average. The
stagger makes the scene and sensor even, 64 and 32 tiles after every line.
The symbology stagger is 2 rows, so its 32 tiles come after every odd line.
A part then takes 64 writes after an odd line and 48 after an even one.

Per part, with 1.25 overfetch on reads and the two parts sharing evenly:

=====================  ====================  ====================  ====================
Per part and line      A = 1.0, mean         A = 1.44, mean        A = 1.44, worst
=====================  ====================  ====================  ====================
reads (tiles)          70.0                  100.8                 168.0
writes (tiles)         56.0                  56.0                  64.0
clocks at 11.43        1440                  1792                  2652
share of 2481          58%                   72%                   107%
=====================  ====================  ====================  ====================

In bandwidth terms the mean at A = 1.44 is 156.8 x 32 bytes per 20.677 us,
243 MB/s per part against 336 MB/s. The single worst line needs 107% of a
line, where the worst reads meet the symbology writes of an odd line.
Those writes may wait up to a line behind the fills, so they can move to
the next, lighter line. It is followed by lighter lines (at m = 1.2 one line in five crosses
two boundaries), and the warp's three-line lead covers the difference.
The margin therefore rests on the lead and on the 70% assumption, which the
model checks.

The even split depends on the part select ``p = (i + (i >> 2) + j) mod 2``.
The tiles that a level source row enters all have one value of ``i mod 4``
and one ``j``, and so do the tiles that one source line completes for the
writer. With the earlier checkerboard ``(i + j) mod 2`` each of these groups
went to one part. A line crossing one boundary of every layer then put its
192 reads (76.8 + 38.4 + 38.4 tiles, times 1.25) and, in the worst phase of
the input, the 112 writes of a source line on one part: (192 + 112) x 11.43
= 3475 clocks, 140% of a line, with the other part idle. With the current
select ``i >> 2`` changes by one between the tiles of a group, so they
alternate between the parts, and ``i[3:2]`` alternates the bank within each
part. The same line then costs 152 tiles, 1737 clocks (70%), on each part.

The requirements state 165 MB/s of writes and 413 MB/s of reads (578 MB/s).
That is the frame average at A = 1.0 with each eye fetching its own tiles.
We keep the per-line figures above, which are larger: at A = 1.44 with a
fetch per eye the reads alone would be 789 MB/s.

Cache live set and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The live set of a layer is the band of tiles that the current output row
crosses and that later rows will use again. For a row of L = 1024 pixels at
minification m, tiles of w x h, roll theta and color separation s it is
about L m (1 + s + h cos theta + w sin theta). The two eyes' optics differ,
and their footprints lie up to 8 source rows apart, which adds 8 L m texels
to the shared band. At m = 1.2, theta = 30 degrees and s = 2:

=========  =========================  ========  ===========  ======  ========
Layer      1 + s + h cos + w sin      one eye   both eyes    store   use
=========  =========================  ========  ===========  ======  ========
scene      8.46                       10.4K     20.2K        32K     63%
sensor     10.46                      12.9K     22.7K        32K     71%
symbology  13.93                      17.1K     26.9K        32K     84%
=========  =========================  ========  ===========  ======  ========

The plan's scene store of 16K texels (1024 slots) is below the two-eye live
set by this estimate. The model measured 1267 to 1390 live scene tiles
(20.3K to 22.2K texels) at the envelope, and with 1024 slots it fetched the
scene 4.3 to 5.1 times over and underran (runs/perf-scene-store.md). The
scene store is therefore doubled to 2048 slots and 32K texels. That costs
32 EBRs, so the night-mode curves and the reciprocal tables move to
distributed RAM (208 of 208), and the slot field of the miss request is 11
bits. The directories use ``WAYS = 4`` and ``SET(a, b) = a mod S``
(doc/formats.rst), because a set function that mixes in the tile row puts a
whole row of tiles into one set at -7.1 degrees of roll
(runs/perf-set-function.md).

A 300 degree per second turn at ``PROJ_F`` = 256 texels moves the footprint
by 1.34 texels a millisecond, 0.028 texels a line. That adds little to the
per-line misses, so the steep mesh sets the load.

Warp time
~~~~~~~~~

A line is 1536 fragments in 1861 ``clk_warp`` clocks, which leaves 325
clocks (3.6 us) a line for miss stalls and splits. The requirements give
about 9 us, which was 1024 pixels at one a clock. The pair scheme spends
512 more clocks a line but makes the cost independent of the color
separation. At m below 2 no pair is split.

Fragment queue depth
~~~~~~~~~~~~~~~~~~~~

The queue holds 256 fragments per eye, 2.84 us at one fragment a clock. An
unloaded miss takes about 0.3 us (FIFO crossing, activate, CAS latency 3,
eight words, and the gray count back through three flops). On the mean line
at A = 1.44 a fragment carries 201.6 / 1536 = 0.13 tile misses, so a full
queue has about 34 misses in flight, 17 per part, which a part serves in
17 x 11.43 = 194 clocks (1.6 us). The queue covers that with a factor 1.8.

An entry holds the windows of the three stored layers (75 bits), the side
payload that the lanes take with the window (123 bits: four samples, two
alert quads, color, present pixels, pair index and line slot), a completion
target per layer and part (48 bits), the masked flag and one parity bit,
248 bits in all. Tiles, slots and store addresses are worked out again from
the window at the head and are not stored. An entry is written and read in
the same clock at one fragment a clock, and an EBR passes 36 bits each way
a clock, so the queue takes 7 EBRs per eye at any depth up to 512. Six EBRs
would need an entry of 216 bits or fewer, and every field above is either
the lanes' payload or a target that the wait rules need in full.

The entry leaving the block RAM's output register is registered once more
in the fabric, with the parity of each 36-bit slice, and the head judges the
next entry from those flip-flops. The queue's read latency is one clock
longer for that, which the ring and the queue depth cover.

The model needs 32 entries, and 64 with 0.2 us of fill latency added, and a
queue of 256 still runs clean with 2.4 us added (runs/perf-queue.md). We
keep 256, because the entry width and not the depth sets the EBR count. Any
miss FIFO of 16 entries or more leaves the underrun count unchanged.

Line buffer depth and warp lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nodes of line ``y`` are computed into the node buffer from the start of
scanout line ``y - 4``, and its fragments start with scanout line
``y - 3``, once line ``y - 4`` has left slot ``y mod 4``. The line buffer
therefore needs four slots: three lines ahead and the line being shown. The
lead gives the fragments of each line up to 3 x 1861 = 5583 warp clocks
against the 1536 they need, which absorbs the 107% worst line above. Four
lines of 1024 x 24 bits are 98,304 bits, six EBRs in the 4096 x 4 shape. A
longer lead would add 20.7 us of pose age per line.

Staging depth
~~~~~~~~~~~~~

Each tile column fills h rows while the writer drains the h rows before
them, so staging holds two tile rows. A completed tile must be written
within h line periods (82.7 us for scene and sensor, 165 us for symbology).
The arbiter makes a write urgent after one line. Sizes as 72-bit words:

=========  ===================================  ======  ====
Layer      Two tile rows                        Words   EBR
=========  ===================================  ======  ====
scene      2 x 4 rows x 1024 x 16 bits          2048    8
sensor     2 x 4 rows x 1024 x 8 bits           1024    4
symbology  2 x 8 rows x 1024 x 4 bits           1024    4
=========  ===================================  ======  ====

Pose age
~~~~~~~~

The age of a pixel is the time since the SPI port committed its pose. It is
the age when the line's nodes were started plus the time from that start to
the line's emission. The nodes of line ``y`` start no earlier than scanout
line ``y - 4`` and its last pixel leaves in line ``y``, so the second part
is below 5 x 20.677 = 103.4 us. A line is computed with its world layers
masked when the age at its start plus its own emission delay reaches 2 ms.
The frame control counts that delay as the whole lines from the scan line
to the end of line ``y`` (at most five) plus 256 ``clk_warp`` clocks (2.8
us) for the synchronizers and serializers. This exceeds the true delay by
the 320 blanking clocks after the last pixel (4.9 us), the margin and the
part of the scan line already shown (up to one line), so a line is masked
up to 28.4 us before its last pixel reaches 2 ms and never after it. The
age counter saturates and is set to its limit by every reset, so a pose is
never taken as fresh without a commit.

At a 1 kHz pose rate the age at a line start stays below 1 ms plus the
host's lateness, so pixels are at most 1.103 ms old. A line started four
lines ahead counts 5 x 1861 + 256 clocks (106.2 us) of emission, so the host
may be late by up to 0.894 ms before lines are masked. A pose frame (nine
elements and the commit, 43 bytes) takes 34.4 us at 10 MHz.

Input loss and return
~~~~~~~~~~~~~~~~~~~~~

A loss is seen within two line periods (41 us), 1 us for a stopped clock.
The layer is masked from the next line started, so the panel stops showing
it within 5 lines plus that (145 us), far inside one output frame.

Each buffer manager keeps two levels per layer. The live level is the port
good and a buffer published since the last loss or reset. The ready level
is the buffer being read published since the last loss or reset, and it is
the live flag of the latch answer. Both cross into ``clk_warp`` through
three voted chains, the ready level in ``hmd_warp_frame`` itself. The frame
control keeps one live bit per layer. The latch answer sets it from the
latched flag and the live level, and every clock clears it while the live
level is low, so a layer lost in mid-frame is masked from the next line
started. Between the warm-up and the next latch the bit follows the ready
level, so a layer comes back from the next line started after its ready
level rises, for both eyes together through the line table. A layer that
was masked in the last frame has its tags swept at the next latch as if its
buffer index had changed, because its new buffer may reuse the old index.

A latch that finds a layer not live latches it early, so that the buffer
can be shown from its publish without waiting for the next latch:

* If a buffer is being written, the latch takes it as it stands. Its publish
  then puts it straight into reading.
* Otherwise the latch takes the newest ready buffer, or keeps the one being
  read, and claims it for the next frame. While the claim holds, the buffer
  manager offers that buffer to the writer instead of the lowest free one,
  although it is being read, because the warp holds it masked. The frame
  written into it is latched early in the same way.
* Either way the answer's flag is low, every other buffer published before
  the loss is freed, a held ring buffer is released, and the warp sweeps the
  layer's tags as for any new index.

At the publish of the buffer latched early the ready level rises, and the
warp shows the layer from the next line started. Its buffer index is the
one it latched, so nothing but the mask changes during the frame and no tag
sweep runs while lines are drawn. A drop of that buffer leaves the claim
for the next frame. The claim lapses only when the writer allocates a buffer
that it chose in the two clocks before the latch made the claim, and the
layer then waits for the next latch that finds it live, as before.

A returning source's row number is unknown until its next vertical sync.
Waiting for it costs up to a frame: 15 ms of PLL lock (the data sheet
maximum, assumed), up to 16.7 ms of wait and a frame of 16.7 ms give 48.3 ms
against the 33.3 ms allowed. The writer therefore starts at once and fills
a ring buffer (doc/formats.rst, ring layout):

* After a loss or a reset of its source domain or of ``clk_mem``, the
  capture waits for two consecutive good line periods with the lock held
  and stores rows from the next line on, numbering them ``y' = 0, 1,
  ...`` in arrival order.
  The tiler takes a free buffer with ``frame_ring`` set.
* At the first vertical sync the capture marks the next row stored, and its
  row number is the origin R. The tiler passes it to the buffer manager
  (``frame_origin``), so a source row ``y`` lies at ``y' = (y + R) mod V``.
  A ring frame that sees no vertical sync began at row 0, and R is 0.
* Tile rows follow the ring layout. Tile row 0 of a column with ``o > 0``
  holds the first ``h - o`` rows written and the last ``o``. The first part
  goes into the writer's return holding store instead of the SDRAM and is
  read back at the end, where the tiler's rows below the last line come
  from the holding store and tile row 0 is written whole.
* A ring tile is written into the part of its column alone (the part
  select without the tile row), because the part that the cache asks for
  a tile follows the source row, and R is known only at the vertical sync.
* The buffer is published when both parts have taken its last tile. The
  buffer manager holds the origin and the index of the ring buffer from the
  publish until the buffer is freed (``ring_valid``, ``ring_buffer``,
  ``ring_origin``).
* The memory side maps every miss on the ring buffer to the ring layout
  and to the part of its column before a port takes it, and returns the
  fills on the channel that asked. When R is not a multiple of ``h`` a
  linear tile lies in two ring tiles of one column, which the part reads
  one after the other, and the words are returned in linear order. The
  cache and the warp see the ring buffer as a plain one.
* The next frame starts at the next vertical sync and is plain. A return
  while a ring buffer is still held (two returns within about two frames)
  starts at the vertical sync instead, with a plain frame that is written
  and published, as does every return while ``TEST_VLINES`` is not a
  multiple of 16. The capture takes ``ring_ok`` from the buffer manager
  through a synchronizer of its own, so it starts no ring frame that the
  tiler would refuse.

The ring layout keeps two properties that a plain row offset would break.
A 4-row window covers at most two tile rows of a column, and these lie in
different tag banks because every column has an even number (192 or 96)
of tile rows around the ring. With the linear layout a column with ``o >
0`` would have 193 or 97 tile rows, and a window at the seam could touch
three tile rows, two of them in one tag bank. The map keeps the cache's
tag banks as they are, since the cache still addresses linear tiles.

The cost falls on the SDRAM while the ring buffer is read. A miss with ``q
> 0`` reads two tiles, and a part serves the ring misses of one channel at
a time, so ring reads that change part wait for the reads in flight. That
lasts until the next plain frame is latched. The writes still alternate
between the parts from one column to the next, as for a plain buffer. The
ring reads have not been run through the cycle-level model.

The warp shows the returning layer from the next line started after its
publish (early latch above). The footprint walk that the tag stages were to
make before the unmasking is not built, so the first lines after it miss
on the layer's whole footprint at once. For both eyes at m = 1.2 that is
1262 scene tiles, about four lines of one part's time against the warp's
lead of three lines. The short-frame testbench shows no underrun (runs
below), but its footprints are smaller than the full-size ones, so the
full-size case is open. A publish that falls in the output's vertical
blanking is shown from line 0, up to 38 lines later. The return time from
the source's clock is:

=================================================  =========  =========
Step                                               Specified  As built
=================================================  =========  =========
Scene PLL lock (assumed maximum)                   15.000 ms  15.000 ms
Word alignment and two good lines                  0.062 ms   0.062 ms
768 rows from an arbitrary row (806 line periods)  16.667 ms  16.667 ms
Last tiles written and published (2 lines)         0.041 ms   0.041 ms
Footprint walk before unmasking (10 lines)         0.207 ms   none
Output blanking, worst phase (38 lines)            0.786 ms   0.786 ms
Next line started and shown (5 lines)              0.103 ms   0.103 ms
Total, worst phase                                 32.866 ms  32.659 ms
Allowed, two source frames                         33.333 ms  33.333 ms
=================================================  =========  =========

The margin as built (0.67 ms) rests on the assumed lock time and on a word
alignment of three lines. The sensor and symbology need neither, so their
margin is 15.7 ms. The early latch misses a returning buffer only in the
clock race described above, and the layer then waits for the next latch,
up to 16.7 ms more.

Each writer has its own holding store of 512 72-bit words (2 EBRs), which
keeps ``h - o`` rows of the three quarters of the columns with ``o > 0``
as the staging words they were read from, with their check bits: 384
words for the scene and the symbology and 192 for the sensor. A store
shared by the three writers would take 4 EBRs but needs an arbiter between
three tilers that may all return at once.

``make mem-test-system`` (``TEST_VLINES`` 16, commit 5465ec9) returns each
layer three times (two bad lines, a stopped clock, a source reset), with
origins 5, 6 and 4, so the
map splits scene and sensor tiles in two of the three and symbology tiles
in all three. Every ring buffer was published 1.03 to 1.07 source frames
after its source returned, read back bit-exact through the map, and found
at its ring address in the SDRAM.

``make ring-test`` (tb/unit/ring) returns each layer at ten phases around
the vertical sync, after idle lines, a stopped clock and a ``clk_mem``
reset, and checks the origin, every ring tile in its part, tile row 0
written after the last row, the held ring buffer and a read-back through
the map. At 2aa18d8 five of its seven writer runs failed. A return at line
``V + 2`` started a plain frame at the vertical sync after one good line,
and after a loss late in a frame the data-enable line count survived the
loss, so every line up to the next vertical sync was bad and the ring
started a frame late with origin 0. The capture now needs its two good
lines at a vertical sync too and drops the count at a loss, and every run
passes at c76bd42. The bench also requires the held ring buffer to be
released in the clock its buffer is freed (case 4 caught a release a
clock late at 9935b0e).

In ``make sim-case-loss``, ``sim-case-reset_streams`` and
``sim-case-reset_mem`` at 21e1f32 (``TEST_VLINES`` 32, source frames of
1.447 ms, two of them 2.895 ms) the layers came back in the times below,
counted from the source's return or the end of the reset. The first figure
is the design's: the display time of the first line started with the layer
unmasked, found from prints of the buffer manager and the frame control in
a debug build of the same RTL (not committed). The figure in parentheses is
the testbench's, from the first line that it can tell shows a frame sent
after the return. Its line check cannot yet tell a ring buffer that starts
in the frame after the return, and the first lines of every frame sample
source rows above the picture, so it counts later or not at all (n/a). At
5465ec9 the testbench counted 3.785 and 3.949 ms for the scene, 3.351 and
5.137 ms for the sensor and 3.880 and 4.116 ms for the symbology in case
loss, and 3.186, 2.766 and 2.367 ms in case reset_streams. The testbench
gave the same figures and verdicts again at 9935b0e and c76bd42.

=============  ========================  ========================  ===================
Layer          Case loss, first return   Case loss, second return  Case reset_streams
=============  ========================  ========================  ===================
scene          1.738 ms (2.338 ms)       2.439 ms (n/a)            3.124 ms (3.186 ms)
sensor         1.593 ms (1.593 ms)       2.180 ms (n/a)            1.257 ms (1.319 ms)
symbology      1.833 ms (2.432 ms)       1.552 ms (n/a)            2.284 ms (2.367 ms)
=============  ========================  ========================  ===================

Every return but the scene's after its ``clk_scene`` reset is within the
two source frames. There the scene's word alignment took 0.777 ms (37.6
lines) from the end of the reset to ``rx_locked``, where the table above
allows three lines, and the buffer was published 0.055 ms after the last
line of an output frame had started, so it was first shown at line 0 of the
next one, 0.834 ms after the publish. The short frames make the vertical
blanking 38 of 70 lines. The alignment time lies in ``hmd_scene_align``
and is not traced here. Every returning buffer was latched early, the three
second returns of case loss through a claim.

After the ``clk_mem`` reset of case reset_mem all three layers were shown
from line 0 of the frame that began 1.474 ms after the release (the
testbench saw them at line 4, 1.557 ms). At 2aa18d8 the same case showed
them a frame later, from 2.922 ms (line 4 at 3.004 ms), because the writers
did not take the reset into their source domains and the warp showed a
layer only from a latch. The testbench's check of this return takes the
first line after the reset that it reads as showing the scene, and it reads
a line whose world layers sample rows outside the picture that way, so it
reports 0.130 ms on both commits. No run showed an underrun. The testbench's
scene PLL locks within about 2 us, so these figures leave out the 15 ms
lock, which at full size would add 0.9 of a source frame.

The line check names a line that samples only the rows of one source frame
in a ring buffer as that whole frame. Case loss therefore fails ``one frame
of each source per output frame`` at c76bd42, which is not among its known
misses: output frame 9 shows the sensor's ring buffer (frames 10 and 11,
split at row 24) from line 14, and lines 29 to 31, which sample only rows
of frame 11, are named frame 11. Every line of that frame matches the
model bit for bit. At 2aa18d8 the sensor came back only at the next latch,
a frame later, and the case passed this check. Case reset fails this check and ``both
eyes show one pose and one frame of each source`` in the same way on both
commits (the symbology's ring buffer after the board reset), and it is not
listed either. Cases base, reset_mem, reset_warp and reset_pix pass every
check at c76bd42.

The return costs logic on both sides. A hierarchical ``synth_ecp5
-nowidelut`` of the scene ``hmd_layer_writer`` alone grew from 1,306 LUT4,
1,040 flip-flops and 8 EBRs (1c8563e) to 1,462 LUT4, 1,108 flip-flops and
10 EBRs (92a8fc5), 72 LUT4 of it the selection between staging and the
holding store ahead of the decoder. The map in ``hmd_mem_system`` took
1,441 LUT4, 112 CCU2C and 192 flip-flops of the module's own logic and 188
LUT4 and 186 flip-flops of triplicated state in the same kind of run
(92a8fc5). Most of it selects request and fill fields between the two
ports and channels of each layer. Applying the origin in the cache's
address arithmetic instead would leave the ports as they are, but changes
the tag stages.

EBR budget
~~~~~~~~~~

==========================================  ====================  =====  =======
Store                                       Shape                 16K    32K
                                                                  scene  scene
==========================================  ====================  =====  =======
Meshes, six                                 1024 x 72             24     24
Cache data, scene, two eyes x 16 banks      1024 or 2048 x 18     32     64
Cache data, sensor, two eyes x 16 banks     2048 x 9              32     32
Cache data, symbology, two eyes x 16 banks  2048 x 9              32     32
Cache directories                           distributed RAM       0      0
Miss FIFOs                                  distributed RAM       0      0
Fragment queues, two                        256 x 236             14     14
Reciprocal tables, two                      257 x 31              2      0
Node buffers, two                           2 x 99 x 72           4      4
SDRAM read and write buffers                none                  0      0
Input staging                               see above             16     16
Return holding stores, three                512 x 72              6      6
Line buffers, two                           4096 x 24             12     12
Alert layer                                 1536 x 72             6      6
Night-mode curves, two                      256 x 13              2      0
Total                                                             182    210
==========================================  ====================  =====  =======

The model decided the 32K scene store, so the budget is 210 of the 208
EBRs, two over because each writer has its own holding store (input loss
and return). The 16K column is kept for comparison. The plan's figure was 180, made up
differently: its six directory EBRs cannot give the tag stages their
parallel reads, and its eight SDRAM buffer EBRs are not needed because fill
words go straight to the data stores and staging is the write buffer. The
fragment queues, pose units and holding store take the difference.

Multipliers
~~~~~~~~~~~

Every product maps to one MULT18X18D.

=================================================  ========  =====
Use                                                Per unit  Total
=================================================  ========  =====
Rotation, three by three                           9         18
Reciprocal interpolation                           1         2
Projection, ``s * rm`` and ``PROJ_F * q``          4         8
Vertical interpolation, 19-bit difference          2         4
Bilinear filters, 3 each, 4 layers, 4 lanes        12        48
Blend, 2 per layer, 4 layers, 4 lanes              8         32
Total                                                        112
=================================================  ========  =====

The pose units count per eye and the filters and blend per lane. That is
112 of 156. The plan's 108 had six datapaths with 90 and the pose units
with 18. The pair scheme needs four lanes instead of six datapaths, and the
pose units need their projection and interpolation counted too. The
night-mode curve is a table and needs none.

I/O count
~~~~~~~~~

==============================================  ====
Signal group                                    I/O
==============================================  ====
SDRAM A and B, 52 each                          104
Sensor port (8 data, clock, syncs, enable)      12
Symbology port (4 data, clock, syncs, enable)   8
Scene LVDS input, five pairs                    10
Panels, five pairs each                         20
Host SPI and interrupt                          5
Oscillator                                      1
Reset, fault, heartbeat, two panel and two      7
backlight enables
Total                                           167
==============================================  ====

The requirements count 174 of the package's 205 I/O and place the memories
and parallel ports on the 3.3 V top and bottom banks. Those banks bond 27,
33 and 13 balls (73), against 124 for the memories and parallel ports, so
we keep the package figures and put SDRAM B and the sensor port on the left
banks (doc/pins.rst). The requirements do not break their 174 down. Four
DQM lines and CKE on each part would add 8 to the 167 here (175), so the
difference is mostly the joined DQM lines and the tied CKE, and the
remaining ball is not traced. The ball list in doc/pins.rst is the count
that the pin check uses.

Figures from the cycle-level model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model in perf/ measured these at full size in ``make perf``: three
frames of each of its six analytic cases at the envelope (minification 1.2
over the whole display, eyes 8 source rows apart, still, rolled, turning at
300 degrees a second and nodding) and of the steepest optics meshes, also
with 30 degrees of roll, 12 runs at ``WAYS`` 4, ``SET`` a mod S, slots 2048
/ 1024 / 512 and a queue of 256. The figures are the worst over the runs
unless a case is named. Reports are build/perf/full-CASE.txt, and the run
record is runs/perf-full.md.

===================================  ==============  ===================================  ==========================
Figure                               Derived here    Full size                            Run
===================================  ==============  ===================================  ==========================
Scene live set, two eyes offset      20.2K texels    22.2K texels, 1388 tiles (turn)      runs/perf-full.md
Sensor live set, two eyes offset     22.7K texels    24.7K texels, 772 tiles (turn)       runs/perf-full.md
Symbology live set, two eyes offset  26.9K texels    28.8K texels, 450 tiles (turn)       runs/perf-full.md
Fills per distinct tile              1.0 if it fits  1.000 to 1.004 (nod)                 runs/perf-full.md
Reads per part, mean line            100.8 tiles     45.7 tiles (turn)                    ``full-turn.txt``
SDRAM clocks per tile moved          11.43 (70%)     11.4 to 12.8 (63% to 70%)            ``full-CASE.txt``
Memory time per part, mean line      1792 clocks     1036 to 1331 clocks                  runs/perf-full.md
Memory time per part, worst line     2560 clocks     2482 of 2481 (nod), p99 2446         runs/perf-full.md
Fill latency, mean                   0.3 to 1.6 us   0.24 to 0.64 us, longest 14.6 us     runs/perf-full.md
Fragment queue occupancy, maximum    256 or less     256 (level, turn, nod, eye 1)        runs/perf-full.md
Split fragments per line             0 at m below 2  0                                    runs/perf-full.md
Least slack of a line                none derived    31.5 us (nod)                        runs/perf-full.md
Underrun count                       0 required      0 in 12 runs                         runs/perf-full.md
===================================  ==============  ===================================  ==========================

The clocks per tile are the mean busy clocks of a part over the tiles it
moved, at the model's assumed part timing. The mean reads are less than
half the derived figure, which takes A = 1.44 and 1.25 overfetch on every
line. The difference has not been traced, so the derived figure stays the
budget. The worst lines
fill a whole line of one part: the top edge of the source entering the
footprint, the line after a pose step during fast motion, the bottom
partial tile row of an input frame (up to 210 writes a part) and rows at
slopes where the part select sends most new tiles to one part (177 against
14 reads in one line of the turn). The three-line lead absorbed all of them.
``make perf-test`` runs 32 lines of the turn and must reject a 1024-slot
scene store, which underruns 63 times there (runs/perf-test.md).

The SDRAM port's unit test (tb/unit/mem/tb_sdram_port.sv, phase 2) moves
2880 bursts in 29,214 clocks of its mixed traffic, 78% of the data bus
(``make mem-test`` at 6b5c315).

Not measured: a mesh with minification 1.2 on the axis and the optics'
curvature together, rolls beyond 35 degrees in a turn, and what
doc/performance.rst lists as left out of the model (upsets, resets, the
return of a layer, command bus conflicts).

Resets
------

Every domain has its own reset, asserted asynchronously and released through
a synchronizer (doc/clocks.rst). Each reset is also brought, synchronized,
into every domain it exchanges data with. No port, FIFO or memory port
accepts a transfer while the logic behind it is in reset, and a port opens
only after its partner has been seen out of reset.

``clk_scene``, ``clk_sensor`` or ``clk_symbol`` alone
   The capture stops and writes nothing into staging. The writer drops the
   buffer being written unpublished, and the layer is masked from the next
   line started. When the reset ends the port waits for two good lines and
   the layer returns as described under input loss. Other layers, alerts
   and scanout are unaffected.

``clk_mem`` alone
   The SDRAM controllers stop issuing commands (CS high), and the buffer
   managers, writers and fill writes reset. In ``clk_warp`` the epoch
   advances, the directories drop every slot and pending miss, and the
   fragments waiting on fills are released with their world samples
   masked. The stored layers are masked from the next line started and
   stay masked until each has a newly published frame. The source domains
   stop writing staging. After the release the controllers restart in
   0.30 us (SDRAM start and restart), and each writer restarts as after a
   return, so each layer's buffer is published about a source frame after
   the release and shown from the next line started (input loss and
   return). SDRAM contents are not relied on. Alerts and scanout continue
   throughout.

   The old buffers cannot be shown to the end of the frame. The reset
   frees every buffer, so a restarted writer may take the index that the
   warp is reading. The reset clears the live level of every layer,
   and the frame control masks each layer as after a loss (input loss and
   return). Lines started before the reset are shown as computed, at most
   five lines.

``clk_warp`` alone
   The SPI slave drops a transfer in progress and does not drive
   ``spi_miso``. The pose units, pixel lanes, tag stages, fragment queues,
   scrubbers and the line buffer write side reset, and the pose age is set
   to its limit. The configuration registers, the committed pose and the
   counters keep their values, because only the board reset clears them.
   In ``clk_mem`` requests of the old epoch are dropped and fills of the
   old epoch are not written. The line buffer read side resets with the
   write side, so scanout shows black from the reset. The warp restarts at
   the next line 770 latch, or at once when the reset ends between line
   770 and line 803, so the picture returns with the next frame, world
   layers masked until a pose is committed. The copy of ``CONTROL.run`` in
   ``clk_pix`` is kept until the frame start, where it takes the warp's
   copy for that frame. Underruns are not counted from the reset until a
   line arrives complete in either eye, and at most until the second frame
   start after the reset, because a reset after line 803 costs the warp
   the next frame.

``clk_pix`` alone
   The serializers send idle words (doc/interface.rst, Video ports) and
   the line buffer read side resets. The warp discards the line in flight
   and waits for the frame start. After the release the timing generator
   starts at line 768, so the next frame's latch and warm-up run normally.
   As after a ``clk_warp`` reset, no underrun is counted until a line
   arrives complete. Both panels share the clock and stay aligned. The
   panel and backlight enables stay as ``CONTROL`` sets them.

Board reset
   Every domain resets. The PLLs keep running. Registers take their reset
   values (doc/interface.rst), so ``CONTROL.run`` is 0 and the panels are
   black and disabled until the host sets them. Mesh, alert and table
   memories keep their contents, and the scrubbers correct them.

The first transfer after a release is taken as normal. The SPI
synchronizers are not reset and keep sampling the pins, so a ``spi_cs_n``
fall in the first ``clk_warp`` clock after the port's reset synchronizer
releases starts a transfer, while a transfer already under way across the
reset is ignored until ``spi_cs_n`` rises (doc/interface.rst, Host SPI
port). An input port counts its first good line from
the first full line it sees. The first miss request after a ``clk_mem`` or
``clk_warp`` release carries the new epoch.

Upsets
------

One upset is judged against the same run without it, on both panels, from
the upset to at least six lit lines of each panel after it:

* A single upset in a triplicated register, an ECC-protected word (meshes,
  alert layer, reciprocal tables, staging, holding store, miss requests) or
  a parity-checked cache word, tag or stamp changes no pixel, no line start
  and no panel format. It may add one corrected event to ``FAULT_COUNT`` and
  nothing else. The underrun and split counters do not move.
* A single upset in the pixel pipeline, node buffers, line buffers,
  serializers or a fragment queue entry changes the pixels of at most one
  line number, ending within 6 lines of the upset, and adds at most one
  underrun.
* A double error in a SECDED word, or a triplicated bit held against the
  other two for 0.5 us, raises ``FAULT_COUNT`` bits 31-16 or the ``fault``
  pin.
* The two panels start every line within one pixel clock of each other.

The reciprocal tables are constant SECDED words (32 bits, 26 of data),
decoded after the table's read register. A single error is corrected on
every read and not counted, because nothing rewrites the word. A double
error sets the ``fault`` pin through the pose unit's ``double_err``, and the
node projected with it is made invalid (doc/formats.rst, reciprocal), so the
pixels on either side of it sample 0 from the layers that use its coordinate
pair until the image is loaded again. Projected with the wrong word, the
node would land far from its neighbours and send every span beside it
across the source.

Not built yet
-------------

The image as built carries every layer and both panels. These parts of this
specification are not built, or are built otherwise:

==========================================  =========================================================
Part                                        State
==========================================  =========================================================
Night-mode curve                            not built (later release)
Return holding store                        one store of 2 EBRs per writer, not 4 EBRs shared by the
                                            three writers
Footprint walk before unmasking a           not built. The first lines started after the ready level
returning layer                             rises miss on the layer's whole footprint at once
Allocator                                   one engine per layer, 2 clocks a miss and 3 a conflict
                                            miss, not one per tag bank
Parity refetch                              rewrites both stores behind a read guard, not the
                                            failing eye's store alone
Directories                                 the tags and stamps are in 24 EBRs, not in distributed
                                            RAM, and the reciprocal tables are in 2 EBRs as SECDED
                                            words
==========================================  =========================================================

The review findings behind each of these are in doc/design_review.rst, and
the protection departures in doc/protection.rst.

Contradictions kept
-------------------

Where two figures disagree we keep the external one and record the
arithmetic:

* Top and bottom banks hold 73 balls, not the 124 that the memories and
  parallel ports need (I/O count above).
* The design uses 167 of 205 I/O against the requirements' 174 (I/O count
  above).
* The requirements' 578 MB/s total is a frame average at A = 1.0. The worst
  line at A = 1.44 needs 107% of a line per part at the assumed efficiency
  (SDRAM bandwidth above).
* The requirements' 9 us a line for misses becomes 3.6 us with the pair
  scheme (warp time above).
* The requirements' unit table gives 130 EBRs and 108 multipliers. The
  derived budgets are 208 and 112.
