# Tile cache unit: tests, mutants and out-of-context timing

`make cache-test` (Verilator 5.046, builds for `WAYS` 4 and 2) replays the nine cases of
tests/cases/protocol/ and passes all nine: `9 passed, 0 failed`. The capacity case checks 2,816
windows against 2048 slots with 4,544 misses, the parity case corrects one injected texel upset by
a refetch in place, and the reset case releases 5 fragments masked after a `clk_mem` reset.
`make cache-mutants` takes out one rule at a time and every case written for it fails:
`7 passed, 0 failed` (fill epoch check twice, L1 stall, left-out stalled number, sweep, texel
parity, masking after a `clk_mem` reset).

Three cases first passed on RTL that lacked their rule, because the test did not reach the
hazard. The port model returned the contents current at the fill rather than at the request, the
sweep case refilled the ways that held the stale tiles, and the allocation case offered its
lookups a clock too late. After each fix the case was seen failing on the mutant. The allocation
case was widened twice more (gaps of 0 to 3, then 0 to 6 clocks), because each timing change of
the allocator moved the window in which a tag read meets a replacement.

`make cache-ooc` synthesizes `hmd_tile_cache` (yosys 0.69 `read_slang`, `synth_ecp5 -nowidelut`)
and places it with nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --out-of-context
--placer static`, `clk_warp` at 120 MHz and `clk_mem` at 160 MHz, seeds 1 and 2 side by side.
Neither clock is met. Each row below is one RTL version, worst of the two seeds where both ran.

| Version | clk_warp | clk_mem | LUT4/COMB | FF | RAMW | DP16KD | Limiting path |
|---|---|---|---|---|---|---|---|
| 4d177fc (1024 slots, one-clock allocator) | 28.6 | 59.2 | 22,635 | 4,114 | 884 | 108 | stamp read, victim, grant, tag write in one clock |
| 040cd64 (three-stage allocator) | 47.1 | 74.8 | | | | | stamps in EBR, victim and stage handshakes |
| 7674b8d (four stages, staged requests) | 49.0 | 70.2 | 15,574 | 5,450 | 116 | 140 | texel parity to refetch tile; stamps had moved to EBR |
| 6ac4638 (stamps in LUT RAM, narrow L1 stall) | 51.9 | 78.1 | 22,153 | 5,457 | 892 | 108 | window split into tiles; parity to read enable |
| 22b6e4d (accept register, request stages load when empty) | 48.1 | 94.3 | 22,069 | 5,815 | 892 | 108 | window split into tiles; completion view to the wrap checks and the request FIFO |

The last run (seed 1 / seed 2): `clk_warp` 50.65 / 48.07 MHz and `clk_mem` 97.65 / 94.33 MHz
against 120 and 160 MHz. Utilisation is the same for both seeds:

    TRELLIS_COMB: 22069/83640 26%
    TRELLIS_FF:    5815/83640  6%
    TRELLIS_RAMW:   892/10455  8%
    DP16KD:         108/208   51%

Of the 108 block RAMs, 64 hold the two eyes' stores (16 banks of 2048 x 17 each), 32 the tags (16
tag RAMs, each read by both eyes) and the rest the two fragment queues. The stamps sit in
distributed RAM; in block RAM they took 32 more (7674b8d). The tag reads of both eyes, 832 bits a
clock, need at least 23 block RAM ports, so the plan's 6 block RAMs for all three directories
cannot hold them.

What limits each clock now:

- `clk_warp`, seed 1: the split of a window into tiles, from the accept register into L1
  (19.7 ns). It could take a clock of its own.
- `clk_warp`, seed 2: the synchronized completion count through the wrap checks into the request
  FIFO's write enable (20.8 ns).
- `clk_warp`, both seeds in 7674b8d and still present: the store read, texel parity and the
  read stage's handshake into the next read enable. Breaking it needs a read that goes on before
  the parity is known and is replayed when it is bad.
- `clk_mem`: a fill word from the buffer through its bank targets into the staging register
  (10.2 ns).

Not run: more seeds, the placement with the rest of the design, and any check of throughput at
the line rate with the allocator's latency.
