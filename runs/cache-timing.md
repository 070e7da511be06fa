# Tile cache timing

## Rebuilt caches (three layers)

The caches were rebuilt for scene, sensor and symbology to the direct-mapped band of
doc/formats.rst (Tile cache). We time `hmd_tile_cache` alone with `make cache-ooc` (yosys 0.69
`read_slang`, `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--85k --package CABGA381 --speed 8
--out-of-context --placer static --detailed-timing-report`, `clk_warp` at 120 MHz and `clk_mem`
at 160 MHz, seeds 1 and 2 side by side, tb/unit/cache/check_fmax.py on both logs). The cell
counts are those of yosys `stat` after `synth_ecp5`, the figures the per-unit table uses. The
side payload of the fragments is taken from the working copy of hmd_warp_pkg.sv at the time of
the run (123 bits, with the alert quads), so the queue entry is 248 bits.

Before and after, for the whole unit:

| | Set-associative, scene only | Band, three layers (0d83ef9) | Bar |
|---|---|---|---|
| LUT4 (yosys) | 13,070 (full-flow table) | 16,553 | 12,000 |
| CCU2C | 790 | 1,639 | |
| FF | 6,679 | 17,768 | |
| DPR16X4 (RAM slices) | 892 | 430 | |
| EBR | 108 | 102 | 90 |
| LUT4/COMB (nextpnr) | 20,575 | 24,001 | |
| `clk_warp` seeds 1 / 2 | 69.6 / 76.3 MHz | 82.5 / 83.5 MHz | 120 MHz |
| `clk_mem` seeds 1 / 2 | 115.6 / 127.5 MHz | 133.9 / 139.3 MHz | 160 MHz |

The old LUT4, CCU2C, FF, DPR16X4 and EBR are the unit's row of runs/units-before-rebuild.md
(full-flow synthesis of 2f23081), and its COMB and Fmax are those of 3b60e10 out of context (last
row of the table at the end of this file). The old unit carried the scene layer only, with a
store per eye.

Steps of the rebuild:

| Version | LUT4 | CCU2C | FF | DPR16X4 | EBR | clk_warp s1 / s2 | clk_mem s1 / s2 | Limiting path |
|---|---|---|---|---|---|---|---|---|
| 77f476c (first compile) | 27,300 | 2,293 | 19,877 | 292 | 104 | 40.7 / not run | 79.9 / not run | the lowest bad bank found, its tile worked out and the refetch request registered in one clock (24.6 ns). `clk_mem`: fill acceptance through the outstanding count into the enables of the whole done tile |
| b9ab456 | 24,416 | 1,857 | 20,105 | 292 | 104 | 63.1 / 62.7 | 67.5 / 85.0 | the tile split of a window from the accept register to the tile register (16.0 ns, 11.2 ns of it routing). `clk_mem`: outstanding test into the fill acceptance and back |
| 700174f | 16,036 | 1,548 | 16,376 | 430 | 104 | 66.2 / 67.6 | 96.8 / 99.0 | into the engine's next state: s1 from the resolve flags through the commit and the other eye's stamp write (15.1 ns), s2 through the wrap test of the issue (14.8 ns). `clk_mem`: the tile FIFO's write enable from the voted done flags to 75 distributed RAM cells (10.1 ns, 9.0 ns of it routing) |
| 2b8fd63 | 16,147 | 1,658 | 17,361 | 430 | 102 | 75.6 / 71.0 | 126.3 / 104.0 | s1: the completion count through the pending tests into the resolve flags (13.2 ns). s2: the completion count through the pending test into the queue entry (14.1 ns). `clk_mem`: the mem side reset net into the fill acceptance (7.9 ns) and into the tile FIFO write enable (9.6 ns) |
| fbc4331 | 16,232 | 1,672 | 17,457 | 430 | 102 | 76.5 / 78.8 | 106.1 / 107.7 | the registered stamp word through the conflict test and the warm-up drop into the resolve flags (13.1 / 12.7 ns). `clk_mem`: the reset net into the fill acceptance (9.4 / 9.3 ns) |
| 78ae58d | 16,222 | 1,668 | 17,457 | 430 | 102 | 80.2 / 82.1 | 111.8 / 97.0 | s1: the clock-old completion count through the pending test into the queue entry (12.5 ns). s2: the ring's issue pointer through the distributed RAM read and the window sums into the store addresses (12.2 ns). `clk_mem`: s1 the request decoder into the epoch compare (8.9 ns), s2 the reset net into the request FIFO's read side (10.3 ns) |
| 0d83ef9 | 16,553 | 1,639 | 17,768 | 430 | 102 | 82.5 / 83.5 | 133.9 / 139.3 | the tag RAM's output through the pending test into the registered pending flag (12.1 / 12.0 ns, 8.6 ns of it routing). `clk_mem`: inside the request FIFO, its read pointer through `r_valid` and the pop into the pointer (7.5 / 7.2 ns) |

The rows up to 78ae58d have the ring of four fragments, 0d83ef9 the ring of eight (95cc41b).
The run of 77f476c was synthesized from the working tree a few minutes before that commit,
which added one line (no read is moved into the store in the clock a bad texel is found), and
only seed 1 was placed. The run of b9ab456 was made before that commit's removal of the tile
clearing in the lookup stages. The other rows are the commits themselves.

### Causes and fixes

Most of every limiting path is routing: the unit spreads over the device with its 102 block
RAMs in their rows, and a net between a block RAM and the fabric, or a voted flag that drives a
few hundred enables, takes 1 to 4 ns. Each step therefore took logic off a path that ends in a
wide enable or starts at a block RAM, at the cost of a clock where the protocol allows it:

* The refetch tile (lowest bad bank, its window and tile) is worked out over two clocks after the
  detection, and the output's parity and masking are judged from registers.
* The tile split of a window runs over two clocks: the tile columns, row offsets and the window
  row tested against the source for each small offset, then the tile rows. It is equal to the
  one-step split on 124,000 windows at the edges of the source, every layer and seven source
  heights (a Verilator comparison against the function of 245d7e3, not committed).
* The other eye sees a conflict check's hold a clock late, from a register, and a stamp it writes
  in the clock of the read makes the engine read again. The stamp word is registered before the
  test, and the all-resolved flag of the resolve stage is registered from its next contents, so
  the commit and the lookup stall start from flip-flops. A conflict check that finds its slot free
  now stalls the eye six clocks.
* The engine's issue test (request register free, wrap limit) is registered a clock ahead, which
  is safe because an issue is always followed by a clock in IDLE.
* The pending test of a hit and the head's tests use a clock-old completion count with an
  outstanding count formed from it and the next issued count (fbc4331), so they can only delay a
  release.
* On `clk_mem` the fill words are registered before assembly, the outstanding test is a register,
  the tile FIFO write is registered, and the handshakes take the reset through a local register
  (b9bee02).
* After 78ae58d: the resolved flags are registered per layer (3fa13b6); the store read forms the
  window sums a clock before the bank addresses, equal to the one-step read on 28,000 edge windows
  of every layer (e4f02d0); the FIFOs' `clk_mem` sides take the reset through a local register;
  a hit's pending test is made as the tile enters the resolve stage and registered, and the
  request's epoch is compared after the decoded word is registered (0d83ef9).

The top-level run of 95cc41b (a change made on top of this unit) found that a fragment holds its
ring place for six clocks from the head to the output, so a ring of four gave two fragments in
three clocks and every line from line 7 on underran; the ring is now eight places. With the
window sums of e4f02d0 a place is held seven clocks.

The size came down from 27,300 to 16,036 LUT4 (700174f) by the steps below. The later timing
steps and the ring of eight brought it back to 16,553.

* not clearing the tiles of masked fragments in the four lookup stages (the masked flag already
  keeps them from every table), about 3,000 LUT4;
* assembling each tile in store order in `clk_mem`, where each texel has a fixed lane of the fill
  word and only the loading word depends on the tile column, so the `clk_warp` writer selects only
  the write clock (about 1,500 LUT4);
* keeping, in the resolve stage, a tile's hit, cleared and bad-parity flags and its miss number
  instead of the tag word, and only the hit and miss number of a snooped tag;
* the ring in front of the store in distributed RAM (four fragments then, eight now);
* queue entries without fragment number or dependence flags (the head's number is counted, and a
  part the fragment does not wait on stores the completed count as its need), which also brings
  the queue back to seven EBRs per eye with the 123-bit side payload.

### Budget

Neither bar is met. The EBR count is the one derived in doc/formats.rst (Storage from ports): 64
for the data, 12 for the tags, 12 for the stamps and 14 for the queues, 102 against 90. Both
eyes read four tags a clock per layer and write four stamps, which takes all the ports of 24
EBRs. In distributed RAM the stamps alone would be 1,008 DPR16X4 plus their read multiplexers.

The LUT4 count is 16,553 against 12,000 (and the lanes' quad selection is to be added to the
cache row). By the names of the cells' output nets in the netlist of 700174f, the largest parts
are the resolve stages of both eyes (tag classification, snoop and hold tests, pending tests,
about 3,000), the tile split (about 1,500 for six windows), the fill merge of the two parts into
one tile FIFO (about 900 for three layers), the output stage (zeroing of texels outside the
source and the parity trees, about 1,300), the tag and store port address multiplexers (about
1,100), the six SECDED decoders (about 600) and the voters' disagreement trees (about 300).

### Tests

Every commit of the rebuild from 77f476c on passed `make cache-smoke` (tb/unit/cache/
tb_cache_smoke.sv, Verilator): both eyes and all three layers, warm-up rows, rows moving down
through more than R tile rows of every column (band conflicts), 20% of clocks with `win_ready`
low, a second buffer with its sweep, one stored bit flipped in 80 scene slots (10 to 14 parity
errors reported and replayed), and from 6198d36 a `clk_mem` reset alone in mid-traffic after
which the fragments in flight leave masked and the next rows read correct texels. Every window
is checked texel by texel against the source in bank order, with its order and masking. The last
run checked 6,400 windows, 22 of them masked. Each commit after fe25a5d was also elaborated by
`read_slang`, which had rejected two declarations that Verilator accepted (fe25a5d fixed them).
`make lint` on `hmd_top` passes with warnings only. The smoke run was seen failing on two faults:
the first version moved a read into the store in the clock a bad texel was found, so the replay
returned fragments out of order (fixed before 77f476c), and the first reset case drove the
inputs at the rising edge, where the testbench and the cache disagreed on the edge that took a
fragment (fixed in the testbench in 6198d36).

Not run here: `make cache-test` and `make cache-mutants` (the unit tests are being written again
from doc/formats.rst, and the old bench drives the old ports), the Murphi models, the top-level
simulation (95cc41b reports `make sim-case base` passing on the integrated top) and the smoke run
on the synthesized netlist. The smoke run does not reach tag,
stamp or queue-entry upsets, a double error in a request word, `miss_ready` held low, the wrap
limit, a reset of `clk_warp`, or the C1 and C2 cases in a controlled way (they occur in the rows,
but are not singled out).

### Open

- Neither bar is met: 16,553 LUT4 against 12,000, 102 EBRs against 90, and out of context
  `clk_warp` 82.5 / 83.5 MHz against 120 and `clk_mem` 133.9 / 139.3 MHz against 160 on seeds 1 / 2
  (0d83ef9). The limiting paths are mostly routing between the block RAM rows and the fabric.
  Next steps: pipeline the stamp test and the engine's next state, register the snoop compares
  of the lookup stages, and take the output stage's parity OR off the read handshake.
- Performance was not measured: a conflict check stalls the eye's lookup for six clocks, an
  allocation into a cleared slot for two, a warm-up drop for seven, one engine per layer serves
  both eyes, and only one parity refetch is open at a time (both eyes stop reading meanwhile).
  The cycle-level model must count these against the 325 spare clocks of a line.
- The block RAM primitive is instantiated directly (hmd_tdpram, hmd_dpram with OUTREG) because
  yosys infers no output register. The behaviour assumed of DP16KD (a write in NORMAL mode leaves
  the port's read latch and output register, byte enables in 18-bit mode, undefined data for a
  read meeting a write of the other port) is modelled in the behavioural branch only and was
  not compared with a vendor model; yosys's own DP16KD simulation model has no behaviour.
- The fill side offers requests and takes fill words for one clock after its reset asserts (the
  local reset register of b9bee02). Such a request carries the old epoch and its fill is dropped,
  but doc/protocol.rst states that the mem side offers no request in reset.

## Before the rebuild (set-associative scene cache)

We time `hmd_tile_cache` alone with `make cache-ooc` (yosys 0.69 `read_slang`, `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--85k --package CABGA381 --speed 8 --out-of-context --placer static
--detailed-timing-report`), `clk_warp` constrained at 120 MHz and `clk_mem` at 160 MHz, a third
above the 90 and 120 MHz of the design. Each row is one RTL version, placed with seeds 1 and 2
side by side.

| Version | clk_warp s1 / s2 (MHz) | clk_mem s1 / s2 (MHz) | LUT4/COMB | FF | RAMW | DP16KD | Limiting path |
|---|---|---|---|---|---|---|---|
| 1c8c162 (start) | 46.96 / 46.29 | 92.88 / 86.33 | 22,044 | 5,815 | 892 | 108 | s1: window split into the tag RAM address (21.3 ns). s2: completion count through the wrap check and grant into the tag write data (21.6 ns) |
| 1c91554 (split, wrap check ahead, request register, fill word register) | 54.53 / 50.24 | 85.05 / 97.81 | 19,459 | 6,193 | 788 | 112 | store read, texel parity, read stage handshake into the store read enable (18.3 / 19.9 ns). Fill buffer, now in block RAM, into the staging register |
| 16da6cd (speculative store read with replay) | 57.20 / 58.73 | 73.05 / 86.63 | 19,697 | 6,387 | 788 | 112 | queue RAM output through the head checks into the store read enable (17.5 / 17.0 ns). Fill buffer in block RAM into the staging register (13.7 / 11.5 ns) |
| 2f97c55 (fill buffer in LUT RAM, queue head read ahead) | 75.59 / 73.71 | 126.89 / 121.01 | 20,599 | 6,643 | 892 | 108 | s1: tag RAM output through the hit compare into the L2 miss number (13.2 ns). s2: store RAM output through the parity trees into `parity_error` (13.6 ns). `clk_mem`: epoch compare into the outstanding count (7.9 ns), and the write merge's collision test into the bank write registers' enables (8.3 ns) |
| 3b60e10 (parity registered per bank, tag match AND-OR, epoch compared at decode) | 69.62 / 76.29 | 115.58 / 127.52 | 20,575 | 6,679 | 892 | 108 | s1: tag RAM output through the hit into `l2_done` (14.4 ns). s2: the output's registered parity through the replay select into the store read address (13.1 ns, 2.9 ns of it logic). `clk_mem`: fill buffer write pointer through `head_take` into the read pointer (8.7 / 7.8 ns) |

Neither clock is met in any run. The last version reaches 69.6 MHz on `clk_warp` and 115.6
MHz on `clk_mem` on the worse seed, from 46.3 and 86.3 MHz at the start. Seed 1 of the last
version came out 6 MHz below seed 1 of 2f97c55 on the same tag hit path, so the spread between
seeds is as large as the last step's gain. e63db4a was not placed on its own; its change is part of the
last row. The run of 3b60e10 was made from a copy of the sources taken before the commit, with
the same yosys and nextpnr commands as `make cache-ooc`, and the copy was compared equal to the
commit.

## Causes and fixes

The window split (`tiles_of`) chained five 14-bit sums and six comparisons between the accept
register and the tag RAM address. It now takes the column and row counts from the window's low
bits, forms each row start with one sum in parallel, and tests the rows against the source with
a single subtraction (`lines - 1 - y`). The new function is proved equal to the one of 1c8c162
over all inputs by `make cache-split-equiv` (yosys SAT miter, four tile shapes, each proved in
under 15 s). The proof failed on a first draft that left out the test for an empty source
(`lines = 0`). The rewrite also saved about 2,600 LUTs.

The completion count reached the request FIFO's write enable through the gray decode, the wrap
subtractions, the grant and the FIFO's own full test. The decoded count is now held in a voted
register, and the wrap limit is judged a clock ahead for the issued count as it is and for one
request more, then chosen by whether the part took a request. A request waits one clock in a
register of its part before the FIFO, so the FIFO's ready flag stays off the grant, and the tag's
miss number is taken as `issued + 1` rather than through the grant.

The store read, its parity and the read stage's handshake formed a loop into the next read
enable. The texels now move to the output before their parity is known (16da6cd). A bad fragment is held at the output with
`win_valid` low, its tile is fetched again, and it reads again once the guard clears. That read
takes the port from the fragment behind it, which reads again in turn. The new case
`parity_replay.txt` reaches that second read, and the mutant `no_replay_read` shows that it fails
without it.

The per-bank parity is then registered with the texels and judged from those registers in the
next clock (e63db4a), so the store RAM output meets only the parity trees and the texel
multiplexers.

After that the queue RAM's output (4.3 ns clock to output in a DP16KD) fed the head checks and
the bank addresses directly. The head entry is now read ahead into a register and then moved into
the head (2f97c55).

On `clk_mem` the staging register was fed by the fill buffer read. The oldest word is now read
into a voted register first (1c91554). Yosys then moved the buffer into block RAM, whose output
took 4.1 ns alone, so the buffer is kept in distributed RAM (2224d68). The request's epoch is
compared with the current one as the word is decoded (3b60e10), which takes the epoch voter off
the port handshake.

The tag hit of L1 (tag RAM output, parity over 26 bits, the match and a priority chain over the
ways) now matches the ways side by side and selects the lowest with an AND-OR (3b60e10).

## Tests

Every commit passed `make cache-test` (ten cases from a5d352a on, nine before) and `make
cache-mutants` (eight mutants from a5d352a on, seven before). For a5d352a only its new mutant was
run, on the RTL of 16da6cd. In e63db4a two declarations were moved after its mutant run, because
`read_slang` rejects a signal used before its declaration where Verilator accepted it, and that
version passed `make cache-test` again. `make lint` on `hmd_top` passed with
warnings only. The protocol changes are in doc/protocol.rst: the request register, the wrap check
a clock ahead with the completion count a clock older, and the parity check and replay at the
output instead of the read stage.

## Open

- Every DP16KD read through `hmd_dpram` takes 4.1 to 4.3 ns from clock to output, half the 120
  MHz period, before any logic. The tag hit and the store's texel multiplexers start there.
  Closing `clk_warp` needs the block RAM output register (a parameter of the shared cell) and a
  clock more in L1 and in the read stage. A clock more in L1 moves the window in which a tag read
  meets a replacement, so the L1 stall must then cover both clocks, and `hit_during_allocation`
  must be widened and seen failing again.
- The replay select (`out_reread`, from the OR of the registered parity) steers the 16 store
  read addresses through `reads_of` (13.1 ns in 3b60e10, mostly routing). Computing the
  addresses of the three sources apart, or registering the select a clock after the load, would
  take it off.
- On `clk_mem` the fill buffer's pointers reach the read pointer through `head_take` (8.7 ns),
  and the write merge's collision test drives the enables of 16 bank write registers (8.3 ns in
  2f97c55, mostly routing).
- The Murphi models were not run again. The request register, the read-ahead of the queue head,
  the clock-old completion count and the replay at the output are not in them (the pipeline
  model leaves out parity errors in any case).
- The added latency (one `clk_warp` clock on the completion count, one on a request, one on the
  queue head, one `clk_mem` clock on a fill word) was not checked against the line rate.
- The new pipeline flags (`fetch_valid`, `out_check`, `out_new`, `out_fill`) are single flops,
  as `head_valid` and `rd_valid` are. The hold and read-ahead flags of the requests and fill
  words are voted.
- Only seeds 1 and 2 were placed, and only out of context.
