# Tile cache size and timing, main 2aa18d8 to c5dbba9

The cache row of the per-unit table was over both of its bars at main 2aa18d8, and the unit
missed both clocks out of context. We took the row from `make synth` of main 2aa18d8 and timed
the unit with `make cache-ooc` (yosys `read_slang`, `synth_ecp5 -nowidelut`, nextpnr-ecp5
`--85k --package CABGA381 --speed 8 --out-of-context --placer static`, `clk_warp` at 120 MHz and
`clk_mem` at 160 MHz, seeds 1 and 2 side by side) at every commit below.

## Figures

Per-unit row of `make synth` (build/synth/units.rst, row "Tile cache": `hmd_tile_cache` and the
two `hmd_warp_quad` instances):

| commit | LUT4 | CCU2C | FF | DPR16X4 | EBR | of which `hmd_tile_cache` LUT4 | quads LUT4 |
|---|---|---|---|---|---|---|---|
| 2aa18d8 (main) | 15,685 | 1,787 | 11,814 | 492 | 102 | 13,513 | 2 x 1,086 |
| c5dbba9 | 15,297 | 2,137 | 12,798 | 492 | 102 | 13,125 | 2 x 1,086 |
| bar | 12,000 | | | | 90 | | |

Cells of `hmd_tile_cache` alone after `synth_ecp5` (yosys `stat` of `make cache-ooc`):

| commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| 2aa18d8 | 13,487 | 1,767 | 11,494 | 492 | 102 |
| bf00fe6 | 13,179 | 1,796 | 12,114 | 492 | 102 |
| 7ad1c9f | 13,151 | 2,110 | 12,742 | 492 | 102 |
| d40e948 | 13,111 | 2,125 | 12,757 | 492 | 102 |
| c5dbba9 | 13,058 | 2,146 | 12,478 | 492 | 102 |

Out of context, Fmax per seed (MHz):

| commit | seed | clk_warp | clk_mem | worst clk_warp path | worst clk_mem path |
|---|---|---|---|---|---|
| 2aa18d8 | 1 | 91.10 | 145.39 | request FIFO's synchronized pointer, its ready, `can_issue_next` with the eyes' floors into the engine's voted judgements (10.98 ns) | merge write enable `tile_push` through the part handshakes into the merge register (6.88 ns) |
| 2aa18d8 | 2 | 87.31 | 146.33 | queue block RAM output through the head's wait compares and the 249-bit entry parity into the head verdict (11.45 ns) | outstanding counts through the credit sum (6.83 ns) |
| bf00fe6 | 1 | 83.26 | 141.82 | engine's eye and bank through the stamp word multiplexer and the window compare into `busy_next` (12.01 ns) | credit sum (7.05 ns) |
| bf00fe6 | 2 | 78.06 | 144.86 | lookup stage move into the stamp port address (12.61 ns) | |
| 7ad1c9f | 1 | 91.01 | 121.42 | committed count, write pointer subtraction and compare into the queue's read enable (10.99 ns) | fill reset copy `held` through the handshake into the outstanding count (8.24 ns) |
| 7ad1c9f | 2 | 90.58 | 143.06 | the same into the queue's valid flags (11.04 ns) | credit sum (6.99 ns) |
| d40e948 | 1 | 91.18 | 131.32 | fragment window registers (shared by the three layers) through the per-port stamp compares and the select into `busy_next` (10.97 ns) | `held` into the outstanding count (7.62 ns) |
| d40e948 | 2 | 93.62 | 130.75 | the engine's tile through the next miss number's increment and parity into the tag write data (10.50 ns) | `held` through the request FIFO pop into its not-empty flag (7.65 ns) |
| c5dbba9 | 1 | 84.25 | 140.61 | `completed_late` of layer 0 through the head's two wait compares and the OR of six parts into the head verdict (11.87 ns) | outstanding counts through the credit sum (7.11 ns) |
| c5dbba9 | 2 | 89.90 | 138.52 | writer's port flag through `move1` into the chip enables of 64 store blocks (11.12 ns) | the same (7.22 ns) |
| d40e948 | 3 | 87.15 | 145.03 | (seed 3, run alone from an export of the commit) | |
| c5dbba9 | 3 | 92.70 | 147.36 | (seed 3, run alone with the json of `make cache-ooc`) | |

## Causes and fixes

Reading the slack of every endpoint from the reports (nextpnr `--detailed-timing-report`, the
latest arrival at each flip-flop or block RAM pin) showed no single path: at 2aa18d8 about 40
groups of endpoints arrive between 8.3 and 12 ns, almost all of them with more routing than logic
(8.46 of 10.98 ns on the worst path of seed 1). We fixed the groups at the top in turn:

* Store addresses (bf00fe6). Each bank chose between the window's read address and the fill's
  write address (11 bits, 16 banks, two ports, three layers). The eye now forms the row group of
  every column group and bank row in the clock before the read, a bank only chooses between two
  column groups, and the write address replaces the column and row groups (shared by four banks
  each) while the writer holds the port. 13,487 to 13,164 LUT4 for this alone.
* Queue head (bf00fe6, 7ad1c9f, d40e948). The entry leaving the block RAM is registered once more
  with the parity of each 36-bit slice, the mask window is tested for the head and the fragment
  behind it ahead of the head's move, and the queue's not-empty flag is a voted register formed
  for the read pointer with and without a read, since the next write pointer is this clock's
  committed count.
* Stamp reads (7ad1c9f, 2cc2569). The port's slot was chosen by the lookup stage move. It is now
  chosen from registers (the stage before while the resolve stage is empty, or resolved or masked
  and not served), and a read of the stage before in a clock in which the stages stay is dropped.
  Each port judges its own word against the fragment windows, and the engine's eye and bank,
  held one-hot, select the results. The inferred stamp RAM had an address compare of the two
  ports on its write enables (yosys orders two writes of one word), so the banks are now
  `hmd_tdpram` with byte writes and the EBR output register, which also places them where the
  fault survey finds them (`hmd_tdpram`).
* Miss engine (bf00fe6, 7ad1c9f, d40e948, 2cc2569). The test against the eyes' floors is
  registered a clock ahead with one request to spare. A late tag's miss number is the part's
  issued count at the select instead of a multiplexer per bank. The bank pick is a table rather
  than a subtraction, the parity of the next miss number is registered per part for the tag
  write, and the outstanding copy selects between two precomputed differences.
* Store writer (7ad1c9f, d40e948). The texels and address of each write clock are registered
  from the tile FIFO's head a clock ahead (the address voted with the write clock), and a marker
  tile holds the writer for one clock without a port, so the FIFO is taken only from the
  writer's registers.
* Fill, `clk_mem` (bf00fe6, d40e948, 2cc2569). A second voted copy of the merge flags drives the
  part handshakes, the outstanding count's steps are formed ahead of the handshake, and each
  part has its own reset copy.

The lookup stage move (`adv`) still enables about a thousand flip-flops and the tag reads, and
the engine's select still multiplexes eight resolve-stage tiles into the voted check in one
clock. Both are what keeps the engine at 2 clocks a miss and 3 a conflict miss. The remaining
groups are listed below.

## Engine clocks

`make cache-test` cases with the span limits set to 0 (copies in /tmp, run on the tb_cache of
d40e948): engine_miss 172 and 174 clocks for 96 misses with both eyes and 131 for 48 with eye 0
alone; engine_conflict 255 and 258 for 96 conflict misses and 173 for 48, the same as at 4610de0
(runs/cache-engine.md).

## Tests

* `make cache-test`: 32 passed, 0 failed, 2 known misses (capacity_two_eyes, contested_slots, as
  on main) at bf00fe6, 7ad1c9f, d40e948, 2cc2569 and c5dbba9. A first form of the stamp port's
  slot choice (resolve stage empty, resolved or masked) hung case request_ecc: a check in hand
  whose fragment a lost request had masked never read its stamps again. The slot choice now also
  waits for the engine to stop serving the eye.
* `make cache-mutants` at c5dbba9: 14 caught, 0 missed. The two stamp mutants (no_stamp_check,
  no_stamp_parity) follow the judgement's new line in tb/unit/cache/mutants.txt, with the same
  faults.
* `make lint`: PASS at c5dbba9 and at bac77a7, which only wraps long lines. 2cc2569 elaborated in Verilator but not in `read_slang`, which
  refused a name used before its declaration. `make cache-ooc` found it and c5dbba9 fixes it.
* `make synth` at c5dbba9: the table above, `check_tmr` PASS (273 triplicated registers, 3,411
  bits).
* `make warp-test` at c5dbba9: 34 passed, 0 failed (the lanes' quad selection is unchanged).
* `make sim-case-base` at c5dbba9: 16 passed, 0 failed, 256 of 256 lines bit-exact against the
  model, no underrun, every world layer shown on 116 lines.

## Not met, and why

Neither bar of the row is met, and neither clock.

* LUT4: 15,297 against 12,000 at c5dbba9, 388 fewer than main. The cells are spread over many
  functions, read from the names synthesis gives the tables at 2aa18d8: the fill's merge of the
  two parts' tiles into one FIFO write port (880), the lookup stages' tag results and bypass
  compares (about 2,000: four stages, four banks, three layers, two eyes), the stamp forwarding
  and judgement (about 1,000), the engine's select of eight resolve-stage tiles into its voted
  check (about 490), the request SECDED codecs (about 490), the data parity checks (384) and the
  quad selection (2 x 1,086, which synthesis without wide LUTs maps at three tables a four-way
  multiplexer). The cuts left would be structural: a tile FIFO per part instead of the merge,
  fewer tag stages to bypass, the quad selection at two tables a four-way multiplexer (synthesis
  does not find that form, and a kept intermediate net did not hold it: 2,116 LUT4 for one quad
  unit against 1,086). The timing work added 350 CCU2C (the stamp words judged at every port)
  and 984 flip-flops (queue output register, store write registers, window copies).
* EBR: 102 against 90, unchanged: stores 64, tags 12, stamps 12 and queues 14. Why tags and
  stamps can neither share blocks nor move to distributed RAM is derived in
  doc/specification.rst (Tile caches).
* `clk_warp`: 84 to 94 MHz against 120, `clk_mem` 130 to 147 MHz against 160, on every commit.
  The same RTL moves by up to 8 MHz between seeds (c5dbba9: 84.25, 89.90 and, on seed 3, 92.70),
  so no single change shows in Fmax. The number of `clk_warp` endpoints later than 10 ns went
  from 91 and 45 (2aa18d8) to 16, 18 and 33 (d40e948, seeds 1 to 3), and 265, 51 and 14 at
  c5dbba9. Seed 3 was run for both commits to tell the later changes from the placement, and
  puts c5dbba9 ahead (92.70 against 87.15 MHz).
  Routing is most of every path (8.46 of 10.98 ns on the worst of 2aa18d8). What is left at
  c5dbba9 (seed 1, endpoints later than 10.5 ns):

  ```
  11.87    8 g_eye[].u_head_verdict M clk_warp
  11.32   26 g_layer[].u_layer.u_judge M clk_warp
  11.07  150 g_eye[].a_win CE clk_warp
  11.05   64 g_layer[].u_layer.g_count[].u_issued M clk_warp
  10.98    8 g_eye[].look_ram.0.42 WRE clk_warp
  10.87   14 g_eye[].u_read_state M clk_warp
  10.67   16 g_eye[].u_resolve M clk_warp
  10.58   12 g_layer[].u_layer.g_stamps[].u_ram.g_slice[].u_ebr CEA clk_warp
  ```

  The head verdict still takes two serial compares per layer and part from the layers' counts.
  The stage move (`adv`) still enables the accept stage, the lookup RAM and every lookup stage
  (about a thousand flip-flops and the tag reads). The engine's select still multiplexes eight
  tiles into its voted check within one clock, and the read stage's `move1` still drives the
  chip enables of 64 store blocks. Each needs another register stage, a skid register or copies
  of its enable, and the lookup and engine ones would cost a clock a miss unless the engine's
  timing changes too. On `clk_mem` the credit sum of four counts (7.1 to 7.2 ns) is left.

Not done: the two known misses capacity_two_eyes and contested_slots were not worked on, and
the fault campaign (`make fault`) was not run. Its survey (`make fault-survey-check`) stops on
five stores outside the cache that are in no class (`warp.u_regs.shadow_a`, `shadow_b`,
`mem_system.g_map[0..2].second_read`), on main 2aa18d8 as on this branch. Run without
`--require` at bac77a7, it puts the twelve stamp stores (`g_stamps[b].u_ram.mem`, `hmd_tdpram`)
and their read registers in group parity.stamp. The new single registers (queue output word and slice parities, store write
texels, next miss parities) are in no group of tb/fault/classes.txt and are injected as unlisted
state.
