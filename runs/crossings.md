# Clock-domain crossings of the synthesized top

Measured at commit 5970ceb in a clean worktree, so that work in progress in the checkout
did not enter the run. `make synth` writes the netlist and then stops on check_tmr.py (17
registers lost copies, all in the sensor and symbology writers, whose clocks the top does
not yet drive), so `make crossings` stops there too and the check was run by hand on the
netlist it left:

    make synth BUILD=$B
    python3 scripts/check_crossings.py $B/synth/hmd_top.json

The check traces every flip-flop and block RAM port to its clock (system PLL CLKOP and
CLKOS, the two CLKDIVF dividers, the `sen_clk` and `sym_clk` pins) and names it after
flow/clocks.csv. An endpoint is one sampled pin with a register of another domain behind
it. Memories count the dual-clock RAM cells read in the other domain. Held-data and
single-chain allowances are the rows of flow/crossings.csv. The same result was seen at
9a5dbb6, apart from the logic depths of the fault latch chain, and the check of f7004e8
gives it again on the netlist of 5970ceb.

## Result

| source | destination | one chain | three chains | FIFO gray | reset | held data | memories | failed |
|---|---|---|---|---|---|---|---|---|
| `clk_mem` | `clk_scene` | 0 | 0 | 6 | 0 | 0 | 0 | 0 |
| `clk_mem` | `clk_warp` | 7 | 210 | 135 | 9 | 30 | 232 | 16 |
| `clk_pix` | `clk_warp` | 12 | 96 | 0 | 9 | 0 | 0 | 21 |
| `clk_scene` | `clk_mem` | 1 | 6 | 6 | 9 | 0 | 13 | 3 |
| `clk_scene` | `clk_warp` | 1 | 0 | 0 | 0 | 0 | 0 | 1 |
| `clk_sensor` | `clk_mem` | 2 | 0 | 0 | 0 | 0 | 0 | 1 |
| `clk_symbol` | `clk_mem` | 2 | 0 | 0 | 0 | 0 | 0 | 1 |
| `clk_warp` | `clk_mem` | 0 | 3 | 135 | 9 | 0 | 60 | 0 |
| `clk_warp` | `clk_pix` | 19 | 0 | 0 | 9 | 80 | 12 | 28 |
| `clk_warp` | `clk_scene` | 0 | 30 | 0 | 0 | 0 | 0 | 0 |

Flip-flops per clock: `clk_warp` 39,354, `clk_mem` 12,214, `clk_scene` 922, `clk_pix` 605,
`clk_sensor` 42, `clk_symbol` 30. Every clock was traced, and no crossing was found
without any synchronizer. The check fails with 71 failing endpoints at 15 synchronizers:

    crossings: 71 failures
          1  13 levels of logic before the first flop, TMR value into one chain
          1  16 levels of logic before the first flop, TMR value into one chain
         27  2 levels of logic before the first flop
          3  3 levels of logic before the first flop
          1  8 levels of logic before the first flop, TMR value into one chain
         16  TMR value into one chain
         22  one chain where doc/clocks.rst names no single-chain level

## Failures

| crossing | synchronizer (file) | cause | source cells | fix |
|---|---|---|---|---|
| `clk_mem` to `clk_warp` | `status_sync` (rtl/top/hmd_top.sv) | TMR value into one chain, 4 bits | `g_buffers[*].u_buffers.u_state.copy_[abc]`, `u_scene_writer.u_sync_status.stable_[abc]` | `hmd_sync2_tmr` (level x3) |
| `clk_mem` to `clk_warp` | `warp.u_frame.u_ack_sync` (rtl/warp/hmd_warp_frame.sv) | TMR value into one chain | `mem_system.u_handshake.copy_[abc]` | `hmd_sync2_tmr` (toggle x3) |
| `clk_mem`, `clk_pix`, `clk_scene` to `clk_warp` | `mismatch_sync` (rtl/top/hmd_top.sv) | 8 to 16 levels of logic, TMR copies into one chain | every copy of the source domains | `hmd_fault_monitor`, which the top does not instantiate yet |
| `clk_mem` to `clk_warp` | `cache.u_mem_to_warp` (rtl/cache/hmd_tile_cache.sv) | 2 levels before the reset chains | `u_warp_to_mem` and `cache_mem_reset` chains | one synchronizer per partner reset, ORed after the votes |
| `clk_pix` to `clk_warp` | `scanout.frame_sync` (rtl/io/hmd_scanout.sv) | one chain, `scan_frame` is toggle x3 | `scanout.frame_toggle` | triplicated toggle, `hmd_sync2_tmr` |
| `clk_pix` to `clk_warp` | `scanout.line_sync` (`hmd_word_sync`, rtl/io/hmd_scanout.sv) | one chain, scan line is gray x3 | `scanout.line_gray` | triplicated gray register, `hmd_sync2_tmr` |
| `clk_pix` to `clk_warp` | `warp_scan_reset` (rtl/top/hmd_top.sv) | 2 levels before the reset chains | `pix_reset` chains | as for `cache.u_mem_to_warp` |
| `clk_scene` to `clk_mem` | `u_scene_writer.u_sync_status` bit 0 (rtl/mem/hmd_layer_writer.sv) | 3 levels before three chains | `scene_reset` chains, `scene_rx.align.pix_valid` | send the registered alignment flag alone; the PLL lock already reaches `clk_mem` through the scene reset |
| `clk_sensor`, `clk_symbol` to `clk_mem` | `port_sync` bit 0 (rtl/io/hmd_port_monitor.sv) | one chain, port good is level x3 | `frame_ok` | `hmd_sync2_tmr` for `frame_ok`, the clock toggle stays on one chain |
| `clk_warp` to `clk_pix` | `pix_scan_reset` (rtl/top/hmd_top.sv) | 2 levels before the reset chains | `warp_reset` chains | as for `cache.u_mem_to_warp` |
| `clk_warp` to `clk_pix` | `buffer.toggle_sync`, both eyes (rtl/io/hmd_line_buffer.sv) | one chain, line done is toggle x3 | `done_toggle` | triplicated toggles, `hmd_sync2_tmr` |
| `clk_warp` to `clk_pix` | `scanout.run_sync` (rtl/io/hmd_scanout.sv) | TMR value into one chain | `host.regs.control_reg.copy_[abc]` | `hmd_sync2_tmr` (level x3) |
| `clk_warp` to `clk_pix` | `scanout.vlines_sync` (`hmd_word_sync`) | TMR value into one chain, 10 bits | `host.regs.vlines_reg.copy_[abc]` | `hmd_sync2_tmr`, as the layer writers take `TEST_VLINES` |

Three reset synchronizers take the partner's voted reset combined with the board reset,
the lock or a second voted reset, which maps to two LUTs ahead of the asynchronous set. The
inputs change one at a time and in one direction, so a glitch is unlikely, but the rule
of one level holds for resets too. The fault latch chain samples an OR of every
disagreement of three domains, which can glitch, and the doc already lists it as open.

Every single chain above is in the open list of doc/clocks.rst. The logic ahead of the
scene alignment chains and of the three reset synchronizers is not listed there.

## Allowances

flow/crossings.csv accepts five single chains (the port clocks divided by 16, two of them
for the sensor and symbology writers, which are not in the netlist yet and match nothing)
and three groups of held data: the latched buffer and live bits of the frame state and the
sweep requests in `clk_warp`, and the completed line numbers of the line buffers in
`clk_pix`. Each held register is reached by a synchronizer output of its own domain (the
`latch_ack` chain and the line-done toggles).

## Findings in doc/clocks.rst

* The tile FIFO of each cache layer (`hmd_cache_tile_fifo`, 232 distributed RAM cells,
  `clk_mem` to `clk_warp`, gray pointers on three chains) has no row. The row of the cache
  data stores (128 EBRs, `clk_mem` to `clk_warp`) matches no dual-clock memory, because the
  stores are now written in `clk_warp`.
* The open list still names the underrun counts and `hmd_event_count`, which now cross
  on three chains.

## Not checked

* Input pins are not a clock domain here, so the SPI pins, the port data pins and the
  SDRAM data are not checked against their synchronizers. PLL lock outputs are taken as
  asynchronous and not checked either.
* The sensor and symbology writers are missing from this netlist, so their crossings
  (line message FIFOs, staging, status, `TEST_VLINES`) were not checked.
* A held-data register passes when any synchronizer output of its domain reaches its data
  or enable. That it is the flag the doc names, and that the word holds until the flag
  passes, is not checked.
* Logic depth counts cells (LUT4, CCU2C, PFUMX, multiplier) on the longest path. Routed
  delays are left to check_timing.py, and that a gray source changes one bit a clock is
  not checked.
