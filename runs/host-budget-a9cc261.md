# Host register bus and alert layer against its budget, 1c8563e to a9cc261

The row holds `hmd_host` (SPI slave, bus master, global registers), `hmd_warp_regs` and
`hmd_alert_store`. Its plan figure is 2,000 LUT4 and 8 EBRs. At 3b33bc4 (the logic of 1c8563e)
`make synth` gave it 2,577 LUT4, 62 CCU2C and 2,423 flip-flops. Each module was first measured
alone in the build folder: yosys `read_slang --keep-hierarchy`, `setattr -mod -set keep_hierarchy
1 *`, `synth_ecp5 -nowidelut`, `stat`, then the counts after flattening. The alert store was
run with `CLIENTS=2`, as the top builds it.

## What the counts showed

- `hmd_warp_regs` took 1,343 LUT4 and 1,139 flip-flops, and about 400 of the LUT4 were the
  read-back multiplexer of 25 registers (the module without it: 930 LUT4).
- The second copy of every duplicated setting and of every staged pose element was gone from
  the netlist. Both copies loaded the same value under the same enable and reset, so synthesis
  merged them, and the parity select in front of the outputs folded to the first copy. The
  flip-flop list of the module has 222 bits of `first` and 171 of `staged` and none of
  `second` or `staged_twin`. An upset of a setting therefore failed both "copies" at once,
  reached the output, and the repair then wrote the upset value back with a good parity bit. With the settings' copies split into kept processes the module takes
  1,717 LUT4 and 1,361 flip-flops, so the protected design would have been about 3,000 LUT4
  for the row.
- The committed pose is nine 18-bit `hmd_tmr_reg` with an enable, 55 LUT4 each (voter, load
  multiplexer and three parity trees), 495 in all.
- In `hmd_host`, the 24-bit triplicated heartbeat took 74 LUT4 and 12 CCU2C, and the read
  stages of the global registers 96 flip-flops.
- In the alert store, the read pipeline's correction took 103 LUT4, the syndrome 78 and the
  staging encoders 71. Two 72-bit code registers sat between the high half and the store,
  and the grant to the eyes was combinational from their requests.

## Fixes

- Warp registers: the first copy of a setting carries the parity bit and is the one loaded;
  the second copy follows it in every clock in which that parity holds. The output takes the
  first copy unless its parity fails. Every setting and staged element is also written into a
  32-entry shadow in two distributed RAMs (the second inverted, so that synthesis keeps both),
  which answers host reads and repairs a failing first copy three clocks after the upset. A
  walk checks one shadow entry a clock and rewrites a word whose copy fails. The staged pose is
  held once, with the shadow as its second copy, and a commit waits for a repair. The read
  multiplexer is gone.
- Host: the heartbeat's low 20 bits are a plain counter and only the top nibble is
  triplicated. The global registers hold the word taken in the read clock instead of shifting
  it. One adder steps the bus address. A refused bus word now ends its transfer, so a pose frame
  with a refused element no longer commits a stale element.
- Alert store: one code register serves host and scrub writes (a host word arriving after a
  scrub read gives the write-back up to the next pass, counted at the write-back), the syndrome
  is decoded in two halves, the host read tags and the scrub interval timer are single
  registers. The grant leaves the tag register a clock after the take, and a lane is not taken
  in the clock of its own grant. Answers stay four clocks after the take.
- `rst_host` and the warp's `rst_regs` go through two local triplicated registers in each of
  `hmd_host` and `hmd_warp_regs`, so the synchronizer's voter drives the twelve flops of four
  local registers, and each local register drives its own half of a unit.

## Counts

Module runs (the hierarchical run above, `stat` after flattening):

| Module | Commit | LUT4 | CCU2C | FF | DPR16X4 | EBR |
|---|---|---|---|---|---|---|
| `hmd_host` | 1c8563e | 630 | 31 | 561 | 0 | 0 |
| `hmd_host` | a9cc261 | 555 | 22 | 432 | 0 | 0 |
| `hmd_warp_regs`, copies merged | 1c8563e | 1,343 | 16 | 1,139 | 0 | 0 |
| `hmd_warp_regs`, settings' copies kept | 1c8563e | 1,717 | 16 | 1,361 | 0 | 0 |
| `hmd_warp_regs` | a9cc261 | 1,387 | 26 | 1,323 | 28 | 0 |
| `hmd_alert_store` | 1c8563e | 660 | 15 | 723 | 0 | 8 |
| `hmd_alert_store` | a9cc261 | 575 | 15 | 496 | 0 | 8 |

The commit messages quote a run of each module flattened before synthesis, which gives up to
20 LUT4 less (617 and 558 for the alert store, 1,371 for the warp registers).

`make synth` of the whole design, row "Host register bus and alert layer":

| Commit | LUT4 | CCU2C | FF | DPR16X4 | EBR | `hmd_host` | `hmd_warp_regs` | `hmd_alert_store` |
|---|---|---|---|---|---|---|---|---|
| 3b33bc4 | 2,577 | 62 | 2,423 | 0 | 8 | 600 | 1,355 | 622 |
| a09f692 | 2,408 | 63 | 2,251 | 28 | 8 | 481 | 1,371 | 556 |
| a9cc261 | 2,414 | 63 | 2,251 | 28 | 8 | 481 | 1,377 | 556 |

```
Host register bus and alert layer            3      2,414   63     2,251   28       8    0       2,000      8         0
hmd_top.host                                   hmd_host           481     22     432     0        0    0
hmd_top.warp.u_alerts                          hmd_alert_store    556     15     496     0        8    0
hmd_top.warp.u_regs                            hmd_warp_regs      1,377   26     1,323   28       0    0
tmr: 227 triplicated registers, 3041 bits, 9123 flip-flops, 0 bits constant in every copy
```

The row is 414 LUT4 (21%) over its 2,000, and the 28 DPR16X4 take about 112 more LUT sites.
It now carries the second copies that the 3b33bc4 figure lacked. The other rows of the same
runs moved by at most 16 LUT4 against 3b33bc4 without a change of their RTL.

## Timing out of context

`make ooc FREQ=120` (a third above the 90 MHz of `clk_warp`), `--placer static`, one seed:

| Module | Commit | Achieved | Worst path |
|---|---|---|---|
| `hmd_host` | a09f692 | 154.7 MHz | bus word register into the `CONTROL` copies |
| `hmd_alert_store` (CLIENTS=4) | a09f692 | 144.2 MHz | voted grant tag, lane pick and address AND-OR into the EBR address (6.93 ns) |
| `hmd_warp_regs` | a09f692 | 102.1 MHz, fails 120 | shadow read word, parity, trim and parity again into the shadow write data (9.80 ns) |
| `hmd_warp_regs` | a9cc261 | 114.2 MHz, fails 120 | shadow read word, parity, walk rewrite, entry decode into a staged element's enable (8.76 ns) |

Taking the walk's rewrite out of the flop copies' decode reached the same path in fewer
levels but cost 20 LUT4, and was not kept. The warp registers are not among the units timed
alone for this round.

## Tests

At a9cc261: `make io-host-test` (alert store 733, fault monitor 30, register map 182, host 29,
all passed), `make warp-test` (34 passed, 0 failed) and `make lint` (pass). `make sim` at
a09f692: base, reset_warp, reset_pix, stale_tiles and separation pass, and loss, reset,
reset_streams and reset_mem fail exactly their listed checks (tests/cases/tb/known_misses.txt).
The register map bench gained the upsets of the follower, the shadow and the clock of a commit,
and a pose frame with a refused element. The alert store bench now checks the grant a clock
after the take and the answer three clocks after the grant.

## Not done or not checked

- The row misses 2,000 LUT4. Two changes outside these files would close it. The committed pose
  as a first copy with parity and a following second copy, rewritten by every commit, takes
  `hmd_warp_regs` to 1,111 LUT4 and 1,179 flip-flops (module run of a variant of a09f692), but
  tb/unit/warp/tb_warp.cpp plants its upset in `g_pose[0].u_pose.copy_a` and counts exactly
  three disagreement clocks, so `g_pose[k].u_pose` stays an `hmd_tmr_reg`. The frame latch of
  `hmd_warp_frame` reading the shadow one entry a clock, instead of 208 parallel bits, would
  remove the settings' flop copies and their output multiplexer (about 300 LUT4 and 430
  flip-flops), which needs a port change of both units.
- `make fault` was not run. tb/fault/classes.txt has no group for the shadow RAMs and the shadow
  read words, which are injected as unlisted state, and its `duplicated.setting` group now finds
  a first copy and its follower.
- The registered grant assumes an eye that holds its request until it sees the grant, as on
  1c8563e. An eye that offers a request for one clock and takes `rd_req && rd_grant` in that
  clock as granted would lose every grant.
- `make sim` was not run again at a9cc261, whose change is inside `hmd_warp_regs` and was run by
  `io-regmap-test` and `warp-test`.
