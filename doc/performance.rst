Performance model
=================

The cycle-level model in perf/ runs the fill path of the tile caches at full
size: both eyes, all three stored layers, 1024x768 output with the VESA
timing (1344 x 806 at 65 MHz), ``clk_warp`` at 90 MHz and ``clk_mem`` at
120 MHz. It takes the meshes, poses and registers of a case folder
(doc/formats.rst, Test case files) and reports, per run, the live set of
each layer, the tile rows that each band column needs, the overfetch, the
miss traffic and memory time per line, the store port clocks taken by
fills, the split fragments, the fragment queue occupancy and the underrun
count. We used it to fix the band rows ``R``, the sharing of the data
stores and the fragment queue depth, and earlier the sizes of the
set-associative cache that the band replaced. The run records are in
``runs/perf-*.md``.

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
  looked up together, and the fragment stalls without effect when a
  conflict miss has to wait, a miss FIFO is full or the queue is full. Each
  tag bank ``(i mod 2, j mod 2)`` takes one allocation a clock, and eye 1
  looks up again in the next clock when eye 0 allocated in the same bank.
* Band. One directory per layer, shared by both eyes. Tile ``(i, j)`` lives
  in slot ``(i, j mod R)``, with ``j`` the staggered tile row. A lookup
  whose slot holds another tile is a conflict miss. It replaces the tile
  only when neither eye's stamp lies between that eye's consumed and
  issued counts and the old tile's fill has been written, and until then
  that eye's tag stage waits. Stamps are therefore read only on a conflict
  miss. A hit on a slot whose fill is pending waits on that fill (a merge
  when the other eye asked for it). The lookups see every allocation at
  once, which is what the tag bypass gives. With ``--no-bypass`` a lookup
  sees a new tag only ``--tag-delay`` clocks after its write and misses the
  same tile again before that.
* Miss engine. Each layer has one engine that takes the misses and conflict
  checks of both eyes one at a time, the eyes in turn, for a set number of
  clocks each (``--engine``). A fragment with misses waits until the
  engines of all its layers have done its lookups, and a conflict check
  that finds the slot in use keeps its engine until the slot is free.
* Warm-up. The tag stages walk lines 0 to 3 after the sweep. A warm-up
  lookup allocates and requests like any other but queues nothing, and a
  conflict miss that would wait is dropped for that tile.
* Fragment queue. One per eye, in order. The head leaves when the
  completion count of every (layer, part) it depends on has reached the
  number that the tag stage gave it, and when no fill holds its store port
  in that clock.
* Miss path. A request reaches its port three ``clk_mem`` clocks after the
  tag stage sent it. Each part serves each layer's requests in order.
* Fill path. A fill crosses to ``clk_warp`` as a whole tile three clocks
  after its last word and is written into its layer's store, one tile at a
  time per layer, in 1 clock for a scene tile, 2 for sensor and 4 for
  symbology. In a store that both eyes read, the write takes the port of
  one eye for those clocks, the port of an eye whose queue head is not
  reading if there is one, otherwise the eyes in turn. The completion count
  of the (layer, part) is incremented in ``clk_warp`` after the last write
  clock and seen by the queue heads in the next clock. With ``--copies 2``
  a layer has one store per eye and fills take no read clock.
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
* Upsets and the refetches and replays they cause, resets, lost inputs
  and the return of a layer.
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

The band replaced a 4-way set-associative directory with a data store per
eye (runs/perf-full.md). The figures below are from ``make perf`` at commit
a188651 and the extra runs of runs/perf-band.md. Rows needed is the largest
number of consecutive tile rows whose tiles are live together in one
column, for both eyes. Port clocks are the ``clk_warp`` clocks a line in
which fills held a store port.

================================  ======================  =======================
Figure, worst case of every run   Scene / sensor /        Case
                                  symbology
================================  ======================  =======================
Rows needed                       7 / 8 / 5               turn (analytic, rolled
                                                          30 degrees and rolling)
Rows needed, optics meshes        6 / 6 / 4               turn with 30 degrees of
                                                          roll
Fills per distinct tile           1.004 / 1.004 / 1.004   nod
Port clocks a line, mean          61.1 / 61.1 / 61.4      level
Port clocks a line, p99           270 / 272 / 278         nod
Port clocks a line, max           301 / 306 / 512         nod, level
Reads delayed a line, one eye     447 clocks              level (top edge of the
                                                          source enters)
Least slack of a line             27.9 us                 nod
Underruns                         0                       every run
================================  ======================  =======================

* ``R`` is 8 for the scene and sensor and 4 for the symbology. Every column
  of every run needs at most 7 scene rows and 8 sensor rows. The symbology
  needs 5 rows in the analytic turn, whose roll grows from 30 to about 35
  degrees during the run, so 0.3% of its symbology tiles are fetched
  twice. No conflict miss waited and no line underran, but the band does
  not hold there for the symbology, and ``make perf`` reports it. An ``R``
  of 8 for the symbology holds every run and needs no more data EBRs,
  because 1024 slots of 4 texels at 4 bits still fit one 16 Kbit EBR a
  bank. It doubles the symbology tags and changes the cache interface, so
  it is left open.
* One store per layer serves both eyes, the scene too. Fills take a mean of
  about 60 port clocks a line per layer, and 1,024 on the line where the
  top edge of the source enters a level view, against 325 spare clocks a
  line per eye. The warp's lead of three lines absorbs that line. A scene
  store per eye (``--copies 2,1,1``) gains at most 0.9 us of slack and is
  not needed.
* The miss engine of a layer, which takes the misses and conflict checks of
  both eyes one at a time, must finish a miss in 2 clocks and a conflict
  miss in 3, or overlap them. In a full band almost every miss is a
  conflict miss. With 4 clocks a conflict miss the analytic steep, turn and
  nod cases underrun (366 to 981 lines of both eyes in three frames), and
  with 5 every analytic case does (1,335 to 1,854). The optics meshes pass
  with 5.
* The tag bypass is needed. Without it every tile is fetched 1.4 to 1.5
  times, and the repeated misses take the engine's time, so the analytic
  level and turn cases underrun.
* Roll envelope. The band holds (rows needed at most ``R`` in every layer)
  up to 35 degrees of roll on the still analytic meshes and on the optics
  turn, and to about 35 degrees during the analytic turn for the scene and
  sensor. At 40 degrees the symbology needs 5 rows, and at 45 degrees the
  sensor needs 9 and the scene 8. During the analytic turn the first
  underruns appear at 55 degrees.

================  ====================  ====================  ==================
Roll, degrees     Still analytic mesh   Optics turn           Analytic turn
                  rows needed           rows needed           (30 plus roll)
================  ====================  ====================  ==================
0                 5 / 5 / 3             4 / 4 / 3             7 / 8 / 5
10                5 / 5 / 3             5 / 5 / 3             9 / 9 / 5
20                6 / 6 / 4             5 / 5 / 3             10 / 12 / 7
25                6 / 6 / 4             5 / 6 / 4             12 / 13 / 7
30                6 / 7 / 4             6 / 6 / 4             14 / 16 / 9
35                7 / 7 / 4             6 / 7 / 4             16 / 19 / 10
40                7 / 8 / 5             7 / 8 / 5             20 / 23 / 12
45                8 / 9 / 5             8 / 9 / 5             26 / 31 / 16
================  ====================  ====================  ==================

The roll runs are two frames each. None underruns except the analytic turn
from 25 degrees added on.

The other sizes stay as the 4-way runs fixed them: a fragment queue of 256
(runs/perf-queue.md) and a miss FIFO of 16 or more per layer and part. The
fill FIFO into ``clk_warp`` held at most 6 tiles per layer in any run.

Running the model
-----------------

``make perf`` makes the full-size runs (about a minute) and checks every
report for its sections and for zero underruns, staging overflows and
layers whose rows needed exceed ``R`` (``rows-over``). ``make perf-test``
is the short regression of runs/perf-test.md. It runs 32 lines of the turn
and must reject the same run with a scene band of four rows and a report
cut short. The model itself takes these options:

===================  ========================================================  ==============
Option               Meaning                                                   Default
===================  ========================================================  ==============
``--case DIR``       case folder (meshes, poses, regs, schedule)               required
``--rows A,B,C``     band rows ``R`` of scene, sensor, symbology               8,8,4
``--copies A,B,C``   stores per layer, 1 shared by both eyes, 2 one per eye    1,1,1
``--no-bypass``      lookups see a tag write only after ``--tag-delay``        bypass on
``--tag-delay N``    clocks from a tag write to the lookups without bypass     4
``--engine M,C``     miss engine clocks for a miss and a conflict miss         0,0
``--queue N``        fragment queue depth                                      256
``--fifo N``         miss FIFO depth per layer and part                        64
``--frames N``       frames to run                                             2
``--lines A:B``      output lines of each frame                                0:767
``--roll DEG``       roll added to every pose                                  0
``--lead N``         lines the warp may run ahead of scanout                   3
``--urgent N``       lines a write waits before it goes ahead of fills         1
``--fill-delay N``   ``clk_mem`` clocks added to every fill                    0
``--phase P,P,P``    input frame phases, fractions of a frame                  0.31,0.57,0.83
``--sdram K=V,...``  part timing in clocks (cl, rcd, rp, ras, rc, rrd, wr,     as above
                     rfc, refi, turnaround)
``--regs-layers``    follow the case's ``LAYER_CTRL``                          off
``--report FILE``    write the report                                          none
``--trace FILE``     write one line of figures per output line                 none
===================  ========================================================  ==============

The defaults are the sizes of the specification with a free engine.
perf/perf.mk passes the sizes again, with the engine at 2 and 3 clocks.

Weaknesses
----------

* The analytic meshes have no lens curvature, and the optics meshes reach
  minification 1.2 only in the corners. A mesh with both has not been run.
* The SDRAM figures are assumed, not taken from a chosen part's data sheet.
* The controller is modelled at transaction level with the timing rules
  above, not command by command as the RTL issues them.
* Rows needed counts a tile as live from the first line that refers to it
  to the last, which can only overstate the band that a column needs.
* The engine's clocks are fixed per miss, and a conflict is decided in the
  engine's last clock. The hold of the slot for the other eye during a
  check is not modelled.
* The fill writer takes tiles in order of arrival and one at a time per
  layer. How the design orders the two parts' fill FIFOs is its own.
* The short regression covers 32 lines and cannot catch a shallow queue or
  the frame start.
* Part balance is reported but no other part select was tried.
