Fault injection
===============

Upsets are injected into the real ``hmd_top`` inside the top-level testbench
of doc/verification.rst. The campaign program (tb/fault/fault_main.cpp)
compiles the harness of tb/top/ whole, with its ``main`` renamed, and wraps
the Verilator model in a subclass whose ``eval`` calls the campaign after
every evaluation. The harness is not edited. Its boards, SPI traffic, SDRAM
models and panel receivers run unchanged, so the upsets fall in mid-traffic.

Method
------

A Verilator configuration file (tb/fault/fault.vlt) makes the state of the
protected and unprotected cells ``public_flat_rw``: the three copies of every
``hmd_tmr_reg``, the chains of ``hmd_sync2_tmr`` and ``hmd_reset_sync``, the
word arrays of ``hmd_dpram`` and ``hmd_async_fifo``, the line buffer
control, the panel words and the FAULT_COUNT event counters. The campaign
finds every such variable in the model's scope table at start, so a new
instance is a target without any change to the campaign. A flip writes the
variable's bytes in place and evaluates the model again at the same time,
which settles the logic that reads it before the next clock edge.

The fault-free run is the reference. At the time of the first upset of a
copy the process forks. The copy applies its upsets, runs a window past the
last one and writes what it saw; the fault-free run goes on and forks the
next copy. Both record, from the first copy on:

* every active line of both panels, decoded by their own receivers (line
  number, frame, start time and all 1024 pixels);
* the panel format errors of those receivers;
* ``FAULT_COUNT`` (both halves), ``UNDERRUN_LEFT`` + ``UNDERRUN_RIGHT`` and
  ``SPLIT_COUNT`` at the host port's inputs, and the ``fault`` pin.

After the run each copy's lines are compared with the fault-free lines of
the same panel, frame and line, pixel for pixel and by start time. A line
that is missing on either side counts as wholly different. A differing line
belongs to the last upset applied before it ended, and the counters are
compared between one upset and the next. The upsets of one copy lie at least
150 us (7 lines) apart, so that each is judged alone. The fault-free run
stops once every copy has ended.

Each upset is drawn from a seeded list (tests/cases/fault/*.txt, written by
tb/fault/gen_faults.py through ``make fault-lists``). A list line gives the
copy, the time or the reset release that triggers it, the target group, the
kind and a 48-bit draw. The draw picks the variable (weighted by its bits),
the word and the bit at the moment of the upset, so a list stays valid when
instances are added. A time of ``release:GLOB@US`` is the first evaluation
after the voted output of a matching ``hmd_reset_sync`` falls after ``US``,
which puts the upset in the first clock of that domain after its reset.

Kinds and rules
---------------

==========  ===============================================  =================================================
Kind        Upset                                            Pass rule
==========  ===============================================  =================================================
single      one bit of one copy or word                      TMR, SECDED and parity: no pixel, line time or
                                                             panel format differs, and the counters differ
                                                             by at most one corrected event. Unprotected and
                                                             unlisted state: the differing lines share one
                                                             line number and end within 6 lines of the upset
double      two bits of one SECDED word                      ``FAULT_COUNT`` bits 31-16 rise or the ``fault``
                                                             pin rises, against the fault-free run
persistent  one bit of one copy held against the other two   as double, and no pixel differs
            for ``hold_us`` (0.5 us, over 16 clocks of
            every domain)
==========  ===============================================  =================================================

A store upset can be placed on a read (``onread`` in the target table): the
campaign lets a drawn number of reads pass, then flips the word that the
reader has just addressed with its enable high, before the read clock edge
takes it. Such upsets are marked ``read`` in the report. An upset placed at
random in a store often lands in a word that is rewritten before it is read,
and would prove nothing.

Targets
-------

The groups are listed in tests/cases/fault/targets.txt. A variable belongs to
the first group that matches its scope and name. A required group that
matches nothing in a build fails the campaign with its name, because its
class is then not reached.

=========================  ===========  =====================================================  ==========
Group                      Class        Variables                                              Placement
=========================  ===========  =====================================================  ==========
tmr.fifo_pointer           TMR          copies of the FIFO pointers (``u_wptr``, ``u_rptr``)   random
tmr.register               TMR          copies of every other ``hmd_tmr_reg``                  random
tmr.counter                TMR          ``FAULT_COUNT`` and underrun counters                  random
tmr.crossing               TMR          chains of ``hmd_sync2_tmr``                            random
tmr.reset                  TMR          chains of ``hmd_reset_sync``                           random
secded.staging             SECDED       scene input staging words                              on read
secded.mesh                SECDED       mesh words                                             on read
unprotected.line_buffer    Unprotected  line buffer words                                      on read
unprotected.serializer     Unprotected  panel words ahead of the gearboxes                     random
unprotected.node_buffer    Unprotected  node buffer words of each eye                          on read
unlisted.line_control      unlisted     line buffer completion state                           random
unlisted.scene_messages    unlisted     scene line messages (capture to tiler)                 random
unlisted.interim_misses    unlisted     miss words of the interim cache                        random
unlisted.crossing          unlisted     single ``hmd_sync2`` chains                            random
=========================  ===========  =====================================================  ==========

State that the protection map does not name is put in the unlisted class and
judged by the rule of the unprotected class, so that an upset there which
lasts longer than a line is reported.

The counters are in the TMR class because the protection map puts
``FAULT_COUNT`` and the underrun counters there, although they are built as
single registers.

What is not reached
-------------------

The top now holds the host port, the memory system with the scene writer,
the warp with its meshes and node buffers, an interim cache in place of the
tile cache, the scanout and the panels. The mesh words (SECDED), node
buffers (unprotected) and the interim cache's miss FIFO words (outside the
map) have groups. These stores have none yet, because they are not built:

* the alert layer, reciprocal tables and night-mode curves (SECDED);
* the return holding store and the SECDED miss FIFO entries;
* the cache data words, tags, slot state and fragment queue (parity);
* the pixel lanes, filters and alert windows (unprotected).

Each will be added to the target table and to fault.vlt when its module is in
the top, as a required group, so that the campaign fails until it is reached.
The residual exposures of doc/protection.rst (SDRAM contents, I/O cell flops)
are not injected, because they are accepted as known issues. Configuration
memory lies outside the image.

Limits
------

* Upsets fall between evaluations, which is between clock edges of some
  domain, never inside a clock edge. The model is two-state, so an upset
  never makes an unknown.
* ``public_flat_rw`` moves the logic that reads the targets into the
  evaluation of inputs, which costs about a fifth of the run time (perf
  profile of the campaign binary).
* A double error in a word that the reader takes but then drops (the staging
  rows above the source) is not reported by the design, correctly, and
  cannot be told from an unreported double error by this campaign. It fails
  and must be read in the log.
* The fault-free run's own checks (picture model, timing rules) are printed
  but belong to ``make sim``.

Commands
--------

``tb/fault/fault.mk`` is read after tb/tb.mk.

=======================  ============================================================================
Command                  Runs
=======================  ============================================================================
``make fault``           tests/cases/fault/ci.txt: 25 upsets in 7 copies on the reset case (CI)
``make fault-full``      tests/cases/fault/full.txt: 130 upsets in 36 copies (outside CI)
``make fault-bypass``    the horizontal counter of the output timing built with its voter bypassed
                         (tb/fault/make_bypass.sh), three upsets of ``copy_a``; passes only when the
                         campaign fails on the panels
``make fault-standin``   the machinery on the stand-in top (tb/top/standin_top.sv)
``make fault-lists``     writes the CI and full lists from their seeds
=======================  ============================================================================

Results of each run are kept in runs/fault-*.md.
