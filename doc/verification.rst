Verification
============

The top-level testbench runs the real ``hmd_top`` in Verilator with
``--timing``, so the ECP5 primitive models of tb/primitives/ make every
clock from the board oscillator and the scene clock pair. A C++ harness
(tb/top/tb_main.cpp) owns every pin of the board. It drives the oscillator,
the scene LVDS input bit by bit, the host SPI port and both SDRAMs, and it
receives both panels bit by bit. Every received pixel is compared with the
bit-exact picture model (model/picture.cpp), which the harness links
directly.

The testbench is written from doc/formats.rst, doc/interface.rst and
doc/specification.rst. It reads no internal signal of the design: the pose,
source frame and layer masks of each line are found from what the line
shows, as described below.

Board models
------------

=====================  ===================================================================
Model                  Function
=====================  ===================================================================
oscillator             65 MHz, +30 ppm with a 20 ppm wander of 2.1 ms period
scene source           VESA 1024 x 768 raster (``TEST_VLINES`` active lines in short
                       frames), SPWG mapping, seven bits a pair per pixel clock, its own
                       65 MHz clock at -60 ppm with a 40 ppm wander, started at an
                       arbitrary raster position and four bits into a word so that the
                       receiver must align, random data during blanking
SPI host               mode 0 at 9.9 MHz with drift, 120 ns from ``spi_cs_n`` to the first
                       rising ``spi_sck``, 300 ns between transfers, pose frames at 1 kHz
                       ahead of waiting mesh and alert bursts
SDRAM A and B          tb/models/sdram_model.cpp, one per part on the ``sda_*`` and
                       ``sdb_*`` pins, with a board round trip of 3 ns (assumed)
panels                 receivers that recover the bits from the clock pair as a PLL would,
                       and check the serial format and the raster
=====================  ===================================================================

SDRAM model
~~~~~~~~~~~

The model is a 4 bank x 4096 row x 256 column x 32 bit part with CAS
latency 3, burst 8 and auto precharge. It keeps the data, so the picture
comparison also checks every tile written and read. A word never written
reads as a fixed hash of its address. Read data follow the part's output
timing: a word is held for tOH after the clock edge, the bus carries no
valid word until tAC, and the next word follows. A controller that samples
outside the window sees wrong data.

The timing figures are those of a 128 Mb x32 part of the 143 MHz grade run
at 120 MHz. They are assumed, not taken from a chosen data sheet.

=========  ========  ==============================================
Figure     Value     Check
=========  ========  ==============================================
tRCD       20 ns     ACTIVE to READ or WRITE
tRP        20 ns     precharge (explicit or auto) to ACTIVE, REFRESH
                     or LOAD MODE
tRC        70 ns     ACTIVE to ACTIVE, same bank
tRAS       42 ns     ACTIVE to precharge, 100 us at most
tRRD       14 ns     ACTIVE to ACTIVE, other bank
tWR        14 ns     last write data to precharge
tRFC       70 ns     AUTO REFRESH to any command
tMRD       2 clocks  LOAD MODE to any command
tAC, tOH   5.4 ns,   read data valid window
           2.7 ns
power-up   100 us    only NOP before PRECHARGE ALL, then two AUTO
                     REFRESH and LOAD MODE (burst 8, sequential,
                     CL 3) before the first ACTIVE
refresh    15.625    the n-th refresh after the first is due n x
           us        15.625 us after it (64 ms over 4096 rows), and
                     every row within 64 ms
=========  ========  ==============================================

The model also flags a READ or WRITE that cuts a burst short, a WRITE whose
data meet the read data on DQ, both sides driving DQ at once, a command to
a bank with an auto precharge pending, BURST TERMINATE and any other mode
value. While the board reset holds the controller, refreshes are not owed.
The rate count starts again at the first refresh after the release.

Line check
----------

Each panel line is matched with the other panel's line of the same number.
Their first active words must lie within one pixel clock (15.4 ns) of each
other. The line is then rendered by the model for each candidate and must
equal one of them exactly:

* source frame: the frame tried for the previous line, then the last five
  frames sent whole before the line started, then the scene masked;
* pose: the pose of the previous line, then the last six poses committed
  before the line started, then the world layers masked.

The sensor and symbology ports are not driven, so their layers are masked
on every line. The candidate that matches gives the line's schedule, which
is written to ``schedule.txt`` in the format of doc/formats.rst. On it the
testbench checks:

* both eyes show the same source frame, pose and masks on every line. A
  part that a line cannot tell is not compared: the scene mask on a line
  that shows no scene texel, and the pose-age mask on a line whose world
  layers show nothing;
* the age of the pose at the end of the later panel's line, from the
  rising ``spi_sck`` edge that completed the ``POSE_COMMIT`` word, is below
  2 ms on every line whose world layers are shown;
* a line is shown with its world layers masked only if no pose committed
  five lines before the line was shown (after the last board reset) is
  younger than 2 ms at the line's end. Without this rule a line that was
  not finished, and so is black, matched the masked candidate whenever no
  fixed layer was shown. The rule is not applied while the scene is lost,
  because a masked scene then looks the same;
* one output frame shows one source frame, the frames shown never go
  back, and an output frame shows the newest source frame that was sent
  whole at least 0.1 ms before the frame's line 770 latch;
* after a loss of the scene, it is shown again within two source frames
  and 1 ms (the simulated lock time is far below the 15 ms assumed on the
  board).

A line that is all black where the model has a picture is counted apart
from the pixel comparison, under its own check, because it is either a line
that was not finished in time or a line whose layers the design left out.
The underrun counters tell the two apart. For every line that differs, the
harness writes the differing pixels to ``mismatches.txt`` in the run folder
with each color's scene sample position and filter result, and names a
neighbouring source frame that reproduces a pixel, which tells stale tiles
from wrong ones.

At the end the harness reads ``ID`` to ``TEST_VLINES`` in one burst and
reports ``UNDERRUN_LEFT``, ``UNDERRUN_RIGHT``, ``SPLIT_COUNT``, ``STATUS``
and ``FAULT_COUNT``. A nonzero underrun count or an uncorrectable fault is a
failure. The run prints one PASS or FAIL line per check and closes with
``N passed, M failed``.

Cases
-----

The cases in tests/cases/tb/ are written by ``gen_cases.py`` from the
optics model (optics/optics.py). Short frames move ``PROJ_CY`` so that the
footprint of the active lines lies inside the rows that a short source
frame writes, three rows from its last one. Only the mesh rows that the
active lines use are loaded over SPI (rows 0 and 1 for 32 lines), because a
whole set of meshes takes 63 ms at 10 MHz.

============  ============================================================  ==================
Case          Content                                                       Review finding
============  ============================================================  ==================
base          32 lines, steepest optics, scene and alerts, turn of +-1      L1, O3, B5, L2
              degree at 300 degrees a second about an axis tilted 30
              degrees, three frames checked after the configuration,
              pose frames and status reads during the frames
loss          base with the scene stopped for 200 us at 9 ms and started    L4, R5
              again at another raster position and bit offset, six frames
reset         base with a 5 us board reset at 9 ms, a read whose            L2
              ``spi_cs_n`` falls at the release, the registers written
              again (meshes and alerts are kept by the design)
stale_tiles   pose held, ``PROJ_F`` = 24 texels so the whole output comes   R1
              from a few tiles, a smooth pattern that differs in every
              frame, six frames, so buffer 0 is latched again after three
separation    lateral color four times the optics (16.5 texels red to       O4, R3
              blue at the top edge)
reset_mem     base without alerts, ``clk_mem`` alone held in reset for 64   L2
reset_warp    of its clocks from 9.0123 ms (in mid-line), the run going
reset_pix     on until four output frames after the reset ends; the same
              for ``clk_warp`` and ``clk_pix``
full          one whole 1024 x 768 frame, all meshes and the whole alert    B2, O2
              layer (``make sim-full``, outside CI)
============  ============================================================  ==================

Unit and cross-checks
---------------------

All run under ``make sim-units``.

=====================  =============================================================
Test                   What it shows
=====================  =============================================================
sdram_test.cpp         Legal traffic with data read back raises no violation, and
(tb/models)            one too-early command per rule raises exactly one: tRCD,
                       tRP, tRC, tRAS, tRRD, tWR, tDAL, READ auto precharge, tRFC,
                       tMRD, refresh with a bank open, burst cut, read-write
                       collision, wrong mode, refresh rate, power-up wait,
                       incomplete initialization, DQ contention, read window.
video_test.cpp         Source into receiver with drift and a cut first word, a
(tb/models)            stopped source, a flipped bit that must be seen, the SPWG
                       mapping.
lvds_loopback.sv       Scene source through the PLL, IDDR71B, word alignment and
(tb/top)               ODDR71B models back into the receiver, every pixel compared.
sdram_crosscheck.sv    The design's ``hmd_sdram_ctrl`` writes and reads back 1536
(tb/top)               tiles through the SDRAM model, then must fail with a 1 ns
                       round trip.
spi_crosscheck.sv      The design's ``hmd_host`` against the SPI master: ``ID``,
(tb/top)               counters, write and read back, a reset in mid-transfer, a
                       read whose ``spi_cs_n`` falls in the first clock after the
                       release.
refcheck_main.cpp      Lines rendered by the model under a known schedule (frames,
(tb/top)               poses, masked lines) are found again by the line check, and
                       the build against the mutant model must reject them.
=====================  =============================================================

The receiver's unit test, which the top-level cases rest on, runs under
``make io-test`` (tb/unit/io/io.mk):

=====================  =============================================================
Test                   What it shows
=====================  =============================================================
tb_lvds_loop.sv        Panel transmitter into the scene receiver at each of the
                       seven word phases: the aligner finds the word boundary from
                       DE, HS and the zero bit of Y3, then every word is compared,
                       through a stopped link and a receiver reset. Two more runs
                       send a bluish picture with black blanking, on which a
                       DE-only aligner locks on a blue bit (seen to fail with the
                       HS and zero-bit checks removed).
=====================  =============================================================

Resets
------

The board reset and a loss of the scene clock (which resets ``clk_scene``
through the PLL lock) are driven from the pins. A reset of ``clk_mem``,
``clk_warp`` or ``clk_pix`` alone cannot be reached from the pins, because
the system and output PLLs share the oscillator. The harness forces it on
the domain's ``hmd_reset_sync`` instance (``mem_reset``, ``warp_reset``,
``pix_reset``), whose chains tb/top/public.vlt makes writable. The case
settings are:

=======================  ====================================================
Setting                  Meaning
=======================  ====================================================
``domain_reset``         ``mem``, ``warp`` or ``pix``
``domain_reset_ms``      time of the assertion
``domain_reset_clocks``  clocks of the domain for which the chains are held
``domain_return_ms``     allowance from the end of the reset to the first
                         line with the scene shown, two short frames plus
                         1 ms by default
=======================  ====================================================

The three chains are written to ones before every evaluation while they
are held, and then shift out as after a release. The reset therefore
takes effect at the domain's next clock edge, not asynchronously. The
reset ends when the vote of the chains falls, and an urgent ``ID`` read is
queued at that moment. For ``clk_warp`` its ``spi_cs_n`` falls in the
first clock after the release and it must be taken whole. The transfer
under way at the assertion is dropped and no pose is written during the
hold. For ``clk_mem`` the SDRAM models owe no refresh while the controller
is held. For ``clk_pix`` both receivers resynchronize at the assertion and
at the end.

The harness's rules stay in force. A line from the assertion until the
allowance has run out may be black. Any other line must match the model
bit-exact, the underrun counters must read zero at the end, and the run
must end. After a ``clk_mem`` reset the pose-age rule is not applied to
masked lines within the allowance, because the world layers stay masked
until each has a new frame.

The host port's own reset is exercised in the SPI cross-check, where the
testbench owns it.

Mutant run
----------

``make sim-mutant`` copies the picture model with the rounding constant of
the bilinear filter removed (``+ 2048`` becomes ``+ 0``,
tb/top/make_mutant.sh), builds the testbench against the copy and runs the
base case. It passes only when the testbench fails on the pixel comparison.

Commands
--------

=====================  ===============================================================
Command                Runs
=====================  ===============================================================
``make sim``           model unit tests, cross-checks, the line check self-test and
                       the short-frame cases base, stale_tiles, separation, reset,
                       loss, reset_mem, reset_warp and reset_pix,
                       ``TB_JOBS`` (4) at a time, each one to its end
                       (CI)
``make sim-standin``   the reset case on the stand-in top, harness checks only
``make sim-full``      one 1024 x 768 frame (outside CI)
``make sim-mutant``    the base case against the mutant model, expected to fail
``make sim-xassign``   the base case built with ``--x-assign unique`` and
                       ``--x-initial unique``
=====================  ===============================================================

Two options of the harness help debugging and are never used for a result:
``--built MASK`` renders only the layers of the mask (for a design that
lacks some), and ``--audit`` compares every scene tile in the SDRAM models
with each source frame half a millisecond after the frame ends and lists
every black line.

Results
-------

The unit tests and cross-checks below gave these results again in the
``make sim`` run of the next section, and ``make sim-standin`` passed its
harness checks on the same export in 56 s. The times are those of their
first run, ``make sim-units BUILD=build`` and ``make sim-standin BUILD=build``:

=============  ====================================================  ======
Test           Result                                                Time
=============  ====================================================  ======
sdram_test     22 passed, 0 failed                                   0.3 s
video_test     5 passed, 0 failed                                    0.5 s
loopback       42 lines, 0 differ, 0 panel errors                    2.5 s
crosscheck     no violation, 12,261 words read back, 0 differ.       0.2 s
               Fails at 0, 1 and 8 ns of round trip, passes from 2
               to 7 ns
spicheck       4 passed, 0 failed (``ID``, counters, write and read  0.02 s
               back, the read in the first clock after a reset)
refcheck       192 lines found with the schedule they were rendered  0.2 s
               with (35 partly ambiguous). Against the mutant model
               171 of 192 are rejected
sim-standin    reset case on the stand-in: SDRAM timing, panel       36 s
               format and skew, eye agreement and the transfer at
               the release pass (13.6 ms simulated, 2.0 s per
               simulated ms)
=============  ====================================================  ======

The capture window of the cross-check agrees with the arithmetic. With the
part's clock inverted through the ODDR and the read captured CAS latency
plus one clock after the command, the round trip must lie between
0.5 x 8.33 - 2.7 = 1.5 ns and 1.5 x 8.33 - 5.4 = 7.1 ns.

The stand-in (tb/top/standin_top.sv) has the pins of ``hmd_top`` but loops
the scene back to both panels, so its pixel check and its counters (tied
to constants) fail by construction, and only the harness checks listed
above are required of it. It found four faults of the harness that are now
fixed: an asynchronous reset held low from time zero had no edge (the
builds use ``--x-initial-edge``), the SPI queue let a write overtake a
delayed read and land during reset, the first panel word after a restart
gave a false sync edge, and the design was first evaluated after time zero.

On the stand-in the read whose ``spi_cs_n`` falls at the board reset release
returns zeros: the port leaves reset with the chip select already low and
drives ``spi_miso`` low for a transfer it does not take.
doc/interface.rst does not say what ``spi_miso`` does then. The check
accepts all ones or all zeros as not taken. On the design the same read
is taken whole.

Top-level cases
~~~~~~~~~~~~~~~

The cases ran on ``hmd_top`` with ``hmd_tile_cache``, from an export of
the committed tree (``git archive HEAD``), with ``time make sim
BUILD=<folder>`` and its default ``TB_JOBS=2``. The whole target took
7 min 9 s (real) on two cores of a shared machine, which includes the unit
tests and both builds. The design simulates at 6.6 to 8.1 s per simulated ms.

============  ==========  ============  ========  =========  ======  ==========================================
Case          Passed,     Lines         Underrun  Simulated  Wall    Failing checks
              failed      matched
============  ==========  ============  ========  =========  ======  ==========================================
base          8, 2        28 of 256     0         13.1 ms    106 s   pixels (alerts missing), 8 lines all black
stale_tiles   10, 0       408 of 408    0         16.0 ms    114 s
separation    9, 3        216 of 216    0, 3      11.7 ms    88 s    underrun, and its black line 31 taken as
                                                                     masked for pose age by one eye only
reset         9, 2        28 of 256     0         14.9 ms    114 s   pixels (alerts missing), 8 lines all black
loss          8, 3        49 of 448     0         17.5 ms    116 s   pixels (alerts missing), 124 lines all
                                                                     black, scene return not seen
============  ==========  ============  ========  =========  ======  ==========================================

The failures of base, reset and loss come from the alert layer.
``hmd_warp`` builds the scene layer only (``BUILT_LAYERS`` of its
package), so the alerts that these cases enable are missing from the
picture, and a line whose only content is alerts is all black. The same
cases run with ``--built 1``, so that the model renders the scene alone:

============  ======================================================  =======
Case          Result with ``--built 1``                               Wall
============  ======================================================  =======
base          11 passed, 0 failed, 256 of 256 lines                   93 s
reset         12 passed, 0 failed, 256 of 256 lines                   100 s
loss          12 passed, 0 failed, 448 of 448 lines                   105 s
============  ======================================================  =======

The loss case needs the pictures to tell the source frame of a line, so
with the alerts missing it cannot see the scene return. With the scene
alone the scene is shown again 3.241 ms after the source returns,
against 3.895 ms allowed.

The domain reset cases ran on an export of the committed tree at 36d000a
with the harness of this revision, one case at a time with
``tb --case tests/cases/tb/<case>``:

============  ==========  ============  ========  =========  ==========================================
Case          Passed,     Lines         Underrun  Simulated  Result
              failed      matched
============  ==========  ============  ========  =========  ==========================================
reset_mem     13, 0       all           0         14.6 ms    six synchronizers held 0.532 us, scene back
                                                             2.042 ms after the reset ended (3.895 ms
                                                             allowed), no line black
reset_pix     12, 2       all           32, 32    14.6 ms    two synchronizers held 0.983 us, scene back
                                                             2.357 ms after, underruns, world layers
                                                             masked with a 0.78 ms pose
reset_warp    9, 5        2932 of 2932  not read  40.0 ms    ``warp_reset`` alone held 0.710 us (the
                                                             harness of 58b6669), the ``ID`` read in the
                                                             first clock after it taken whole, panel
                                                             line of 1673 clocks, picture never back
============  ==========  ============  ========  =========  ==========================================

reset_mem first held ``mem_reset`` alone and gave the same SDRAM command
counts as reset_pix, because ``hmd_mem_system`` synchronizes its own reset
from the pins. The harness now holds every synchronizer of the domain
that the pins reach, and reset_mem then made 948 refreshes on part B
against 960 without the reset. reset_warp was not run again with
``warp_scan_reset`` held as well.

After the ``clk_warp`` reset the panels carry a line of 1673 clocks at
9.029 ms and a frame of 15 lines, and from then on frames of 768 active
lines, so ``TEST_VLINES`` no longer applies and the run ends at its 40 ms
limit with the picture not back. The reset reaches the output timing
through ``pix_scan_reset``, which the specification does not allow
(scanout shows black and the panels keep their timing). After the
``clk_pix`` reset the next frame counts 32 underruns on each eye, and the
first lines of the frame after the release mask the world layers although
a pose 0.78 ms old was committed. The same masking shows after the
``clk_warp`` reset. Both cases are listed as known misses.

Three fixes followed. The host registers, the warp settings and the
committed pose take a register reset that only the board reset clears, so a
``clk_warp`` reset keeps them and saturates only the pose age. The output
timing and the panel transmitters run on ``rst_pix`` alone, so a
``clk_warp`` reset no longer restarts them. The output timing takes
``TEST_VLINES`` at the end of its first blanking line after a reset, and the
warp arms its latch in the blanking lines before the latch line. In the CI
run of a1a2c80 (``.ci/run`` from a fresh clone, 10 min 12 s) reset_mem and
reset_pix pass every check. reset_warp returns its picture bit-exact and
fails one rule: lines 3 to 9 of the first frame after the reset are masked
for pose age although a pose 0.455 ms old was committed. It stays a known
miss, with the cause not found.

separation fails on its own. Lines of the right eye near the end of a
frame are not finished in time (3 counted in this run, line 31 at 8.68 ms
among them). Earlier revisions of the cache counted 1, and 4 on each eye,
and a direct-mapped stand-in cache with separate tags per eye, which the
top carried before the tile cache landed, counted none. A trace of the
warp shows why: near the end of a frame the right eye's fragments wait on
the cache about 600 clocks a line, against the 325 that a line of 1861
clocks leaves, so each of the last lines takes about 23.7 us against
20.7 us and the three-line lead runs out. The left eye waits about 300
clocks a line. The cause inside the cache is not found.

Faults found on the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

These were found by the top-level cases and the SDRAM audit, and are fixed
in this revision:

* The top still carried 10-bit slots after the memory side widened them to
  11. The packed arrays were joined bit by bit, so part 1's slots were
  shifted into part 0's and fills landed in wrong slots. The pictures
  showed texels of neighbouring tiles and of older frames, while the
  ``--audit`` of both SDRAMs found every scene tile written correctly.
  This was found with a stand-in cache in the top, before the tile cache
  landed.
* The output timing started at line 0 after a reset instead of line 768,
  so the ``TEST_VLINES`` write missed the first frame, which ran to 768
  lines (16.7 ms of every case).
* Vertical sync changed at the start of a line, not on the leading edge of
  horizontal sync as the receivers expect.
* The SDRAM command flops start at 0 at power-up, so chip select was low
  until the first ``clk_mem`` edge in reset, and the part saw a command in
  its power-up wait. Chip select is now preset while ``clk_mem`` is in
  reset.
* ``CONTROL.run`` had no effect. Scanout now takes it at line 770 for the
  next frame, shows black and counts no underrun while it is 0.
* The scene receiver's lock output could be high between the PLL lock and
  the first word clock edge, from a flop that had not yet seen the reset.
* The SDRAM controller's prediction checks (simulation only) ran before
  the first reset, on a state without reset values, and stopped every case
  at time zero.
* The warp raised ``sweep_start`` in the clock of the latch answer, a clock
  before ``frame_buffer`` carried the new index, and the tile cache takes
  the index with the request. The cache then read the previous buffer for
  the whole frame, which the writer reuses for the next source frame, so
  the last lines of base showed texels of a newer frame. ``sweep_start`` now
  leaves a clock later.

Known limits
------------

* The schedule is found from the picture. A line whose frame or pose
  another candidate reproduces (footprint outside the source, scene
  masked, a held pose) is marked ambiguous and left out of the frame and
  pose rules, so the pose-age rule is only as strong as the pose motion of
  the case. stale_tiles holds the pose, and its pose age is not checked.
* Only the scene and alert layers are shown. The sensor and symbology ports
  are held idle, so their capture, writers and caches are not exercised.
* No case injects a parity or ECC error, so the cache's refetch is tested
  only by the cache's own unit test (``make cache-test``).
* A forced domain reset asserts at the domain's next clock edge, and the
  resets brought into partner domains follow from the forced vote. The
  path from the pins (``rst_n`` and the PLL lock) into one domain alone is
  not exercised.
* ``hmd_warp`` builds no alert, sensor or symbology filter. base, reset and
  loss fail on the alert layer, and ``make sim-mutant`` is not meaningful
  until they pass, because it requires a pixel failure. It was not run.
* The warp latches its buffers and registers at line 796 of a full frame
  (``LATCH_LEAD`` of its package), not at line 770. The frame-order check
  assumes the later of the two, which is the weaker test.
* While ``CONTROL.run`` is 0 the warp still computes lines. Only the panels
  are blanked and the underrun count held.
* A case takes 6.2 ms of simulated configuration before its first checked
  frame, and the design simulates at 6 to 7 s per simulated ms.
* Fault injection is not part of these cases. doc/fault_injection.rst
  describes the campaign that tb/fault runs on the same harness.
* The SDRAM board round trip and the SPI pull-up on an undriven
  ``spi_miso`` are assumed.
