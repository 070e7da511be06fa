Protection map
==============

Every register and store of the design is in one of five classes. Control
state is triplicated with voted feedback. Host settings that are read every
clock are held twice in flops, the first copy with a parity bit, and once
more in a shadow RAM from which a failing copy is repaired. Long-lived data words carry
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
Duplicated     a first copy with a parity bit and a second   masked, the first copy is repaired from the
               that follows it while its parity holds,       shadow within three clocks
               output from the first copy unless its
               parity fails, and a shadow in two
               distributed RAMs with a parity bit each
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

The chains of a crossing sample a changing input on either side of its edge,
and then differ for one clock, as they do after a single upset. A crossing
therefore reports (``hmd_sync2_tmr`` output ``mismatch``) only a disagreement
of its last flops that lasts 4 clocks, from the fifth clock for as long as it
lasts. A single upset of a chain is masked and not counted, and a chain held
wrong reaches the fault monitor as a persistent disagreement 4 clocks later
than a register's would, 62 ns in a 65 MHz domain. The reset synchronizers
(``hmd_reset_sync``) report their last flops in the same way, because three
chains released by one asynchronous edge may leave reset a clock apart.
``tb_sync2_tmr`` and ``tb_reset_sync`` in ``make common-test`` show both, and
each fails on a copy whose compare leaves one chain out.

Every instance of the two synchronizers and of ``hmd_async_fifo`` (six TMR
pointers and flags and two crossings, outputs ``tmr_mismatch_w`` and
``tmr_mismatch_r``) reports into the mismatch output of its unit in its own
clock, where the unit ORs it with its other disagreements. The fault monitor
registers each domain's OR once, so a disagreement never crosses a clock
before it is counted in its own domain (doc/clocks.rst). ``make lint`` at
a504cfa lists no open ``mismatch`` pin.

A parity refetch delays one fragment by one miss time. The three-line lead
leaves about 4000 warp clocks (45 us) of slack on a mean line, so the
refetch is hidden unless the line was already within one miss time of an
underrun.

TMR
---

=================================================  ==============  ==================================
Register                                           Domain          Notes
=================================================  ==============  ==================================
``CONTROL``, ``TEST_VLINES``                       ``clk_warp``
Copies of ``LAYER_CTRL``, ``ALPHA``, ``TINT``,     ``clk_warp``    taken at the line 770 latch
``PROJ_F``, ``PROJ_CX``, ``PROJ_CY``
Committed pose, ``POSE_SERIAL``                    ``clk_warp``
Pose age counter and the registered commit that    ``clk_warp``    set to its limit by every reset
restarts it
SPI slave sequencing, bus master frame state and   ``clk_warp``    the received bits and the bus
address counter, bus and read strobes                              word are parity-checked
Refused-word reports (20-clock runs)               ``clk_warp``    host, warp registers, alerts
``UNDERRUN_LEFT``, ``UNDERRUN_RIGHT``,             ``clk_warp``
``SPLIT_COUNT``, ``FAULT_COUNT``
Scrub sequencers, pending write-back and cancel    ``clk_warp``    the interval timers are single
                                                                   registers (unprotected table)
Mesh host write strobes and addresses, alert host  ``clk_warp``    two clocks from the bus to the
write strobes                                                      store
Line sequencer, lead gate, frame phase, sweep      ``clk_warp``
Fragment queue read pointer, committed and         ``clk_warp``    the write pointer, ring output
consumed counts, ring load count and room flags,                   pointer and head fragment number
lookup payload index                                               are derived from these
Miss issue counts and outstanding counts per       ``clk_warp``
layer and part
Cache miss engine: the checked tile's ``i`` and    ``clk_warp``    the slot, tag address, ``j div R``
``j``, its miss number, tag parity, late tag and                   and part are wired from ``i`` and
warm-up flags, the judgements (room to issue,                      ``j``; the judgements are worked
the floors' test a clock ahead, fill pending,                      out again every clock
stamp busy, stamp parity), request held flags,
completion markers, store writer clock, port and
write address
Cache tag and head stages: done flags of the       ``clk_warp``    worked out again every clock
resolve stage, conflict hold, queue head verdict
Cache tile merge: write enable and the select of   ``clk_mem``     the select in four copies, one
part 0's tile, and a second copy of both for the                   for each quarter of the tile word
part handshakes
Alert read port arbiter, grants and answer         ``clk_warp``    the host read tags are single
strobes (lane and scrub tags)                                      registers
Alert reads in flight per eye (head, tail, count)  ``clk_warp``    a wrong count or a lost grant would
                                                                   stop the eye's alert reads
The eye's registers of the store's grant and       ``clk_warp``    a false or lost strobe would pair
``rd_valid``                                                       every later answer with the wrong
                                                                   request
Pending pose commit, shadow walk of                ``clk_warp``
``hmd_warp_regs`` (reset fill and entry)
Local copies of the board reset in ``hmd_host``    ``clk_warp``    one clock behind the reset
and ``hmd_warp_regs``                                              synchronizer
Latch answer (buffer, live, origin, layout)        ``clk_warp``
Ready level per layer (latched live flag)          ``clk_warp``    crossed through three chains in
                                                                   ``hmd_warp_frame``
Fault monitor: disagreement runs, pending event    each domain     crossed through three chains,
counts and gray counts                                             reset by the board reset only
Fault monitor: ``FAULT_COUNT`` halves, fault       ``clk_warp``    the heartbeat's low 20 bits
latch, last STATUS read for ``host_irq``,                          are a plain counter
heartbeat (top four bits)
Completion counts per layer and part (gray, 8      ``clk_mem``     crossed through three chains
bits)
Miss FIFO pointers, six each side                  both            crossed through three chains
SDRAM controller state, bank state, refresh        ``clk_mem``     stage addresses and tags are
counter, stage addresses and tags, arbiter, held                   not reset
misses, grant
SDRAM warm-start flag and the controller's reset   ``clk_mem``     three flops voted, outside
copy, per part                                                     ``hmd_tmr_reg``, so the netlist
                                                                   check does not count them and
                                                                   the regions do not place them;
                                                                   reported with the controller's
                                                                   registers
Buffer managers (buffer states, latched buffer,    ``clk_mem``       one per stored layer
ready flag, early latch and claim flags, ring
buffer index, origin and flag)
Ring map per layer (channel served by each part,   ``clk_mem``       three
reads in flight, row offset and pair phase)
Latch handshake (answer toggle, answering flag)    ``clk_mem``
Tiling writer back ends (phase, line in hand,      ``clk_mem``       one per stored layer
tile loop, last-row marks of the read pipeline,
tile queue pointers, frame requests, ring flag)
Activity monitors, port-good flags, loss toggle    ``clk_mem``       one per input port
Input format checkers, capture counters, staging   each source
write counts, good-line count, ring start and
origin flags, last loss toggle taken
Output timing generator                            ``clk_pix``
Scanout run latch, restart flags, scan line gray   ``clk_pix``
register, frame toggle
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

The frame copy of ``LAYER_CTRL``, ``ALPHA``, ``TINT`` and the projection
registers (208 bits, ``u_settings`` in ``hmd_warp_frame``) stays triplicated.
We checked it against the other classes:

* Unprotected does not fit. Every line of the frame reads the copy, so one
  upset would change the pixels of every line left in the frame, up to
  16.7 ms, not only the line in flight.
* Parity would find an upset but could not correct it. The host copy may
  have been rewritten since the latch, and the frame must keep the old
  value (doc/interface.rst, register write during a frame), so there is no
  second source to reload from.
* None of the bits follows from other state within a clock, for the same
  reason.
* SECDED fits the class of configuration tables, but the copy is read on
  every clock, so it needs a decoder per word. Four (59,52) words with their
  encoders and decoders synthesize to 736 LUT4 and 236 flip-flops, against
  696 LUT4 and 624 flip-flops for the triplicated register (``synth_ecp5
  -nowidelut`` of each alone, tree of 2004886). LUT4 are the scarce
  resource, so the copy stays in TMR. The whole ``hmd_warp_frame`` takes
  1,089 LUT4 and 1,116 flip-flops in the same run.

Duplicated with parity
----------------------

The host copies of the blend and projection settings are read in parallel by
the line 770 latch, in any clock, so they cannot sit in a memory that is read
one word at a time. Each of the 15 settings (208 bits) of ``hmd_warp_regs``
is held in two flop copies. The first copy carries an even parity bit and is
the one that host writes and repairs load. The second copy takes the first
copy's value in every clock in which that parity holds, so it always holds
the last good value. The output takes the first copy unless its parity
fails, and then the second.

Every setting and every staged pose element is also kept in a shadow of 32
entries in two distributed RAMs (``shadow_a``, and ``shadow_b`` inverted so
that synthesis keeps both), each word with its own parity bit. Host writes
load the first copy and both shadow words together, and host reads are
answered from the shadow, so the settings need no read multiplexer. A first
copy whose parity fails is reloaded from the shadow three clocks after the
upset: its failing entry is registered, the shadow words are read and
registered, and the word whose parity holds is written back, unless the host
writes in that clock. A walk reads one shadow entry in every clock without a
host access or repair, and rewrites an entry whose two words disagree in
parity from the good one. After the board reset the walk first writes every
entry's reset value (32 clocks), long before the first bus word can arrive.

================================  ================================================================
Upset                             Effect
================================  ================================================================
one bit of the first copy, or     output unchanged, reported as a corrected disagreement (three
its parity bit                    clocks), first copy reloaded from the shadow
one bit of the second copy        output unchanged, the bit is rewritten from the first copy at the
                                  next clock, not reported
one bit of one shadow word        reads and repairs take the other word, the walk rewrites it within
                                  a pass (32 clocks) and reports it as corrected (one clock)
first copy and both shadow words  output unchanged (the second copy holds), reported as uncorrectable
of one entry                      (a 20-clock run) until the host rewrites the register
one bit in each flop copy in the  the output may be wrong for up to three clocks, then both copies
same clock                        are reloaded from the shadow
two bits of one copy or word      not detected, the output may change until the host rewrites
================================  ================================================================

The second copy is exposed for one clock only, because it reloads from the
first copy in every clock, so two upsets reach the output only when they fall
within the same three clocks. At 3b33bc4 both copies loaded together from the
same value, and synthesis merged each second copy into its first (1,139
flip-flops, none of them a second copy), so the netlist held one copy with a
parity bit. Keeping both copies in that design took 1,717 LUT4 for
``hmd_warp_regs`` alone. With the follower and the shadow, ``make synth`` at
a9cc261 gives the module 1,377 LUT4, 1,323 flip-flops and 28 DPR16X4, with
no read-back multiplexer. ``make io-regmap-test`` plants each row above
except the last.

SECDED
------

Every word uses the extended Hamming code of doc/formats.rst, SECDED, as
built by ``rtl/common/hmd_secded_enc.sv`` and ``hmd_secded_dec.sv``. A single
error is corrected on every read. A double error is reported and sets the
fault pin, and no unit waits on the word. Errors in the scrubbed stores are
counted by the scrubber, once a pass, and errors in the short-lived stores on
their one read. A double error found by a pose unit, lane or host read sets the
fault pin without a count, because the scrubber counts it. The tilers split
the staging decode over two clocks (the syndrome from the encoder's check
bits, then the correction at the same bit positions), which keeps the
decode out of a single ``clk_mem`` period.

======================  ==============  =======  ==========================================
Store                   Domain          Code     Lifetime and scrub
======================  ==============  =======  ==========================================
Meshes, six             ``clk_warp``    (72,64)  until the host rewrites, scrubbed
Alert layer             ``clk_warp``    (72,64)  until the host rewrites, scrubbed
Mesh and alert staging  ``clk_warp``    part of  until the ``dz`` word or the high half,
                                        (72,64)  then stored in the word
Reciprocal tables, two  ``clk_warp``    (32,26)  permanent, not scrubbed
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

Both passes lie far inside the one second allowed. The night-mode curves
are not built, so their row above is not built either.

The reciprocal tables (``hmd_warp_recip_rom``, one per pose unit) are
constant: their SECDED words are set when the image is loaded and never
written. Each read is decoded after the table's read register (two
registers in the pose unit, which addresses the table a clock earlier), so a
single error is corrected on every read and a scrubber write-back would add
nothing. An upset stays in its word until the next load, and a second
upset in the same word makes a double error. The table flags both
(``single_err``, ``double_err``) with the word. A single error is not
counted, because it would be counted again on every read of the word. The
read flag that gates the two outputs is a single register, and an upset
there hides or shows the flags of one read only.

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
Reciprocal table    The node projected with the word is made invalid, so the pixels on either
                    side of it sample 0 from the layers that use its coordinate pair, on every
                    line that reads the word, until the image is loaded again. Taken as read,
                    the word put the node far from its neighbours and stalled both eyes (below).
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
Fragment queue entries, and the    ``clk_warp``    fragment released with world samples masked
window and side payload waiting
in the tag stages (parity formed
at the accept)
SPI received bytes (a parity bit   ``clk_warp``    a command or address byte ends the transfer as
counted from the pin samples),                     an ignored one, a data word is refused
bus master's write shift
Bus word (address and write data,  ``clk_warp``    the bus strobe is withheld and the word refused
a parity bit each, checked after
the registers)
Staged pose elements, each held    ``clk_warp``    repaired from the shadow like a setting. A
once with a parity bit, with its                   commit that finds an element failing waits
shadow word as the second copy                     for the repair (three clocks). With the shadow
                                                   words failing too the commit is refused and
                                                   the committed pose, its serial and its age stay
Alert host write address, held     ``clk_warp``    the word is not written
from the high half to the write
stages
Line messages from each capture    written         taken as an abort, so the frame being written is
to its tiler (16 or 17 bits and    source, read    dropped unpublished and the previous one stays
even parity), in the capture's     ``clk_mem``
held message, the FIFO and the
tiler's held message
Tile addresses in each tiler's     ``clk_mem``     in the queue: the tile is written to the first
queue (19 bits and even parity,                    tile of the buffer in hand, and the frame is
distributed RAM, four a part) and                  dropped unpublished. In the head register: the
head registers                                     request waits a clock for the register to be
                                                   read again
=================================  ==============  ===============================================

The held line messages are checked where they are used (the tiler checks
its message both when it decides the line and when it starts it), so an
upset while a message waits cannot start a wrong line. The tiler's line
checks (line number, slot and tile row against the line in hand) are made
as the message is taken and kept beside it unprotected: an upset there
drops the frame, or passes a line only when the line itself was also
wrong, which is a second fault.

A tile address is checked as it is read into the head register of its
part, a clock before the port may take it, and the frame is marked for
dropping when the port takes a failed one. The head register takes a parity
of its own and is read again every clock, so it offers no request while it
fails. The buffer in hand is either
the one being written, which the frame rewrites or drops, or one already
dropped, so a failing address never writes a buffer that is ready or being
read. ``make mem-test-system`` flips a row bit of a queued scene address and
requires that frame to be dropped and the layer to stay live. The same test
fails with the check taken out (two publishes and no drop over the upset).

Parity on the texels is generated in the first fabric register after the
SDRAM data input, so the fill path and the bank words are covered from
there. The refetch writes only the store of the eye that found the error,
because the other eye may be reading the same words and a read that meets a
write across the crossing returns undefined data. The rules of the refetch
and of the conservative slot hold are part of the cache protocol
(doc/protocol.rst).

A refused word, command or commit is reported as a disagreement that runs
for 20 clocks, so the fault monitor counts it as uncorrectable and sets the
fault bit, and ``host_irq`` tells the host to write it again. A refused
commit leaves the previous pose in use, as a late pose frame would, so it
changes pixels by that pose's age and no more. Two flipped bits in one
parity word are not detected. ``make io-regmap-test`` plants a single upset
in each row above and a double upset across two parity words.

The fragment queue belongs to the pixel pipeline, so an upset there may
spoil its line. Its parity is there so that a flipped completion target or
way cannot make a fragment wait for ever or read a slot it does not own.
The parity of an entry is taken per block RAM slice as the entry leaves the
RAM, and the entry then waits in one fabric register before the head. An
upset in that register, as in the head's own registers, is not seen by the
parity and spoils at most that fragment's pixels. The texels of each store
write clock are registered from the tile FIFO's head a clock ahead. They
carry their parity, so an upset there is found when the texel is read.

The write pointer of each queue is not stored. It is the committed count
less the write of the clock after a commit, and the head's fragment number
is one past the ring's load count, so neither can drift from the counts
that the stamps are compared with. A stage index flipped in the tag stages
gives one fragment the window and side payload of another fragment in
flight. Its tiles were looked up for its own window, so it can read a slot
that it does not own, and that spoils the fragment's pixels and at most its
line.

Unprotected
-----------

=================================================  =================================================
Register or store                                  Why its effect ends with the line
=================================================  =================================================
Pixel lanes, filter and blend registers            each pixel passes once
Delay rings of the lanes and the pose unit         each value passes once. The rings of a unit share
(distributed RAM) and their pointer                one pointer for writes and reads, so a flipped
                                                   pointer bit moves them together and spoils at most
                                                   the 23 clocks of values inside
Horizontal interpolation accumulators              reloaded at every node column and line
Node buffers and pose unit pipeline                rebuilt for every line
Line table and line pose (serial, world and layer  an entry is written when its line starts and read
masks, active layers)                              only for that line by both eyes
Alert windows, the eye's register of the answer    refilled at the start of every line
word
Alert request channels, offer phase and held       a flipped bit repeats or drops one read. A repeat
requests (per eye)                                 is recorded in flight like any read and lands in
                                                   order. A dropped read leaves its slot pending
                                                   until the head's patience runs out, and the
                                                   windows are refilled at the next line
Alert stage queues and payload ring (per eye)      each fragment passes once. The read pointers are
                                                   set every clock from the write pointers and the
                                                   counts, so a flipped pointer or count spoils or
                                                   repeats at most the six fragments inside, in
                                                   the lines they belong to
Window read pipeline, the ring's window and side   each fragment passes once
payload, the payload index of each tag stage
Line buffers                                       each slot is written for one line and shown once
Completed line numbers (``clk_warp``) and the      a flipped number or flag can only make the line
read side's completion state (``clk_pix``)         it names fail its check or show its slot as it
                                                   stands
Serializer pipeline                                each pixel passes once
Host read-back path (units' read words, the alert  a read word is used once by the host and never
store's host read tags, the shadow read words of   by the picture. A repair or walk that takes an
``hmd_warp_regs``, bus master's read words, SPI    upset shadow read word finds its parity failing
transmit shift)                                    and takes the other word or tries again
Single flops on the way into the fault monitor     an upset adds a report, or delays or hides one
(parity, ECC and disagreement pulses, refused-     report for a clock, and changes no pixel
word pulse, the monitor's registered ORs,
``host_irq``) and the disagreement count of each
voted synchronizer
Heartbeat low 20 bits                              an upset moves one heartbeat toggle by at most
                                                   2^20 clocks (11.7 ms), and no pixel
Scrub interval timers of the alert store           an upset moves one scrub read by at most 1024
                                                   clocks (11 us) of a 17.6 ms pass
Source clock activity counter (4 bits, each        an upset moves the toggle phase by at most 8
source, no reset)                                  source clocks, inside the monitor's time-out of
                                                   128 ``clk_mem`` clocks
Capture texel shift register (48 to 60 bits, each  pixel data ahead of the staging encoder, so an
source)                                            upset spoils the texels of one staging word, which
                                                   live in one stored frame
Tiler read pipeline data (valid, part, entry,      an upset places, clears or halves one staging
row, zero and half flags, holding store flags and  read wrongly inside the tile queues or the
address) and rows above the source (``clk_mem``,   holding store, which spoils the texels of at most
each tiler)                                        two tiles of one stored frame. Commits follow the
                                                   triplicated last-row marks
Second read of a split ring miss (32 bits per      held from the first read's take to the second's,
channel and layer, ``hmd_mem_system``)             a few clocks, as the cache's decoded request
                                                   register holds the first. An upset sends the
                                                   second read to another tile, which spoils one
                                                   cached tile of the ring buffer
Tiler origin register (10 bits, each tiler)        loaded from the checked line message in the clock
                                                   the origin row starts and taken by the buffer
                                                   manager in the next, so an upset must fall in that
                                                   one clock. It would shift the rows of one ring
                                                   buffer, which is shown for at most two frames
=================================================  =================================================

The heartbeat and scrub timer rows change no pixel and end with their next
period, so they need no class of their own.

The last four rows reach one stored frame rather than one line, as an upset
in SDRAM does. Their registers hold pixel data of the kind the plan leaves
unprotected, and the queue pointers and the tile count do not depend on
them, so the frame is still written whole and published in step. The
origin register and the held second read carry addresses rather than
pixel data, but each is exposed for a few clocks of one return, and no
count or pointer depends on them.

Derived rather than stored
~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that are a function of triplicated state within a clock are not
stored, so they have no class of their own:

* capture: the last-line flag and the line count compares (from ``y``,
  ``de_lines`` and the synchronized ``TEST_VLINES``), the sync width (the
  line's clock count at the sync rise), and the staging word, address and
  write enable, which are written in the clock of the texel that completes
  the word
* tiler: the queue levels (from the four pointers),
  the tile's queue entry, the first row of the buffer (from the buffer
  number), the SDRAM row of the line (from the tile row), the zero rows
  (from the rows above the source and the virtual line) and the expected
  next line of the checks (from the tile row and offset group of the line
  in hand). The loop's move, line end, part and empty-queue flags stay
  triplicated, because they are predicted a clock ahead to keep the
  ``clk_mem`` paths short.
* buffer managers: the offered free buffer (from the buffer states)
* SDRAM port: the writers' addresses, which each writer holds until the
  grant takes them, and the fill outputs, which leave from the controller's
  registered return
* SDRAM controller: the read word and tag of every capture stage, replaced
  by a triplicated word count and one tag held from word 0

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
* The tile queues of each tiling writer (distributed RAM, four tiles a part),
  the received word and syndrome registers of the staging decoder and the
  two word registers after it, on the way to the SDRAM pins. A tile waits
  there for at most a few microseconds, and an upset spoils its texels
  until the buffer is replaced, as an upset in the SDRAM would.
* The SDRAM output register of the write path, between the staging decoder
  and the pin, for one clock.

These exposures are listed as known issues.

Fault injection
---------------

Upsets are injected in simulation into the real ``hmd_top`` by the campaign
of doc/fault_injection.rst (``make fault``, ``make fault-full``), with the
pass rules of doc/specification.rst (Upsets) and, for the parity rows whose
effect is a refused word or a dropped frame, the rules of
doc/fault_injection.rst. The short campaign reaches every class of this map:
TMR registers in every unit and domain, the duplicated host settings, SECDED
words of the meshes, alert layer, reciprocal tables, staging and miss
requests, parity-checked cache data, tags and stamps of all three layers,
host words, line messages and tile addresses, fragment queue entries, and
the unprotected pixel pipeline, node buffers, line buffers and serializers.

With every synchronizer reporting (``make fault`` at e1f3604, 57 copies,
350 s at two jobs, runs/fault-full-e1f3604.md) no single upset of TMR,
duplicated, SECDED or parity state among 38 changed a pixel. Every one of the
8 upsets of TMR registers moved ``FAULT_COUNT`` bits 15-0 by exactly one, and
the 4 upsets of synchronizer chains were masked and not counted. Both held
copies, a tiler state register and a chain of a line message FIFO's read
pointer crossing, were reported within 0.5 us, and 7 of the 8 double errors
were reported, with no underrun in the last three lines of any copy after a
double error. Two copies fail and are listed in
tests/cases/fault/known_misses.txt:

* A staging double error placed on a read of a row above the source. The
  tiler reads the staging store for every row of a tile and drops the decode
  of the zero rows, so the word is never used and correctly not reported.
* A single error in a symbology staging word counted as two corrected
  events. The symbology tiler keeps two tiles in one staging word and reads
  it once for each half, and each read is decoded and counted, so the
  symbology staging store is read twice, not once as the SECDED table says.

The statements of the fault reporting each have their tests:

=======================================  ===================================================================
Statement                                Tests
=======================================  ===================================================================
A persistent TMR disagreement sets the   ``make io-fault-test``, the monitor alone (202.8 ns from
fault pin within 0.5 us                  ``clk_mem``, 334.3 and 337.9 ns from the 65 MHz domains, 205.6
                                         ns from ``clk_warp`` at c2f9ec8), ``tb_sync2_tmr`` and
                                         ``tb_reset_sync`` in ``make common-test`` (a held chain reported
                                         from its fifth clock, its sixth for a reset chain held at its
                                         first flop), and ``reported late`` of ``make fault`` on the held
                                         copies of the whole design
Every disagreement that ends within 16   ``tb_tmr_reg`` (every single upset flagged for one clock),
clocks is counted once in bits 15-0      ``make io-fault-test`` (one-clock disagreements in each domain,
                                         150 apart), and ``not counted`` of ``make fault`` on the TMR
                                         upsets of the whole design. The voted synchronizers count only
                                         disagreements of 4 clocks or more (TMR, above)
A SECDED double error never leaves a     ``unit waits`` of ``make fault`` on the double errors of meshes,
unit waiting                             staging, miss requests, alert layer and reciprocal tables, and
                                         ``make io-alert-test`` (an alert read of a double error answered
                                         on time, at d615c4a)
=======================================  ===================================================================

``make fault-checks`` shows each of the three checks of the campaign failing
on a design that breaks its statement (doc/fault_injection.rst).

``make fault-full`` at cf50eb3 (runs/fault-full-cf50eb3.md) found three
departures in the fault reporting: the TMR registers of ``hmd_async_fifo``
were counted nowhere, a held chain of ``hmd_reset_sync`` was reported
nowhere, and after a double error in a reciprocal table word every line of
both panels underran to the end of the copy. All three are fixed, and at
e1f3604 (runs/fault-full-e1f3604.md) every list passes with its failures
listed. The held list of ``make fault-full`` holds a chain of the
synchronizers of every kind of unit and of three reset synchronizers for
0.5 us, and each was reported within that time. Besides the staging and
serializer misses, two upsets drew stores that their case never reads (the
return holding store without a loss, a tag store while the layers are masked
after a ``clk_mem`` reset) and were not applied. At cf50eb3 an upset of the
monitor's sensor-domain copies 36 ns after the board reset was cleared by
that domain's reset and not counted; the lists no longer draw it.

With the voter of the output timing's horizontal counter removed, or the
scene texel parity check removed, the campaign fails as it must. At cf50eb3
``make fault-bypass`` changed 38 lines with three upsets of one copy, and in
``make fault-no-parity`` 6 of the 12 bank word upsets changed pixels.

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
Single registers of the miss engine         The check in hand is voted (TMR table above). Left single:
                                            the counts seen at the select (``seen_issued``,
                                            ``seen_committed``), used only for a tag or stamp with bad
                                            parity, so spoiling a check takes a second fault; ``serving``,
                                            registered every clock from the voted next state, which holds a
                                            resolve stage one clock longer or lets it leave one clock sooner
                                            with every tile already resolved; ``first_eval`` and the parity
                                            report, which add or hide one ``parity_error`` pulse; and the
                                            stamp read path (the word registered out of each port, its
                                            read flags, the fragment windows copied from the counts), which
                                            is read again every clock. An upset in the read path lasts one
                                            clock, and when that clock is the one in which a conflict check
                                            decides, it can let the check replace a tile that a queued
                                            fragment still reads. That exposure is open.
Single registers of the cache's timing      The refetch guard's copies of the counts, the delayed stamp
stages                                      writes of a commit, the registered refetch window, the refetch
                                            request and the grant flag are single. An upset in a guard count
                                            copy can end the guard a clock early. One in the slot of a
                                            delayed stamp write puts the stamp into another slot, so the
                                            slot it belonged to can be judged free while its fragment is
                                            queued, and a conflict miss can then replace the tile under that
                                            fragment. One in the refetch window can fetch another tile into
                                            the slot, whose texels then disagree with its tag until the slot
                                            is replaced. None of these is rebuilt within the line in
                                            flight, so they stay open. The parity of each part's next miss
                                            number, registered for the tag write, is single as well, and an
                                            upset there only writes a tag that fails its parity.
Tag stage results of the cache              The per-tile results that the lookup stages carry (hit, pending,
                                            snooped tag write, miss number, drop) are single. The done and
                                            hold flags built from them are voted, but an upset in a result
                                            bit can let one fragment commit on a slot that does not hold its
                                            tile, which spoils that fragment's window (two pixels of one
                                            color in the line in flight) and leaves the directory as it
                                            was, or can send a request for a tile already resident, which
                                            refetches it under the conflict rules.
Single registers of the cache fill path     The slot, part and marker fields of a tile on its way to the
                                            store (the fill's held tile register and the tile FIFO entry)
                                            carry no check. An upset there writes a tile into another slot or
                                            takes it as a marker, and the slot's texels then disagree with
                                            its tag, with good parity, until the slot is replaced.
A double error in a miss request word       The rebuilt cache completes the request as an empty marker tile
                                            and sweeps the layer (``hmd_cache_fill``), but no test or
                                            injection has shown yet that the waiting fragments are released.
Staging double errors                       At 5546c58 two of the three that were read were not reported.
                                            At 67cf4ad the one read in ``make fault`` fell on a zero row,
                                            whose decode the tiler drops by design. A single error in a
                                            symbology staging word is counted twice, because that store is
                                            read once for each half of the word.
Parity refetch                              The refetch rewrites both eyes' stores and a read guard keeps
                                            every reader off the slot until the fill completes, instead of
                                            writing the failing eye's store alone (doc/protocol.rst).
Ring map's second read                      The second read of a split ring pair (``second_read`` in the
                                            ring map of ``hmd_mem_system``) is held in single registers
                                            from the first read's take until its own. An upset fetches
                                            another tile into the slot, whose texels then disagree with its
                                            tag until the slot is replaced. It is classed unlisted.
One voter for the three copies              ``hmd_tmr_reg`` computes the voted value and the next state
                                            once and feeds them to all three copies, where the plan gives
                                            each box its own voter. A single upset of a copy is still
                                            masked, but a transient in the shared voter or next-state LUTs
                                            reaches all three copies in the same clock. Three kept voters
                                            would cost about two LUT4 a bit more (about 6,000 LUT4 for the
                                            3,069 bits of 3b33bc4).
==========================================  ==============================================================
