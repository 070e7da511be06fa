# Cache miss engine and layer size, commit 4610de0

The cycle-level model holds the band only with a miss engine of 2 clocks a miss and 3 a conflict
miss (runs/perf-band.md). The engine of 02fa118 took a conflict miss through select, hold, stamp
wait, load, evaluate and allocate, 6 clocks, and two misses of one part in a row took 3 clocks,
because the part's request register was free only two clocks after an issue.

We measured it first. The unit bench counts the clocks from an eye's first to its last fragment
taken (`span0`, `span1`), and two new cases give each fragment exactly one new scene tile, eye 0
in bank 0 and eye 1 in bank 2, so with both eyes offering the engine never idles:
engine_miss (empty slots) and engine_conflict (the tiles R rows lower, on slots whose old tiles
are written and unused). Both failed at 02fa118 and pass now.

The fix reads the stamps before the select. Each eye's port of every stamp bank reads the slot of
the eye's resolve stage in every clock in which the eye commits nothing, without the EBR output
register, and the word is judged against both fragment windows in the next clock, so the check
of a selected slot is ready two clocks after the select and the slot is allocated then. The other
eye sees the hold a clock late, and a stamp it writes into the word in the select clock or the
next now counts as busy instead of forcing a second read. Port B does not read a word that port
A writes in the same clock. The stamp RAM is written in the layer's own RTL, since the common
block RAM wrapper has its output register fixed. A request register is free again in the clock
after the FIFO takes its word, and one encoder serves both parts. The tile is written into the
store from the head of the tile FIFO, which saves its copy.

## Engine clocks

`make cache-test`, spans read with the limits set to 0 (tb_cache of each commit):

| case | 02fa118 | 4610de0 | limit |
|---|---|---|---|
| engine_miss, 96 misses, both eyes | 213, 215 | 172, 174 | 192 (2 a miss) |
| engine_miss, 48 misses, eye 0 alone | passes, not read | 131 | 144 (3 a fragment) |
| engine_conflict, 96 conflict misses, both eyes | 504, 510 | 255, 258 | 288 (3 a conflict miss) |
| engine_conflict, 48 conflict misses, eye 0 alone | 299 | 173 | 192 (4 a fragment) |

A fragment still leaves its resolve stage one clock after the engine's last clock for it,
because the stage registers the new tag, so one eye alone takes 3 clocks a miss and 4 a conflict
miss where the model counts 2 and 3.

`make cache-test`: 32 passed, 0 failed, 2 known misses (capacity_two_eyes, contested_slots, cause
unchanged). `make cache-mutants`: 14 caught, 0 missed, with no_stamp_forward new (case
conflict_forward) and tag_parity_refetch, no_stamp_check, no_stamp_parity and no_fill_epoch
ported to the new lines. `make model`: every run as expected. `make perf-test`: 3 passed.
`make lint`: PASS.

## Size

Each layer alone (yosys `synth_ecp5 -nowidelut`, top `hmd_cache_layer`, `-G LAYER=l`, flattened):

| layer | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after | EBR |
|---|---|---|---|---|---|---|---|
| scene | 2,837 | 2,748 | 133 | 277 | 2,727 | 2,515 | 40 |
| sensor | 2,686 | 2,609 | 133 | 277 | 2,820 | 2,593 | 24 |
| symbology | 2,785 | 2,689 | 132 | 276 | 3,009 | 2,751 | 24 |
| three layers | 8,308 | 8,046 | 398 | 830 | 8,556 | 7,859 | 88 |

Every layer keeps 92 to 104 DPR16X4.

`make synth` (full design, each commit run on a copy of it), Tile cache row of the unit table
(`hmd_tile_cache` and the two `hmd_warp_quad`):

| commit | LUT4 | CCU2C | FF | DPR16X4 | EBR |
|---|---|---|---|---|---|
| 02fa118 | 19,752 | 1,669 | 18,088 | 430 | 102 |
| 4610de0 | 19,697 | 2,046 | 17,319 | 430 | 102 |
 The commit message of 4610de0 compared the symbology layer
with the hierarchical figure of 02fa118 (2,939 LUT4); the like-for-like figure is 2,785.

The three layers stay at about 8,000 LUT4 against the 4,500 asked, and the cache at 102 EBRs
against 90. The stamp judges add 16 window comparisons a layer, which is where the CCU2C rise
comes from. The largest single item left is the store's address multiplexer, a 2:1 choice of
the eye's read address and the fill's write address on every port of every bank (11 bits, 16
banks, two ports), about 350 LUT4 a layer. The second is the merge of the two parts' finished
tiles into the tile FIFO, about 285 LUT4 a layer. No EBR was saved: each tag and stamp bank needs
both ports of its block every clock (two tag reads, or two stamp writes and the reads of both
eyes), so tags and stamps cannot share a block, and a shallower store would not hold the band.

## Timing

`make cache-ooc` (two seeds, `--placer static`):

| commit | seed | clk_warp MHz | clk_mem MHz | LUT/COMB | FF | DP16KD |
|---|---|---|---|---|---|---|
| 02fa118 | 1 | 77.82 | 115.00 | 24,012 | 17,768 | 102 |
| 02fa118 | 2 | 86.11 | 132.96 | 24,012 | 17,768 | 102 |
| 4610de0 | 1 | 85.59 | 129.52 | 25,168 | 16,999 | 102 |
| 4610de0 | 2 | 88.04 | 131.68 | 25,168 | 16,999 | 102 |

Neither clock meets its bar (120 and 160 MHz). At 02fa118 the slowest `clk_warp` path ran from a
tag RAM output into the pending test of `hmd_tile_cache` (11.61 ns). At 4610de0 it is the stamp
judge, 11.36 and 11.68 ns, in two forms:

```
clk-to-q  4.26  4.26 Source g_layer[0].u_layer.g_stamps[2].mem.0.0.DOB16
...
setup     0.29 11.36 Source g_layer[0].u_layer.stamp_busy_TRELLIS_FF_Q_4.LSR
```

and from the committed count of eye 0 through the test of a stamp with bad parity. The block RAM
without its output register needs 4.26 ns to its output, which leaves no room for a window
comparison at 120 MHz. The slowest `clk_mem` path is a FIFO pointer's voted copy (7.59 and
7.72 ns); the fill handshake of 02fa118 (7.52 ns) left it when the epoch compare moved into the
input registers.

## Top level

`make sim-full` at 993db8f (the engine, before the stamp RAM was mapped to block RAM again and
before port B stopped reading a word that port A writes) simulated 133.4 ms in 2,630 s:

```
counters: UNDERRUN_LEFT 1219, UNDERRUN_RIGHT 2054, SPLIT_COUNT 6597, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 743 matched, 0 matched with a layer left out, 2835 black
oldest pose age 1.098 ms
```

against 2,175 and 2,222 underruns and 117 lines matched at 2f4f0ca (runs/sim-full-2f4f0ca.md).
The run at 4610de0 gave the same figures (runs/sim-full-4610de0.md). The engine was one cause,
not the only one.

## Not done or not checked

- The bars of 120 and 160 MHz, 4,500 LUT4 for the layers and 90 EBRs for the cache are not met.
- A shared decoder for both parts' requests (about 57 LUT4 a layer) was built and dropped: it
  delays part 1's requests by a clock, and request_ecc then hung in its last phase, both eyes
  taking symbology slot 14 from each other (the livelock of contested_slots). That case passes
  only by timing.
- The 8-bit stamps alias: a slot last used 256 or more fragments ago reads as busy while its old
  number lies in the eye's window, and the check waits until the eye's queue passes it. The model
  does not have this.
