# Tile cache timing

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
