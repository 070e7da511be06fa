Verification
============

The top-level testbench runs the real ``hmd_top`` in Verilator with
``--timing``, so the ECP5 primitive models of tb/primitives/ make every
clock from the board oscillator and the scene clock pair. A C++ harness
(tb/top/tb_main.cpp) owns every pin of the board. It drives the oscillator,
the scene LVDS input bit by bit, the sensor and symbology parallel ports,
the host SPI port and both SDRAMs, and it receives both panels bit by bit.
Every received pixel is compared with the bit-exact picture model
(model/picture.cpp), which the harness links directly.

The testbench is written from doc/formats.rst, doc/interface.rst and
doc/specification.rst. The pose, the frame of each source and the layer
masks of each line are found from what the line shows, as described below.
It reads two internal signals of the design only: the synchronizer chains
of a forced reset of one clock domain (Resets below), and the origin that
each buffer manager publishes with a ring buffer (Line check).

Board models
------------

=====================  ===================================================================
Model                  Function
=====================  ===================================================================
oscillator             65 MHz, +30 ppm with a 20 ppm wander of 2.1 ms period
scene source           VESA 1024 x 768 raster (``TEST_VLINES`` active lines in short
                       frames), SPWG mapping, seven bits a pair per pixel clock, its own
                       65 MHz clock at -60 ppm with a 40 ppm wander of 3.3 ms, started at
                       an arbitrary raster position and four bits into a word so that the
                       receiver must align, random data during blanking
sensor source          the same raster on ``sen_*``, 8 data bits, its own 65 MHz clock at
                       +45 ppm with a 35 ppm wander of 2.7 ms
symbology source       the same raster on ``sym_*``, 4 data bits, its own 65 MHz clock at
                       -25 ppm with a 50 ppm wander of 1.9 ms
SPI host               mode 0 at 9.9 MHz with drift, 120 ns from ``spi_cs_n`` to the first
                       rising ``spi_sck``, 300 ns between transfers, pose frames at 1 kHz
                       ahead of waiting mesh and alert bursts
SDRAM A and B          tb/models/sdram_model.cpp, one per part on the ``sda_*`` and
                       ``sdb_*`` pins, with a board round trip of 3 ns (assumed)
panels                 receivers that recover the bits from the clock pair as a PLL would,
                       and check the serial format and the raster
=====================  ===================================================================

The parallel sources (tb/models/video.cpp, ``ParallelSource``) change data,
syncs and data enable on the falling edge of their clock, so the design
samples them in the middle of the pixel on the rising edge. Each case may
set the offset and wander of every clock (``scene_ppm``,
``sensor_wander_ppm`` and so on). Blanking carries random data.

Source pictures
~~~~~~~~~~~~~~~

Each frame of each source differs from every other frame, so the line
check can tell frames apart. The scene is RGB888 noise, or smooth gradients
with a fine checker (``scene_pattern smooth``). The sensor is 8-bit noise or
a gradient. The symbology is an overlay: a grid that moves with the frame
and sparse marks on a clear background, so that the layers below it stay
visible. The alert layer is the case's ``alerts.pgm`` (P5, 256 x 192,
maxval 3). The harness writes it over SPI through the ``ALERT`` registers,
low half then high half of each word, up to the last row that holds a
nonzero texel. The model reads the same file directly, so the packing of the
words is checked by the picture.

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
other. The line is then rendered by the model for candidate schedules and
must equal one of them exactly. A schedule names, for each stored layer,
what it shows, and the pose:

* each stored layer: the frame of the previous line, the four newest
  frames of its source sent whole before the line started that the writer
  can have stored whole, the ring buffer of a return (below), or nothing
  (masked);
* pose: the pose of the previous line, the six newest poses committed
  before the line started, or the world layers masked.

After a source returns, its writer fills a ring buffer (doc/formats.rst,
Ring layout). The buffer holds the rows from the first row stored, s, to
the last row of that frame (frame N) and the rows above s of the next frame
(N + 1). The harness takes s from the origin R that the buffer manager
publishes with the buffer, s = (V - R) mod V (``ring_valid`` and
``ring_origin`` of ``hmd_frame_buffers``, public in tb/top/public.vlt). N
is the frame in which the source came back when s is the row at which it
came back or a later one, and the next frame otherwise: a source that comes
back in the last lines of a frame finds its two good lines, and the scene
its word alignment, only after the vertical sync. The start of a source, a
``clk_mem`` reset and the board reset count as a return of every source at
their release. The ring buffer of each of the last four returns of a source
is a candidate for four source frames after its return. The frame in which
the source came back is never stored whole, and neither are N and N + 1
when s > 0, so these are not offered as whole frames. A line that sees the
rows of only one of the two frames is therefore named as the ring buffer,
as the other eye and the other lines of its output frame name it. The
pixels are still compared in full, so an origin that does not match the
rows stored shows as rows out of place. A ring buffer published with no
return waiting for it fails ``every ring buffer belongs to a return``.

The candidates are searched in order: the previous line's schedule (that
of the eye that matched, where the other eye's line was black or wrong), then
every layer on its newest frame with the newest pose, then one part at a
time toward the smallest sum of absolute pixel differences, the pose first
(one world mask is the simpler reading of a line than every world layer
masked for its input). The first eight lines of a run that match none of
these are tried against every combination. A line that matches no
candidate is tried again with the alert layer left out of the model. A
line that then matches counts as matched with a layer left out and fails
``alerts layer shown``, so a design that lacks the alert layer is reported
as such and its other layers are still checked bit for bit. A stored layer
left out looks the same as a masked one, so a missing sensor or symbology
layer shows as a layer that is never shown (``sensor layer shown``).

A part of the schedule that another candidate reproduces is marked
ambiguous and is not used by the rules below (every other frame offered for
the layer is tried): a layer whose frame cannot be
told (its footprint lies outside the source, or another frame gives the same
pixels), a layer that looks the same masked or shown, a pose that another
pose reproduces, and a world mask that makes no difference. The schedule of
each line is written to ``schedule.txt`` in the format of doc/formats.rst,
and every finding to ``lines.txt``. On the schedule the testbench checks:

* both eyes show the same frame of each source, the same pose and the same
  masks on every line;
* the age of the pose at the end of the later panel's line, from the
  rising ``spi_sck`` edge that completed the ``POSE_COMMIT`` word, is below
  2 ms on every line whose world layers are shown;
* a line is shown with its world layers masked only if no pose committed
  five lines before the line was shown (after the last board or
  ``clk_warp`` reset) is younger than 2 ms at the line's end. The rule is not
  applied while a world layer that was shown before may be masked for its
  input (lost, or in a stream or ``clk_mem`` reset), because a masked world
  layer and a masked input then look alike;
* a stored layer is masked only from a loss or reset of its input until it
  is seen again; otherwise it is shown on every line;
* one output frame shows one frame of each source, the frames of a source
  never go back, and an output frame shows the newest frame of each source
  that was sent whole at least 0.1 ms before the frame's line 770 latch;
* every enabled layer is seen on the checked lines, and the alert layer on
  every line where the model draws it.

A line that is all black where the model has a picture is counted apart
from the pixel comparison, under its own check, because it is either a line
that was not finished in time or a line whose layers the design left out.
The underrun counters tell the two apart. Masking every layer also gives a
black line, so a black line that matches only that way still counts as
black when every input is live, no domain reset is in its window, a pose
younger than 2 ms was committed, and the model draws something on the line
with each layer on its newest frame. For every line that differs, the
harness writes the differing pixels to ``mismatches.txt`` in the run folder
with each color's scene sample position and each layer's filter result, and
names a neighbouring scene frame that reproduces a pixel, which tells stale
tiles from wrong ones. It also lists the runs of differing pixels across the
line and how many of them are black, against the closest candidate and,
where that leaves a layer out, against the whole model.

At the end the harness reads ``ID`` to ``TEST_VLINES`` in one burst and
reports ``UNDERRUN_LEFT``, ``UNDERRUN_RIGHT``, ``SPLIT_COUNT``, ``STATUS``
and ``FAULT_COUNT``. A nonzero underrun count or an uncorrectable fault is a
failure, and so is a ``STATUS`` that does not set bit 4 + L for every source
L that runs at the end. The run prints one PASS or FAIL line per check,
writes the figures of a run record to ``summary.txt`` (underrun counts,
oldest pose age, slowest return of each source) and closes with ``N passed,
M failed``.

Stall probe
~~~~~~~~~~~

``make sim-full-probe`` runs the full case on a build in which
tb/top/probe.vlt makes the handshakes of both eyes, of the tile cache's
lookup and queue stages and of its SDRAM ports public, which the plain
build leaves private because they slow it. With ``--probe FILE`` the
harness counts, from each line an eye starts to the next, the ``clk_warp``
clocks in which:

* the fragment generator offers a fragment and the cache takes or refuses
  it, and for a refusal whether the engine serves the eye's resolve stage,
  a tile of that stage is not yet resolved, its slot is held by the other
  eye's check or the queue is full;
* the queue head waits on a fill, and of which layer, or waits for room in
  the ring in front of the store;
* a read of the store waits because a fill holds the eye's port, and the
  datapath waits for a window.

In the same span it counts the ``clk_mem`` clocks in which each layer's
miss is taken by a port or waits for it, and the fill words. It also notes
when the line buffer took the line (``lb_done``). tb/top/probe_summary.py
joins the file with ``lines.txt`` and sums it over the lines shown black
and those finished, per eye.

Loss and return of a source
---------------------------

A case lists the losses of each source as ``loss_scene``, ``loss_sensor``
and ``loss_symbol``, each a comma-separated list of
``frame:phase:length_us:kind``. The loss starts in output frame ``frame``
(counted from the first checked frame) at ``phase`` of the frame period
after the left panel's vertical sync, so it can be placed at any point of
the output frame. The kinds are:

==========  ===============================================================
Kind        What the source does for ``length_us``
==========  ===============================================================
``stop``    the clock stops low (for the scene, the clock pair stops, so
            the scene PLL unlocks)
``short``   lines of 1044 clocks, which carry no horizontal sync
            (sensor and symbology)
``idle``    the clock runs with no sync and no data enable (sensor and
            symbology)
==========  ===============================================================

The source then starts again in the next frame, at another line of the
raster (``TEST_VLINES / 2 + 1`` plus seven lines a return), so the writer
sees a return in mid-frame. The checks are:

* ``<layer> masked within 145 us of its loss``: no line that starts more
  than 145 us after the loss shows a frame sent before it (loss seen within
  two line periods, 41 us, and the layer masked from the next line started,
  which reaches the panel within five lines);
* ``<layer> back within two source frames of its return``: the first line
  that shows a frame sent after the return, a returned buffer included,
  starts at most two source frame periods after the source's first clock
  edge (2.895 ms for 32 active lines). The simulated scene PLL locks in
  64 reference clocks, so the 15 ms lock time of the board is not part of
  this figure.

Known misses
------------

tests/cases/tb/known_misses.txt lists each case of ``make sim`` that fails,
with the checks it fails and the reason::

    base checks sensor layer shown; symbology layer shown; alerts layer shown
    base reason the top builds the scene layer only

tb/top/case_verdict.sh judges each case from its log and exit status. A case
that is not listed must pass. A listed case must fail, and only checks that
its list names, so a listed case still checks everything else. A listed
case that passes, a case that fails an unlisted check, and a case that
leaves no result line fail the target. The lists name the checks that fail
on either of the two tops of the Results below, so a check that passes on
one of them stays listed until the list is written again for the
integrated top.

What the harness expects of the top
-----------------------------------

==============================  ============================================================
Item                            Expected
==============================  ============================================================
pins                            the ports of rtl/top/hmd_top.sv as they are, with
                                ``spi_miso`` and the SDRAM ``dq`` buses as inout
                                (``--pins-inout-enables``) and ``SDRAM_INIT_WAIT`` at its
                                default
registers                       doc/interface.rst: ``ID`` 0x484D4401, ``CONTROL``,
                                ``TEST_VLINES``, the counters at 0x0003 to 0x0006,
                                ``LAYER_CTRL``, ``ALPHA``, ``TINT``, ``PROJ_*``, the pose
                                words 0x0120 to 0x0128, ``POSE_COMMIT`` 0x0129 (its read
                                returns the serial), meshes from 0x1000, alerts from 0x8000
stream ports                    taken from the first whole line after ``TEST_VLINES`` is
                                written, in short frames of that many active lines
alert layer                     shown through the fixed mesh at x4, words written low half
                                then high half
reset synchronizers             ``hmd_reset_sync`` instances (``chain_a``, ``chain_b``,
                                ``chain_c`` and ``clk`` made public by tb/top/public.vlt),
                                below ``hmd_top``: ``mem_reset``, ``cache_mem_reset``,
                                ``mem_system.u_rst_buffers``, ``mem_system.u_rst_port_a``,
                                ``mem_system.u_rst_port_b`` and ``mem_system.*.u_rst_mem``
                                (``clk_mem``); ``warp_reset`` and ``warp_scan_reset``
                                (``clk_warp``); ``pix_reset`` and ``pix_scan_reset``
                                (``clk_pix``); ``scene_reset``, ``sensor_reset`` and
                                ``symbol_reset`` (the stream domains)
==============================  ============================================================

A case may name other synchronizers with ``domain_reset_scopes`` (all
domains) or ``domain_reset_scopes_<domain>``, as shell patterns below
``hmd_top``. A pattern that matches no synchronizer fails ``domain reset
forced``. While a domain is held, the harness lists every synchronizer that
runs on the same clock and was not held, so a synchronizer added to a unit
is seen.

Cases
-----

The cases in tests/cases/tb/ are written by ``gen_cases.py`` from the
optics model (optics/optics.py). Short frames move ``PROJ_CY`` so that the
footprint of the active lines lies inside the rows that a short source
frame writes, three rows from its last one. Only the mesh rows that the
active lines use are loaded over SPI (rows 0 and 1 for 32 lines), because a
whole set of meshes takes 63 ms at 10 MHz.

Every case has every layer on, with these settings unless stated:

=========  ==============  =====  ============  ======================
Layer      LAYER_CTRL      ALPHA  TINT (R/G/B)  Mode
=========  ==============  =====  ============  ======================
scene      on, world       256    256/240/224   over
sensor     on, world       160    64/256/96     add
symbology  on, fixed       200    256/200/0     over
alerts     on              256    0/256/64      add
=========  ==============  =====  ============  ======================

``blend`` swaps the modes (scene add, sensor over, symbology add, alerts
over), puts the symbology on the rotated pair and the sensor on the fixed
one, and sets a tint of 0 and an add that saturates. The alert picture has
stripes, dots and a sparse grid in its first 12 rows (all 192 in ``full``).

==============  ==========================================================  ==================
Case            Content                                                     Review finding
==============  ==========================================================  ==================
base            32 lines, steepest optics, every layer, turn of +-1         L1, O3, B5, L2
                degree at 300 degrees a second about an axis tilted 30
                degrees, three frames checked after the configuration,
                pose frames and status reads during the frames
blend           base with the other blend modes (``make sim-more``)
loss            each source lost twice and returned, seven frames: scene     L4, R5
                stopped at 0.15 of frame 1 and 0.70 of frame 4, sensor
                lines cut short at 0.45 of frame 2 and stopped at 0.90
                of frame 6, symbology without syncs at 0.05 of frame 3
                and stopped at 0.55 of frame 6
reset           a 5 us board reset at 9 ms, a read whose ``spi_cs_n``       L2
                falls at the release, the registers written again
                (meshes and alerts are kept by the design)
reset_streams   ``clk_scene``, ``clk_sensor`` and ``clk_symbol`` each       L2
                held alone for 64 of its clocks, at 0.33 of frame 1,
                0.62 of frame 2 and 0.91 of frame 3
reset_mem       ``clk_mem``, ``clk_warp`` and ``clk_pix`` each alone        L2
reset_warp      held for 64 of its clocks in mid-line (at 0.47, 0.21 and
reset_pix       0.68 of frame 1), the run going on until three output
                frames after the reset ends
osc_stop_short  ``osc_clk`` stopped for 5 us and 45 us at 0.47 of frame 1     L2
osc_stop_long   (plus the register reads before it), ``rst_n`` high, so
                that both PLLs unlock and ``clk_mem``, ``clk_warp`` and
                ``clk_pix`` reset together
scene_stop      the scene clock stopped for 20 us at 0.33 of frame 1, so     L2, L4
                that the scene PLL unlocks and ``clk_scene`` resets
stale_tiles     pose held, ``PROJ_F`` = 24 texels so the whole output       R1
                comes from a few tiles, smooth pictures that differ in
                every frame, six frames, so buffer 0 is latched again
                after three
separation      lateral color four times the optics (16.5 texels red to     O4, R3
                blue at the top edge)
clock_limits_   base with the oscillator at +200 ppm and every source at
slow            -200 ppm (``_slow``), then the oscillator at -200 ppm and
clock_limits_   every source at +200 ppm (``_fast``), without wander, the
fast            edges of the tolerance of doc/interface.rst
run_stop        16 lines, node column 11 of every mesh moved 72 texels
                right and the shift taken back over columns 12 to 15, so
                display columns 320 to 351 sample about 3.2 texels a pixel
                and their 16 pairs split in every color, ``CONTROL.run``
                0, 0, 1, 0 over the four checked frames
full            two whole 1024 x 768 frames during the 300 degree a         B2, O2
                second turn (the pose passes zero at 110 ms), all meshes
                and the whole alert layer, so that a buffer latch and a
                frame change fall inside (``make sim-full``, outside CI)
==============  ==========================================================  ==================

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
                       mapping. The parallel source sampled on the rising edge:
                       line, sync and frame lengths and data, and lines cut short
                       and a port without syncs seen as format errors.
lvds_loopback.sv       Scene source through the PLL, IDDR71B, word alignment and
(tb/top)               ODDR71B models back into the receiver, every pixel compared.
sdram_crosscheck.sv    The design's ``hmd_sdram_ctrl`` writes and reads back 1536
(tb/top)               tiles through the SDRAM model, then must fail with a 1 ns
                       round trip.
spi_crosscheck.sv      The design's ``hmd_host`` against the SPI master: ``ID``,
(tb/top)               counters, write and read back, a reset in mid-transfer, a
                       read whose ``spi_cs_n`` falls in the first clock after the
                       release.
refcheck_main.cpp      Lines rendered by the model under a known schedule (a frame
(tb/top)               of each source, poses, masked lines, a returned buffer)
                       are found again by the line check, and the build against
                       the mutant model must reject them.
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
through the PLL lock) are driven from the pins. A reset of one domain
alone cannot be reached from the pins, because the system and output PLLs
share the oscillator and the stream domains reset only with their clock.
The harness forces it on the domain's ``hmd_reset_sync`` instances (What
the harness expects of the top), whose chains tb/top/public.vlt makes
writable. The case settings are:

=============================  ==================================================
Setting                        Meaning
=============================  ==================================================
``domain_reset``               comma-separated list of ``scene``, ``sensor``,
                               ``symbol``, ``mem``, ``warp`` and ``pix``, each
                               reset alone in turn
``domain_reset_at``            ``frame:phase`` of the output frame for each, as
                               for a loss (``domain_reset_ms`` gives one time
                               instead)
``domain_reset_clocks``        clocks of the domain for which the chains are held
``domain_return_ms``           allowance from the end of a ``mem``, ``warp`` or
                               ``pix`` reset to the first line with the scene
                               shown
=============================  ==================================================

The three chains are written to ones before every evaluation while they
are held, and then shift out as after a release. The reset therefore
takes effect at the domain's next clock edge, not asynchronously. The
reset ends when the vote of the chains falls. A transfer under way on the
SPI port finishes before the reset is asserted (a ``clk_warp`` reset drops
it instead), no transfer starts while it is held, and an urgent read of ``ID`` to ``STATUS`` starts as the vote
falls. Its ``spi_cs_n`` must fall within one clock of the domain after the
release (8.3 ns for ``clk_mem``, 11.1 ns for ``clk_warp``, 15.4 ns for the
others) and the read must return ``ID``. The stream sources run on through
the reset, so the port of a stream domain also sees data in its first
clock.

================  ==============================================================
Domain            What the harness does and checks
================  ==============================================================
``clk_scene``,    the layer is taken as lost from the assertion and as returned
``clk_sensor``,   at the release (from the row after the current one of its
``clk_symbol``    source): it must be masked within 145 us and back within two
                  source frames, as after a loss, and the other layers are
                  unaffected
``clk_mem``       the SDRAM models owe no refresh while the controllers are
                  held, and the writers' copies of the reset in the source
                  domains (``u_rst_mem_at_source``) are held with the
                  ``clk_mem`` synchronizers, because they share its
                  asynchronous reset; every stored layer may be masked until it
                  is seen again; the picture must return within two source
                  frames, at the first line that shows a scene frame sent after
                  the release
``clk_warp``      the transfer under way is dropped, no pose is written during
                  the hold, and a pose is committed right after the ``ID`` read,
                  so the next frame must show the world layers; the picture must
                  return in the next output frame (one frame and ten lines after
                  the release)
``clk_pix``       both receivers resynchronize at the assertion and at the end;
                  the picture must return in the next output frame
================  ==============================================================

The harness's rules stay in force. A line from the assertion of a
``clk_mem``, ``clk_warp`` or ``clk_pix`` reset until its allowance has run out
may be black. Any other line must match the model bit-exact, the underrun
counters must read zero at the end, and the run must end.

The host port's own reset is exercised in the SPI cross-check, where the
testbench owns it.

Resets from their sources
~~~~~~~~~~~~~~~~~~~~~~~~~

The only ``clk_mem`` or ``clk_warp`` reset that the board can make is a
system PLL unlock, which an oscillator stop causes, and it resets
``clk_mem``, ``clk_warp`` and, through the output PLL, ``clk_pix`` together.
The cases osc_stop_short and osc_stop_long make it so, and scene_stop
reaches ``rst_scene`` through the scene PLL. Nothing is forced. The harness
watches the vote of the chains of ``mem_reset``, ``warp_reset``,
``pix_reset`` or ``scene_reset`` and takes its rise and fall as the
assertion and release.

=============================  ==================================================
Setting                        Meaning
=============================  ==================================================
``osc_stop``                   ``frame:phase:us``, comma-separated: the registers
                               are read at ``frame:phase``, then ``osc_clk`` stops
                               low for ``us`` with ``rst_n`` high
``scene_stop``                 ``frame:phase:us``: the scene clock stops for
                               ``us`` as a loss of kind ``stop``
=============================  ==================================================

Each stop waits until the SPI port is idle and no transfer starts until the
release, so that no pose commit is cut. For an oscillator stop the harness
does and checks the following:

* Before the stop it reads ``ID`` to ``TEST_VLINES``, ``0x0100`` to
  ``0x0112`` and ``POSE_SERIAL``.
* From the stop until the ``clk_pix`` release the panel pins are not fed to
  the receivers, because doc/interface.rst leaves the panel words undefined
  from an output PLL unlock until the timing restarts. Both receivers then
  resynchronize.
* At the rise and fall of ``rst_mem`` the SDRAM models are told that the
  controllers are held and restart, and every stored layer may be masked
  until a frame sent after the release is shown, as after a forced
  ``clk_mem`` reset. The SDRAM clock simply stops.
* In the first ``clk_warp`` clock after the release of ``rst_warp`` the
  same reads start again. ``ID`` must read right, every register that the
  case wrote must read as written (``ALPHA`` and ``TINT`` fields clamped to
  256, the world bit of ``LAYER_CTRL[3]`` as 0), ``POSE_SERIAL`` must not
  change, and no count of ``UNDERRUN_LEFT``, ``UNDERRUN_RIGHT``,
  ``SPLIT_COUNT`` or either half of ``FAULT_COUNT`` may be lower than before.
  A pose is committed next.
* Lines may be black from the stop until two source frames after each
  release, and the picture must return within that allowance, the one of a
  ``clk_mem`` reset. Every other rule of the line check holds, and the
  underrun counters must read zero at the end.

For a scene clock stop, the scene layer is lost and returns as in the loss
case (masked within 145 us, back within two source frames of its return),
and an ``ID`` and ``STATUS`` read starts in the first ``clk_warp`` clock after
the release of ``rst_scene``.

The first-clock check was seen failing with the harness option
``--late-read NS``, which delays every read after a release and fails the
run in any case.

Run control
-----------

A case with ``run_schedule`` gives ``CONTROL.run`` for each checked frame as
a list of 0 and 1 (the last value holds after it), with the panel and
backlight enables set throughout. The configuration writes the first value.
The value of frame k + 1 is written at the vertical sync of frame k, a frame
ahead of the line 770 latch that takes it. At every vertical sync the
harness reads ``SPLIT_COUNT``, which lands before line 0 of the frame
starts, and it counts SDRAM reads and writes from line V + 1 of one frame to
line V + 1 of the next, so that each count holds the warm-up and the lines
of one frame. The checks are:

* ``panels black in exactly the frames with run 0``: every line of both
  panels is black in a frame with run 0. In a frame with run 1 every line
  of both panels matches the model and each panel shows a picture on some
  line, so a line is black there only where the model draws it black
  (above the source rows of a short frame);
* ``SPLIT_COUNT unchanged over every frame with run 0``, and 0 at the first
  checked frame when run has been 0 since the board reset;
* ``SPLIT_COUNT rises by the split pairs of the lines shown with run 1``:
  the rise over the frame equals the pairs that the model splits
  (doc/formats.rst, Fragments) on every line of both eyes, under the pose
  and masks that each line matched. A line that looks the same with a layer
  masked or shown takes the state that the other lines of the frame show,
  and the pose of the nearest line of its eye. A line that matches no
  candidate, lines that disagree on a layer, and a frame in which the
  model splits no pair leave the check failed;
* ``SDRAM read only in frames with run 1``: no read in a frame with run 0
  and at least one in a frame with run 1;
* ``capture writes go on in frames with run 0``;
* ``CONTROL writes land before their latch``.

The option ``--plant-run K`` expects the other value of run in checked
frame K while the scheduled one is written, to see these checks fail. A run
with it is no pass.

Mutant run
----------

``make sim-mutant`` copies the picture model with the rounding constant of
the bilinear filter removed (``+ 2048`` becomes ``+ 0``,
tb/top/make_mutant.sh), builds the testbench against the copy and runs the
stale_tiles case. It passes only when the testbench fails on the pixel
comparison.

Commands
--------

=====================  ===============================================================
Command                Runs
=====================  ===============================================================
``make sim``           model unit tests, cross-checks, the line check self-test and
                       the short-frame cases base, loss, reset, reset_streams,
                       reset_mem, reset_warp, reset_pix, stale_tiles, separation,
                       clock_limits_slow, clock_limits_fast, run_stop,
                       osc_stop_short, osc_stop_long and scene_stop,
                       ``TB_JOBS`` (4, in CI as many as make has jobs) at a time, each one to its end, judged against
                       the known misses (CI)
``make sim-more``      the cases outside CI (``TB_MORE_CASES``, now blend)
``make sim-full``      two 1024 x 768 frames (outside CI)
``make sim-standin``   the reset case on the stand-in top, harness checks only
``make sim-mutant``    stale_tiles against the mutant model, expected to fail
``make sim-xassign``   the base case built with ``--x-assign unique`` and
                       ``--x-initial unique``
=====================  ===============================================================

One case runs alone with ``make sim-case-<case>``. Two options of the
harness help debugging and are never used for a result: ``--built MASK``
renders only the layers of the mask, and ``--audit`` compares every scene
tile in the SDRAM models with each source frame half a millisecond after
the frame ends and lists every black line.

Results
-------

The unit tests and cross-checks gave these results in ``make sim
BUILD=<folder> TB_JOBS=3`` on an export of 1a7c5bf with the tb/tb.mk of
b735d23 (the cross-check file lists), and again in ``make sim-units`` on
958d7a8 with the harness of fcfc013. ``make sim-standin`` ran on an
export of 64dff12, and ``make sim-mutant`` on the RTL of 958d7a8 with the
harness of 4dea5c6.

=============  ====================================================  ======
Test           Result                                                Time
=============  ====================================================  ======
sdram_test     22 passed, 0 failed                                   0.3 s
video_test     8 passed, 0 failed, three of them on the parallel     0.6 s
               source: line, sync and frame lengths and data
               sampled on the rising edge, and lines cut short and
               a port without syncs seen as format errors
loopback       42 lines, 0 differ, 0 panel errors                    2.5 s
crosscheck     no violation, 12,262 words read back, 0 differ.       0.2 s
               Fails with a 1 ns round trip
spicheck       4 passed, 0 failed (``ID``, counters, write and read  0.02 s
               back, the read in the first clock after a reset), on
               the triplicated SPI port of 92e6a05
refcheck       192 lines found with the schedule they were rendered  3.4 s
               with (44 partly ambiguous, db51015): three sources
               on their own frames, masked scene and sensor lines,
               world masked lines, a symbology ring buffer from row
               10 and a sensor ring buffer that starts at row 4 of
               the next frame. Against the mutant model 171 of 192
               are rejected, with rings planted an origin one row
               off or on the return's frame 41 and 49
sim-standin    reset case on the stand-in: SDRAM timing, panel       78 s
               format and skew, eye agreement and the transfer at
               the release pass (13.6 ms simulated); the read at
               the release was ignored (``spi_miso`` undriven)
sim-mutant     stale_tiles against the model without the filter's    200 s
               rounding: every checked line fails the pixel
               comparison (448 lines), so the target passes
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
returned zeros in its first run: the port left reset with the chip select
already low and drove ``spi_miso`` low for a transfer it did not take. With
the triplicated port of 92e6a05 it reads all ones (``spi_miso`` undriven).
doc/interface.rst does not say what ``spi_miso`` does then. The check
accepts all ones or all zeros as not taken. On the design the same read
is taken whole.

Top-level cases on the scene-only top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nine CI cases ran on the RTL of 958d7a8, the last top whose scene path
works, with ``make sim-top BUILD=<folder> TB_JOBS=2``. loss then had nine
frames (its losses in frames 1 to 7) and reset_streams six, and the domain
reset cases ran four frames after the reset; 7cf4b8a shortens
them to seven, five and three frames to keep the CI set near 8 minutes. base, loss, reset,
reset_pix and stale_tiles ran with the harness of fcfc013, the other four
with that of 1a7c5bf (a pose committed after a ``clk_warp`` reset, the
picture due in the next frame after a ``clk_warp`` or ``clk_pix`` reset, a
stream reset that cannot be forced no longer holds the run open). The
machine was shared, and the design simulated at 8 to 10 s per simulated ms.

==============  ========  =============================  ========  =========  ======
Case            Passed,   Lines: model, alerts left      Underrun  Simulated  Wall
                failed    out, other
==============  ========  =============================  ========  =========  ======
base            12, 3     7, 249, 0 of 256               0, 0      13.1 ms    98 s
loss            12, 7     7, 761, 0 of 768               0, 0      24.7 ms    244 s
reset           13, 3     7, 249, 0 of 256               0, 0      14.9 ms    161 s
reset_streams   13, 5     7, 441, 0 of 448               0, 0      17.5 ms    167 s
reset_mem       11, 7     7, 321, 56 of 384              16, 30    16.0 ms    152 s
reset_warp      13, 5     7, 377, 0 of 384               0, 0      16.0 ms    153 s
reset_pix       14, 3     7, 339, 0 of 346               0, 0      15.6 ms    139 s
stale_tiles     11, 3     0, 448, 0 of 448               0, 0      17.5 ms    153 s
separation      10, 6     5, 251, 0 of 256               0, 5      13.1 ms    126 s
==============  ========  =============================  ========  =========  ======

Every case fails ``sensor layer shown``, ``symbology layer shown`` and
``alerts layer shown``: the top builds the scene layer only, its lines
match the model bit for bit with the sensor and symbology masked and the
alert layer left out, and every scene check holds unless named below.
The cases of 1,393 s in all take about 6 min on four jobs, plus about
3 min for the builds and unit tests.

What else fails, and why:

* loss: the scene is back 3.785 and 3.949 ms after its source returns,
  against two source frames (2.895 ms), because the writer starts at the
  first vertical sync after lock (the returning buffer is not built). After
  the loss at 0.70 of frame 5 (17.015 ms) lines 22 to 31 still show the
  frame sent before the loss, 149 to 336 us after it: ``hmd_warp_frame``
  takes each layer's liveness only at the buffer latch (``state.live`` from
  ``latch_live``), so a layer lost in mid-frame stays shown to the end of
  the frame, where the specification masks it from the next line started.
  The loss at 0.15 of frame 1 falls before the latch and is masked at once.
* reset_streams: the scene is back 3.186 ms after the ``clk_scene`` reset
  ends, for the same reason. The top has no ``sensor_reset`` or
  ``symbol_reset``, so those two resets are not forced.
* reset_warp: after the ``clk_warp`` reset at 0.21 of frame 1 (10.517 ms)
  the whole next frame is black on both panels, without underrun counts,
  and the picture is back 1.974 ms after the reset against one frame and
  ten lines (1.654 ms). A probe of the warp (a debug build, not committed)
  showed that it draws that frame: the line table has the scene unmasked
  and the pose committed after the reset, and the cache returns no masked
  window. The blank comes from ``hmd_scanout``: the ``clk_warp`` reset clears
  ``run_frame`` through ``pix_scan_reset``, and ``run_frame`` is taken again
  only at line 770 (``v_active + 2``), so a reset between line 770 and the
  end of blanking blanks the following frame, which the warp, latching up
  to its start line, does draw. With only world layers shown such a black
  line matched the world-masked candidate, which is why the earlier record
  reported lines 3 to 9 masked for pose age after a fresh commit; the
  pose-age logic itself is right.
* reset_mem: after the ``clk_mem`` reset at 0.47 of frame 1 (10.893 ms) the
  SDRAM holds the next scene frame (8) whole in buffer 0 (``--audit``, 2240
  of 2240 tiles), yet lines 28 to 31 of the frame that shows it carry
  texels of frames 6 and 7, the contents of buffers 0 and 1 before the
  reset, and 16 and 30 lines underrun on the left and right eye. The tile
  cache keeps or writes tiles of the old epoch across a ``clk_mem`` reset.
  The same reset at 9.0123 ms passed in the earlier record.
* separation: 5 lines of the right eye underrun near the end of a frame,
  where its fragments wait on fills about 600 ``clk_warp`` clocks a line
  against the 325 that a line leaves (earlier trace). The cause inside the
  old tile cache was not found, and that cache is now replaced. In the
  earlier record the black line matched the world-masked candidate on one
  eye and was reported as masked for pose age. With the black-line rule of
  bd3e4ef (Line check) the same run reports 5 black lines, one for each
  underrun count (``make sim-top TB_CI_CASES="base separation"`` on the
  RTL of 958d7a8).

Full-size frames on the scene-only top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-full BUILD=<folder>`` ran once on the RTL of 958d7a8 with the
harness of bd3e4ef, as a figure to compare with after integration. The
configuration (all 25 mesh rows and the 192 alert rows) ended at 78.1 ms,
and the run ended at 133.4 ms after 1,418 s (10.6 s per simulated ms). Of
3,578 checked lines 3,102 were black: the old tile cache does not finish
full-size lines during the 300 degree a second turn. The design counted
1,839 and 2,016 underruns on the left and right panel since ``CONTROL.run``
was set, and ``SPLIT_COUNT`` read 6,634. The lines that were shown kept
their pose below 1.078 ms. Line 725 of one eye was partly black (653 pixels
differ). Sensor, symbology and alerts are not built there.

Top-level cases after the tile cache rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim BUILD=<folder> TB_JOBS=3`` on an export of 1a7c5bf (with the
tb/tb.mk of b735d23) took 15 min 15 s. The rebuilt cache of 77f476c has the
ports of the fixed interface, while ``hmd_top`` still wires the old ones,
so no line is finished: every case counts every line as an underrun (128
on each eye in base), the scene is never shown, and the design simulated at
14 to 17 s per simulated ms. The unit tests and cross-checks passed. The
known misses list these checks too, so that the scene checks are held
again as soon as the top is rewired.

``make sim BUILD=<folder> TB_JOBS=2`` on an export of 0eac4e1 took 28 min
1 s on a machine loaded with other runs (15 to 23 s per simulated ms, 219
to 446 s a case). Every case but stale_tiles was judged a known miss.
stale_tiles showed every line black, so its pixel check compared no line,
and 64dff12 lists that check for it. ``make sim BUILD=<folder> TB_JOBS=3``
on an export of a9474b3 then passed in 21 min 12 s, still on a loaded
machine (18 to 21 s per simulated ms, 250 to 413 s a case, 2,732 s in all),
every case judged a known miss. On an unloaded machine with four jobs
the CI set of the rebuilt design will take longer than the 6 min of
cases measured on the scene-only top. If it runs well beyond 8 minutes,
loss or reset_streams can move to ``TB_MORE_CASES``.

Top-level cases with ring buffers named from their origin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sim-top TB_JOBS=1`` on 6234e83 (RTL of 2aa18d8) took 39 min on one
core of a shared machine, every case passing or failing only its listed
checks:

==============  ========  ======================  ========  =========  ======
Case            Passed,   Lines checked, matched  Underrun  Simulated  Wall
                failed
==============  ========  ======================  ========  =========  ======
base            17, 0     256, 256                0, 0      13.1 ms    190 s
loss            17, 3     640, 640                0, 0      21.8 ms    359 s
reset           18, 0     256, 256                0, 0      14.9 ms    281 s
reset_streams   20, 1     448, 448                0, 0      17.5 ms    292 s
reset_mem       18, 1     320, 320                0, 0      14.6 ms    231 s
reset_warp      19, 0     320, 320                0, 0      14.6 ms    230 s
reset_pix       19, 0     282, 282                0, 0      14.2 ms    242 s
stale_tiles     16, 0     448, 448                0, 0      17.5 ms    316 s
separation      17, 0     256, 256                0, 0      13.1 ms    203 s
==============  ========  ======================  ========  =========  ======

The same target on 0cd8f32 (``clk_mem`` reset held in the source domains,
search started from the eye that matched) took 40 min and gave the same
verdicts, checks and line counts in every case.

What fails is the return time, as tests/cases/tb/known_misses.txt lists
with the figures. The warp unmasks a returning layer only at the line 770
latch, so a ring buffer published after a latch waits up to an output frame
(loss: back 2.668 to 3.949 ms against 2.895 ms, reset_streams: the scene
3.186 ms). After the ``clk_mem`` reset of reset_mem, which ends in the
vertical blanking of every source, the rings start at row 0 of the next
frame and the picture is back 3.046 ms after the reset. Before the ring
buffers were named from their origin, loss and reset_streams also failed
the eye and pixel checks on lines that show one frame of a ring (named as
that whole frame) or a ring that starts in the next frame (no candidate).
reset_mem on db51015, whose forced ``clk_mem`` reset also reaches the
captures, gives the same 3.046 ms with rings of origin 0.

The line check was seen failing on wrong rings: ``make sim-refcheck``
plants an origin one row off and the return's frame for a ring that starts
in the next frame, and both are rejected (41 and 49 of 192 lines unmatched).
On the design, loss with ``--plant-ring frame`` names the scene's ring
after its return at line 31 of frame 13 as 13/14 from row 5, and
reset_streams with ``--plant-ring origin`` moves every ring's first row one
down; both fail ``pixels bit-exact against the model`` (122 and 123 pixels
of line 8 of the right eye), as well as the check that no ring was planted.

``make sim-full`` and ``make sim-full-probe`` on the RTL of 2aa18d8
underrun on 1,428 and 2,206 lines (runs/sim-full-2aa18d8.md). The probe
traces it to the lookup: a fragment whose tile misses holds the eye's
resolve stage while its layer's engine takes the miss, the right eye meets
most new tiles first and needs a median of 1,994 clocks for a line of
1,861, and an eye that has lost its three lines of lead finishes no further
line in the frame. Two finished lines of the left eye failed the pixel
check there because the search started from a stale schedule while the
right eye was black. They are bit-exact, and 0cd8f32 starts the search from
the eye that matched.

Top-level cases with clock stops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case ran alone with the harness of 7315126, on the RTL of 4c6c8c4
and on that of 3f2e9f9, six runs at a time on a shared machine (20 to 23 s
per simulated ms). A run on 3f2e9f9 stops at its 40 ms limit.

==============  =======  ========  ======================  ========  =========  ======
Case            RTL      Passed,   Lines checked, matched  Underrun  Simulated  Wall
                         failed    (alerts left out)
==============  =======  ========  ======================  ========  =========  ======
osc_stop_short  4c6c8c4  20, 4     262, 257 (5)            2, 3      14.0 ms    292 s
osc_stop_long   4c6c8c4  23, 0     262, 262                0, 0      14.0 ms    328 s
scene_stop      4c6c8c4  19, 0     320, 320                0, 0      14.6 ms    300 s
osc_stop_short  3f2e9f9  12, 9     2786, 141 (2590)        not read  40.0 ms    864 s
osc_stop_long   3f2e9f9  12, 9     2782, 141 (2586)        not read  40.0 ms    842 s
scene_stop      3f2e9f9  19, 0     320, 320                0, 0      14.6 ms    295 s
==============  =======  ========  ======================  ========  =========  ======

The system PLL model drops its lock 0.22 us after ``osc_clk`` stops and
the output PLL 0.05 us after. After the restart ``rst_pix`` is released in
2.0 us and ``rst_mem`` and ``rst_warp`` in 12.8 us, the lock time of the
models. On 4c6c8c4 the read after the release starts 0.0 ns after the fall
of ``rst_warp``, returns ``ID``, and every written register (17),
``POSE_SERIAL`` and the counts read as before. The picture is back 1.127 ms
(45 us stop) and 1.189 ms (5 us stop) after the ``clk_mem`` release,
against 2.895 ms.

On 3f2e9f9 every register reads its reset value after the stop
(``CONTROL`` 0, ``TEST_VLINES`` 0x300, ``LAYER_CTRL[1]`` 0, ``PROJ_F``
0x4000, ``POSE_SERIAL`` 0), so the panels carry 806-line frames, no
picture returns and the run does not end. The scene stop passes there as
well, because the scene reset was not changed.

osc_stop_short fails on 4c6c8c4 and is a listed miss. The stop moves the
output timing, so the rings of frame 9 are published in mid-frame and each
layer enters at a line, not at the latch. The stall probe (``--probe`` on
the probe build) shows the first line with the scene (19) taking 5,474
``clk_warp`` clocks with 460 scene misses and 3,680 fill words, after
line 13, the sensor's first, had taken 2,708:

.. code-block:: text

   # eye line start_us done_us clocks ... misses_scene ... fills_scene
   0  13  11994.299  12027.510  2708 ...   0 ...    0
   0  19  12118.367  12182.312  5474 ...  460 ... 3680
   0  22  12214.379  12243.379  2320 ...   51 ...  424

Line 19 is finished 1.9 us after scanout starts it, and the eye has not
won back its lead when the symbology enters at line 22. Lines 19 and 22 of
both eyes and 23 of the right eye are black and counted. They match the
model only as world-masked lines without alerts, which is why the pose-age,
eye and alert checks fail with the underrun check. A 15 us stop fails in
the same way (5 and 6 underruns), while 25 us and 45 us stops, whose
layers enter at other lines, pass. The forced reset_mem case does not
show it, because there the rings are latched at a frame start, after the
tag-only warm-up.

``make sim-top TB_JOBS=4`` on 741dd5c took 15 min 36 s on the shared
machine with ``make sim-more TB_JOBS=2`` beside it. Every case passed but
reset_streams, judged a known miss. osc_stop_long took 263 s and
scene_stop 317 s, against 271 to 347 s for the reset cases of the
same run. ``make sim-more`` passed blend and judged osc_stop_short a known
miss; osc_stop_short has since moved to the CI cases as a listed miss.

The first-clock check was seen failing on osc_stop_long with
``--late-read 12``: ``spi_cs_n`` fell 12.0 ns after the release, against
one ``clk_warp`` clock of 11.1 ns. The register check fails on 3f2e9f9 as
listed above.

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

* The schedule is found from the picture. A part of it that another
  candidate reproduces (footprint outside the source, a layer that shows
  nothing on the line, a held pose) is left out of the rules, so the rules
  are only as strong as the content of the case. stale_tiles holds the
  pose, and its pose age is not checked.
* A black line matches the candidate with every layer masked. It is
  counted as a black line when the model draws something on it with each
  layer on its newest frame and the newest pose, every input is live and
  no domain reset is in its window; otherwise (a layer lost or returning,
  a pose older than 2 ms) it is taken as masked.
* A stored layer that is not built looks the same as one that is masked,
  so it shows as a layer never shown, not as a pixel failure.
* The first row of a ring buffer is taken from the origin that the design
  publishes, and its frame from that row and the row at which the source
  came back. How soon after a return the capture starts is not checked,
  only that the rows shown are those of the buffer so named.
* A forced domain reset asserts at the domain's next clock edge, and the
  resets brought into partner domains follow from the forced vote. The
  path from the pins (``rst_n`` and the PLL lock) into one domain alone is
  not exercised.
* The simulated scene PLL locks in 64 reference clocks, so the scene's
  return in short frames does not include the 15 ms lock of the board.
  The return budget with that lock (doc/specification.rst) is arithmetic,
  not simulated.
* No case injects a parity or ECC error. The fault campaign of tb/fault
  runs on this harness with its own injections (doc/fault_injection.rst).
  It uses the cases reset, reset_mem and reset_warp, whose registers (every
  layer on) and reset times (a phase of frame 1 instead of 9.0123 ms)
  changed in this revision.
* The warp latches its buffers and registers at line 796 of a full frame
  (``LATCH_LEAD`` of its package), not at line 770. The frame-order check
  assumes the later of the two, which is the weaker test.
* While ``CONTROL.run`` is 0 the warp still computes lines. Only the panels
  are blanked and the underrun count held.
* A case takes 6.2 ms of simulated configuration before its first checked
  frame, most of it the mesh rows over SPI.
* ``make sim-full`` takes 43 to 50 minutes on one core at 19 to 23 s per
  simulated ms for its 133 ms, so it is outside CI. Its figures (underrun
  counts, oldest pose age) are written to ``summary.txt`` in its run folder.
  It holds no loss, return or reset, so ring buffers are not run at full
  size.
* ``make sim-mutant`` needs a top whose scene path works. It passed on the
  RTL of 958d7a8 and cannot pass on the top not yet wired to the rebuilt
  cache, whose lines are black.
* The SDRAM board round trip and the SPI pull-up on an undriven
  ``spi_miso`` are assumed.
