# Full fault campaign with the stamps found again

The lists of `make fault-full` ran on the build that makes every clocked variable public (tree
cf50eb3: design of 1c8563e with the disagreement output of `hmd_sync2_tmr` and the monitor's own
crossings wired to it, survey by data flow, 3,732 clocked variables of which none is in no group).
It ran as one make command with `-k` in the branch's own build folder, at two jobs, while six
other engineers used the machine.

```
make -k fault-full BUILD=/var/cache/oloron-hmd/b-r4-fault FAULT_JOBS=2
```

The lists are those of c00cc45 and 7f5a671. The survey now gives targets to the stamps and to
261 variables that had none, so the weighted draws of `tmr.*`, `secded.*`, `parity.*`,
`unprotected.*` and `unlisted.*` land on other variables than at 00525a6, and copy numbers
name other upsets than in runs/fault-full-00525a6.md.

| List | Case | Upsets, copies | Campaign | 00525a6 | Failures (coverage of partial lists apart) |
|---|---|---|---|---|---|
| full | early | 190, 154 | 637.5 s (566.8 s rerun) | 701.2 s | 8, all listed (6 on the rerun) |
| full_reset | reset, first clock after the 9 ms board reset | 9, 9 | 459.1 s | 475.5 s | 1, listed |
| full_mem | reset_mem, first clock after a clk_mem reset | 10, 10 | 346.1 s | 350.8 s | 1, listed |
| full_warp | reset_warp, first clock after a clk_warp reset | 10, 10 | 268.3 s | 275.6 s | 0 |
| groups | early | 17, 17 | 186.2 s | 164.4 s | 0 |

Every list passed against tests/cases/fault/known_misses.txt as updated with this record; the
make command itself failed on the `full`, `full_reset` and `full_mem` verdicts before the new
misses were listed (rc 2), and the verdicts were then run again on the same logs.

## full

```
190 injections in 154 copies, 637.5 s; 8 failures
PASS fault full: every failure is a listed known miss
```

| Class | Injections | Masked | Detected | Read | Lines | Pixels | Failed |
|---|---|---|---|---|---|---|---|
| duplicated | 2 | 2 | 2 | - | 0 | 0 | 0 |
| parity | 50 | 50 | 28 | 37/37 | 0 | 0 | 0 |
| release | 10 | 1 | 10 | 9/9 | 9 | 18 | 0 |
| secded | 42 | 36 | 16 | 42/42 | 59 | 28,909 | 4 |
| tmr | 56 | 56 | 44 | - | 0 | 0 | 3 |
| unlisted | 12 | 12 | 0 | - | 0 | 0 | 0 |
| unprotected | 18 | 5 | 0 | 12/12 | 32 | 20,658 | 1 |

| Class | Unit | Injections | Masked | Failed |
|---|---|---|---|---|
| parity | cache.g_layer[0], [1], [2] | 16, 18, 10 | all | 0 |
| parity | host, sensor and symbology writers | 2, 3, 1 | all | 0 |
| duplicated | warp.u_regs | 2 | 2 | 0 |
| release | cache.g_eye[0], [1] | 4, 6 | 0, 1 | 0 |
| secded | warp.u_mesh, warp.u_alerts | 12, 7 | 12, 5 | 2, 0 |
| secded | warp.g_eye[0], [1] (reciprocal tables) | 1, 4 | 0, 3 | 1, 0 |
| secded | cache.g_layer[0], [1], [2] (miss requests) | 1, 2, 2 | 1, 2, 0 | 0 |
| secded | scene, sensor, symbology writers | 4, 4, 5 | all | 0, 0, 1 |
| tmr | cache (eyes, layers, guard, reset) | 9 | 9 | 1 (cache.g_layer[1]) |
| tmr | memory side (ports, writers, port reset) | 21 | 21 | 2 (sensor writer, port A reset) |
| tmr | warp, host, scanout, scene receiver, fault monitor, sensor reset | 26 | 26 | 0 |
| unprotected | scanout, warp eyes, left panel, cache eye 0 | 7, 8, 2, 1 | 0, 4, 0, 1 | 1 (left panel) |
| unlisted | cache body, eyes and layers | 12 | 12 | 0 |

Every required place was reached. No single upset of TMR, duplicated, SECDED or parity state
changed a pixel. The 12 upsets of state left out of the classes (miss engine, timing stages,
queue control) and the ring window upset among the unprotected ones kept to their line. The
eight failures:

| Copy | Check | Cause |
|---|---|---|
| 7, 118 | not counted | TMR registers of `hmd_async_fifo` (a line message FIFO's `u_filled`, a miss FIFO's `u_rptr_step_gray`): the FIFO leaves the mismatch outputs of its six TMR registers open |
| 22 | not reported | a held chain of `hmd_reset_sync` (`mem_system.u_rst_port_a.chain_c`), which has no disagreement output |
| 12 | unit waits | double error in word 209 of eye 0's reciprocal table: fault pin set, then every line of both panels underran from 6763.7 us to the end of the copy at 7241.8 us (43 lines) |
| 52, 53 | counters moved | two mesh single errors in one copy, counted by the scrubber at 6923.1 and 7127.6 us (copy 53: 6802.1 and 6920.1 us), both in the second upset's window; each is counted once, as specified (judge changed, see below) |
| 14 | not reported | symbology staging double on a read of a zero row (listed since 5546c58) |
| 116 | lines spoilt | the serializer's clock lane word, which synthesis does not keep (listed since 00525a6) |

Copies 20, 21 and 56, listed at 00525a6, now land elsewhere and pass, so they left the list. The
held synchronizer chains that they found then (scan line count, miss FIFO write pointer) are not
drawn by this list; a chain held in any instance but the monitor's own is still reported nowhere,
since only the monitor wires the new output (doc/protection.rst, departures).

Copies 52 and 53 showed a fault of the judge, which took counts per upset window while the
scrubber counts a mesh error up to a pass (1.2 ms) later. The judge now lets a window show two
corrected events when the copy as a whole counted no more than one for each of its protected
single upsets (in the commit that adds this paragraph). The `full` list ran again on that judge:

```
make fault-case-full BUILD=/var/cache/oloron-hmd/b-r4-fault FAULT_JOBS=2
190 injections in 154 copies, 566.8 s; 6 failures
```

Copies 52 and 53 pass there, secded shows 2 failures instead of 4, and the other six failures are
the same. They left the list of known misses.

Copy 12 is the one finding about the picture: a double error in a reciprocal table stays until
the next load, and the copy shows that the picture stops while it is there. Which unit stalls
was not traced.

## Lists after a reset

| List | Class | Injections | Masked | Detected | Failed |
|---|---|---|---|---|---|
| full_reset | parity, secded, tmr | 3, 3, 3 | all | 0, 3, 2 | tmr 1 |
| full_mem | parity, secded, tmr, unlisted | 2, 4, 2, 2 | all | 0, 2, 1, 0 | tmr 1 |
| full_warp | parity, secded, tmr, unlisted, unprotected | 2, 2, 2, 2, 2 | 2, 2, 2, 2, 1 | 1, 1, 2, 0, 0 | 0 |
| groups | duplicated, parity, secded, unprotected | 2, 4, 3, 8 | all | 1, 0, 0, 0 | 0 |

- full_reset copy 6: an upset of the fault monitor's sensor-domain copies at 9005.036 us, 36 ns
  after the board reset was released, was not counted. That domain's monitor reset releases on
  the third `sen_clk` edge (31 to 46 ns), so the reset cleared the copies. Read from the release
  times in the log, not from a probe.
- full_mem copy 0: a miss FIFO read pointer copy (`hmd_async_fifo`), not counted, as full copies
  7 and 118.

## Other targets on the same tree

| Target | Result |
|---|---|
| `make fault` | 57 copies, 246.1 s, PASS with copies 1 and 38 listed; the stamp copies 45 to 47 applied (scene `g_stamps[2].mem[167]`, sensor `g_stamps[2].out[0]`, symbology `g_stamps[3].mem[110]`) and passed; before: 253.7 s on 1c8563e with 45 to 47 and the stamp coverage failing |
| `fault-survey-check` | PASS, the survey stops with the stamp rules taken out (3 places without a target, 12 stores in no group) |
| `make fault-checks` | PASS: copies 0 and 1 not counted (host TMR upsets, host left out of the monitor), 2 and 3 reported 0.598 and 0.599 us after the hold began (run limit 64), 4 unit waits (+6 underruns in the last 3 lines, miss request double never completed); 179.1 s |
| `make fault-bypass` | PASS, 38 lines and 39,932 pixels changed by three upsets of `h_reg.copy_a`; 143.7 s |
| `make fault-no-parity` | PASS, 6 of 12 bank upsets changed pixels; 151.0 s |
| `make common-test` | PASS, `tb_sync2_tmr` 295 checks and `tb_monitor_sync` 13 checks (held chains reach the fault after 255.7 ns), each failing on its bad copy |
| `make lint` | PASS, 16 PINMISSING warnings, all the open `mismatch` of `hmd_sync2_tmr` |

The `not counted` check first failed the stand-in top, which has no `FAULT_COUNT`; it now applies
only where the top has one. After that change `make fault-standin` passed and `make fault` passed
again with the same two listed misses (57 copies, 308.4 s on a busier machine).

## Not reached

- No held chain of an `hmd_sync2_tmr` outside the fault monitor was reported: the other 45
  instances leave `mismatch` open until their owners wire it.
- The residual groups (I/O cells, clock models, staging decoder and tile queues, SDRAM data and
  command registers, the fill's first register, the SDRAM controller's check state) are listed
  and never injected.
- The whole design was not synthesized, placed or timed with the new output. The fault monitor
  alone (yosys `read_slang`, `synth_ecp5 -nowidelut`, five source domains) takes 1,257 LUT4, 930
  flip-flops and 92 CCU2C against 1,196, 915 and 92 at 1c8563e; each wired synchronizer adds
  about 10 LUT4 and 3 flip-flops, and an open output costs nothing.
