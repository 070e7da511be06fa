Picture models
==============

We keep two models of the picture path. The bit-exact model (model/) computes
every output pixel exactly as doc/formats.rst defines it, and the top-level
testbench links it and compares the design with it pixel by pixel. The optics
reference (optics/) describes the eyepieces in floating point. It generates the
meshes, the poses and the test cases, computes the ideal warped picture by a
true per-pixel projection, and bounds the bit-exact model's error.

Neither model knows about timing. The schedule file says which pose serial and
which layer masks apply to each line, and the testbench checks the timing rules
on that file separately.

Timing and protocol are held by three other models, each described where its
results are used:

=======================  ==================================  ======================================
Model                    Covers                              Described in, with what it leaves out
=======================  ==================================  ======================================
perf/ (C++)              tile caches, fills, SDRAM and        doc/performance.rst
                         writers, cycle by cycle at full
                         size, underruns per line
formal/cache_messages.m  fill protocol of one layer:          doc/protocol.rst
                         misses, merges, fills, epochs,
                         resets, latch, upsets
formal/cache_pipeline.m  tag pipeline of one slot, clock      doc/protocol.rst
                         by clock: bypass, conflict check,
                         fill port, texel replay
=======================  ==================================  ======================================

Bit-exact model
---------------

For every eye and output line the model takes the steps of doc/formats.rst in
order:

* It rotates and projects the two node rows that bound the line, for each
  color, with the line's pose (rotated pair) and with ``s = d`` (fixed pair),
  and keeps the validity of each node and pair.
* It interpolates both pairs vertically to the line and horizontally to every
  pixel. The alert pair is the fixed pair shifted right by 2.
* Each active layer is filtered per color from its expanded texels (scene
  RGB565 per color, sensor, symbology x17, alerts x85). A pixel whose pair is
  invalid samples 0 from that layer.
* The active layers are blended in the order scene, sensor, symbology and
  alerts with ``LAYER_CTRL``, ``ALPHA`` and ``TINT``.
* Split fragments are counted per pixel pair and color.

A layer is active on a line when it is enabled and built, its bit in
``layer_mask`` is clear, and it is not a layer that uses the rotated pair on a
line with ``world_masked`` set. The alert layer always uses the fixed pair, so
``world_masked`` never masks it and its ``LAYER_CTRL.world`` bit has no effect.
A stored layer takes part in the split test of a pair when it is active and
both pixels of the pair have a valid pair. There is one ``SPLIT_COUNT`` for
both eyes, so the model reports each eye and their sum.

Library
~~~~~~~

model/picture.h and model/picture.cpp build with any C++17 compiler and need
nothing else. Every arithmetic step is also a free function (``rotate``,
``reciprocal``, ``project``, ``interpolate_vertical``,
``interpolate_horizontal``, ``sample_position``, ``bilinear``, ``blend_over``,
``blend_add``, ``pair_split``), so a unit testbench can check one step alone.

===============================================  ==============================================
Call                                             Effect
===============================================  ==============================================
``load_meshes``, ``set_node``                    meshes.txt, or one node (18-bit values checked)
``load_registers``, ``write_register``           regs.txt, or one write, with mesh and alert
                                                 staging as doc/interface.rst describes
``load_scene`` .. ``load_alerts``, ``set_*``     source frames from files or from memory
``set_built``                                    layers that exist in the build (all four by
                                                 default)
``render_line(eye, line, pose, masks, trace)``   1024 RGB pixels, and when ``trace`` is given
                                                 the node rows, interpolated rows, per-pixel
                                                 positions, filter results and split count
===============================================  ==============================================

A source that an active layer needs but that was never loaded is an error. The
alert store starts at 0.

Command line
~~~~~~~~~~~~

``make model-bin`` builds ``build/model/picture_model``.

==================================  ========================================================
Option                              Meaning
==================================  ========================================================
``--case DIR``                      meshes.txt, poses.txt, regs.txt and schedule.txt
``--meshes`` .. ``--schedule``      one of those files from elsewhere
``--frames DIR``                    source frames (default the case folder)
``--lines N``                       lines to render (default ``TEST_VLINES``)
``--built MASK``                    layers built (default 0xF)
``--out DIR``                       DIR/left.ppm and DIR/right.ppm (eye 0 and eye 1)
``--left``, ``--right``             output files one by one
``--coords FILE``                   per-pixel coordinates, binary (below)
``--dump FILE``                     per-pixel intermediates, text (below)
``--dump-lines A:B``                lines to dump (default all)
``--dump-pixels A:B``               pixels to dump (default 0:1023)
==================================  ========================================================

It prints the line count and the split counts of each eye and their sum.

Files beyond doc/formats.rst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The formats leave some choices open. The model settles them as follows:

* The source frames of a case are named ``scene.ppm``, ``sensor.pgm``,
  ``symbology.pgm`` and ``alerts.pgm``. A missing file is allowed only for a
  layer that is never active. The test frames are in tests/cases/frames.
* Inputs are applied in the order frames, meshes.txt, regs.txt, so mesh and
  alert writes in regs.txt override the files.
* regs.txt accepts a value with or without ``0x``. Register writes behave as
  doc/interface.rst says: writes outside the map and to word 3 of a node are
  ignored, ``ALPHA`` and ``TINT`` fields above 256 are stored as 256, and the
  alert layer's ``world`` bit is dropped. One staging register holds ``dx``
  and ``dy`` for every mesh, and one holds the low half of an alert word.
  Writes to ``POSE`` and ``POSE_COMMIT`` are ignored, because the pose comes
  from the schedule. A ``TEST_VLINES`` outside 1 to 768 is an error.
* A serial appears at most once in poses.txt. Every line from 0 to N-1 appears
  exactly once in schedule.txt, and lines from N on are ignored.
* None of these files has comments, so a generated case names its generator in
  a README.txt beside it.

The coordinate file holds little-endian 32-bit integers in the order
``[eye][line][color][x][5]``: ``u``, ``v``, ``uf``, ``vf`` (Q11.6) and a flag
word (bit 0 rotated pair valid, bit 1 fixed pair valid). The dump file starts
with a header naming its columns and has one ``line`` record for each dumped
line and eye, followed by ``node`` records (both node rows, both pairs),
``row`` records (after vertical interpolation) and ``pixel`` records
(coordinates, then ``x0 y0 fx fy val`` for each layer, ``-`` for an inactive
layer, then the blended output).

Tests
~~~~~

=========================  ===================================================================
Target                     Check
=========================  ===================================================================
``model-unit``             143 hand-computed checks: rounding and flooring shifts, rotation
                           saturation and rounding, reciprocal table and ``rm`` at both ends
                           of every shift range, projection saturation and invalid nodes,
                           negative coordinates, texels outside every source, expansion, over
                           and add at their extremes, split detection, register decoding,
                           file parsing, and rendered cases on flat meshes whose output is
                           known exactly (source returned unchanged, half-texel averages, a
                           four-layer blend, masks, an invalid node, every pair split)
``model-mutants``          builds each broken copy listed in model/mutants.tsv and fails
                           unless the unit tests reject every one not marked equivalent
``model-golden``           renders the first 16 lines of the four-layer turn case and compares
                           them with tests/cases/model/layers16
``optics-cases-check``     regenerates the cases and frames and compares them with the
                           committed ones
``optics-error``           the error bound below, on the level and turn cases
``optics-error-bad``       the error check on a mesh with one node moved, which must fail
=========================  ===================================================================

``make model-test`` runs all of them and is part of CI. The first run of
``model-mutants`` caught 12 of the 14 faults. The overlay weight without its
rounding and the alerts masked by pose age went through, so we added a
rounding case for the overlay weight and set the world bit of the alert layer
in the masked blend case. Once the register decode dropped that bit, as
doc/interface.rst requires, the second fault became equivalent. It stays
listed as such, and fault 15 (the bit kept) was added and is caught.

Optics reference
----------------

A display point ``(x, y)`` of eye ``e`` and color ``c`` is seen along a
direction that the eyepiece sets. With ``p = (x - x_e, y - y_e)`` measured
from the eye's optical axis on the panel, its tangent is::

    t = g p (1 + k1 |p|^2 / 640^2) (1 + lambda_c)        g = m0 / F

and its head-frame direction is ``d = B_e normalize(t_x, t_y, 1)``, where
``B_e`` is the eye's boresight rotation (roll, then pitch). A node stores
``d`` of its display point rounded to Q2.16. The ideal source position of a
pixel is ``u = C_x + F s_x / s_z`` and ``v = C_y + F s_y / s_z`` with ``s = R
d``, computed for that pixel's own direction, and the ideal picture samples
the source there with an exact bilinear filter over the same expanded
texels that the design stores.

Steepest meshes
~~~~~~~~~~~~~~~

These are the meshes that the project is held to (tests/cases/optics). The
radial term, the lateral color and the boresight were chosen so that the
figures below reach the limits of the optics.

=======================================  ====================================================
Parameter                                Value
=======================================  ====================================================
``PROJ_F``, ``PROJ_CX``, ``PROJ_CY``     800, 512 and 384 texels
axial minification ``m0``                0.85 texels a pixel
radial term ``k1``                       0.2025
lateral color ``lambda``                 red +0.00296, green 0, blue -0.00296
eye 0 axis and boresight                 (517.5, 400) pixels, pitch +0.09, roll +0.15 degrees
eye 1 axis and boresight                 (505.5, 400) pixels, pitch -0.09, roll -0.15 degrees
=======================================  ====================================================

The optical axes lie 16 pixels below the panel center, so the top edge is the
farthest from the axis and has the largest separation. The generator writes
these figures, taken on a 1-pixel grid over the mesh area in the level view,
into tests/cases/optics/README.txt:

=======================================  ====================================
Figure                                   Value
=======================================  ====================================
largest source area per output pixel     1.441 texels (1.201 linear)
red-blue separation at the top edge      3.99 texels
rows between the eyes on one line        8.01 texels
source footprint                         u -21.8 to 1046.2, v -32.1 to 761.2
=======================================  ====================================

The footprint passes the source edge at the corners, which therefore read 0 in
the level view. No fragment is split on these meshes, because the
minification stays below 2.

Poses and cases
~~~~~~~~~~~~~~~

The head turn runs at 300 degrees a second about an axis tilted 30 degrees
from the yaw axis toward the roll axis (260 degrees a second of yaw and 150 of
roll). Poses 0 to 99 are committed at 1 kHz and pass the level pose at serial
50. Line ``y`` of a frame uses serial ``84 + floor(y * 20.677 us / 1 ms)``, so
the frame spans 10 to 15 degrees from level.

==========  ==============================================================
Case        Content
==========  ==============================================================
level       identity pose on every line, scene alone
turn        the head turn, scene alone
layers      the head turn with all four layers blended, world layers masked
            on lines 300 to 303, sensor masked on lines 500 to 519 and
            every layer masked on line 700
frames      smooth scene and sensor pictures that fall to 0 at the border,
            symbology lines and alert boxes
==========  ==============================================================

``make optics-cases`` rewrites them with optics/generate.py.

Error bound
-----------

The model's sample position differs from the ideal one by the error of
bilinear interpolation on the 32-pixel grid plus the fixed-point rounding of
the node path. For each eye, color, coordinate pair and coordinate ``a`` we
bound it by ``B = B_grid + B_round``.

The grid term is the bilinear interpolation error of the map ``f`` from
display to source for the pose of the line::

    B_grid = (32^2 / 8) (max |f_xx| + max |f_yy|)

with the second derivatives taken by second differences on a 2-pixel grid.

The rounding term follows the node through the arithmetic. With ``z = s_z``
and ``q_a = s_a / s_z`` at each node::

    eps_a   = (sum_b |r_ab| + 1) 2^-17 (rotated)  or  2^-17 (fixed)
    dq_a    = (eps_a + |q_a| eps_z) / (z - eps_z) + 2 x 1.25 |q_a| 2^-16 + 2^-17
    B_round = F max(dq_a) + 2^-7 + 2 x (31/32) 2^-6

The first part of ``dq_a`` is the rounding of the node and of the rotation. The
second is the reciprocal, whose ``rm`` is within 1.25 LSB of ``2^32 / m``
(table rounding 0.5, chord of ``1/x`` 0.25, interpolation rounding 0.5). The
check computes ``rm`` for every ``m`` and finds at most 1.101 LSB. Since
``z 2^sh < 2``, the term is below ``2.5 |q_a| 2^-16``. The last part is the
rounding of ``q``. ``2^-7`` is the rounding of ``c`` to Q11.6, and each
interpolation floors by up to 31/32 LSB. The alert pair is bounded by
``B / 4 + 0.75 x 2^-6`` alert texels.

The check measures the total error against the true per-pixel projection,
and the rounding error alone against the float interpolation of the true
nodes, and fails when either exceeds its bound. It also fails on an invalid
pair, on a node within rounding of ``z = 0.25`` and on a ratio near
saturation, where the bound does not hold.

The intensity error follows from the position error. A bilinear surface over
texels whose steps are at most ``L_x`` across and ``L_y`` down, counting the
step to the zero texels outside, changes by at most ``L_x du + L_y dv``. The
filter rounds once. With the scene alone, over, at full alpha and tint, the
blend passes the filtered value unchanged, so::

    |out - ideal| <= L_x B_u + L_y B_v + 0.5

``make optics-error`` also writes the ideal pictures, rounded to 8 bits, beside
the model's (build/optics/CASE/ideal_left.ppm and ideal_right.ppm). The
measured figures are in runs/model-error.md. The
largest over both eyes and all colors, with the smallest bound of the same
kind in parentheses, are:

=====  =======  ===============  ===============  ===============  ===============
Case   Pair     Total u          Total v          Rounding u       Rounding v
=====  =======  ===============  ===============  ===============  ===============
level  rotated  0.249 (0.313)    0.202 (0.255)    0.049 (0.091)    0.049 (0.084)
level  fixed    0.249 (0.299)    0.202 (0.242)    0.049 (0.078)    0.049 (0.072)
level  alert    0.074 (0.086)    0.062 (0.072)    0.024 (0.031)    0.024 (0.030)
turn   rotated  0.450 (0.676)    0.309 (0.439)    0.053 (0.123)    0.054 (0.098)
=====  =======  ===============  ===============  ===============  ===============

Position errors are in texels of the source (alert pair in alert texels). The
intensity error is at most 4.65 levels in the level view (bound 7.91 or more)
and 5.13 in the turn (bound 15.06 or more), with means of 0.37 and 0.28
levels. The grid term is most of the error. The two flooring interpolations
also shift every position by about -1/64 texel on average.

``make optics-error-bad`` moves node 412 (the panel center) of eye 1 green by
64 LSB of ``dx``. The check then reports a total and rounding error of 0.788
texels there against bounds of 0.30 and 0.078, and fails.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* ``B_grid`` takes the largest curvature from a 2-pixel grid, and the node
  errors are carried to first order with ``z - eps`` in the denominator. It is
  a careful estimate, not a proof.
* The intensity bound uses the steepest texel step anywhere with the largest
  position error anywhere, so it is two to four times the measured error.
* Intensity is checked on the scene alone. The other layers share the same
  coordinates, and their filters and blend are held by the unit tests and
  the golden render, not against the reference.
* The optics are a parametric description (radial term, lateral color and
  boresight), not a ray trace of a particular eyepiece.
* The golden render is a copy of the model's own output and only guards
  against change.
