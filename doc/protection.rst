Protection map
==============

Every register and store of the design is in one of four classes. Control
state is triplicated with voted feedback. Long-lived data words carry
SECDED check bits. Cache lines, tags and slot state carry parity and are
refetched or held when it fails. What is left unprotected is rebuilt every
line, so an upset there spoils at most the line in flight. Configuration
memory is the board supervisor's and lies outside this map.

Classes
-------

=============  ============================================  ==============================================
Class          Mechanism                                     Effect of one upset
=============  ============================================  ==============================================
TMR            three copies, voted feedback into each copy   masked, the copy is corrected on the next
               every clock, copies kept apart in three       clock
               regions
SECDED         correction on every read, long-lived stores   masked
               scrubbed, a double error counted and
               reported
Parity         error on data or tag taken as a miss and      masked, at the cost of one refetch (0.3 us
               the tile refetched, error on slot state       unloaded, 1.6 us at mean load)
               keeps the slot until both queues drain
Unprotected    rebuilt every line                            at most the line in flight
=============  ============================================  ==============================================

The triplicated registers use ``hmd_tmr_reg``, whose copies carry keep
attributes so that synthesis does not merge them. A netlist check counts the
surviving copies and a region file places them in three separated regions.
Every crossing of triplicated state uses three synchronizer chains
(doc/clocks.rst).

A parity refetch delays one fragment by one miss time. The three-line lead
leaves about 4000 warp clocks (45 us) of slack on a mean line, so the
refetch is hidden unless the line was already within one miss time of an
underrun.

TMR
---

=================================================  ==============  ==================================
Register                                           Domain          Notes
=================================================  ==============  ==================================
``CONTROL``, ``TEST_VLINES``, ``LAYER_CTRL``,      ``clk_warp``    host copies and the copies taken
``ALPHA``, ``TINT``, ``PROJ_F``, ``PROJ_CX``,                       at the line 770 latch
``PROJ_CY``
Staged pose, committed pose, ``POSE_SERIAL``       ``clk_warp``
Pose age counter                                   ``clk_warp``    set to its limit by every reset
Line table (pose, serial, world and layer masks)   ``clk_warp``    three distributed RAMs, voted on
                                                                   read, rewritten every 8 lines
Mesh ``dx`` and ``dy`` staging, alert low half     ``clk_warp``
SPI slave state, shift register, address counter   ``clk_warp``
``UNDERRUN_LEFT``, ``UNDERRUN_RIGHT``,             ``clk_warp``
``SPLIT_COUNT``, ``FAULT_COUNT``
Scrub sequencers, pending write-back and cancel    ``clk_warp``
Mesh and alert host write strobes and addresses    ``clk_warp``    two clocks from the bus to the
                                                                   store
Line sequencer, lead gate, frame phase, sweep      ``clk_warp``
Fragment queue pointers, issued and consumed       ``clk_warp``
counters
Miss issue counts and outstanding counts per       ``clk_warp``
layer and part
Alert read port arbiter and answer strobes         ``clk_warp``
Latch answer (buffer, live, origin, layout)        ``clk_warp``
Fault monitor: disagreement runs, pending event    each domain     crossed through three chains,
counts and gray counts                                             reset by the board reset only
Fault monitor: ``FAULT_COUNT`` halves, fault       ``clk_warp``
latch, last STATUS read for ``host_irq``,
heartbeat
Completion counts per layer and part (gray, 8      ``clk_mem``     crossed through three chains
bits)
Miss FIFO pointers, six each side                  both            crossed through three chains
SDRAM controller state, bank state, refresh        ``clk_mem``
counter, arbiter
Buffer managers (buffer states, origins, layouts)  ``clk_mem``       one per stored layer
Latch handshake (answer toggle, answering flag)    ``clk_mem``
Tiling writer back ends (line in hand, tile loop,  ``clk_mem``       one per stored layer
read pipeline, tile queue pointers and addresses,
frame requests)
Holding store pointers                             ``clk_mem``
Activity monitors, port-good flags                 ``clk_mem``       one per input port
Input format checkers, capture counters, staging   each source
write counts
Capture registers ahead of the staging encoders    each source     only the I/O cell flop is single
(texel shift register, staging word, address and
write enable)
Output timing generator                            ``clk_pix``
Scanout run latch, scan line gray register,        ``clk_pix``
frame toggle
Line-done toggles, four per eye                    ``clk_warp``
Word synchronizers of the scan line and            ``clk_warp``,   three chains, agreeing sample and
``TEST_VLINES``                                    ``clk_pix``     output
Scene lock flag                                    ``clk_scene``   three copies without feedback,
                                                                   rewritten every clock and cleared
                                                                   asynchronously by the scene reset
Epochs, warp and memory                            both            crossed through three chains
Toggle and level sources of every crossing         all
Reset synchronizers                                all             three per reset, voted
=================================================  ==============  ==================================

SECDED
------

Every word uses the extended Hamming code of doc/formats.rst, SECDED, as
built by ``rtl/common/hmd_secded_enc.sv`` and ``hmd_secded_dec.sv``. A single
error is corrected on every read. A double error is reported and sets the
fault pin, and no unit waits on the word. Errors in the scrubbed stores are
counted by the scrubber, once a pass, and errors in the short-lived stores on
their one read. A double error found by a pose unit, lane or host read sets the
fault pin without a count, because the scrubber counts it.

======================  ==============  =======  ==========================================
Store                   Domain          Code     Lifetime and scrub
======================  ==============  =======  ==========================================
Meshes, six             ``clk_warp``    (72,64)  until the host rewrites, scrubbed
Alert layer             ``clk_warp``    (72,64)  until the host rewrites, scrubbed
Reciprocal tables, two  ``clk_warp``    (31,25)  permanent, scrubbed
Night-mode curves, two  ``clk_warp``    (13,8)   until the host rewrites, scrubbed
Input staging           source, mem     (72,64)  at most two tile rows (165 us), read once
Return holding store    ``clk_mem``     (72,64)  at most one source frame, read once
Miss FIFO entries       warp, mem       (47,40)  microseconds, read once
======================  ==============  =======  ==========================================

Each scrubber reads one word at a time through the store's read port, when
no host or lane read wants it, and writes back a corrected word. A write-back
is cancelled when the host wrote the same word between the scrub read and the
write-back, so the host's value stands (doc/interface.rst). A double error is
not written back, so it is found and counted again on every pass until the
host rewrites the word.

==============  =====================================  =============  ============================
Store           Scrub step                             Pass           Source
==============  =====================================  =============  ============================
Meshes          a word every 21 clocks (16 waiting,    103,950        derived, with the pose
                5 reading and checking), 23 with a     clocks,        units idle
                write-back, 4950 words                 1.2 ms
Alert layer     a word every 1029 clocks (1024         1,580,545      measured, ``make
                waiting), 1536 words                   clocks,        io-alert-test`` at 4414534
                                                       17.6 ms
==============  =====================================  =============  ============================

Both passes lie far inside the one second allowed. The reciprocal tables
are built as a read-only table without check bits (``hmd_warp_recip_rom``)
and the night-mode curves are not built, so their rows above are not built
either.

The short-lived stores are read exactly once and not scrubbed, because a
second upset in the same word within their lifetime is not credible.

What a double error may spoil, besides setting the fault pin:

==================  ============================================================================
Word                Effect of a double error
==================  ============================================================================
Mesh node           The pose unit takes the node as stored, so the lines between the node's two
                    rows show that color of that eye wrongly around the node, in every frame
                    until the host rewrites it. The scrubber counts it once a pass.
Alert word          Lanes read zero coverage for its 32 texels (128 output pixels of four
                    lines) until the host rewrites it, and the read is answered on time. The
                    scrubber counts it once a pass.
Staging, holding    The tile is written as decoded, so its wrong texels live for one source
store               frame.
Miss request        The request cannot be trusted for its slot or epoch. It completes as an
                    empty marker tile once every earlier request of its part has its fill, so
                    the completion count stays in step and no fragment waits for ever, and the
                    layer's tags are swept (``hmd_cache_fill``, ``hmd_cache_layer``).
==================  ============================================================================

The alert row is shown by ``make io-alert-test`` and the mesh readback by
``make io-regmap-test``. The mesh row's picture effect, the staging and the
miss request rows are not shown by a test yet.

In the miss FIFO the SECDED word makes a request survive one upset, so the
fill lands in the right slot and both eyes are released. Completion carries
no message content: it is a triplicated count, so no single upset can lose
or duplicate a fill-done.

Parity
------

=================================  ==============  ===============================================
Store                              Domain          On a parity error
=================================  ==============  ===============================================
Cache data words (texel + parity)  written mem,    tile refetched into the failing eye's store
                                   read warp       only, fragment waits again
Tags with valid bit                ``clk_warp``    taken as a miss
Slot state (last fragment per      ``clk_warp``    slot not replaced until both queues drain
eye)
Fragment queue entries             ``clk_warp``    fragment released with world samples masked
Line messages from each capture    written         taken as an abort, so the frame being written is
to its tiler (16 or 17 bits and    source, read    dropped unpublished and the previous one stays
even parity)                       ``clk_mem``
=================================  ==============  ===============================================

Parity on the texels is generated in the first fabric register after the
SDRAM data input, so the fill path and the bank words are covered from
there. The refetch writes only the store of the eye that found the error,
because the other eye may be reading the same words and a read that meets a
write across the crossing returns undefined data. The rules of the refetch
and of the conservative slot hold are part of the cache protocol
(doc/protocol.rst).

The fragment queue belongs to the pixel pipeline, so an upset there may
spoil its line. Its parity is there so that a flipped completion target or
way cannot make a fragment wait for ever or read a slot it does not own.

Unprotected
-----------

=================================================  =================================================
Register or store                                  Why its effect ends with the line
=================================================  =================================================
Pixel lanes, filter and blend registers            each pixel passes once
Horizontal interpolation accumulators              reloaded at every node column and line
Node buffers and pose unit pipeline                rebuilt for every line
Alert windows                                      refilled at the start of every line
Window read pipeline                               each fragment passes once
Line buffers                                       each slot is written for one line and shown once
Completed line numbers (``clk_warp``) and the      a flipped number or flag can only make the line
read side's completion state (``clk_pix``)         it names fail its check or show its slot as it
                                                   stands
Serializer pipeline                                each pixel passes once
Source clock activity counter (4 bits, each        an upset moves the toggle phase by at most 8
source, no reset)                                  source clocks, inside the monitor's time-out of
                                                   128 ``clk_mem`` clocks
=================================================  =================================================

Residual exposures
------------------

Three places fall outside the classes above, and an upset there lasts longer
than a line:

* SDRAM contents. Each part has 32 data lines and every bit carries texel
  data, so the frame buffers have no check bits. An upset spoils texels
  until the buffer is replaced at the next latch, at most one output frame
  while the source runs.
* The I/O cell input flops of the SDRAM data, the parallel ports and the
  IDDR71B gearing. Each holds a word for one clock and cannot be
  triplicated. An upset there is stored in staging or in a cache slot and
  lasts up to one source frame or the slot's life.
* The tile queues of each tiling writer (distributed RAM, four tiles a part)
  and the two word registers after the staging decoder in front of them, on
  the way to the SDRAM pins. A tile waits there for at most a few
  microseconds, and an upset spoils its texels until the buffer is replaced,
  as an upset in the SDRAM would.
* The SDRAM output register of the write path, between the staging decoder
  and the pin, for one clock.

These exposures are listed as known issues.

Fault injection
---------------

Upsets are injected in simulation into the real ``hmd_top`` by the campaign
of doc/fault_injection.rst (``make fault`` in CI, ``make fault-full``), with
the target groups, pass rules and results given there and in
runs/fault-first-campaign.md. In that campaign no single upset of TMR or
SECDED state changed a pixel. The parity class has not been reached yet,
and the cache's own parity and refetch rules are tested only by ``make
cache-test`` (parity_data).

Departures found
----------------

The campaign and the unit tests found these places where the built design
falls short of the map above. They are open. Two more that the first
campaign found are fixed and not yet injected again: the ``FAULT_COUNT`` and
underrun counters are now TMR (one upset had moved a count by 512 or 32768
for the rest of the run), and the panel sync and DE bits are now voted at
the serializer input (one upset of ``vsync_n`` had sent a false vertical sync
and spoiled a whole frame).

==========================================  ==============================================================
Departure                                   Effect
==========================================  ==============================================================
Control registers of the tile cache are     Stage valid bits, sweep state, allocator stages, the read guard
not triplicated                             and the mask registers can be upset without a vote, which can
                                            lose or repeat a request or release a fragment wrongly.
                                            The miss engine's state and counts are TMR, but its registers
                                            for the check in hand (selected tile and slot, stamp
                                            judgements, fragment window copies, pending flag) are single.
                                            An upset there lasts one check and can let a conflict miss
                                            replace a tile that a queued fragment still reads.
Fault monitor not yet in the top            ``hmd_fault_monitor`` counts every disagreement and check-bit event
                                            of every domain and reports a persistent disagreement (``make
                                            io-fault-test``), but the top still counts with its inline logic,
                                            where ``fault`` rises only after 255 ``clk_warp`` clocks of
                                            disagreement and one-clock disagreements are not counted. The
                                            alert store's events are not wired.
A double error in a miss request word       The rebuilt cache completes the request as an empty marker tile
                                            and sweeps the layer (``hmd_cache_fill``), but no test or
                                            injection has shown yet that the waiting fragments are released.
Reciprocal tables                           ``hmd_warp_recip_rom`` holds them without check bits or scrub.
Activity monitors of the top                ``hmd_port_monitor``, which the top still holds on the sensor and
                                            symbology pins, has single ``idle`` and ``port_live`` registers.
                                            The writers in ``hmd_mem_system`` carry TMR monitors for all
                                            three ports and replace it once the top wires the ports.
Staging double errors                       Three of 11 were read and not reported. The campaign cannot
                                            yet tell them from rows that the tiler drops unread.
Parity refetch                              The refetch rewrites both eyes' stores and a read guard keeps
                                            every reader off the slot until the fill completes, instead of
                                            writing the failing eye's store alone (doc/protocol.rst).
Scanout disagreements in ``clk_warp``       ``hmd_scanout`` reports its ``clk_warp`` copies (line-done
                                            toggles, scan line synchronizer) on ``tmr_mismatch_warp``, which
                                            the top does not connect yet, so their disagreements are not
                                            counted.
Single-chain crossings                      The crossings listed in doc/clocks.rst under departures use
                                            one synchronizer chain.
==========================================  ==============================================================
