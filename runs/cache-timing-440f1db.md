# Tile cache timing, main 2726b8e to 440f1db

We time `hmd_tile_cache` alone with `make cache-ooc` (yosys `read_slang`, `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --out-of-context --placer static`, `clk_warp` at
120 MHz and `clk_mem` at 160 MHz, seeds 1 and 2 side by side). Each commit was run from an export
of that commit. Main reached 80.7 / 76.7 MHz on `clk_warp` and 135.6 / 117.6 MHz on `clk_mem`,
lower than the 85.6 / 88.0 and 129.5 / 131.7 MHz of 4610de0 (runs/cache-engine.md), and its worst
paths were not the stamp judge but the two below.

| commit | seed | clk_warp MHz | clk_mem MHz | worst clk_warp path | worst clk_mem path |
|---|---|---|---|---|---|
| 2726b8e (main) | 1 | 80.67 | 135.63 | `out_bad_bank` through the 48-step priority chain into `bad_bank` (12.40 ns) | request FIFO: voted `rptr_gray`, compare, pop, pointer increment (7.37 ns) |
| 2726b8e (main) | 2 | 76.65 | 117.59 | `write_active` through `port_busy`, `move1`, `move0` and `issue` into the read state (13.05 ns) | fill: `done_valid` through the credit sum (8.50 ns) |
| afce7b7 | 1 | 89.95 | 153.59 | issue pointer, ring read, `refetch_tile` into `rf_req_tile` (11.12 ns) | request decoder into `current` (6.51 ns) |
| afce7b7 | 2 | 84.40 | 149.14 | stamp RAM output (4.10 ns) through parity and window compare into `stamp_busy` (11.85 ns) | fill hold through the offer into `outstanding` (6.70 ns) |
| eb0ad0e | 1 | 88.61 | 126.47 | `serving`, `held`, `adv`, read and write address compare into the stamp RAM's CEA (11.28 ns) | request decoder into `current` (7.91 ns) |
| eb0ad0e | 2 | not completed | | | |
| 65ccecd | 1 | 91.44 | 130.82 | `layer_done`, `held`, `adv`, `port_a` and a write-order compare into the stamp RAM's WEA (10.94 ns) | `done_valid` through the credit (7.64 ns) |
| 65ccecd | 2 | 89.13 | 142.35 | the same into WEA from `u_lookup_valid` (11.22 ns) | `outstanding` through the credit (7.03 ns) |

Seed 2 of eb0ad0e was stopped after 880 s of routing with about 11,000 wires still overused, to
free a core. The run of 440f1db was still placing at the end of the session and is not in the
table, so the removal of the WEA compare is not measured.

Cells after `synth_ecp5` (yosys `stat`):

| commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| 2726b8e | 12,336 | 2,079 | 12,563 | 492 | 102 |
| afce7b7 | 12,480 | 2,135 | 12,706 | 492 | 102 |
| eb0ad0e | 13,409 | 2,128 | 13,320 | 492 | 102 |
| 65ccecd | 13,481 | 2,123 | 13,366 | 492 | 102 |

Neither bar is met. The best commit measured reaches 89.1 MHz on `clk_warp` and 130.8 MHz on
`clk_mem` on its worse seed, against 120 and 160 MHz.

## Causes and fixes

The refetch bank was found by a loop over 48 bits that yosys built as a chain of 48 priority
muxes. Each layer's lowest bad bank is now isolated with `v & ~(v - 1)` and encoded with OR
trees, and the layer likewise. The store ports held by the writer (`port_busy`) are registered
from the writer's next state in a triplicated register, so the read stages of the eyes start
from flip-flops. The refetch guard takes its need from the issued count in the clock after the
grant and judges completion from counts registered a clock earlier, which can only hold reads
longer. The refetch window is registered out of the ring and the tile worked out a clock later
(65ccecd), so a refetch request leaves two clocks after the detection instead of one.

On `clk_mem`, `hmd_async_fifo` now registers its not-empty flag, formed for the pointer with and
without a pop, so the pop only selects. The gray write pointer moves in the clock of the write
instead of a clock after it, so a word reaches the read side one write clock sooner and is shown
one read clock later than before. The fill's credit is summed as two halves side by side in 7
bits.

The stamp judge started at the stamp RAM's output without its register (4.10 ns). Each eye's
port now reads the slot its resolve stage holds in the next clock (the stage behind it when the
stages move), the word is registered out of the RAM and judged from that register. A tile is
judged two clocks after it enters the resolve stage, the clock the engine first needs it, so the
engine keeps 2 clocks a miss and 3 a conflict miss. To keep that after a commit on the same bank,
a commit's stamp writes are registered and written a clock later, which leaves the port free for
the read in the commit clock. Every commit from the read clock on that refers to the word read
marks the slot busy (the forwarding of 4610de0 extended by one clock), and a read that meets the
other port's write of its word is made but its result dropped. Synthesis then put an address
compare on the stamp RAM's write enable, to order port A's high byte and port B's write. The
enable of port A's high byte now excludes port B's write (440f1db), which is its value anyway.

## Engine clocks

`make cache-test` cases with the span limits set to 0, for 2969281 and dbeba9d:

| case | 4610de0 | 2969281, dbeba9d | limit |
|---|---|---|---|
| engine_miss, both eyes | 172, 174 | 172, 174 | 192 |
| engine_miss, eye 0 alone | 131 | 131 | 144 |
| engine_conflict, both eyes | 255, 258 | 255, 258 | 288 |
| engine_conflict, eye 0 alone | 173 | 173 | 192 |

A first version that read the next slot without delaying the stamp writes lost the read whenever
the eye committed on the same bank, and engine_conflict failed with eye 0 alone at 214 clocks.

## Tests

- `make cache-test`: 32 passed, 0 failed, 2 known misses (capacity_two_eyes, contested_slots, as
  on main) at every commit from 178e34c to 440f1db.
- `make cache-mutants`: 14 caught, 0 missed at afce7b7 and at 65ccecd. At 440f1db the three stamp
  mutants (no_stamp_check, no_stamp_parity, no_stamp_forward) were run alone and caught. No mutant
  line moved.
- `make common-test`: passes at 178e34c. The FIFO testbench now alternates a slow writer and a
  slow reader, so the FIFO runs empty and full. With the flag formed without the pop it reported
  4,641 errors, where the old testbench, which kept the FIFO nearly full, passed it.
- `make mem-test`: passes at 178e34c (the line message FIFO of `hmd_layer_writer`).
- `make lint`: PASS at 65ccecd.
- `make warp-test`: not run. It does not build `hmd_async_fifo` or the cache.

## Not done or not checked

- 120 and 160 MHz are not met. The worst paths left run from the lookup stage's move (`adv`,
  from `held`, `serving` and `layer_done`) into the stamp port addresses, from the read stages'
  ready chain (`win_ready` back through `out_take`, `move_out`, `oce`, `move1`, `move0` to
  `issue`), and on `clk_mem` through the request decoder into the epoch compare and through the
  outstanding counts into the credit.
- The stamp forwarding costs about 930 LUT4 and 600 FF over the unit (12,480 to 13,409 LUT4),
  mostly slot compares and the registered stamp writes.
- `rf_need` of `hmd_cache_layer` is no longer used by `hmd_tile_cache` (a lint warning).
- The copies of the guard's counts and the delayed stamp writes are single flip-flops. An upset in
  a guard count copy lasts one clock and can end the guard early; an upset in a delayed stamp
  write spoils one stamp, which parity finds.
- doc/clocks.rst and doc/protocol.rst were not changed. No protocol rule changed. The FIFO's
  crossing latency, the refetch request a clock later and the guard release a clock later are
  not written there.
