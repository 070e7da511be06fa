# Tile cache unit tests

`make cache-test` builds tb/unit/cache/tb_cache.sv with `hmd_tile_cache` (Verilator 5.046, one
build, no parameters) and replays every case of tests/cases/protocol/. The testbench was written
from doc/formats.rst (Tile cache), doc/protocol.rst and the fixed interface, not from the RTL. It
has three parts:

- A reference of the SDRAM contents: a hashed texel per layer, buffer, published version and
  position, 0 outside the source, packed into tile words as doc/formats.rst lays them out.
- A port model per part. It reads the tile when it accepts a request and returns the eight words
  on consecutive clocks after a settable delay, with optional random extra delay, a hold (as by a
  refresh) that lets the tile in progress finish, requests refused at random, and layers served
  out of order. `miss_ready` is combinational, so a request can be taken in the first clock after a
  reset.
- Checks. Every element of every window is compared in bank order with the fragment's buffer and
  version, and a layer that is not sampled must read 0. Fragments must leave each eye in order.
  Masking is allowed only where the rules allow it (after a `clk_mem` reset, after a queue upset)
  and required where a case says so. A request must come from the right part, into slot
  `i * R + j mod R`, for a tile inside the source that a fragment taken since the last reset or
  idle needs, and never for the tile its slot already holds or awaits unless an upset was injected
  there or the layer was swept. A fill that gives a slot to another tile marks every fragment still in the cache that
  reads the old tile, and such a fragment must not leave unmasked (slot ownership). Offers, drains
  and sweeps fail after 200,000 clocks, and a TMR disagreement without an upset fails.

Cases are traces of commands. The format is documented at the top of the testbench. Fault
injection reaches the tag, stamp and store RAMs, the request FIFOs and the queue RAM by their
hierarchical names in the RTL (`g_layer[l].u_layer.g_tags[b].u_ram`, `g_stamps[b].u_ram`,
`g_bank[n].u_bank`, `g_req[p].u_fifo`, `g_eye[e].u_queue`), since the format document names no
hooks. The queue entry width is taken
from the RTL, and the need fields are assumed at the bottom of an entry.

`make cache-mutants` copies rtl/cache, changes one line per mutant (tb/unit/cache/mutants.txt),
builds it without C++ optimisation and runs the case named for it, which must fail.

## Results

Run of b99a202 (RTL of 0d83ef9), `make -j3 cache-test cache-mutants` on a copy of the commit:

    29 passed, 0 failed, 2 known misses
    13 caught, 0 missed

The build enables the RTL's own assertions (`--assert`), and none fires. It takes 80 s alone (250
s beside the mutant builds), the 31 cases take 14 s together, and each mutant builds in about
100 s without C++ optimisation. The table is from the run of e8d64e0 (RTL b9bee02), where hit_rate
still failed, with hit_rate from b99a202; the other cases of b99a202 differ by at most two requests
and one masked window. Windows checked per case (the known misses stop at the hang):

| Case | Windows | Masked | Requests scene / sensor / symbology | Parity errors | Released |
|---|---|---|---|---|---|
| bypass_enter_tile | 704 | 0 | 199 / 121 / 82 | 0 | 0 |
| bypass_one_tile | 100 | 0 | 54 / 28 / 20 | 0 | 0 |
| bypass_two_eye_conflict | 85 | 0 | 21 / 19 / 15 | 0 | 0 |
| bypass_two_eyes | 16 | 0 | 8 / 4 / 4 | 0 | 0 |
| capacity | 2816 | 0 | 4544 / 2272 / 1632 | 0 | 0 |
| capacity_column | 234 | 0 | 325 / 268 / 143 | 0 | 0 |
| conflict_hold | 32 | 0 | 19 / 0 / 10 | 0 | 0 |
| edges | 106 | 0 | 58 / 35 / 27 | 0 | 0 |
| mem_reset_masked | 29 | 9 | 22 / 11 / 8 | 0 | 0 |
| merge_pending | 3 | 0 | 4 / 2 / 1 | 0 | 0 |
| parity_data | 10 | 0 | 7 / 4 / 3 | 3 | 0 |
| parity_replay | 12 | 0 | 8 / 3 / 2 | 1 | 0 |
| part_hold_completion | 15 | 0 | 5 / 4 / 4 | 0 | 0 |
| parts_out_of_order | 6 | 0 | 3 / 3 / 3 | 0 | 0 |
| port_stress | 3400 | 0 | 3648 / 2067 / 1294 | 0 | 0 |
| queue_parity | 90 | 5 | 74 / 40 / 29 | 0 | 5 |
| refetch_guard | 9 | 0 | 2 / 3 / 3 | 5 | 0 |
| request_ecc | 48 | 16 | 56 / 56 / 48 | 0 | 0 |
| reset_mem_traffic | 2280 | 150 | 2915 / 1586 / 1003 | 0 | 0 |
| reset_warp_traffic | 1388 | 0 | 2119 / 1134 / 730 | 0 | 0 |
| stale_fill_done | 5 | 0 | 2 / 2 / 2 | 0 | 0 |
| stale_fill_slot | 3 | 0 | 3 / 3 / 3 | 0 | 0 |
| stale_stamp_wrap | 259 | 0 | 4 / 4 / 4 | 0 | 0 |
| stamp_parity | 5 | 0 | 3 / 3 / 3 | 2 | 0 |
| sweep_reused_index | 96 | 0 | 84 / 42 / 30 | 0 | 0 |
| tag_parity_conflict | 17 | 0 | 6 / 6 / 6 | 2 | 0 |
| warm_conflict | 3 | 0 | 3 / 3 / 3 | 0 | 0 |
| warmup | 195 | 0 | 339 / 173 / 112 | 0 | 0 |
| capacity_two_eyes | known miss | | | | |
| contested_slots | known miss | | | | |
| hit_rate (b99a202) | 5120 | 0 | 896 / 448 / 288 | 0 | 0 |

Every mutant fails its case, most on the check written for the rule:

| Mutant | Case | First failure |
|---|---|---|
| no_bypass (C1) | bypass_enter_tile | `layer 0 tile (0, 0) requested again while its slot holds it` |
| tag_parity_refetch (C5) | tag_parity_conflict | `eye 1: fragment 1 layer 0 left after its slot 1024 was given to another tile` |
| no_stamp_check | bypass_two_eye_conflict | `eye 1: fragment 7 layer 0 left after its slot 0 was given to another tile` |
| part0_wait_dropped (C2) | part_hold_completion | `eye 0: fragment 0 layer 0 at (0, 32): texel (0, 32) is 00000000, expected 0000f087` |
| no_queue_parity (C4) | queue_parity | `eye 0: fragment 9 layer 2 at (0, 0): texel (0, 0) is 00000000, expected 00000007` |
| no_wait_beyond (C4) | queue_parity | `queue_parity.txt:25: masked is 0, expected == 1` |
| no_fill_epoch | stale_fill_slot | `eye 0: fragment 1 layer 0 at (0, 32): texel (0, 32) is 000096b9, expected 0000f087` |
| no_fill_epoch_2 | stale_fill_done | `eye 0: fragment 1 layer 0 at (0, 0): texel (0, 0) is 000096b9, expected 0000afab` |
| no_sweep | sweep_reused_index | `eye 0: fragment 32 layer 0 at (0, 0): texel (0, 0) is 000096b9, expected 0000afab` |
| no_data_parity | parity_data | `eye 0: fragment 3 layer 0 at (0, 0): texel (1, 1) is 0000b132, expected 0000b133` |
| no_mem_reset_mask | mem_reset_masked | `eye 0: fragment 4 layer 0 not masked` |
| warm_queued | warmup | `eye 0: window with no fragment in the cache` |
| no_stamp_parity | stamp_parity | `eye 1: fragment 1 layer 0 left after its slot 1024 was given to another tile` |

One mutant was first seen passing. Taking out only the queue masking after a `clk_mem` reset is
covered by the wait-number check, which releases the same fragments masked, so the mutant now
drops the reset event itself, and mem_reset_masked holds hits behind a stopped output, which must
leave masked too. The mutant lines follow the RTL and were moved several times as it changed.

## Cases of the first cache

The cases of the 4-way cache were ported where their rule still applies. `param WAYS` is gone with
the ways, the scene-only windows became three-layer windows, and tiles that shared a set now share
a band slot (tile rows `j` and `j + R` of one column, which also share a part).

| Case | Now | Reason |
|---|---|---|
| capacity | ported | the nine bands of 256 windows, in all three layers |
| mem_reset_masked | ported | hits held behind a stopped output must now leave masked as well as fragments waiting on fills |
| merge_pending | ported | the other eye's hit on a pending tile makes no request (`misses == fresh`) |
| parity_data | ported | one flipped texel per layer in the shared store |
| parity_replay | ported | unchanged in substance |
| stale_fill_done | ported | unchanged in substance |
| stale_fill_slot | ported | (0, 0) and (0, 8) share slot 0 and part 0 |
| sweep_reused_index | ported | also checks that latching the same index without new contents keeps every tile |
| hit_during_allocation | dropped, renamed contested_slots | its rule (no tag read of a set between victim choice and tag write) is gone with the sets; the same trace, ported, has both eyes need row 0 and row 8 of one column 0 to 6 clocks apart |
| stale_stamp_window | dropped, renamed stale_stamp_wrap | a fragment waiting on a conflict has no number yet, so its own number cannot hold a slot; the ported trace checks that a stale 8-bit stamp equal to a queued number only delays a check until that fragment leaves |

## New cases

The replay cases that doc/protocol.rst names for the counterexamples of the Murphi models are
written under those names (bypass_two_eyes, bypass_one_tile, conflict_hold, parts_out_of_order,
warm_conflict, tag_parity_conflict, queue_parity, refetch_guard, stamp_parity).

| Case | Rule |
|---|---|
| bypass_enter_tile | C1: windows moving one texel a clock, in one eye and in both, 0 to 3 clocks apart, request every tile once |
| bypass_one_tile | C1: one eye at minification 1.2 requests every tile once |
| bypass_two_eyes | C1: eyes offered A and B of one empty slot 0 to 3 clocks apart; the later one waits as a conflict |
| bypass_two_eye_conflict | C1: eye 1 commits fragments on a slot while eye 0 starts a conflict check on it 0 to 6 clocks later, one layer at a time; both eyes missing one new tile 0 to 4 clocks apart make one request |
| conflict_hold | C1: a lookup of the resident tile 0 to 6 clocks after the other eye's conflict check on its slot |
| part_hold_completion, parts_out_of_order | C2: part 0 held while part 1 completes a later miss of the same layer; the fragment waiting on part 0 stays, the fragment on part 1 leaves |
| queue_parity | C4: an entry with bad parity (window, top and low need bits) and one with good parity and a wait number beyond the issued count each leave masked once (`queue_released`), on either eye |
| tag_parity_conflict | C5: a tag upset in every layer while eye 1 has fragments queued on the slot; eye 0 needs another tile there, then the resident tile itself |
| stamp_parity | an upset stamp of a queued fragment keeps its slot from being replaced |
| refetch_guard | a texel upset read by one eye while the other eye's head waits on the same tile and the refetch is held |
| warm_conflict | a conflict check waits for the fill of a warm-up allocation |
| capacity_column | more than R tile rows of one column: one eye down two columns, both eyes 8 rows apart, and R + 2 rows while the eye's own output is held |
| capacity_two_eyes, contested_slots | both eyes need rows one band apart (32 source rows) of one column at once |
| warmup | warm-up fragments request their tiles and leave no window; a lookup that would wait is dropped |
| edges | windows at and beyond every edge of a 100-row source, wholly outside windows, layers not sampled, layer windows apart |
| reset_warp_traffic | `clk_warp` reset in mid-traffic, offers held across the release, an old fill released into the first clocks after it |
| reset_mem_traffic | `clk_mem` reset in mid-traffic, offers held across the release |
| request_ecc | a single error in every request word queued for a part is corrected; a double error is reported, and the waiting fragments leave masked instead of hanging |
| hit_rate | a line of 1536 fragments per eye on resident tiles within the 1861 clocks of a line |
| port_stress | long diagonal runs of both eyes with both parts slow, uneven, refusing requests and held, layers served out of order, random output stalls, a part refusing requests for 400 clocks, and `clk_mem` at 160 and 80 MHz |

## Failures

Two cases fail and are listed in tests/cases/protocol/known_misses.txt with their cause, so `make
cache-test` reports them as known misses and still passes. A listed case that starts to pass fails
the target until it is taken off the list.

**Contested slots (capacity_two_eyes, contested_slots).** When both eyes need, at the same time,
tiles one band apart (32 source rows) in one column, and each fragment needs more than one
contested slot (two tile rows of one window, or one slot in each of the three layers), the eyes
take the slots from each other without end. A tile that hits is held only once its whole fragment
commits, so each eye's conflict check finds the other eye's new tile unused and replaces it before
that fragment has all its tiles. In capacity_two_eyes the requests alternate for 200,000 clocks:

    3122: request layer 1 tile (8, 1) buffer 0 slot 65 part 1
    3123: request layer 2 tile (8, 0) buffer 0 slot 32 part 0
    3127: request layer 0 tile (16, 9) buffer 0 slot 129 part 1
    3153: request layer 1 tile (8, 9) buffer 0 slot 65 part 1
    3156: request layer 2 tile (8, 4) buffer 0 slot 32 part 0
    3158: request layer 0 tile (16, 1) buffer 0 slot 129 part 1

The eyes' footprints lie at most 8 source rows apart inside the roll envelope, so the band does not
overflow there, but outside it the cache stops both eyes for good instead of fetching more. The
rule that the check "cannot deadlock" covers queued fragments only, not fragments that are still
collecting their tiles. Holding a slot for the fragment that allocated it until that fragment
commits, or giving one eye priority in a contest, would end it.

**Fixed while the cases were written.** On the RTL of 2b8fd63, reset_mem_traffic failed: a few
clocks after a `clk_mem` reset the mem side offered requests for tiles that no fragment since the
reset needed (tiles of traffic that had passed long before), and both eyes then stopped with
fragments in the cache and no request open.

    FAIL 6428: layer 2 tile (39, 0) of buffer 0 requested, but no fragment since generation 1 (now 3) needs it
    FAIL 206691: 4 and 3 fragments still in the cache after 200000 clocks

It passes on b9bee02, which gives a request offered in the first clock of a reset the old epoch,
and with resets at four more phases of the traffic, down to one `clk_mem` clock.

On e8d64e0 (RTL b9bee02) hit_rate failed: on resident tiles every offer was taken, but windows left
at about two in three clocks per eye, so a line of 1536 fragments per eye took 2318 clocks against
the 1861 of a line. With the read ring of eight fragments (95cc41b) it takes 1553 clocks.

On 0d83ef9 the reset cases first failed on two checks of the testbench that were stricter than the
rules: offers to an eye went on while its `clk_warp` reset was asserted, which the warp's own
reset rules out, and a request offered in the first clock of a `clk_mem` reset counted as a
failure although the port takes none then. The offers now stop during the reset and start again in
the first clock after the release, and a request offered in the first two clocks of a reset is
allowed.

## Weaknesses found

- A queue entry with bad parity leaves masked, but with its side payload as stored: an upset in
  the side field (line slot or pair index) comes back as a different fragment (a run with bit 14
  of the side flipped returned side 16393 where 9 was next). Since the lanes place pixels by that
  payload, the upset can reach another line, beyond what C4 allows.
- The fault injection depends on internal names and on the need fields lying at the bottom of a
  queue entry. doc/formats.rst names no hooks, so a renamed RAM breaks the parity cases at build
  time.

## Not covered

- Upsets in the tile FIFO, in triplicated registers, in a request word after it has left the FIFO,
  and in the lookup stage registers. The fault campaign is the place for these.
- A sweep of one layer while the other layers are in use, and `active_lines` changed between
  frames.
- Throughput with misses: hit_rate measures resident tiles only, and no case compares the clocks
  that fills take from reads with the line budget.
- Every case runs on one build with one seed of the random choices, and the eyes' windows are
  synthetic paths, not meshes of the optics reference.
