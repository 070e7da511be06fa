# Full fault campaign at 5546c58

The four lists of `make fault-full` ran once on the build that makes every clocked variable
public, unlisted state included (design d0abc6b, campaign 5546c58, FAULT_JOBS=2). They were run
as one make command in the order below, with `-k` so that each list is judged even when an
earlier one fails, on the same machine as runs/fault-ci-5546c58.md (load 12 to 16 on 15 cores):

```
make -k FAULT_JOBS=2 fault-case-full_reset fault-case-full fault-case-full_mem fault-case-full_warp
```

The four lists took 69 min 25 s together. The run judged each list alone on the required places,
so the short lists (full_reset, full_mem, full_warp) failed coverage on every place they do not
aim at, and no full list had known misses yet. Since a6a8467 those lists are not judged on the
places they leave out, and the failures below are listed in tests/cases/fault/known_misses.txt.
tb/fault/verdict.py then passes all four logs of this run as listed.

| List | Case | Upsets, copies | Fault-free run ends | Campaign | Failures (coverage apart) |
|---|---|---|---|---|---|
| full | early | 182, 146 | 7.97 ms | 1353.6 s | 6 |
| full_reset | reset, first clock after the 9 ms board reset | 9, 9 | 11.80 ms | 1110.8 s | 2 |
| full_mem | reset_mem, first clock after a clk_mem reset | 10, 10 | 11.80 ms | 746.4 s | 0 |
| full_warp | reset_warp, first clock after a clk_warp reset | 10, 10 | 12.82 ms | 953.5 s | 0 |

## full

Three passes over the 33 required places (at a drawn time, at the frame start and as a cache fill
arrives), TMR upsets at the buffer latch and in vertical blanking, 10 doubles, 6 persistent
disagreements, 8 C4 queue upsets, 8 C5 tag upsets, copies of three upsets each for parity, TMR
and SECDED state, 10 unprotected and 12 unlisted upsets. Every required place was reached.

```
fault-free run: 64 lines captured from the first copy on, 31919 pixels not black, ...
182 injections in 146 copies, 1353.6 s; 6 failures
```

| Class | Injections | Masked | Detected | Read | Lines | Pixels | Failed |
|---|---|---|---|---|---|---|---|
| parity | 44 | 44 | 26 | 35/35 | 0 | 0 | 0 |
| release | 10 | 3 | 10 | 10/10 | 7 | 14 | 0 |
| secded | 42 | 35 | 20 | 40/40 | 58 | 28,740 | 5 |
| tmr | 56 | 56 | 48 | - | 0 | 0 | 1 |
| unlisted | 12 | 12 | 0 | - | 0 | 0 | 0 |
| unprotected | 18 | 6 | 0 | 12/12 | 12 | 56 | 0 |

| Class | Unit | Injections | Masked | Failed |
|---|---|---|---|---|
| parity | cache.g_layer[0], [1], [2] | 23, 10, 11 | all | 0 |
| release | cache.g_eye[0], [1] | 7, 3 | 3, 0 | 0 |
| secded | warp.u_mesh | 15 | 15 | 0 |
| secded | warp.u_alerts | 4 | 3 | 0 |
| secded | warp.g_eye[0], [1] (reciprocal tables) | 1, 3 | 0, 2 | 1, 1 |
| secded | cache.g_layer[0], [2] (miss requests) | 2, 2 | 2, 0 | 0 |
| secded | mem_system scene, sensor, symbology writers | 4, 4, 5 | all | 0, 0, 1 |
| tmr | memory side (ports A and B, three writers) | 29 | 29 | 1 |
| tmr | cache, fault monitor, host, scanout, warp | 27 | 27 | 0 |
| unprotected | scanout, warp eyes, left panel | 9, 7, 2 | 0, 5, 1 | 0 |
| unlisted | cache, sensor and symbology writers, warp registers | 12 | 12 | 0 |

None of the 124 single upsets of TMR, SECDED or parity state that were applied changed a pixel. Every unprotected
and release upset that changed the picture changed one line (line buffer words 1 pixel, node
buffer words 3 and 43 pixels, queue entries 2 pixels), and none added an underrun. The 12 unlisted
upsets (cache window and stage registers, tiler tile tables) changed nothing.

| Copy | Upset | Checks | Cause |
|---|---|---|---|
| 12 | double, reciprocal table of eye 0, word 201 | not reported | `double_err` unconnected in `hmd_warp_pose`; the word stays wrong until a reload, and 45 lines (28,205 pixels) changed in the copy's window |
| 17 | double, reciprocal table of eye 1, word 177 | not reported | as copy 12; 3 lines, 149 pixels |
| 14 | double, symbology staging word 667 | not reported | read, neither counted nor on the fault pin (as CI copy 1, review F5); not traced |
| 18 | persistent, `u_symbol_writer.u_sync_vlines.stable_c` bit 4 | not reported | a copy of a `hmd_sync2_tmr` chain held against the other two for 0.5 us is reported nowhere: the cell has no disagreement output |
| 55 | single, staging (two upsets) | not applied | the first read came after the 500 us wait |
| 126 | single, alert store | not applied | a word of alert bank 1 or 2, not read within 500 us (as CI copy 15) |

## full_reset

Three upsets after the release of each of `warp_reset`, `mem_reset` and `pix_reset` at the end of
the 9 ms board reset. The picture returns with the frame after the configuration is written again
(9140 us), so each copy runs to about 11 ms.

```
9005.000 us: board reset released
fault: TOP.hmd_top.mem_reset released at 9005.023 us, copy 3 starts
fault-free run: 118 lines captured from the first copy on, 13797 pixels not black, ...
9 injections in 9 copies, 1110.8 s; 28 failures
```

The seven upsets applied (TMR state of memory port B, the sensor tiler and the SPI port, two mesh
words read at 9018 and 9781 us, a scene stamp and a scene bank word read at 11189 us) changed
nothing. Two (a parity store and a SECDED store, drawn among every class) found no read within
2.5 ms of the release. The 26 other failures are the places this list does not aim at.

## full_mem

Ten upsets in the first clock after `mem_reset` is released (10893.1 us), or at the first read or
write after it, in `clk_mem` TMR state, parity state, miss requests, staging and unlisted state.

```
fault: TOP.hmd_top.mem_reset released at 10893.084 us, copy 0 starts
fault-free run: 64 lines captured from the first copy on, 22377 pixels not black, ...
10 injections in 10 copies, 746.4 s; 28 failures
```

All ten were applied and changed nothing: two copies of the symbology tiler state (both counted),
two scene stamps, two miss request words placed as written at 10911 and 10913 us (both corrected
and counted), two scene staging words read at 11443 us, and two unlisted cache stage registers.
The 28 failures are the places this list does not aim at.

## full_warp

Ten upsets in the first clock after `warp_reset` is released (10516.9 us), or at the first read
after it, in `clk_warp` TMR state, parity state, meshes, the unprotected pipeline and unlisted
state.

```
fault: TOP.hmd_top.warp_reset released at 10516.947 us, copy 0 starts
fault-free run: 108 lines captured from the first copy on, 16344 pixels not black, ...
10 injections in 10 copies, 953.5 s; 25 failures
```

All ten were applied and changed nothing: a copy of the fault monitor's `clk_warp` state (counted)
and a scan line synchronizer chain, two mesh words read at 10524 and 10525 us (both corrected and
counted), a scene bank word and a symbology tag read as the picture returned, a line buffer word,
a lane register and two unlisted cache registers. The 25 failures are the places this list does
not aim at.

Over the four lists, 211 upsets were injected. None of the single upsets of TMR, SECDED or parity
state that were applied changed a pixel, every unprotected or released upset stayed within its
line, and the failures are the 8 listed above (6 in full, 2 in full_reset).

## Not reached, and why

* Reciprocal table double errors are applied and read but not reported, because the table's
  `double_err` is not wired past `hmd_warp_pose`.
* Alert banks 1 and 2 (words 512 to 1535) are read by the lanes only below output line 255, which
  the 32-line cases never show, and by the scrubber one word every 1029 clocks. An upset there is
  reached only when the scrubber passes, as one of the four alert doubles of `full` was.
* Persistent disagreements in `hmd_sync2_tmr` chains cannot be reported by the design.
* The residual exposures of doc/protection.rst (SDRAM contents, I/O cell flops, tile queues of
  the writers) are listed but never injected.
* Nothing was run against the rewritten cache, memory side or host units of the parallel
  branches.
