# Fault campaign with every synchronizer reporting

The lists of `make fault` and `make fault-full` ran on e1f3604, where every `hmd_sync2_tmr`,
`hmd_reset_sync` and `hmd_async_fifo` reports its disagreements into its unit's mismatch output
(a504cfa), a reciprocal table double error makes its node invalid (ab4692a) and the SDRAM
controller's hand-built reset and warm-start copies report too (e1f3604). The same lists ran
first on ab4692a. Both ran as one make command with `-k` in the branch's own build folder, at two
jobs, on a machine shared with other work.

```
make -k fault fault-full fault-checks FAULT_JOBS=2
```

On 2aa18d8 the design's survey stopped before any list ran: the host settings' shadow RAMs
(`shadow_a`, `shadow_b`) and the ring map's held second read (`second_read`) were stores in no
group. They are classed at f92ca78 (duplicated and unlisted), and the reset synchronizers'
disagreement counters join the reporting registers. The survey and the merges since cf50eb3 change
the target sets, so some draws land on other variables than in runs/fault-full-cf50eb3.md.

| List | Upsets, copies | ab4692a | e1f3604 | Failures at e1f3604 |
|---|---|---|---|---|
| ci | 57, 57 | 257.2 s, PASS | 349.8 s, PASS | 1, 38 (listed) |
| full | 190, 154 | 574.1 s | 664.9 s | 14, 116 (listed), 53 (listed here) |
| full_reset | 9, 9 | 435.6 s | 513.0 s | none |
| full_mem | 10, 10 | 352.8 s | 352.1 s | 6 (listed here) |
| full_warp | 10, 10 | 372.1 s, PASS | 315.1 s, PASS | none |
| groups | 17, 17 | 226.7 s, PASS | 160.0 s, PASS | none |
| held (new) | 14, 14 | - | 175.0 s, PASS | none |

## Misses that left the list

| Copy | Before (cf50eb3) | Now |
|---|---|---|
| full 7, 118 | `hmd_async_fifo` TMR registers not counted | pass; the draws now land on `cache.g_eye[1].u_lookup_valid` and a tile FIFO chain. Asynchronous FIFO registers are counted in full_mem copy 0 and held copies 12 and 13 |
| full_mem 0 | a miss FIFO read pointer copy not counted | pass, now `g_req[0].u_fifo.u_filled.copy_c`, counted once |
| full 22 | held `mem_system.u_rst_port_a.chain_c` reported nowhere | pass; the draw now lands on another held register, and the held list holds three reset chains (below) |
| full 12 | reciprocal table double error, both panels underran to the end of the copy | pass (below) |
| full_reset 6 | the monitor's sensor-domain copies cleared by that domain's reset 36 ns after the board reset | pass; the draw now lands on `u_scene_writer.u_sync_vlines.meta_a`. The cause of the old miss is unchanged and is not drawn |

## Copy 12: reciprocal table double error

The copy puts bits 15 and 27 of word 209 of eye 0's table in error. Word 209 holds
T[209] = round(2^24 / 465) = 36080, and bit 27 is a check bit, so the decoder flags a double error
and passes the data with bit 15 flipped: 3312, about an eleventh of the true reciprocal. Every node
whose `s[2]` indexes word 209 was then projected at about an eleventh of its distance from the
projection centre, while its neighbours were not, so the spans on either side of it crossed much of
the source. The table is never rewritten, so this repeats on every line that reads the word. We
take this as the stall of both eyes (their caches are shared); the cache was not probed. The copy
alone on the design build (`build/fault/one`, a list holding copy 12 only):

| Build | Lines changed | Pixels changed | Underruns in the last 3 lines |
|---|---|---|---|
| a504cfa, the node projected with the word | 45 | 28,448 | 4 |
| ab4692a, the node made invalid | 4 | 596 | 0 |

The fault pin is set in both. With the node invalid, the pixels beside it sample 0 from the layers
that use its coordinate pair (doc/formats.rst, reciprocal).

## New failures

- full copy 50 on ab4692a: a single upset of `mem_system.u_port_a.u_ctrl.warm_a`, the SDRAM
  warm-start flag, was not counted. The controller's warm-start and reset copies are three
  hand-built flops that reported nothing. They report with the controller's registers at e1f3604,
  where the copy passes (detected, counted once).
- full copy 53: its third upset drew `mem_system.u_symbol_writer.u_holding`, the return holding
  store, which is read only while a layer returns after a loss. The early case has no loss, so the
  upset found no read within 500 us and was not applied. Listed; the list's case cannot reach that
  store, and the draw is a property of the list, not of the design.
- full_mem copy 6: a parity upset drew the symbology layer's tag store
  `cache.g_layer[2].u_layer.g_tags[2]`, which was not read within 2500 us of the `clk_mem` reset.
  The world layers stay masked after that reset until a new frame is published, and masked layers
  bypass the caches. Listed, as copy 53.

On ab4692a the full list also failed copies 7, 118, 22 and 12, which pass and are no longer
listed, and full_reset copy 6 and full_mem copy 0 passed there already. After the two new misses
were listed the verdicts were run again on the same logs (`tb/fault/verdict.py`), and every list
passes.

## Held list

The held list puts 12 held chains 0.5 us long in the synchronizers of every kind of unit
and 2 single upsets in asynchronous FIFO pointers. Every held chain was reported within the 0.5 us
of the specification and every FIFO upset counted once:

| Copy | Held or upset | Domain | Result |
|---|---|---|---|
| 0 | `cache.u_mem_to_warp.chain_a` (reset) | `clk_warp` | reported |
| 1 | `mem_system.u_scene_writer.u_rst_mem.chain_c` (reset) | `clk_mem` | reported |
| 2 | `mem_system.u_rst_buffers.chain_c` (reset) | `clk_mem` | reported |
| 3, 4 | `scanout.gen_count[1]`, `gen_count[0].u_count_sync` | `clk_warp` | reported |
| 5 | `host.spi.pin_sync.stable_c` | `clk_warp` | reported |
| 6 | `status_sync.stable_a` | `clk_warp` | reported |
| 7 | `warp.u_frame.u_ack_sync.meta_b` | `clk_warp` | reported |
| 8, 9 | `mem_system.u_scene_writer.u_sync_vlines` | `clk_scene` | reported |
| 10, 11 | miss FIFO `u_sync_wptr`, `u_sync_rptr` | `clk_mem`, `clk_warp` | reported |
| 12 | miss FIFO `u_wptr_gray.copy_a` | `clk_warp` | counted once |
| 13 | scene line messages `u_rptr.copy_b` | `clk_mem` | counted once |

No reset chain of a 65 MHz domain was drawn. There a held first flop is reported latest: about two
clocks to the last flop, four to the report, one into the monitor and sixteen for the run, about
350 ns before the count crosses into `clk_warp`, against the 0.5 us allowed. That estimate was not
run.

## fault-checks

`make fault-checks` on e1f3604 passes (6 copies, 189.1 s): the two host TMR upsets are not counted
with the host left out of the monitor, the two 2-us holds in the capture state are reported 1.055
and 1.065 us after the hold began with a run limit of 64, and the two miss request doubles, never
completed, leave the eyes waiting (50 and 27 lines changed).

## Not run or not reached

- `make fault-bypass`, `make fault-no-parity` and `make fault-standin` were not run on these trees.
- The whole design was not synthesized with the new outputs. Each wired `hmd_sync2_tmr` adds about
  10 LUT4 and 3 flip-flops (runs/fault-full-cf50eb3.md), and each `hmd_reset_sync` a 3-bit counter.
  Only the memory side was timed out of context (`make mem-ooc`, seed 1, 4 minutes each):

  | Tree | TRELLIS_COMB | TRELLIS_FF | `clk_mem` (target 160 MHz) | `clk_scene`, `clk_sensor`, `clk_symbol` (87 MHz) |
  |---|---|---|---|---|
  | 2aa18d8 | 10,985 | - | 66.26 MHz | 108.96, 106.79, 116.69 MHz |
  | e1f3604 | 11,171 | 6,362 | 68.59 MHz | 110.35, 105.11, 110.44 MHz |

  Both miss `clk_mem` by far. The critical path at e1f3604 runs from a frame buffer state copy
  through `ring_ok` and `ring_valid` into the ring map's `target` selection and the port's miss
  buffer select, 27 logic stages (seed 1), which the reporting does not touch.
- `make ring-test` fails `ring-test-writer` cases 1 to 4 at 32 virtual lines and case 2 at 16 on
  e1f3604, and identically (13, 12, 12, 12 and 12 errors) on the RTL of 2aa18d8.
- The cache was not probed in copy 12; the cause above follows from the table value and the
  copies' results.
