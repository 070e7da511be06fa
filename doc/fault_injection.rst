Fault injection
===============

Upsets are injected into the real ``hmd_top`` inside the top-level testbench
of doc/verification.rst. The campaign program (tb/fault/fault_main.cpp)
compiles the harness of tb/top/ whole, with its ``main`` renamed, and wraps
the Verilator model in a subclass whose ``eval`` calls the campaign after
every evaluation. The harness is not edited. Its boards, SPI traffic, SDRAM
models and panel receivers run unchanged, so the upsets fall in mid-traffic.

Targets from the design
-----------------------

The targets are found in the design itself, so a unit is reached as soon as
it is in the top. Before each build, ``verilator --json-only`` writes the
elaborated design, and tb/fault/survey.py lists every variable that a
clocked block writes, in every instance, with the clock net of the top that
drives it. The rules of tb/fault/classes.txt then give each variable a group
and a class, by module, runtime scope, kind (register or store) and name.
The first rule that matches wins. The survey writes two files into the
build folder:

* the target table, one line per clocked variable with its scope, module,
  kind, clock domain, unit, class, group and placement;
* a Verilator configuration that makes every injected variable, and the
  reader addresses and event signals that the campaign watches,
  ``public_flat_rd``.

Rules name a variable by its name, by ``<triple>`` for hand-built copies, or
by where its data goes. ``<reaches:M.PORT>`` takes the state below an
instance of module ``M`` whose data reaches the port ``PORT`` of that
instance, and ``<from:M.PORT>`` the state that takes its data from the port.
Data moves through assignments and instance pins. Conditions, case
selectors, indices and part-select offsets choose where data goes and carry
none, so a store is followed through its write data and its read registers
only. The ports of the units stay fixed while their insides change, so the
cache's stores are found this way: stamps take their data from
``hmd_cache_layer.stamp_seq``, tag words reach ``tag_rd`` and bank words reach
``rd_data``, whether a store is a RAM cell or an array written in place, and
under any name. On the JSON tree of 1c8563e, of the same tree with the
layer's stamp array, tag and bank cells, tile FIFO and their generate blocks
renamed, and of 67cf4ad, whose stamps were byte-write RAM cells, the rules
find the same 12 stamp stores, 12 tag stores and 48 bank stores with 3 tile
FIFOs, and the renamed tree classes every variable as the original does
(survey at cf50eb3).

The survey of the design stops (``--require``) when a required place of a
built unit has no target (the ``expect`` lines below), or when state that a
``complete`` line names takes no group. Every store of the design must take a
group. ``make fault`` checks the check: the survey must stop on the CI build
when the stamp rules are taken out of the table (``fault-survey-check``).

From 2726b8e to 1c8563e the stamps found no target. The stamp store had left
its ``hmd_tdpram`` cells for an array written in place in ``hmd_cache_layer``
(``g_stamps[b].mem``, with 993db8f, merged at 2726b8e), and the rules knew it
only as a RAM cell under a scope named for stamps or as a variable named for
them. The survey of the tree before 2969281 with the rules of 1c8563e finds no
stamp either, so 2969281 did not cause it.

The campaign finds each row of the table in the model's scope table at
start. A row that is not public in the build fails the campaign. A flip
writes the variable's bytes in place, runs the model's settle pass, which
recomputes every combinational net from the state as it stands, and
evaluates the model again at the same time. The logic that reads the
variable therefore sees the upset before the next clock edge.

=============  =====================================================================  ============
Class          Rule in tb/fault/classes.txt                                           Placement
=============  =====================================================================  ============
tmr            ``copy_a/b/c`` of every ``hmd_tmr_reg``, the chains of                 random
               ``hmd_sync2_tmr`` and ``hmd_reset_sync``, and any clocked X_a, X_b
               and X_c of one scope (the fault monitor's copies), split into FIFO
               pointers, counters, registers, crossings and resets
duplicated     both copies of the host settings in ``hmd_warp_regs`` and the          random
               repair that rewrites a failing copy
secded         ``hmd_dpram`` words of the meshes, alerts, configuration tables,       on read for
               staging and holding stores, the miss FIFO words of the caches, the     staging and
               output register of those RAMs, the mesh and alert staging halves,      meshes, on
               and code words on their way into or out of the alert store, the        write for
               tilers' staging reads, the miss requests (``req_code``, the fill's     FIFOs
               ``code``) and the mesh's read, host and scrub paths
parity         cache bank words and the texel path from the fill's assembly to the    on read for
               tile FIFO, the cache's tag and stamp stores and the stamp words        bank words
               registered on their way in and out, the SPI received byte, bus word    and tags, on
               and write shift, the alert write address, the staged pose copies,      write for
               line messages (capture, message FIFO, tiler) and tile addresses        the message
               (queue RAM and head registers)                                         FIFO
release        fragment queue entries and the lookup payload RAM, whose parity        on read
               releases a bad entry masked
unprotected    line buffers, node buffers, panel serializers and the scanout's        on read for
               output pixel register, filter, blend and datapath registers, pose and  the buffers
               fragment pipelines, the mesh's pose read port, cache window outputs,
               window read pipeline, ring flags and payload indices, the tag stages'
               copies of each fragment's window and tiles, line table and slot
               table, the eyes' head decisions, line completion state, host
               read-back path, alert read pipeline, activity counters, capture
               texel shift register and the scene aligner's pixel outputs, tiler
               read pipeline and rows above the source, tiler line checks, single
               synchronizer chains, and the single flops on the way into the fault
               monitor (``unprotected.report``)
unlisted       the groups of the next section, and every clocked variable that no     random
               rule claims (none on 1c8563e)
residual       I/O cell and clock primitive models and the port pins' flops, the      none
               tilers' staging decoder registers and tile queues, the SDRAM data
               registers and the command, address and mask registers at the SDRAM
               pins, the cache fill's first register (texels before their parity),
               and the state of the SDRAM controller's simulation checks, listed
               and never injected
=============  =====================================================================  ============

Unlisted state lies outside the protection map. It is injected and judged
by the rule of the unprotected class, so that an upset there that lasts
longer than a line is reported. The survey prints the variables that no rule
claims, module by module, which is where a register that doc/protection.rst
puts in TMR but that the RTL builds single shows up.

State left out of the classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These groups hold single registers that doc/protection.rst either places in
TMR or does not name. They keep the class ``unlisted``, so the CI build leaves
them private and only ``make fault-full`` injects them. Counts are clocked
variables over all instances on 1c8563e with the mismatch output of
``hmd_sync2_tmr`` added.

============================  =====  ==============================================================
Group                         Count  Contents and why no class fits
============================  =====  ==============================================================
``unlisted.miss_engine``      186    the miss engine's check in hand (tile, old miss number and
                                     parity, warm flag, seen counts, chosen bank, pending, stamp
                                     judgements, the fragment window copies, the late count
                                     copies), the request hold, the fill's request decode and fill
                                     word handshakes, its done slot and marker, credit, epoch gray
                                     source and the tile FIFO's used count. The map lists the
                                     check registers as a departure, because one upset can let a
                                     tile be replaced under a queued fragment. The handshakes,
                                     credit and the epoch crossing's gray source are not in the map
``unlisted.timing_stage``     76     delayed stamp write enables and slots, the refetch guard's
                                     count copies, the registered refetch window and grant, and
                                     the capture of a bank parity error, a departure of the map
``unlisted.store_writer``     18     the data store writer's clock, port and alternate flags, the
                                     pending done report, and the local reset register of the
                                     layer's ``clk_mem`` FIFO sides, not in the map
``unlisted.queue_control``    25     the queue's push and head registers (valid, masked, wait
                                     numbers, head parity result) and the body's hold, room, floor
                                     and done flags. The push wait numbers are folded into the
                                     entry's parity after the register, so an upset there is not
                                     found
``unlisted.frame_schedule``   23     the line sequencer's compares and node start, registered every
                                     clock from its triplicated state, which the map puts in TMR
``unlisted.mesh_pipeline``    10     the mesh check's syndrome and picked word, and the scrubber's
                                     read, offer, lost, cancel and written flags, where the map puts
                                     the scrub sequencer and its pending write-back in TMR
``unlisted.align_command``    1      the scene aligner's slip command to the deserializer, whose
                                     upset moves the word alignment until the aligner finds it again
============================  =====  ==============================================================

The unit of a target is the instance below ``hmd_top`` that holds it, one
level further down for the memory system, the warp and the caches. Its
domain is the clock net of the top (``clk_warp``, ``clk_mem``, ``clk_pix``,
``clk_scene``, ``clk_sensor``, ``clk_symbol``) that its clocked block
reaches through the ports.

Required coverage
-----------------

The ``expect`` lines of tb/fault/classes.txt name the places that the
campaign must reach: TMR state in each of the six domains and in each unit,
SECDED words of the meshes, alerts, configuration tables, miss requests and
the staging of each stored layer, cache data, tags and stamps of each stored
layer, queue entries, line buffers, node buffers, the pixel pipeline and the
serializers. Each line is judged on every run:

===============  ==========================================================  ========
Result           Meaning                                                     Verdict
===============  ==========================================================  ========
ok               targets in the build, and at least one upset of the list    pass
                 landed there
not built        no instance matches the scope, or no state is clocked in    fail
                 the domain
no target        the unit is built, but no variable of the class is found    fail
                 in it
not injected     targets exist, and no upset of the list landed there        fail
===============  ==========================================================  ========

A class with no target is therefore a failure and never a pass.

Triggers
--------

A list line gives the copy, the trigger, a selector, the kind and a 48-bit
draw. The selector is a glob of group names, optionally followed by
``/scope=GLOB`` or ``/domain=NAME``, and by ``/bits=B,B..`` to hold the
upset to chosen bits of the word. The draw picks the variable (weighted by
its bits), the word and the bit at the moment of the upset, so a list stays
valid when instances are added. The triggers are:

========================  ===========================================================================
Trigger                   Upset
========================  ===========================================================================
``US``                    at that simulated time
``event:frame@US``        first clock after the output timing's frame start after ``US``
``event:blank@US``        first clock after the output vertical sync begins, in blanking
``event:latch@US``        first clock after the warp raises its buffer latch request
``event:fill@US``         first clock after a fill word reaches the tile cache, with the fill in flight
``release:GLOB@US``       first clock after the voted output of a matching ``hmd_reset_sync`` falls
========================  ===========================================================================

The event signals are named in tb/fault/classes.txt by module and variable.
An event with no signal in the build fails the campaign.

Judging
-------

The fault-free run is the reference. At the trigger of a copy the process
forks. The copy applies its upsets, runs a window past the last one and
writes what it saw, while the fault-free run goes on and forks the next
copy. Both record, from the first copy on, every active line of both panels
(line number, frame, start time and all 1024 pixels), the panel format
errors, ``FAULT_COUNT``, the underrun and split counters at the host port's
inputs, and the ``fault`` pin. Each copy's lines are then compared with the
fault-free lines of the same panel, frame and line. A line missing on either
side counts as wholly different, and a differing line belongs to the last
upset applied before it ended.

==========  ===============================================  =================================================
Kind        Upset                                            Pass rule
==========  ===============================================  =================================================
single      one bit of one copy or word                      TMR, duplicated, SECDED and parity: no pixel,
                                                             line time or panel format differs, and the
                                                             counters differ by at most one corrected
                                                             event. Release, unprotected and unlisted
                                                             state: the differing lines share one line
                                                             number and end within 6 lines of the upset.
                                                             Exceptions below
double      two bits of one SECDED word                      ``FAULT_COUNT`` bits 31-16 rise or the ``fault``
                                                             pin rises, against the fault-free run
persistent  one bit of one copy held against the other two   as double, and no pixel differs
            for ``hold_us`` (0.5 us, over 16 clocks of
            every domain)
==========  ===============================================  =================================================

The scrubbers count an error once a pass, up to a pass after the upset, so
in a copy of several upsets a count can fall in the window of a later one.
A window with two corrected events therefore passes when the copy as a
whole counted no more than one for each of its protected single upsets and
saw no board reset.

Three more checks hold the statements of the interface that the pass rules
leave open:

==================  ==============================================================  ===================
Check               Rule                                                            Statement
==================  ==============================================================  ===================
``not counted``     a single upset of a TMR register, count or FIFO pointer moves   every disagreement
                    ``FAULT_COUNT`` bits 15-0 (not for synchronizer and reset       that ends within
                    chains, whose one-clock disagreements are not reported, nor on  16 clocks is
                    a top without ``FAULT_COUNT``)                                  counted
``reported late``   a persistent disagreement raises ``FAULT_COUNT`` bits 31-16 or  the fault pin
                    the ``fault`` pin within 0.5 us of the start of the hold        within 0.5 us
``unit waits``      after a double error, no underrun is counted in the last three  no unit waits on a
                    lines of the copy against the fault-free run, since a unit      double error
                    left waiting shows black lines to the end of the copy
==================  ==============================================================  ===================

Some groups fail by design in a way the rules above do not allow, and the
protection map gives their effect. The campaign judges them by that effect:

=================================  ===========================================================
Groups                             Pass rule of a single upset
=================================  ===========================================================
``parity.host_word`` (SPI byte,    pixels may differ only when the upset was reported
bus word, write shift, alert       (``FAULT_COUNT`` bits 31-16 or the ``fault`` pin), because a
write address)                     refused word, and a refused pose commit with it, is
                                   reported; no panel format error, at most one underrun
``parity.line_message``,           pixels are not judged, because the frame being written is
``parity.tile_address``,           dropped or its texels spoiled, and the layer shows its
``unprotected.line_check``,        previous stored frame for up to one source frame, longer
``unprotected.tiler_read``,        than a copy runs; no panel format error, at most one
``unprotected.capture_shift``      underrun
=================================  ===========================================================

For every kind and class, the left and right lines of each frame and line
must start within one pixel clock of each other in the copy, as the
requirements state for the panels. A line without its partner counts as
apart.

A store upset placed on a read lets a drawn number of reads pass, then
flips the word that the reader has just addressed with its enable high,
before the read clock edge takes it. Such upsets are marked ``read``. An
upset placed at random in a store often lands in a word that is rewritten
before it is read, and would prove nothing. Cache bank words are placed
only on reads of a word that is not all zeros below its top bit, because
a word of zeros most often holds texels outside the source, which the window
drops.

The upsets of one copy lie at least 150 us (7 lines) apart. Once a copy
differs from the fault-free run, its later upsets are not judged.

Two findings of the design review have upsets of their own in both lists:

* C4, fragment queue entries: entries are flipped as the queue head reads
  them, after a cache fill, half of them in the top bit of a wait number
  (``/bits=7,15,23,31,39,47``, the wait numbers being the low 48 bits of
  the entry in the rebuilt cache). They are judged by the line rule,
  because a bad entry is released with its world samples masked and may
  spoil its line, and a stall of the eye beyond it shows as later lines that
  differ.
* C5, a tag upset while the other eye has queued fragments on the slot: tags
  are flipped as eye 0's lookup reads them, while eye 1, which sees the same
  tiles a few pixels apart, has fragments queued on them. The campaign does
  not check that eye 1 holds a fragment on that slot at that moment.

Checks of the campaign
----------------------

Three builds of altered copies of the RTL must make the campaign fail:

* ``make fault-bypass`` replaces the voter of the output timing's
  horizontal counter by ``copy_a`` alone (tb/fault/make_bypass.sh) and
  injects three upsets into ``copy_a``. It passes only when the campaign
  fails on the panels.
* ``make fault-no-parity`` rewrites the texel parity check of the scene
  cache's bank outputs so that it never fires (tb/fault/make_copy.sh) and
  injects six upsets into bank words as they are read. It passes only when
  the campaign fails on a changed pixel. The rewritten line is named in
  tb/fault/fault.mk and must be found exactly once, so the check fails
  rather than passes when the cache is rebuilt and the line is gone.
* ``make fault-checks`` leaves the host's disagreements out of the fault
  monitor in the top, raises the monitor's persistent run from 16 to 64
  clocks and never completes a miss request with a double error
  (``marker_go`` held low in ``hmd_cache_fill``). Its list
  (tests/cases/fault/checks.txt) holds two TMR upsets in the host, two
  2-us holds in the memory side and two miss request doubles. It passes
  only when copies fail on ``not counted``, ``reported late`` and ``unit
  waits``.

The survey check of ``make fault`` (above) is the fourth: it must stop
without the stamp rules.

Limits
------

* Upsets fall between evaluations, which is between clock edges of some
  domain, never inside a clock edge. The model is two-state, so an upset
  never makes an unknown.
* ``public_flat_rw`` would move the logic that reads the targets into the
  evaluation of inputs, which Verilator runs on every call of the model:
  that pass took over half of the profile of the fault-free run. The
  targets are therefore public for reading only and the campaign settles
  the model after each write. ``FAULT_ACCESS=rw`` builds the targets
  writable, for a cross-check of the two builds on one list. The CI build
  also leaves the unlisted state private (``--listed 'unlisted.*'`` to the
  survey), and only ``make fault-full`` injects it.
* The rules for dropped frames do not bound how long the layer shows its
  previous frame, nor check that it returns to the fault-free picture.
* A double error in a word that the reader takes but then drops (the staging
  rows above the source) is not reported by the design, correctly, and
  cannot be told from an unreported double error by this campaign. It fails
  and must be read in the log.
* The board reset of the CI case releases every domain together, so its
  release triggers fall in the first clock after a reset of the whole
  board. A reset of one domain alone is injected only by ``make
  fault-full``, on the cases reset_mem and reset_warp.
* The fault-free run's own checks (picture model, timing rules) are printed
  but belong to ``make sim``.
* ``unit waits`` sees a unit left waiting only as underruns in the last three
  lines of its copy. A wait that ends before then passes, and a double error
  that the design drops unread (a row above the source) is not a test of it.
* The data flow rules take a function's result from its arguments and do not
  look into its body, so a variable that a function reads directly, rather
  than through an argument, is not followed. A store of the design that no
  rule claims stops the survey all the same.
* The residual exposures of doc/protection.rst (SDRAM contents, I/O cell
  flops) are not injected, because they are accepted as known issues.
  Configuration memory lies outside the image.

Commands
--------

``tb/fault/fault.mk`` is read after tb/tb.mk.

=========================  ============================================================================
Command                    Runs
=========================  ============================================================================
``make fault``             tests/cases/fault/ci.txt: one upset in every required place, the triggers
                           taken in turn, doubles, persistent disagreements, and queue and tag upsets
                           during fills (``FAULT_JOBS=4``), the survey check and the reciprocal
                           table check, part of ``make test``
``make fault-full``        tests/cases/fault/full.txt: three passes over the required places, mixed
                           lists and unlisted state; full_mem.txt and full_warp.txt: upsets in the
                           first clock after a reset of ``clk_mem`` or ``clk_warp`` alone;
                           groups.txt: one upset in each group classed at 00525a6; held.txt:
                           held chains of reset synchronizers and of every unit's synchronizers,
                           and asynchronous FIFO pointer upsets
``make fault-bypass``      the voter of the horizontal counter bypassed, must fail
``make fault-no-parity``   the texel parity check removed, must fail
``make fault-checks``      the three checks of the judge, each on its own altered line, must fail
``make fault-standin``     the machinery on the stand-in top (tb/top/standin_top.sv)
``make fault-case-NAME``   tests/cases/fault/NAME.txt on the build with every variable public, or on
                           the CI build with ``FAULT_FLAVOUR=ci`` (scene.txt: the cache stores without
                           a layer scope, for the scene-only cache)
``make fault-survey``      the survey alone, with the unlisted variables of each module
``make fault-lists``       writes the lists from their seeds
=========================  ============================================================================

Results of each run are kept in ``runs/fault-*.md``.
