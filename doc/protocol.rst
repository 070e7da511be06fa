Tile cache protocol
===================

Each stored layer has one directory, shared by both eyes, and one data store
per eye. The directory lives in ``clk_warp``. Fills are written into both
eyes' stores from ``clk_mem``. The two sides exchange only miss requests
(SECDED words through an asynchronous FIFO per part) and one completion count
per part (gray code through three voted synchronizer chains). This note fixes
the rules that doc/formats.rst leaves to the cache, and records the two Murphi
models in formal/ that check them.

Tables
------

=================  =========  ==================================================
Table              Domain     Contents
=================  =========  ==================================================
tag                warp       per slot: valid, buffer, ``i[7:1]``, ``j[7:1]``,
                              miss number, parity over all of them
stamp              warp       per slot and eye: 9-bit fragment number, parity
issued (eye)       warp       fragments that passed the tag read, TMR
consumed (eye)     warp       fragments that left the cache, TMR
issued (part)      warp       miss requests sent to the part, 8 bits, TMR
completed (part)   mem        fills of the part written to both stores, 8 bits,
                              TMR, seen in ``clk_warp`` through the gray crossing
epoch              mem        2 bits, TMR, sent back with the completion count
=================  =========  ==================================================

The tag bank ``(i mod 2, j mod 2)`` supplies ``i[0]`` and ``j[0]``, so a tag
word is 26 bits. A slot's miss number is the part's issued count after its
request. A slot counts as pending while its miss number lies in the window
``(completed, issued]`` of its part.

Fragment path
-------------

A fragment of an eye passes four stages:

#. Accept. The fragment is registered, and on its way into L1 the window is
   split into at most four tiles, one per tag bank, and the set of each is
   formed.
#. L1, the tag read. Each eye reads its own copy of the tag banks. A tile hits
   when a valid tag with the latched buffer, ``i`` and ``j`` has good parity.
   When L1 moves on, the fragment takes the number ``issued + 1`` of its eye.
#. L2, allocation. In its first clock in L2 the fragment writes its number
   into the stamp of every hit slot. One allocator serves both eyes and all
   four tag banks in four stages: it selects an open miss (eyes in turn),
   reads the stamps of its set, takes the lowest way that neither eye uses,
   then writes the tag with the new miss number, writes the stamp and sends
   the request. A stage loads only when the next one is empty, and the
   stages hold misses of different tag banks only, so a set is never read
   for a victim while another allocation of the same bank is in flight. The
   tag is written five clocks after the miss reaches L2, and the allocator
   finishes at most one miss every two clocks for the layer, where
   doc/formats.rst allows one a clock in each tag bank. When every tile of
   the fragment has a slot, the fragment enters its eye's queue, and a hit
   on a pending slot then takes a dependency on the part.
#. Queue and output. The head of the queue waits until the completion count
   of every part it depends on has reached its need, then reads the 16 banks.
   The texels move to the output register before their parity is known, and
   the parity of every bank is registered with them. ``win_valid`` stays low
   while the output holds a fragment with a bad texel. A fragment counts as
   consumed when ``win_valid`` and ``win_ready`` are both high.

A slot is in use by an eye while its stamp lies in ``(consumed, issued]`` of
that eye. A stamp that fell out of the window long ago can come back into it
when the 9-bit number wraps, which only makes a free slot look busy. Every
lookup, the warm-up included, goes through the queue as a fragment, and a
fragment that allocated a slot leaves only after its fill. A slot with an
outstanding fill is therefore always in use through a stamp.

Decided rules
-------------

* Need. A fragment that misses in part ``p``, or hits a pending slot of part
  ``p``, waits until completed reaches the part's issued count at the moment
  it enters the queue. This is at least the miss number it depends on, so a
  merge with the other eye's pending miss waits for that miss or a later one
  of the same part. Every entry stores the need of both parts whether it
  depends on them or not.
* Wrap limit. The allocator sends no request to part ``p`` when the part would
  then have 128 or more misses outstanding, or when issued would pass the
  stored need of either eye's queue head by 128 or more. Needs are stored in
  queue order and never decrease, so every queued need then lies within half
  the 8-bit range of the completion count, and the head check
  ``(completed - need) mod 256 < 128`` never wraps. The limit is judged from
  registers a clock ahead, for the issued count as it is and for one more
  request, and the case that happened is taken. The directory decodes the
  completion count into a voted register, so every check sees it one clock
  after the synchronizer, which can only delay a request or a release.
* L1 stall. L1 holds while either eye's L2 holds an open miss in a set that
  L1 reads. Without it a tag read between the victim choice and the tag
  write hits the way being replaced. The same rule keeps hit stamps out of a
  set whose stamps an allocation holds in a register. An eye whose L2 is
  still allocating takes no new fragment into L2, so its stamp RAMs have one
  writer a clock.
* Stalled fragment. When the allocator tests whether an eye uses a way, the
  number of that eye's L2 fragment is left out while the fragment still
  waits for a slot in that tag bank. Such a fragment refers to none of the
  set's ways. Without this rule a stale stamp equal to the stalled
  fragment's own number holds the way busy forever, because the stalled
  fragment keeps the window from moving.
* Two eyes missing the same tile. A fragment in L2 does not look at tags
  again, so two eyes that miss one tile in nearby clocks can allocate it
  twice. Both copies are filled with the same data. The lookup takes the
  lowest matching way, and the other copy ages out.
* Fill order. A fill is written to both eyes' stores word by word, and the
  completion count of its part is incremented in the clock after its last
  word. A request, every fill word and the count increment are dropped when
  their epoch differs from the current one.
* Latch. The warp requests a latch only after the last fragment of the frame
  has left both queues. On ``sweep_start`` the cache takes ``frame_buffer`` as
  the layer's buffer, holds ``frag_ready`` low until L1 and L2 are empty, and
  clears every tag, one set of every way and bank a clock (128 clocks for the
  scene). ``sweep_busy`` is high from ``sweep_start`` until the last set is
  cleared. The warp asserts ``sweep_start`` after every latch that changes the
  index and after each reset.
* Requests. A request word carries the eyes field of doc/formats.rst set to
  both eyes, for a refetch too. The read guard below makes the rewrite of the
  other eye's store safe. A request waits one clock in a register of its
  part before it enters the FIFO, and the part takes no new request while
  that register is full. Issued counts the request at the grant.
* Parity. A tag with bad parity never hits, so the tile is allocated again in
  another way, and the bad way is replaced once neither eye uses it. A stamp
  with bad parity makes its slot count as in use until that eye has nothing
  queued. A texel with bad parity at the output register is refetched in
  place and the read is replayed. The allocator sends the request for the
  same slot and tile and sets a read guard (slot, part, miss number). The tag
  is left as it is. Until the count of that part reaches the guard's number,
  no eye issues a read that touches the slot. The failing fragment keeps its
  place in the output register and reads again after the fill. No fragment
  of that eye leaves the queue meanwhile. The replayed read takes the data of
  the fragment behind it in the read stage, which reads again in the next
  clock that no guard is set. Only one refetch is open at a time. A
  queued fragment of the other eye would otherwise read the slot while the
  fill rewrites it, so the guard is what keeps a rewrite of a slot in use safe.
  Going back through L1 with a new way instead can deadlock, because the head
  may need a way of a set that its own queued followers hold.

Resets
------

Each side's reset is brought into the other domain through
``hmd_reset_sync``, which asserts at once and releases after three clocks.

* The mem side of the cache is held in reset by ``clk_mem`` reset and by the
  synchronized ``clk_warp`` reset. While in reset it offers no request, drops
  every fill word and clears the completion counts. It advances the epoch by
  one in the first clock of the reset, so the new value has settled in
  ``clk_warp`` long before the directory is released. A ``clk_mem`` reset
  clears the epoch instead, together with the port, so no fill of an older
  epoch remains.
* The directory is held in reset by ``clk_warp`` reset and by the synchronized
  mem side reset, and it is released three ``clk_warp`` clocks after the mem
  side, with the epoch taken from the completion crossing. While in reset it
  clears every tag (the sweep), sets both parts' issued counts to 0, and holds
  ``frag_ready`` low.
* After a ``clk_mem`` reset alone, every fragment already accepted (in L1, L2,
  the queue or the output) leaves in order with ``win_masked`` set for the
  layer and without waiting for a fill. Their slots stay in use until they
  leave, so none is reused under them.
* A ``clk_warp`` reset clears the queues as well. The port may still return
  fills of requests accepted before it. They carry the old epoch and are
  dropped.

Unit
----

``hmd_tile_cache`` has the ports of the "Warp to cache" and "Cache to SDRAM
port" tables of doc/formats.rst for both eyes and both parts, with the scene
layer built (``WAYS`` and ``SET_MULT`` are parameters, 4 and 0). The sensor and
symbology windows read 0 and are always masked. The generic layer is
``hmd_cache_layer``, with parameters for texel width, tile shape, slots,
``WAYS``, the set function and the queue depth. Its fill side supports up to
four texels per fill word, so the 4-bit symbology layer would need a second
write clock per word. The ports beyond those tables are:

=====================  ====  =================================================
Signal                 Dir   Meaning
=====================  ====  =================================================
active_lines[10]       in    rows of the source (``TEST_VLINES``), clk_warp
frame_buffer[3][2]     in    buffer index, taken on ``sweep_start``
parity_error           out   a texel read with bad parity, clk_warp pulse
ecc_corrected          out   a request word corrected, clk_mem pulse
ecc_uncorrectable      out   a request word dropped, clk_mem pulse
tmr_mismatch_warp      out   a triplicated register disagrees, clk_warp
tmr_mismatch_mem       out   a triplicated register disagrees, clk_mem
=====================  ====  =================================================

A request word with a double error is dropped. The fragments waiting on it
then never leave, so that case (two upsets in one word) hangs the eye until
the next reset.

Models
------

Both models are run by ``make model``, which fails when rumur is missing,
when a model reports an error, when a verifier runs past five minutes, or
when a mutant passes. Each verifier is generated with one thread and built
with ``-O2 -mcx16``. Counts, fragment numbers and epochs are shifted after
every rule so that only their differences are stored, and fields of idle
entries are undefined.

The message model (formal/cache_messages.m) has two eyes, two parts, two
slots, two tiles (one per part), two buffers, a queue of two fragments per
eye, a miss FIFO and a port of one request per part, completion counts modulo
6, fragment numbers modulo 3 and one reset of each domain. Its rules are
lookup hit (with merge), lookup miss, release, accept request, fill, fill
done, completion sync, publish, latch with sweep, both resets and the staged
releases. An unexpected fill or completion is an assertion. It checks
ownership at every allocation, data at every release (buffer, tile and frame
contents), order, stuck states, and that the queues can always drain once
resets stop. It leaves out parity errors, the pipeline timing (a lookup is
one step) and a fragment that spans several tiles.

The pipeline model (formal/cache_pipeline.m) is one set of two ways, two tiles
in two parts, both eyes with L1, L2, a queue of one and the output register,
the shared allocator, at most one outstanding fill per part, completion counts
modulo 4 and fragment numbers modulo 4. Each rule is one clock with the
fragment offered to each eye, a shared ``win_ready`` and a fill on each part as
inputs. It checks ownership, data and order as above, and that every fragment
can always leave. It leaves out resets, the sweep, parity errors, several tag
banks and a third tile (three tiles did not finish in five minutes).

Results of ``make -j2 model`` (run of runs/model-protocol.md):

=====================  ===========  =========  ========  ===========================================
Model                  Expected     States     Seconds   Result
=====================  ===========  =========  ========  ===========================================
cache_messages         pass         1,225,530  176       no error
cache_pipeline         pass         510,191    145       no error
no_epoch_check         fail         808        0         fill for a slot that expects no fill
no_alloc_stall         fail         57,799     4         fragment read a tile it did not ask for
stalled_in_window      fail         515,447    137       liveness: every fragment leaves
=====================  ===========  =========  ========  ===========================================

The mutants are listed in formal/mutants.txt. Each is its model with one
constant changed.

Counterexamples
---------------

Each is replayed by the cache unit testbench from tests/cases/protocol/.

#. Completion of a stale fill (message model, first version). A fill was
   written before a ``clk_warp`` reset and its completion arrived after the
   mem side released, when the count had been cleared. The count then passed
   the directory's issued count, so a later fragment would have been released
   before its own fill. Fix: the epoch is checked again at the count
   increment. Case ``stale_fill_done.txt``.
#. Stale fill into a reallocated slot (mutant ``no_epoch_check``). A request
   accepted by the port before a ``clk_warp`` reset returns after the
   directory has given its slot to another tile. Case ``stale_fill_slot.txt``.
#. Hit on a way being replaced (mutant ``no_alloc_stall``). Both eyes read the
   tag of a way in L1 in the clock the allocator replaces it for the other
   tile. They stamp the way too late and read the other tile. Case
   ``hit_during_allocation.txt``.
#. Stale stamp holds a set (pipeline model, first version, mutant
   ``stalled_in_window``). Both eyes stall in L2 on a miss in one set, and
   each way carries an old stamp of one eye equal to that eye's stalled
   number. Both ways look busy for ever. With four ways two eyes can block at
   most two, so the scene configuration cannot hang, but the rule holds for
   any ``WAYS``. Case ``stale_stamp_window.txt``, run with ``WAYS = 2``.

Unit tests
----------

``make cache-test`` builds tb/unit/cache/tb_cache.sv with Verilator for
``WAYS`` 4 and 2 and replays every case of tests/cases/protocol/ on the
build it names. An SDRAM port model per part reads the tile when it accepts a
request and returns its eight words in order after 14 ``clk_mem`` clocks. The
testbench checks every window against the SDRAM contents of the fragment's
buffer and frame, the order of every eye's fragments, and the masking rules.
``make cache-mutants`` takes out one rule at a time (the epoch check on fills,
the L1 stall, the left-out stalled number, the sweep, the parity check, the
second read of the fragment behind a held output and the masking) and requires the case written for it to fail. ``make
cache-ooc`` synthesizes ``hmd_tile_cache`` alone and places it out of context
with ``clk_warp`` at 120 MHz and ``clk_mem`` at 160 MHz, and fails when
either clock is missed. ``make cache-split-equiv`` proves the tile split
equal to the version it replaced. The results are in runs/cache-unit.md and
runs/cache-timing.md.

Not covered by the unit tests: ``miss_ready`` held low, upsets in tags,
stamps, request words or triplicated registers, a double error in a request
word, drifting clock ratios, and an access in the first clock after each
reset ends.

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
