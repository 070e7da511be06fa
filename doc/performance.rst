Performance model
=================

The cycle-level model in perf/ runs the fill path of the tile caches at full
size: both eyes, all three stored layers, 1024x768 output with the VESA
timing (1344 x 806 at 65 MHz), ``clk_warp`` at 90 MHz and ``clk_mem`` at
120 MHz. It takes the meshes, poses and registers of a case folder
(doc/formats.rst, Test case files) and reports, per run, the live set of
each layer, the overfetch, the miss traffic and memory time per line, the
split fragments, the fragment queue occupancy and the underrun count. We
used it to fix ``WAYS``, ``SET``, the slots per layer and the fragment
queue depth. The run records are in ``runs/perf-*.md``.

What the model contains
-----------------------

Every clock of the three clocks is an integer number of time units (1/4680
us: 52 for ``clk_warp``, 39 for ``clk_mem``, 72 for the pixel clocks), so
the crossings fall where they would in the design.

* Geometry. The pixel coordinates come from the bit-exact arithmetic of
  doc/formats.rst (rotation, reciprocal table, projection, vertical and
  horizontal interpolation). The fragments follow the pair scheme: 1536 a
  line and eye, one 4x4 window per stored layer, a pair split into two
  fragments when its pixels lie more than two texels apart, and a texel
  outside the source needs no tile.
* Tag stage. One fragment a clock per eye. All tiles of a fragment are
  looked up together, and the fragment stalls without effect when a set
  has no replaceable way, a miss FIFO is full or the queue is full. Each
  layer has one allocator per tag bank, and eye 1 retries in the next
  clock when eye 0 allocated in the same tag bank.
* Directory. Shared by both eyes, four tag banks of ``WAYS``-way sets per
  layer, tags ``{buffer, i, j}``. A slot is replaceable when neither eye's
  stamp lies between that eye's consumed and issued counts and its fill
  has completed. Among the replaceable ways the least recently referenced
  one is taken, and an invalid way before any. A hit on a slot whose fill
  is pending waits on that fill (a merge when the other eye asked for it).
* Fragment queue. One per eye, in order. The head leaves when the
  completion count of every (layer, part) it depends on, as seen in
  ``clk_warp`` after three clocks of synchronizer, has reached the number
  that the tag stage gave it.
* Miss path. A request reaches its port three ``clk_mem`` clocks after the
  tag stage sent it. Each part serves each layer's requests in order. The
  fill counts as complete one clock after its last word.
* SDRAM. Two parts, four banks each, open rows, the next bank prepared
  during the current burst, refresh every 1875 clocks with all banks
  closed first, and one idle clock between read data and write data. The
  arbiter serves refresh when due, then a write that has waited one line,
  then the fill that can start soonest, then the write that can start
  soonest.
* Writers. Each input runs its own 1344 x 806 raster at 65 MHz from its
  own phase. A tile becomes a write request when its last texel arrives
  (staggered rows, partial tiles at the top and bottom), and it must be
  written within h line periods, the depth of two tile rows of staging.
  Triple buffering, publication after the last write and the latch at line
  770 with a tag sweep (one clock a slot) are modelled.
* Warp and scanout. The tag stages walk lines 0 to 3 after the sweep. Line
  ``y`` starts when scanout starts line ``y - 3``. A line has underrun
  when its last fragment has not left the queue, plus 16 clocks of
  datapath and three pixel clocks of ``lb_done`` synchronizer, by the
  start of its active period.

The part timing is assumed, for a 128 Mb x32 SDR SDRAM at 120 MHz (8.33 ns):

=========  ==============  ======  =====================================
Parameter  Assumed figure  Clocks  Use
=========  ==============  ======  =====================================
CL         3 clocks        3       read data after READ
tRCD       18 ns           3       ACTIVE to READ or WRITE
tRP        18 ns           3       PRECHARGE to ACTIVE
tRAS       42 ns           6       ACTIVE to PRECHARGE
tRC        60 ns           8       ACTIVE to ACTIVE, one bank
tRRD       12 ns           2       ACTIVE to ACTIVE, two banks
tWR        2 clocks        2       last write data to PRECHARGE
tRFC       66 ns           8       REFRESH to ACTIVE
tREFI      15.6 us         1875    4096 rows in 64 ms
=========  ==============  ======  =====================================

What it leaves out
------------------

* Command bus conflicts. A PRECHARGE or ACTIVE may share a clock with a
  READ or WRITE of the other transaction. Three commands a burst leave room,
  so this is worth at most a clock now and then.
* The controller's own pipeline, the SECDED decode of the miss request and
  the store write are folded into fixed delays. The margin runs add delay
  to every fill instead (``--fill-delay``).
* Write data is taken to be ready in staging when the write is chosen.
* The node computation of the pose unit overlaps the previous line and
  costs the fragment stream nothing.
* Upsets, parity replays and the single-eye refills they cause, resets,
  lost inputs and the return of a layer.
* Clock drift. Every input runs at exactly 65 MHz.
* The alert layer, which never waits on a fill.
* Every stored layer is sampled with the rotated pair whatever the case's
  ``LAYER_CTRL`` says, which is the heavier load (``--regs-layers`` follows
  the registers).

Cases
-----

The analytic cases are written by ``perf_cases`` (perf/cases.cpp) into
build/perf/cases. They sit at the envelope of the requirements rather than
at a real lens: minification 1.2 over the whole display (A = 1.44 on every
line that lies inside the source), red and blue 2 texels either side of
green at the corners and growing linearly with the field, and eye 1 sampling
8 source rows below eye 0.

=========  ===========================================================
Case       Head motion
=========  ===========================================================
level      still and level
steep      still, rolled 30 degrees
turn       300 degrees a second about the source vertical, rolled 30
           degrees and rolling on at 100 degrees a second
nod        300 degrees a second about the horizontal axis, rolled 30
           degrees
tilt       still, rolled +7.1 degrees (one tile pair down per eight across)
tilt-back  still, rolled -7.1 degrees
=========  ===========================================================

``make perf`` also runs every case folder under tests/cases/optics (the
steepest meshes of the optics reference, poses by their schedule.txt), each
once as it is and once with 30 degrees of roll added to every pose
(``--roll 30``). Those meshes reach minification 1.2 only in the corners,
so their live sets are about 60% of the analytic ones.

Results that fix the sizes
--------------------------

=====================  =============  ===================================  ======================
Size                   Value          Reason                               Run
=====================  =============  ===================================  ======================
``SET(a, b)``          ``a mod S``    ``(a + 8b) mod S`` puts a whole      runs/perf-baseline.md,
                                      row in one set at a roll of -7.1     runs/perf-set-function.md
                                      degrees (16 live scene tiles in a
                                      set, 9.7 fetches a tile, 4511
                                      underruns), also with 8 ways
``WAYS``               4              8 ways gain nothing once ``SET`` is  runs/perf-set-function.md
                                      right, and cost twice the tags read
                                      per tag bank and clock
Scene slots            2048           the envelope's scene live set is     runs/perf-scene-store.md
                                      1267 to 1390 tiles (22.2K texels),
                                      1024 slots fetch the scene 4.3 to
                                      5.1 times over and underrun
Sensor slots           1024           772 live tiles at most               runs/perf-full.md
Symbology slots        512            450 live tiles at most, 0.1% extra   runs/perf-full.md
                                      fills, no underrun
Fragment queue depth   256            32 needed as modelled, 64 with 0.2   runs/perf-queue.md
                                      us more fill latency, 256 still
                                      clean with 2.4 us more
Miss FIFO depth        16 or more     depth does not change the underrun   runs/perf-queue.md
                                      count
Tile shapes            as formats     4x4 gives the narrowest scene band   runs/perf-scene-store.md
                                      at 30 degrees, and the eye offset
                                      dominates the band
=====================  =============  ===================================  ======================

With these sizes every full-size run is free of underruns and staging
overflows, including the steepest optics meshes during the 300 degree per
second turn with 30 degrees of roll (runs/perf-full.md). The figures of the
worst case, the analytic turn:

==================================  ==================================
Figure                              Turn, three frames
==================================  ==================================
Live set, scene / sensor / symbol   1388 / 772 / 450 tiles
                                    (22.2K / 24.7K / 28.8K texels)
Fills per distinct tile             1.000 / 1.000 / 1.001
Scene fills a line, mean / max      52.2 / 162 (both eyes)
Memory time a line, part 0          1165 mean, 1726 p99, 2481 max
                                    of 2481 clocks
Fill latency                        0.32 us mean, 10.2 us max
Split fragments                     0
Queue occupancy, eye 0 / eye 1      1.7 / 28.0 mean, 85 / 256 max
Least slack of a line               39.2 us
Underruns                           0
==================================  ==================================

A few lines fill a whole line period of one part: the top edge of the
source entering the footprint on a level view, the line after each 1 kHz
pose step during fast motion, the bottom tile row of an input frame (3 of 4
columns hold partial tiles that complete together), and rows at slopes
where the part select ``(i + (i >> 2) + j) mod 2`` sends most new tiles to
one part (177 against 14 reads in one line of the turn, 179 against 46 on a
level mesh rolled +20.6 degrees). The three-line lead absorbed all of them.

The slot state must also count a pending fill as a use. A lookup of the
warm-up walk allocates a slot and sends a miss without queueing a fragment,
so by the rule of doc/formats.rst the slot is replaceable while its fill is
still on the way, and a second allocation could then receive the first
tile's data from the other part after its own. The model keeps a slot in use
until the completion count of its fill has been seen.

Running the model
-----------------

``make perf`` makes the full-size runs (about a minute) and checks their
reports. ``make perf-test`` is the short regression of runs/perf-test.md.
The model itself takes these options:

===================  ========================================================  ==============
Option               Meaning                                                   Default
===================  ========================================================  ==============
``--case DIR``       case folder (meshes, poses, regs, schedule)               required
``--ways N``         ways per set                                              4
``--set N``          0 ``(a + 8b) mod S``, 1 ``a mod S``                       0
``--slots A,B,C``    slots of scene, sensor, symbology                         1024,1024,512
``--queue N``        fragment queue depth                                      256
``--fifo N``         miss FIFO depth per layer and part                        64
``--frames N``       frames to run                                             2
``--lines A:B``      output lines of each frame                                0:767
``--roll DEG``       roll added to every pose                                  0
``--lead N``         lines the warp may run ahead of scanout                   3
``--urgent N``       lines a write waits before it goes ahead of fills         1
``--fill-delay N``   ``clk_mem`` clocks added to every fill                    0
``--replace N``      1 prefers slots both eyes have read                       0
``--phase P,P,P``    input frame phases, fractions of a frame                  0.31,0.57,0.83
``--sdram K=V,...``  part timing in clocks (cl, rcd, rp, ras, rc, rrd, wr,     as above
                     rfc, refi, turnaround)
``--regs-layers``    follow the case's ``LAYER_CTRL``                          off
``--report FILE``    write the report                                          none
``--trace FILE``     write one line of figures per output line                 none
===================  ========================================================  ==============

The defaults are the starting sizes of doc/formats.rst. The recommended
sizes are passed by perf/perf.mk.

Weaknesses
----------

* The analytic meshes have no lens curvature, and the optics meshes reach
  minification 1.2 only in the corners. A mesh with both has not been run.
* The SDRAM figures are assumed, not taken from a chosen part's data sheet.
* The controller is modelled at transaction level with the timing rules
  above, not command by command as the RTL issues them.
* The short regression covers 32 lines and cannot catch a shallow queue or
  the frame start.
* Part balance is reported but no other part select was tried.
