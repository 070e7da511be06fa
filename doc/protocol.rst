Tile cache protocol
===================

Each stored layer has one directory and one data store, both shared by the
two eyes. Tile ``(i, j)`` of a layer, ``j`` being the staggered tile row of
column ``i``, lives in slot ``(i, j mod R)`` (``R`` 8 for the scene and
sensor, 4 for the symbology). The directory and the store live in
``clk_warp``. Miss requests cross to ``clk_mem`` in SECDED words through an
asynchronous FIFO per part, and each fill comes back as a whole tile
through a second FIFO and is written into the store in ``clk_warp``.
Completion is counted where the fill is written, per layer and part, so no
count crosses clocks. This note fixes the rules that doc/formats.rst leaves
to the cache and records the two Murphi models in formal/ that check them.

Tables
------

=================  =========  ==================================================
Table              Domain     Contents
=================  =========  ==================================================
tag                warp       per slot: valid, buffer, ``j div R``, miss number,
                              parity over all of them
stamp              warp       per slot and eye: 9-bit fragment number, parity
issued (eye)       warp       fragments that passed the tag stage, TMR
consumed (eye)     warp       fragments that left the cache, TMR
issued (part)      warp       miss requests of the layer sent to the part, TMR
written (part)     warp       fills of the layer from the part written into the
                              store, TMR
epoch              warp       changes at every reset of either side, TMR
=================  =========  ==================================================

A slot's miss number is the issued count of its part after its request. A
slot is pending while its miss number lies in the window ``(written,
issued]`` of its part. A slot is in use by an eye while its stamp lies in
``(consumed, issued]`` of that eye.

Fragment path
-------------

#. Accept. The fragment is registered and its window split into at most
   four tiles per layer, each with its slot.
#. Tag read. Both eyes read the tags of their slots every clock, through
   the EBR output register, so a tag written by an allocation is in the RAM
   output a few clocks later.
#. Lookup. Each slot is compared with the allocations and conflict checks
   of both eyes still in flight, and the newest tag and miss number win
   (the bypass). A tile hits when the tag has good parity and holds the
   latched buffer and the tile's ``j div R``. A hit on a pending slot takes
   the slot's miss number as its need (a merge when the other eye missed).
   A miss on an empty slot allocates it: the tag is written with the next
   miss number of the part and the request goes to the part's request
   register. A miss on a slot that holds another tile is a conflict miss.
#. Conflict check. The stamps of the slot are read, and the eye's tag stage
   waits until neither eye uses the slot and the old tile's fill has been
   written. The check compares the stamps with the fragments of both eyes
   whose stamp writes are still on the way, and while it runs the slot is
   held for both eyes, so no lookup of either eye hits the old tile. The
   slot is then allocated as above.
#. Queue. The fragment takes the number ``issued + 1`` of its eye, writes
   its stamp into every slot it refers to and enters its eye's queue with
   the need of each part it depends on and a parity bit.
#. Read. The head leaves when the written count of every part it depends on
   has reached its need and no fill holds its store port in that clock. It
   reads the 16 banks through the output register. A fragment counts as
   consumed when ``win_valid`` and ``win_ready`` are both high.

A fill is written one tile at a time per layer (1 clock for a scene tile, 2
for sensor and 4 for symbology). Port A of every bank reads for eye 0 and
port B for eye 1, and the fill takes the port of an eye whose queue head is
not reading, or the ports in turn when both read. The written count of the
part is incremented after the last write clock.

Decided rules
-------------

* Need. A fragment waits, for each part, on the miss number of every
  pending slot it hit and on the number of every slot it allocated. The
  merge takes the number from the tag, which the bypass makes current.
* Completion per part. The parts finish a layer's misses out of order
  (refresh, write bursts), so each part has its own written count and a
  fragment waits on the count of each part it depends on. One count per
  layer releases a fragment on the fill of a later miss of the other part.
* Wrap limit. No request is sent to part ``p`` when the part would then
  have half the count range or more outstanding, or when issued would pass
  a queued need by that much. The head check ``(written - need) mod 2^n <
  2^(n-1)`` then never wraps. An eye with nothing queued is bounded by the
  written count, because every need still to come is at least that count,
  and warm-up lookups, which queue nothing, then cannot hold the bound
  back while their own misses raise the issued count.
* Conflict miss. A slot holding another tile is replaced only when no
  queued fragment of either eye refers to it (stamps) and its fill has been
  written. The stall waits only on queued fragments, whose tiles are
  resident or on the way, so it cannot deadlock. The fill condition
  matters for warm-up allocations, which queue nothing and so leave no
  stamp.
* Bypass and hold. Without the bypass a lookup in the clocks after an
  allocation reads the old tag. On an empty slot it allocates a second tile
  into the slot. On the tile that was just replaced it hits and reads the
  new tile. Without the hold, a hit of the other eye in the clock in which
  a conflict check decides has not written its stamp yet, and the slot is
  replaced under it.
* Warm-up. A ``frag_warm`` lookup allocates and requests like any other,
  queues nothing, and drops a tile whose lookup would wait on a conflict.
* Latch. The warp requests a latch after the last fragment of the frame has
  left both queues. The sweep waits until every miss issued, the warm-up's
  included, has been written, because a sweep clears the miss numbers that
  the conflict check needs, and a late fill of the old frame could then land
  after the fill of a new tile of the other part.
* Tag parity. A tag with bad parity holds an unknown tile, so the lookup is
  a conflict miss. The first lookup that sees it records the issued count
  of both parts, and the slot is refetched once no queued fragment of
  either eye refers to it and both written counts have reached the
  recorded ones, so every earlier miss of the slot has been written. A
  refetch at once lets the other eye's queued fragments read the new tile.
* Stamp parity. A stamp with bad parity counts as its eye's newest
  fragment, so the slot stays in use until that eye has nothing queued.
* Queue parity. An entry with bad parity, or whose need lies beyond the
  issued count of its part, is released at once with its world samples
  masked (``queue_released``). Waiting on a corrupted need either releases
  the fragment before its fill or stalls the eye for many lines.
* Texel parity. A texel with bad parity at the read is a miss of that tile.
  The tile is requested again into its own slot with the next miss number,
  the tag takes that number, and the fragment stays in the head register,
  waits on it and reads again. Fragments of either eye that hit the slot
  meanwhile merge on the refetch. A read guard (part and miss number of the
  refetch) keeps both eyes from reading the slot until the refetch has been
  written, because the fill rewrites a slot that the other eye's queued
  fragments still refer to, and a read of the other port in the clock of
  the write returns undefined data.
* Fragment numbers. A stamp is compared with the window ``(consumed,
  issued]`` of its eye, so the numbers must count beyond the fragments that
  an eye holds between its stamp write stage and its output register (the
  queue depth and three). The 9-bit numbers cover a queue of 256.
* Fill order and epoch. Each request carries the epoch, and the fill
  returns it. A fill whose epoch differs from the current one is dropped
  and not counted.

Resets
------

Each side's reset is brought into the other domain through
``hmd_reset_sync``, which asserts at once and releases after three clocks.

* The epoch changes at every reset of either side. The request and fill
  FIFOs may still hold words of the old epoch, and they are dropped where
  the fill is written.
* A ``clk_warp`` reset clears the directory, the request registers, the
  counts and the queues. The mem side goes on and returns the fills of
  requests it already took.
* A ``clk_mem`` reset drops every request in service. The directory sees
  it through its synchronizer, drops every slot and pending miss, and lets
  every fragment already accepted leave in order with ``win_masked`` set
  and without waiting for a fill. The world layers stay masked until a new
  frame is published and latched.
* The directory is released only after the mem side, so no request is
  taken while the port behind it is in reset.
* ``frag_ready`` is low in every clock of ``rst_warp`` and ``miss_valid``
  in every clock of the ``clk_mem`` reset. Each is gated by its own
  domain's reset in the last gate, because the unit on the other side of
  the port is held by the same reset. The other domain's reset reaches the
  handshakes a clock late through a register. A fragment taken in that
  clock leaves masked, and a request accepted then carries the old epoch,
  so its fill is dropped.

Models
------

Both models are run by ``make model``, which fails when rumur is missing,
when a verifier does not translate or build, runs past five minutes,
reports an error that its run does not expect, or passes when it should
fail. Each verifier is generated with one thread and built with ``-O2
-mcx16``. Counts, fragment numbers and epochs are shifted after every rule
so that only their differences are stored, and fields of idle entries are
undefined. The runs are listed in formal/runs.txt, each as its model with
some constants set.

The message model (formal/cache_messages.m) has two eyes, two parts, three
tiles in two slots (tiles 0 and 1 share slot 0 and lie on parts 0 and 1,
tile 2 has slot 1 on part 1), two buffers, a queue of two fragments per eye,
a request register, a request FIFO of one and a fill FIFO of one per part,
counts modulo 6 and fragment numbers modulo 3. Its rules are lookup hit and
merge, miss and conflict miss, bad tag and refetch, warm-up miss, release
with texel replay, request into the crossing, serve, fill write, publish,
latch with sweep, both resets and their releases, and the four upsets (tag,
stamp, queue entry, texel). An unexpected fill is an assertion. It checks
ownership at every allocation, data at every read (buffer, tile and frame
contents), the counts, stuck states, and that the queues can always drain
once resets and upsets stop. Its three passing runs split the events so that
each finishes in five minutes: resets with two tiles and no warm-up
(``messages``), warm-up without resets (``messages_warm``), and one upset
with two tiles, without resets or warm-up (``messages_upsets``). It leaves
out the pipeline timing (a lookup is one step), the port taken by a fill, a
fragment that spans several tiles, a double error in a request word, and
more than one reset of each side or one upset in a run.

The pipeline model (formal/cache_pipeline.m) is one slot of the band with
two tiles on two parts. Both eyes have accept, lookup, conflict check,
stamp write stage, a queue of two, the head register read ahead from the
queue RAM and the output register. The tag write is on its way into the RAM
for a clock, and each part has one request register and one outstanding
request. The fill write takes a store port by the rule above. Counts are
modulo 4 and fragment numbers modulo 6. Each rule is one clock with the
fragment offered to each eye, a shared ``win_ready``, a fill of either part
and a texel upset as inputs. It checks ownership, data and order as above,
that no eye reads the slot in the clock a fill writes it, and that every
fragment can always leave. The run ``pipeline`` has no upset.
``pipeline_parity`` has one texel upset with a queue of one, and no
fragment is offered after the upset, which keeps its liveness check inside
five minutes. The model leaves out a second slot (completion per part is
checked by the message model), resets, the sweep, tag and queue parity, and
the warm-up.

Results of ``make -j3 model`` at commit 7c0b583 (runs/model-protocol.md):

=====================  ======================  =========  =======  ===========================================
Run                    Model                   States     Seconds  Result
=====================  ======================  =========  =======  ===========================================
messages               message, resets         1,525,308  162      no error
messages_warm          message, warm-up        419,354    61       no error
messages_upsets        message, one upset      346,918    37       no error
pipeline               pipeline                83,305     45       no error
pipeline_parity        pipeline, texel upset   116,551    63       no error
no_epoch_check         message                 1,331      0        fill for a slot that expects no fill
one_count_per_layer    message                 2,814      0        fragment read a tile it did not ask for
conflict_ignores_fill  message                 1,480      0        fill for a slot that expects no fill
tag_error_refetch      message, one upset      311        0        slot refilled while a queued fragment
                                                                   refers to it
no_queue_parity        message, one upset      327        0        fragment read a tile it did not ask for
no_stamp_parity        message, one upset      4,939      1        slot refilled while a queued fragment
                                                                   refers to it
no_bypass              pipeline                2,619      1        read of the slot in the clock its fill is
                                                                   written
no_hold                pipeline                45,984     8        read of the slot in the clock its fill is
                                                                   written
no_read_guard          pipeline, texel upset   43,410     6        read of the slot in the clock its fill is
                                                                   written
=====================  ======================  =========  =======  ===========================================

The times are of three verifiers side by side on a shared machine. The
``messages`` run took 145 s alone and 256 s under the heaviest load seen.

Counterexamples
---------------

Every counterexample so far comes from a mutant, a run of a model with one
rule taken out (formal/runs.txt). The passing runs found none. Each
becomes a replay case of the cache unit testbench in tests/cases/protocol/.
In the sequences below, tiles A and B share one slot (rows ``j`` and ``j +
R`` of one column) and lie on parts 0 and 1, and tile C has another slot on
part 1. Clocks are ``clk_warp`` clocks.

#. Stale fill counted after a ``clk_warp`` reset (first message model of
   the 4-way cache). A fill of the old epoch must be neither written nor
   counted. Case ``stale_fill_done.txt``, which still applies.
#. Stale fill into a reallocated slot (``no_epoch_check``). Eye 1 misses A,
   the request crosses and the port reads the tile. ``clk_warp`` is reset
   and released, and the fill of the old epoch arrives at a directory
   without that miss. With the epoch check it is dropped. Case
   ``stale_fill_slot.txt``, which still applies.
#. Allocation seen late (``no_bypass``, C1). The slot is empty. In clock 1
   eye 0 is offered A and eye 1 B. In clock 3 eye 0 allocates A. In clock
   4 eye 1 still reads the empty tag and allocates B into the same slot
   without a conflict check. Fill A is written in clock 5 and releases eye
   0's fragment, and fill B is written into the slot in the clock eye 0
   reads it. Expected: eye 1 sees A in flight, its lookup is a conflict
   miss and waits until eye 0's fragment has left and fill A is written.
   New case ``bypass_two_eyes.txt``. The same finding needs
   ``bypass_one_tile.txt``: one eye, consecutive fragments whose windows
   enter tile A one after the other at minification 1.2, with exactly one
   request for A.
#. Stamp in flight during a conflict check (``no_hold``, C1). A is resident
   and written, and no fragment refers to it. Eye 1 looks up B, a conflict
   miss, and reads the stamps. In the next clock eye 0 looks up A and hits,
   while eye 1's check decides on stamps that do not hold eye 0's fragment
   yet and replaces A with B. Eye 0's fragment then reads the slot while
   fill B writes it, or reads B. Expected: the slot is held for both eyes
   during the check, eye 0's lookup waits, then misses A as a conflict
   after B. New case ``conflict_hold.txt``.
#. Parts finishing out of order (``one_count_per_layer``, C2). Eye 1 misses
   A on part 0, then eye 0 misses C on part 1. Part 1 returns C first. With
   one count per layer the count reaches A's number and eye 1 reads slot
   A before its fill. Expected: eye 1 waits for part 0. New case
   ``parts_out_of_order.txt``: hold part 0 (as a refresh would), let part 1
   complete the later miss, check that eye 1 has not left, then run part 0.
#. Conflict over a warm-up fill (``conflict_ignores_fill``). A warm-up
   lookup allocates A and requests it, which leaves no stamp. Eye 0 then
   misses B in the same slot before fill A is written, and the check, with
   no stamp to see, replaces A. Fill A arrives for a slot that holds B, and
   could land after fill B because the parts differ. Expected: eye 0 waits
   until fill A is written. New case ``warm_conflict.txt`` (hold part 0
   during the warm-up).
#. Tag error refetched at once (``tag_error_refetch``, C5). Eye 1 misses A
   and waits in its queue. The tag of A's slot is upset. Eye 0 looks up B,
   and a refetch at once reallocates the slot while eye 1's fragment refers
   to it. Expected: eye 0 waits until eye 1's fragment has left and every
   miss issued before the error has been written, then refetches. New case
   ``tag_parity_conflict.txt``: flip one bit of the tag while the other eye
   has queued fragments on the slot, and check that no window changes.
#. Queue entry read without its parity (``no_queue_parity``, C4). Eye 1
   misses A. An upset changes the need of its queued entry to the written
   count, and the entry leaves before fill A and reads an empty slot.
   Expected: the bad entry leaves at once with its world samples masked
   and ``queue_released`` pulses, and the eye goes on with the next
   fragment. New case ``queue_parity.txt``: flip the top bit of a queued
   need, and once more a low bit.

#. Refetch under the other eye's read (``no_read_guard``). A is resident
   and written, and both eyes have queued fragments on it whose needs are
   met. A texel of A is upset. Eye 1 reads it, finds bad parity and
   refetches A into its slot. Eye 0's head, queued before the refetch, is
   still ready and reads the slot through the other port in the clock the
   refetch fill writes it. Expected: no eye reads the slot until the
   refetch is written, then both read A. New case ``refetch_guard.txt``:
   flip one texel bit of A in the store while both eyes have fragments on
   A queued, and hold the port of A's part for a few clocks so that the
   other eye's head is waiting when the fill arrives.

#. Stamp read without its parity (``no_stamp_parity``). Eye 1 misses A,
   fill A is written, and eye 1's fragment waits in its queue. An upset
   turns eye 1's stamp of A's slot into a number outside its window. Eye 0
   misses B in the same slot, the check sees no stamp in use and replaces
   A under eye 1's fragment. Expected: a stamp with bad parity counts as
   the eye's newest fragment, so eye 0 waits until eye 1 has nothing
   queued. New case ``stamp_parity.txt``: flip one bit of a stamp while
   that eye has a queued fragment on the slot and the other eye misses a
   tile of the same slot.

Cases of the 4-way cache that no longer apply: ``hit_during_allocation.txt``
(the L1 stall on a set under allocation, replaced by the bypass and hold
above) and ``stale_stamp_window.txt`` (a stalled fragment's own number
holding a set, which cannot happen because a fragment in a conflict check
has no number yet).

Unit tests
----------

``make cache-test`` replays every case of tests/cases/protocol/ on the cache
unit and checks every window against the SDRAM contents of the fragment's
buffer and frame, the order of every eye's fragments and the masking
rules. The results for the 4-way cache are in runs/cache-unit.md and
runs/cache-timing.md. The cases named above for the band are written with
its testbench, and none of them has been run yet.

Trace format
------------

A case in tests/cases/protocol/ is a text file of commands, one a line, with
``#`` comments. Every fragment's window is checked against the testbench's
SDRAM contents, and every fragment must leave in order.

==========================  ====================================================
Command                     Action
==========================  ====================================================
``param WAYS n``            the case needs the build with that ``WAYS``
``publish b``               new contents for buffer ``b``
``latch b``                 ``latch_buffer`` = ``b``, ``sweep_start``, wait for
                            ``sweep_busy`` low
``frag e x y``              offer a fragment to eye ``e`` with its scene window
                            at texel ``(x, y)``
``frags e x y dx dy n``     ``n`` fragments, the window moving by ``(dx, dy)``
``both x y``                the same fragment to both eyes in the same clock
``wait n``                  ``n`` ``clk_warp`` clocks
``drain``                   wait until every fragment has left (fails after
                            200,000 clocks)
``port p hold|run``         stop or resume the port of part ``p``
``ready e 0|1``             ``win_ready`` of eye ``e``
``reset warp|mem n``        assert the domain's reset for ``n`` of its clocks
``flip data e x y``         invert bit 0 of texel ``(x, y)`` in eye ``e``'s
                            store, in the slot last requested for its tile
``expect_masked e n``       the ``n`` oldest fragments of eye ``e`` still
                            queued must leave masked
==========================  ====================================================
