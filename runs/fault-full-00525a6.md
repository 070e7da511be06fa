# Full fault campaign on the merged design

The lists of `make fault-full` ran on the build that makes every clocked variable public,
unlisted state included (design 67cf4ad, campaign 00525a6, lists of c00cc45), as one make
command with `-k`, in the branch's own build folder, on a machine loaded to 15 to 22 by other
work on its 15 cores. The list of the new groups (groups.txt) was written afterwards and ran on
the CI build.

```
make -k FAULT_JOBS=2 fault-full                  # full, full_reset, full_mem, full_warp
make FAULT_JOBS=2 FAULT_FLAVOUR=ci fault-case-groups
```

| List | Case | Upsets, copies | Fault-free run ends | Campaign | 5546c58 | Failures (coverage apart) |
|---|---|---|---|---|---|---|
| full | early | 190, 154 | 7.97 ms | 701.2 s | 1353.6 s | 5, all listed |
| full_reset | reset, first clock after the 9 ms board reset | 9, 9 | 11.54 ms | 475.5 s | 1110.8 s | 0 |
| full_mem | reset_mem, first clock after a clk_mem reset | 10, 10 | 11.80 ms | 350.8 s | 746.4 s | 0 |
| full_warp | reset_warp, first clock after a clk_warp reset | 10, 10 | 11.37 ms | 275.6 s | 953.5 s | 0 |
| groups | early | 17, 17 | 7.19 ms | 164.4 s | | 0 |

## full

The list was written again from its seed for the 37 required places, so its copies differ from
those of 5546c58 after copy 48. Every required place was reached.

```
fault-free run: 64 lines captured from the first copy on, 31919 pixels not black, ...
190 injections in 154 copies, 701.2 s; 5 failures
PASS fault full: every failure is a listed known miss
```

| Class | Injections | Masked | Detected | Read | Lines | Pixels | Failed |
|---|---|---|---|---|---|---|---|
| duplicated | 2 | 2 | 2 | - | 0 | 0 | 0 |
| parity | 50 | 50 | 27 | 34/34 | 0 | 0 | 0 |
| release | 10 | 2 | 10 | 10/10 | 8 | 16 | 0 |
| secded | 42 | 35 | 17 | 41/41 | 59 | 28,747 | 2 |
| tmr | 56 | 56 | 40 | - | 0 | 0 | 2 |
| unlisted | 12 | 12 | 0 | - | 0 | 0 | 0 |
| unprotected | 18 | 2 | 0 | 13/13 | 35 | 20,618 | 1 |

| Class | Unit | Injections | Masked | Failed |
|---|---|---|---|---|
| parity | cache.g_layer[0], [1], [2] | 14, 14, 16 | all | 0 |
| parity | host, sensor and symbology writers | 2, 3, 1 | all | 0 |
| duplicated | warp.u_regs | 2 | 2 | 0 |
| release | cache.g_eye[0], [1] | 5, 5 | 2, 0 | 0 |
| secded | warp.u_mesh, warp.u_alerts | 11, 7 | 11, 5 | 0 |
| secded | warp.g_eye[0], [1] (reciprocal tables) | 1, 3 | 0, 2 | 0 |
| secded | cache.g_layer[0], [1], [2] (miss requests) | 1, 1, 2 | 1, 1, 0 | 0 |
| secded | scene, sensor, symbology writers | 6, 3, 6 | all | 0, 0, 1 |
| tmr | memory side, cache, warp, host, scanout, fault monitor, inputs | 56 | 56 | 2 (scanout, cache.g_layer[2]) |
| unprotected | scanout, warp eyes, left panel | 10, 6, 2 | 0, 2, 0 | 1 (left panel) |
| unlisted | cache eyes and layers | 12 | 12 | 0 |

None of the single upsets of TMR, duplicated, SECDED or parity state changed a pixel. All ten
queue entry upsets (C4) were detected and changed at most 2 pixels of one line; the eight tag
upsets on words that both eyes read (C5) were detected and changed nothing. Every double error
that reached a used word was reported, the reciprocal table's among them: word 201 of eye 0's
table changed 45 lines (28,205 pixels), as a double error in a constant word may until the image
is loaded again. Every unprotected upset that the line rule judges stayed within its line (line
buffer words 1 pixel, node buffer words 24 to 60 pixels).

| Copy | Upset | Checks | Cause |
|---|---|---|---|
| 14 | double, symbology staging word 667 | not reported | same word and draw as at 5546c58; taken to be a read of a zero row, as ci copy 1, not traced for this word |
| 20, 21 | held copy of an `hmd_sync2_tmr` chain (scan line count, miss FIFO write pointer) | not reported | the chains have no disagreement output (review F2) |
| 56 | three SECDED upsets | not applied | one found no read within 500 us; the other two, scene staging words, were read at 7101.6 us and changed nothing |
| 116 | `left_panel.words[0]` bit 3 | lines spoilt (20 lines) | the clock lane word is written with a constant every clock, and synthesis keeps no flop for it (yosys `synth_ecp5` of `hmd_panel_tx` alone: 33 flip-flops, words 1 to 4 and the voted control bits), so the place does not exist in the built design; the testbench's receiver lost its word alignment for the rest of the frame |

The classes' weighted draws did not reach the new groups with fewer bits: the staged pose, the
host staging halves, the alert and staging code registers, the duplicated repair, and every new
unprotected group (capture shift register, tiler read pipeline and line checks, line completion,
read-back, alert read pipeline, line table, activity counters). The groups list below puts one
upset in each.

## full_reset

Nine upsets in TMR, SECDED and parity state, three after each of the warp, memory and pixel
reset releases of the 9 ms board reset. All passed. The two that found no read at 5546c58
(copies 2 and 4) were read this time and leave the known misses.

## full_mem, full_warp

Ten upsets each in the first clock after a reset of `clk_mem` alone or `clk_warp` alone, in that
domain's TMR state, parity and SECDED stores, the unprotected warp state and unlisted state. All
twenty passed: the TMR upsets were counted and masked, the stores' upsets were read and masked,
one line buffer word changed 1 pixel, and the four unlisted cache registers changed nothing.

`make -k fault-full` took 33 min 32 s with the model built (its build about 3 min), against 69
min 25 s for the four campaigns alone at 5546c58.

## groups

One upset at a drawn time in each of the 17 groups classed at 00525a6, on the CI build. All
passed, but only the setting copy (`g_setting[5].first`, detected and repaired) had an effect.
The other 16 fell in registers that held no word in use at that moment, or that were rewritten
before they were read: the bus master's `addr_q` and the staged pose twin between host
transfers, a sensor message FIFO word as written (read, silent), a scene head register, the mesh
staging `staged_dx`, the alert scrub code register, a symbology staging read register, the
capture shift register, the tiler's `p4` and `msg_bad_q`, a line completion number, the bus
master's `read_next`, the alert lane word, the line table and an activity counter.

```
17 injections in 17 copies, 164.4 s; 33 failures
PASS fault groups: every failure is a listed known miss
```

So the pass rules for refused words and dropped frames have not yet met an upset that refuses a
word or drops a frame. Upsets placed on a host transfer, on a message read by the tiler, and on
a head register read by the port are needed for that; the list times its upsets only by the
clock.

## Not run or not reached

* Unlisted state: 437 variables, 12 upsets in `full`, all in the cache and all masked. The
  protection map does not name these registers.
* The residual groups (staging decoder, tile queues, SDRAM data, I/O cells, clock models) are
  listed and not injected.
* The rules for dropped frames judge panel format and underruns only.
