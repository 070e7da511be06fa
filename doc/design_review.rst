Design review
=============

The plan was reviewed twice before design work, each time by working
concrete cases through it and recomputing its budgets. The findings and
their fixes are below, followed by the faults found while the specification
derived the sizes again and by a third review of the revised specification
(pixel lanes, part select, returning buffers, doubled scene store and
directories in distributed RAM). The last table holds the faults found
since, by the cycle-level model, the protocol models, the cache unit and
fault injection. A row names the test or run that covers it and its
result, or says that there is none yet. Make targets are those of the
top-level Makefile, and case names are those of tests/cases/. Severity is high when the case breaks a
requirement, medium when it breaks a budget or a margin, and low when it
only affects a figure or a report.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - B1
     - True LVDS outputs exist only on the A pad of a pair. Bank 2 has nine
       A/B pairs and the scene clock takes one, so ten panel pairs cannot
       all sit there.
     - high
     - One panel on each right bank (2 and 3) at 2.5 V. CKE tied high and
       the four DQM lines joined (52 balls a part), so both SDRAMs and the
       parallel ports fit the 3.3 V banks 0, 1, 6 and 7.
     - ``make io-pins-test`` passes (scripts/check_pins.py against the
       device database) and rejects tests/cases/pins/bad_hmd_top.lpf with
       every planted fault. ``make io-pins-placed`` checks a routed design
       (outside CI)
   * - B2, O2
     - The read budget assumed one texel per pixel. At A = 1.44 with a
       fetch per eye the reads reach 789 MB/s against 672 MB/s, and the
       tile-row crossings of both eyes and all layers fall on one line, so
       one line in eight needs 3.1 line periods of memory time.
     - high
     - One directory and miss stream per stored layer for both eyes, fills
       written to both data stores (312 MB/s of reads at A = 1.44). Tile
       rows staggered by column.
     - ``make perf``: 12 full-size runs, 1.000 to 1.004 fills per distinct
       tile, no underrun (runs/perf-full.md). The whole frame at top level
       (``make sim-full``, outside CI) has no recorded result
   * - B3, O1
     - Sensor and symbology caches of 8K texels lie below their live sets
       (10.4K and 14.7K at 30 degrees of roll and m = 1.2). Color
       separation adds L m texels per texel of spread.
     - high
     - 16-bank stores with 4x4 windows: 16K scene, 32K sensor and
       symbology texels per eye. The live-set formula includes the
       separation.
     - ``make perf``: at most 772 of 1024 sensor and 450 of 512 symbology
       tiles live (turn), no underrun (runs/perf-full.md). The sensor and
       symbology caches are not built, so they have no RTL test
   * - L1, O3, B5
     - Each frame starts cold and the warp runs across vertical blanking,
       so lines 0 to 2 use a pose 0.86 ms older than shown and may show
       another source frame on each eye. A fixed 1.9 ms mask lets a
       2.002 ms pose reach the panel.
     - high
     - Latch at line 770 for both eyes, tag-only warm-up over lines 0 to 3,
       line y started when scanout starts line y - 3, pose per line in a
       table both eyes read, mask on start age plus the line's own emission
       delay.
     - Built. The warp latches at line 770 (``LATCH_LEAD`` of 36 lines),
       walks the footprint of lines 0 to 3 as tag-only warm-up lines, and
       starts line ``y`` when scanout starts line ``y - 3`` (line 0 at line
       803). ``make warp-test`` checks the windows of every warm-up fragment
       against the model (bad-warm fails on a shifted reference) and the
       pose age of every line shown, and ``make sim`` checks the pose age on
       the panels with both eyes on one pose
   * - L2
     - A reset of ``clk_mem`` alone loses a pending miss and hangs the eye,
       alerts included. A reset of ``clk_warp`` alone lets an old fill land
       in a reallocated slot.
     - high
     - Epochs on requests and completions, every reset brought into its
       partners, directories cleared and waiting fragments released with
       world layers masked. Alerts never wait on a fill.
     - Pass: ``make mem-test`` (port reset in mid-traffic with a miss at its
       first clock, scene and memory resets each alone), ``make io-test``
       (``clk_pix`` and ``clk_warp`` resets alone at scanout), ``make
       warp-test`` (reset, reset-blank), ``make cache-test``
       (stale_fill_done, stale_fill_slot, mem_reset_masked, each failing
       without its rule in ``make cache-mutants``) and ``make model``
       (runs/model-protocol.md). At the top level ``make sim`` forces each
       domain's reset alone (reset_mem, reset_warp, reset_pix) and reaches
       the resets through their sources (osc_stop_long, scene_stop), each
       with a host read in the first clock after the release.
       osc_stop_short is a listed miss (doc/verification.rst). The alert
       layer is not built
   * - L3
     - Reference counts, slot state and FIFO pointers were in no
       protection class. One flipped pointer bit replays stale requests
       and corrupts live slots for several lines.
     - high
     - FIFO and queue pointers triplicated, slot state under parity with
       conservative handling. See S8 for the pointer crossings.
     - ``make fault``: upsets of the triplicated FIFO pointers are masked
       (runs/fault-first-campaign.md), but a persistent disagreement on
       them is not reported (F2). Slot state parity: no test yet
   * - L4
     - The scene PLL takes up to 15 ms to lock, so waiting for a frame
       start and writing a whole frame returns the layer in up to 47.7 ms
       against 33.3 ms.
     - high
     - The plan restarted the writer at the next tile row. That assumed a
       known row number and is replaced by the fix of case 5.
     - see R5
   * - O4
     - With 4x4 scene tiles, colors 4 pixels apart touch three tile
       columns, beyond the 2x2-tile lookup.
     - medium
     - The plan took a second clock beyond two texels. Replaced by the
       pixel pairs of case 3.
     - ``make sim`` case separation: fails, late lines on the right eye (3
       in the latest run, doc/verification.rst), cause in the cache not
       found
   * - L5
     - A scrub write-back can undo a host write to the same mesh or alert
       word.
     - medium
     - The write-back is cancelled when the host wrote the word since the
       scrub read.
     - ``make warp-test`` case scrub-race races a host rewrite against a
       scrub write-back and passes. It fails with the cancel removed
   * - B4, O5
     - Line buffers (six EBRs per eye for four lines), input staging (16),
       fragment queues and directories were missing from the EBR budget.
     - medium
     - Budget derived per store, 208 of 208 with the doubled scene store
       (doc/specification.rst).
     - Not met as built. ``make cache-ooc`` gives 108 EBRs for the scene
       cache alone, 32 of them tags that the budget keeps in distributed
       RAM (runs/cache-unit.md, C6). The whole design has not been compared

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - R1
     - A small footprint with the pose held: buffer 0 is latched again
       three frames later and hits the tags of its old contents.
     - high
     - Fixed. When a layer's newly latched buffer index differs from the
       previous one, its tags are swept before the warm-up. With 2048 scene
       slots that takes at most 2048 clocks (P5). See S4 for the returning
       layer.
     - ``make sim`` case stale_tiles passes. ``make cache-test`` case
       sweep_reused_index passes and fails without the sweep (``make
       cache-mutants``)
   * - R2
     - One upset in a fill-done message (its slot number) hangs both eyes.
     - high
     - Fixed for the scene layer. Miss requests cross as (47,40) SECDED
       words. Completion is a gray count per layer and part through three
       voted chains, with no message content to upset. Staging is kept as
       64-bit words with 8 check bits. A double error in a request still
       hangs its fragments (C5).
     - ``make common-test`` passes (codec at 32 and 64 data bits, not at the
       request's 40). ``make fault``: staging upsets masked, 3 of 11 double
       errors not reported (F5). The campaign ran before the tile cache, so
       no request word has been upset
   * - R3
     - Color separation above two texels needs a second clock for every
       fragment, 2048 clocks against 1861 a line.
     - high
     - A window serves one color of two adjacent pixels, so three reads
       cover a pair and a line costs 1536 clocks whatever the separation.
       A pair that does not fit is split and counted.
     - Fixed in ``hmd_warp``. ``make warp-test`` compares the split count
       with the model (zoom case). ``make perf``: no split at m = 1.2.
       ``make sim`` case separation: fails, late lines on the right eye
       (see O4)
   * - R4
     - The shared cache was sized for one eye. With the eyes 8 rows apart
       the scene live set is 1229 x (8.46 + 8) = 20.2K texels against 16K
       at m = 1.2 and 30 degrees.
     - high
     - Fixed by the model's figures. The scene store is doubled to 2048
       slots (32K texels) in doc/formats.rst and ``hmd_tile_cache``, at 32
       EBRs (S12).
     - ``make perf``: 1267 to 1390 live scene tiles at the envelope, no
       underrun in 12 runs (runs/perf-scene-store.md, runs/perf-full.md).
       ``make perf-test`` rejects 1024 slots (63 underruns in 32 lines).
       ``make cache-test`` case capacity passes
   * - R5
     - A returning scene cannot be written mid-frame because its row
       number is unknown until the next vertical sync: 15 ms lock, up to
       16.7 ms wait and a frame give 48.3 ms against 33.3 ms.
     - high
     - Rows stored from an arbitrary origin in a circular layout, origin
       recorded at the first vertical sync, first partial tiles held until
       the end (S3). Return in 31.9 ms.
     - Built: ring layout, holding store, memory-side map, and the early
       latch with the ready level (21e1f32). ``make ring-test``; ``make
       sim-case-loss`` and ``sim-case-reset_streams`` at 21e1f32 return every
       layer in 1.26 to 2.44 ms against 2.895 ms, except the scene after its
       reset (3.12 ms, word alignment). The simulated lock is far below
       15 ms (doc/specification.rst, input loss and return)
   * - R6
     - Tile stagger and the checkerboard sent a level line's misses to one
       SDRAM, 140% of a line on one part.
     - high
     - Part ``p = (i + (i >> 2) + j) mod 2``, bank ``i[3:2]``. The same
       line costs 70% on each part.
     - Fixed. ``make mem-test`` places its tiles by the part select. ``make
       perf`` splits reads 0.500 / 0.500 over each run, but single lines
       still reach 177 against 14 (P4)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - S1
     - The tag stage of each eye reads four ways of up to four tag banks
       per layer every clock, both eyes in the same clock. The six
       directory EBRs of the plan give two ports each.
     - medium
     - Tags and slot state in distributed RAM, one read copy per eye. The
       six EBRs are freed.
     - Departs. The built cache keeps the stamps in distributed RAM and the
       tags in 32 EBRs, each read by both eyes (``make cache-ooc``,
       runs/cache-unit.md, C6)
   * - S2
     - A fragment queue entry needs about 236 bits, 7 EBRs per eye, against
       3 in the plan.
     - medium
     - Budget 14. The total stays at 180 because the eight SDRAM buffer
       EBRs are not needed.
     - ``make cache-ooc``: the two queues of the scene cache take 12 EBRs
       (runs/cache-unit.md)
   * - S3
     - With an arbitrary origin and the linear layout a column with a
       stagger has 193 (or 97) tile rows. A window at the seam then covers
       three tile rows, two of them in one tag bank.
     - high
     - A returning buffer uses the circular layout (192 or 96 tile rows),
       and the first partial tile row waits in a 4-EBR holding store until
       the last rows arrive.
     - not built (R5), no test yet
   * - S4
     - A layer is lost while buffer 1 is latched and returns into buffer 1.
       The index does not change at the latch, so no sweep runs and the
       old tiles hit.
     - high
     - Every latch of a layer after a loss sweeps its tags, whatever the
       index.
     - Built: a layer that was not live is swept at the latch whatever its
       index (``hmd_warp_frame``, ``changed``). No test of its own
   * - S5
     - The host writes a mesh node while the pose unit reads the same word
       through the other EBR port. The read data are undefined, which can
       show as a double error and set the fault pin.
     - medium
     - The host write is held one clock when the other port reads the same
       word. The same holds for alert words.
     - Built in the warp's RAM arbiter, which keeps reads off a store being
       written and offers a lost read again. No test of the collision yet
   * - S6
     - A ``clk_warp`` reset that restarts the pose age at zero would show
       the held pose as fresh for up to 2 ms.
     - high
     - Every reset sets the age to its limit, so world layers stay masked
       until a commit.
     - ``make warp-test`` cases reset and reset-blank (the age resets to
       its limit and the committed pose survives a ``clk_warp`` reset since
       fae45da and the board-only register reset), ``make sim`` case
       reset_warp, which still fails on masked lines after the first commit
   * - S7
     - Completion counts are 8 bits and compared modulo 256. With 256
       queued fragments of up to four tiles each, 128 misses of one layer
       and part could be outstanding and the comparison would wrap.
     - high
     - A 64-entry miss FIFO and at most 8 accepted requests keep 72 or
       fewer outstanding.
     - no test of the bound yet
   * - S8
     - ``hmd_async_fifo`` crosses its triplicated pointers through one
       chain, and ``hmd_reset_sync`` and the SPI pin synchronizer are
       single chains. One upset in a chain flop shows a phantom FIFO entry
       (the replay of L3), resets a whole domain, or flips a bit of a
       register write.
     - high
     - Fixed. ``hmd_reset_sync``, the pointer crossings of
       ``hmd_async_fifo``, the cache's counts, the SPI pins, the latch
       handshake and ``STATUS`` use three voted chains. Only the activity
       monitors' clock toggles keep one, as doc/clocks.rst allows.
     - ``make fault``: upsets of the reset and crossing chains masked
       (runs/fault-first-campaign.md); ``make fault-case-held`` holds
       chains of every kind of unit (runs/fault-full-e1f3604.md)
   * - S9
     - Changing ``spi_miso`` after the detected falling edge of
       ``spi_sck`` puts it up to 56 ns after that edge, beyond the 50 ns
       half period at 10 MHz.
     - medium
     - ``spi_miso`` changes after the detected rising edge, valid 56 ns
       after it and 44 ns before the next (doc/interface.rst).
     - ``make io-host-test`` and the SPI cross-check of ``make sim-units``
       pass at 9.9 to 10 MHz. The output delay on the routed design: no
       test yet
   * - S10
     - The pair scheme leaves 325 clocks (3.6 us) a line for stalls and
       splits, not the 9 us of the requirements.
     - medium
     - None. The cost is fixed and independent of the separation, and the
       three-line lead covers stalls.
     - ``make perf``: no split, least slack of a line 31.5 us (nod) in 12
       runs (runs/perf-full.md)
   * - S11
     - At m = 1.2 one line in five crosses two tile-row boundaries per
       layer, and that line needs 103% of a line of memory time per part
       at 70% efficiency.
     - medium
     - None. The next lines need 72% on average and the lead covers the
       difference.
     - ``make perf``: lines reaching a whole line of one part occur in most
       runs (p99 up to 2446 of 2481 clocks, nod) and the lead absorbs them
       (runs/perf-full.md)
   * - S12
     - A doubled scene store (case 4) makes the budget 212 of 208 EBRs and
       needs 11-bit slot numbers, where the miss request gives 10.
     - medium
     - Move the night-mode curves and reciprocal tables to distributed RAM
       (208 of 208) and take the slot bit from the spare bits.
     - Decided by R4. doc/formats.rst has 11-bit slots in a (47,40) request
       word. The EBR count is not met as built (C6)
   * - S13
     - The frame-control interface has no origin, layout or buffer-ready
       signal for a returning buffer (and no watermark as the plan had).
     - medium
     - Origin and layout travel with the latch answer, buffer ready as a
       level (doc/clocks.rst). The internal interface needs these fields.
     - Not built. T2 moves origin and layout behind buffer ready, and the
       frame-control interface of doc/formats.rst has neither yet
   * - S14
     - An alert window kept for a whole alert row serves four output lines,
       so an upset in it outlives its line.
     - medium
     - The windows are refilled at the start of every line.
     - alert layer not built, no test yet
   * - S15
     - An upset in a queued fragment's completion target can make it wait
       for ever and hang its eye.
     - high
     - Fragment queue entries carry parity. A failing entry is released
       with its world samples masked.
     - Not built. The queue entries of ``hmd_cache_layer`` carry no
       parity. No test yet
   * - S16
     - Blend and projection registers sampled per line and per eye let the
       eyes differ for up to three lines after a write.
     - low
     - Copied at the line 770 latch for both eyes and the whole frame.
     - no test yet
   * - S17
     - SDRAM contents, the I/O cell input flops and the SDRAM output
       register have no protection. An upset there lasts one source frame
       or a slot's life.
     - medium
     - None in the image. The data lines carry no spare bits and an I/O
       cell flop cannot be triplicated. The fabric capture registers are
       triplicated. Listed as a known issue.
     - no test (unprotected by design)
   * - S18
     - The design needs 167 I/O, the requirements count 174 of 205.
     - low
     - None needed. Joined DQM lines and tied CKE account for the
       difference.
     - ``make io-pins-test`` (167 of 205 balls)
   * - S19
     - Counting a SECDED correction on every read would count one mesh
       upset on every line.
     - low
     - Scrubbed stores are counted by the scrubber once a pass.
     - ``make warp-test`` case faults: two single mesh errors count two
       corrections, and a double error raises ``fault``
   * - S20
     - A parity refetch in a line that is already within one miss time of
       its deadline ends in an underrun, which changes pixels.
     - low
     - None. The lead leaves about 45 us of slack on a mean line.
     - no test yet

Third review, of the revised specification
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - T1
     - A returning scene is unmasked at the next line started, with its
       tags swept and no warm-up. That line needs the footprint of both
       eyes at once, 20.2K texels or 1262 tiles at m = 1.2, which is 631
       tiles (7212 clocks) on each part. With the writes of three lines
       (168 tiles, 1920 clocks) and the other layers' reads (43 tiles, 494
       clocks) that is 9626 ``clk_mem`` clocks against the 7443 of the
       three-line lead. The line ends 0.88 line late, and at the 28% spare
       of a mean line the deficit takes about four lines to clear. Those
       lines are black with their alerts on both panels. A ``clk_mem``
       reset unmasks all three layers the same way.
     - high
     - Before unmasking, the tag stages walk the footprint of the next
       lines for that layer alone while it stays masked, and the layer is
       unmasked at the first line started after the walk's fills have
       completed. At the spare 689 clocks of a mean line per part the 631 tiles
       take about 10 lines (0.22 ms), so the return takes 32.1 ms against
       33.3 ms.
     - The ready level is built (21e1f32), the walk is not, so this case
       is open at full size. ``make sim-case-loss`` at 21e1f32 unmasks in
       mid-frame without an underrun, on the smaller footprints of
       ``TEST_VLINES`` 32
   * - T2
     - The origin of a returning buffer is known only at the source's
       first vertical sync, but it reaches ``clk_warp`` only in the latch
       answer. Scene clock back at 0 ms, writer starting at source row 10
       at 15.062 ms, first vertical sync 761 lines later at 30.797 ms
       (R = 758), output latch at 30.0 ms. The buffer is latched without
       an origin and published at 31.770 ms. The held answer cannot change
       and no other crossing carries the origin, so the ready level either
       unmasks a picture shifted by R rows on both eyes or the layer waits
       for the latch at 46.667 ms and is shown from 47.4 ms, against
       33.3 ms. Every latch that falls between the writer's start and that
       vertical sync is affected, most of the phases when the writer starts
       near the top of the frame.
     - high
     - The buffer manager writes the origin and layout before it raises
       buffer ready and holds them until the buffer is freed. They cross
       as held data behind the ready level (a new row in the crossing
       table, 9.6 ns), and the warp takes them with the ready level, not
       with the latch answer.
     - Departs: the origin and layout stay in ``clk_mem``, where the map
       applies them, and the warp takes only the ready level. ``make
       ring-test``
   * - T3
     - A parity refetch writes the slot again in both eyes' stores while
       the other eye may be reading it. Eye 0 finds a parity error in
       scene slot 517. The fill rewrites all 16 banks of the slot in both
       stores over 8 ``clk_mem`` clocks, and eye 1, whose fragments on
       that tile were released long before, reads the same words in that
       window. By the read-during-write rule behind S5 the read data are
       undefined, and an even number of wrong bits passes the parity
       check, so one upset in a parity-checked line can change a pixel.
       This also breaks the memory crossing rule that no read meets a
       write.
     - high
     - A refetch writes only the store of the eye that found the error.
       That eye's reads wait behind the failing fragment (fragments already
       in its read pipeline are read again), so no read meets the write,
       and the other eye's copy was never wrong.
     - Built otherwise. The refetch rewrites both stores, and a read guard
       keeps every reader off the slot until the fill completes
       (doc/protocol.rst). ``make cache-test`` case parity_data passes and
       fails without the parity check. No case has the other eye reading
       the slot during the refetch
   * - T4
     - Both eyes can allocate in one tag bank in the same clock, and a
       distributed RAM (``TRELLIS_DPR16X4``) has one write port. Eye 0
       misses scene tile (40, 100) and eye 1 tile (24, 102), 8 rows lower
       and 64 texels (about 80 clocks) behind. Both fall in tag bank (0, 0),
       set ``(20 + 8 x 50) mod 64 = (12 + 8 x 51) mod 64 = 36``. Each eye's
       read copy must take both allocations in one clock, and two victim
       choices made apart can pick the same way, which puts two tiles in
       one slot and shows one eye the other tile's texels with no upset.
       The cycle-level model steps eye 1 after eye 0 in the same clock, so
       it cannot show this.
     - high
     - One allocator per layer and tag bank, shared by both eyes, with at
       most one allocation a clock. When both eyes miss in one tag bank,
       eye 0 allocates and eye 1 looks up again in the next clock, where it
       may merge. The cost comes out of the 325 spare clocks a line, and the
       model counts it.
     - Built otherwise. One allocator per layer makes at most one
       allocation every two clocks, where ``make perf`` models one a clock
       per tag bank, so the cost is not measured. ``make cache-test`` cases
       hit_during_allocation and stale_stamp_window pass and fail on their
       mutants, and ``make model`` passes the pipeline model
   * - T5
     - The directories in distributed RAM are not in any LUT budget. One
       tag bank copy of 256 slots by 20 bits, packed alone (``synth_ecp5``
       and ``nextpnr-ecp5 --pack-only``), takes 833 LUT sites and 80 RAM
       write slices. A slot holds a 20-bit tag and two 10-bit stamps, each
       read by both eyes, so 80 bits in two copies. The 2560 slots come to
       about 33,300 LUT sites and 3200 of 10,455 RAM slices, and the 3584
       slots of the doubled scene store to about 46,600 and 4480. The plan
       gives 7,200 LUTs for all six caches, and with its other estimates
       (38,100) the doubled store needs 84,700 of the device's 83,640.
     - high
     - With the allocator of T4 the stamps need one copy, and the tag
       keeps only the bits that its bank and set do not give (``buffer``,
       ``j >> 1`` and ``i[7]``, 12 bits with valid and parity). That is 44
       bits a slot, about 18,300 LUT sites, or 25,700 with the doubled
       store. The specification budgets the directories in LUTs and decides
       the doubled store on LUTs as well as EBRs.
     - ``make cache-ooc``: the scene cache alone takes 22,069 LUT4, 892
       RAM slices and 108 EBRs and misses timing (``clk_warp`` 48 to 51 MHz
       against 120, ``clk_mem`` 94 to 98 MHz against 160,
       runs/cache-unit.md)

Review of the rebuilt cache and per-unit boxes
----------------------------------------------

After the first full-size run the cache was planned again (direct-mapped
band, one store per layer read by both eyes, fills written in ``clk_warp``,
quad selection in the lanes) and the TMR regions moved from chip-wide bands
to boxes per unit. This plan was reviewed once more in the same way.

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - C1
     - Tag reads use the EBR output register, so a new tag is seen about
       four clocks after the lookup that allocated it. At a minification of
       1.2 the next two fragments miss the same tile again (797 MB/s against
       672 on the worst line), and a stamp written by the other eye during a
       conflict check lands too late, so a tile in use can be replaced.
     - high
     - Lookups compare their slots with the allocations and conflict checks
       of both eyes in flight and take the newer tag and miss number. A slot
       under a conflict check is held for both eyes until the check ends.
     - ``make model``: mutants ``no_bypass`` and ``no_hold`` fail as they
       must (runs/model-protocol.md). ``make perf --no-bypass``: 1.4 to 1.5
       fetches a tile and underruns, 1.004 with the bypass
       (runs/perf-band.md). ``make cache-test``: bypass_enter_tile,
       bypass_one_tile, bypass_two_eyes, bypass_two_eye_conflict pass;
       ``make cache-mutants`` no_bypass fails bypass_enter_tile
   * - C2
     - A layer's tiles alternate between the parts, which finish out of
       order. With one completion count per layer, miss m+1 completing first
       releases fragments that wait on m, which then read the slot's
       previous tile with good parity.
     - high
     - Completion counted per layer and part in ``clk_warp``; a fragment
       waits on the count of each part it depends on.
     - ``make model``: mutant ``one_count_per_layer`` fails.
       ``make cache-test``: part_hold_completion and parts_out_of_order
       pass; ``make cache-mutants`` part0_wait_dropped fails
       part_hold_completion
   * - C3
     - The cache budgets did not close: tags read by both eyes every clock
       take both ports of their EBRs, leaving none for stamp and tag writes,
       and 12,000 LUT4 exceeds the plan's own redesign threshold for its
       7,200 row.
     - medium
     - Tags and stamps in EBR by their ports (doc/formats.rst, Storage from
       ports), the quad selection counted in the cache row (12,000) and the
       datapath row at 10,800. Not met: the storage rule gives 102 EBRs
       against 90, and the per-unit table of a01f485 gives the caches
       19,315 LUT4 (16,183 in ``hmd_tile_cache``, 1,566 in each lane's
       ``hmd_warp_quad``) and 17,777 flip-flops against 12,000 LUT4.
     - ``make synth`` per-unit table (runs/full-a01f485.md); the derivation
       in doc/formats.rst
   * - C4
     - Queue contents were in no class. An upset in the top bit of a queued
       wait number makes the head wait for 512 more fills, and the eye stops
       for 4.5 to 6.4 lines, or for good while the scene is masked.
     - medium
     - Queue entries carry parity. A bad entry, or a wait number beyond the
       issued count, is released with its world samples masked.
     - ``make model``: mutant ``no_queue_parity`` fails. ``make
       cache-test``: queue_parity passes; ``make cache-mutants``
       no_queue_parity and no_wait_beyond fail it. ``make fault`` at
       00525a6 on the design of 67cf4ad: five entries flipped as the head
       read them during fills, two in the top bit of a wait number, all
       detected, at most one line changed (2 pixels) and no underrun
       (runs/fault-ci-00525a6.md)
   * - C5
     - A tag parity error was a plain miss refetched at once, without the
       conflict check, so the other eye's queued fragments read the new
       tile.
     - medium
     - A tag parity error is a conflict miss with an unknown resident tile,
       refetched only when no queued fragment of either eye refers to the
       slot and every earlier miss of it has completed.
     - ``make model``: mutant ``tag_error_refetch`` fails. ``make
       cache-test``: tag_parity_conflict passes; ``make cache-mutants``
       tag_parity_refetch fails it. ``make fault`` at 00525a6 on the
       design of 67cf4ad: three tags flipped as eye 0 looked up a slot
       that eye 1 had read within 25 us, one per layer, and five more
       tags, all detected, no pixel changed and no underrun
       (runs/fault-ci-00525a6.md). The campaign does not see eye 1's
       queue, so a queued fragment on the slot is likely but not shown
   * - C6
     - Found by the cycle-level model: in a full band almost every miss is
       a conflict miss, and a miss engine per layer that takes five clocks a
       conflict miss underruns every analytic case (1,335 to 1,854 lines in
       three frames); four clocks still underrun steep, turn and nod.
     - high
     - The engine takes a miss in 2 clocks and a conflict miss in 3. The
       stamps of every slot waiting in a resolve stage are read in every
       clock on the eye's own port, without the output register, and
       judged in the next clock, so the check of a selected slot is ready
       two clocks after the select. A stamp that the other eye writes into
       the word before the hold reaches it counts as busy. The request
       register of a part is free again in the clock after the FIFO takes
       its word, so misses of one part follow each other in 2 clocks.
     - ``make cache-test`` cases engine_miss (96 misses in 172 clocks, 213
       at 02fa118) and engine_conflict (96 conflict misses in 255 clocks,
       504 at 02fa118), with both eyes offering; they fail with a slower
       engine, and conflict_forward fails without the stamp bypass (``make
       cache-mutants``). ``make sim-full`` still underruns, see
       runs/cache-engine.md
   * - C7
     - Found by the cache unit tests: both eyes take contested slots from
       each other without end, because a tile that hits is held only once
       its fragment commits; and resident windows leave at about two in
       three clocks an eye, so a line needs about 2,300 clocks of 1,861.
     - high
     - Open.
     - ``make cache-test`` known misses capacity_two_eyes, contested_slots,
       hit_rate (tests/cases/protocol/known_misses.txt); at the top level
       ``make sim`` case base underruns from line 7 of every frame at
       a01f485
   * - C8
     - The symbology band of 4 rows needs 5 in the analytic turn (30 degrees
       of roll while rolling); 0.3% of its tiles are fetched twice.
     - low
     - None: no stall and no underrun follow. R = 8 would hold in every
       run at no data EBR cost.
     - ``make perf`` fails on that case, a listed miss (runs/perf-band.md)
   * - R1
     - Three chip-wide TMR bands did not route (about 184,000 overused
       segments on every seed at d677c50).
     - high
     - Three boxes per unit beside its own logic, two columns apart, built
       before routing around the unit's placed copies (doc/floorplan.rst).
     - ``make flow-selftest`` (the region check seen failing);
       ``make full`` at a01f485 (runs/full-a01f485.md)

Found since
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix, or reason for none
     - Test or run
   * - P1
     - ``SET(a, b) = (a + 8b) mod S`` puts a whole tile row into one set at
       a roll of -7.1 degrees: 16 live scene tiles in a set, 9.7 fetches a
       tile, 4511 underruns. Eight ways do not help.
     - high
     - ``SET(a, b) = a mod S`` with 4 ways (doc/formats.rst).
     - ``make perf`` case tilt-back passes (runs/perf-set-function.md)
   * - P2
     - A warm-up lookup allocates a slot without a queued fragment, so by
       the first rule of doc/formats.rst the slot is replaceable while its
       fill is on the way, and a second tile can receive the first tile's
       data.
     - high
     - A slot stays in use until its fill completes (doc/formats.rst). The
       built cache sends every lookup through the queue.
     - ``make perf`` models the rule. No RTL case
   * - P3
     - The bottom partial tile row of an input frame completes 3 of 4 tile
       columns with the last source line, up to 210 writes a part in one
       line.
     - medium
     - None. The writes have h line periods and the lead absorbs the line.
     - ``make perf``: no overflow, least staging slack 61.7 us
       (runs/perf-full.md)
   * - P4
     - The part select still sends up to 177 of a line's reads to one part
       and 14 to the other (turn), and at +20.6 degrees of roll the 99th
       percentile line needs 95% of a line on one part.
     - medium
     - None yet. The lead absorbs it in every run. Other part selects were
       not tried.
     - ``make perf`` (runs/perf-full.md)
   * - P5
     - The sweep of the doubled scene store takes 2048 clocks, not the
       1024 clocks (11 us) of case 1.
     - low
     - doc/formats.rst states at most 2048 clocks (23 us). The built cache
       clears one set of every bank and way a clock, 128 clocks.
     - ``make cache-test`` case sweep_reused_index
   * - M1
     - A fill written before a ``clk_warp`` reset was counted after the
       memory side released, so a fragment of the new epoch saw a stale
       completion.
     - high
     - The epoch is checked again at the count increment.
     - ``make model`` passes and its mutant no_epoch_check fails
       (runs/model-protocol.md). ``make cache-test`` case stale_fill_done
       passes and fails on its mutant
   * - M2
     - A stale stamp equal to a stalled fragment's own number held a set
       busy for ever.
     - high
     - The allocator leaves that number out.
     - ``make model`` (pipeline model) passes and its mutant
       stalled_in_window fails. ``make cache-test`` case
       stale_stamp_window passes and fails on its mutant
   * - C5
     - A double error in a miss request word drops the request, and the
       fragments waiting on it hang until the next reset.
     - high
     - None yet.
     - ``make fault`` at 00525a6 on the design of 67cf4ad: two double
       errors placed as the words were written, both read and reported, 2
       and 1 lines changed and the other lit lines after them matched, so
       no hang was seen within at least 6 lit lines
       (runs/fault-ci-00525a6.md)
   * - C6
     - The scene cache keeps its tags in 32 EBRs, which the budget puts in
       distributed RAM. With the sensor and symbology stores the design
       would need 240 of 208 EBRs.
     - high
     - None yet.
     - ``make cache-ooc`` (runs/cache-unit.md)
   * - C7
     - After a ``clk_mem`` reset the cache clears its epoch and then
       advances it, where doc/formats.rst changes it once.
     - low
     - None needed. The old epoch is still left behind.
     - ``make cache-test`` case mem_reset_masked
   * - F1
     - ``FAULT_COUNT`` and the underrun counters are single registers. One
       upset moves a count for the rest of the run (+512, +32768).
     - medium
     - The counters are TMR registers with their gray copies crossing
       through three voted chains (f1ca543).
     - ``make fault`` found it (runs/fault-first-campaign.md). ``make
       fault`` at 00525a6 passes, but none of its upsets fell in the
       counters themselves (runs/fault-ci-00525a6.md)
   * - F2
     - A persistent TMR disagreement is reported nowhere: ``fault`` rises
       only after 255 clocks, it is not counted, and the FIFO pointers,
       voted chains and reset synchronizers report none.
     - medium
     - The fault monitor takes every TMR disagreement of each domain.
       Since a504cfa every voted chain, reset synchronizer and
       asynchronous FIFO reports into its unit's mismatch output.
     - ``make fault`` and ``make fault-full``: 9 of 9 held upsets failed
       before the fault monitor was in the top. ``make fault`` at 00525a6:
       both held upsets (``u_port_a.u_state``, the committed pose's
       ``hmd_tmr_reg``) reported (runs/fault-ci-00525a6.md). ``make
       fault-full`` at 00525a6: four of six held upsets reported, the two
       others in ``hmd_sync2_tmr`` chains, which still reported nothing
       (runs/fault-full-00525a6.md). ``make fault-full`` at e1f3604 with
       the held list: every held chain reported (runs/fault-full-e1f3604.md)
   * - F3
     - One-clock TMR corrections are not counted in ``FAULT_COUNT``.
     - low
     - The fault monitor counts every one-clock disagreement.
     - ``make fault`` at 00525a6: 10 of 14 TMR upsets counted as
       corrected; the other four were in synchronizer chains, which have
       no disagreement output (runs/fault-ci-00525a6.md)
   * - F4
     - An upset of the serializer's ``vsync_n`` bit sends a one-clock
       vertical sync, and a panel in sync mode loses the frame (74 lines
       in the campaign).
     - high
     - The sync and DE bits of the scanout's output stages and of each
       serializer's last word are TMR registers voted at the gearbox
       input (3058b5d).
     - ``make fault-full`` found it. ``make fault-full`` at 00525a6 put two
       upsets in the serializers, neither in the voted control bits
       (runs/fault-full-00525a6.md)
   * - F5
     - Three of 11 double errors in staging were read and not reported.
     - medium
     - Traced at 00525a6: the one read in ``make fault`` fell on a zero
       row, which the tiler reads and drops by design. A symbology
       staging single error is counted twice, because the symbology tiler
       reads each staging word once for each half. Both are listed known
       misses.
     - ``make fault``, ``make fault-full`` (runs/fault-ci-00525a6.md)
   * - F6
     - Stage valid bits, sweep state, allocator stages, the read guard and
       the mask registers of the cache are not triplicated.
     - high
     - None yet.
     - no test yet (the campaign ran before the tile cache)
