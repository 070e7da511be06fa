# Short fault campaign on the merged design, and its run time

The CI campaign ran on the design of 67cf4ad, which carries the rebuilt cache body and miss
engine, the memory side with its writers' state cut to pointers, counters and phase, and the
host and warp registers with parity words and duplicated settings. The campaign is that of
00525a6. Runs were made in the branch's own build folder at most three cores at a time, on a
machine loaded to 5 (first run) and 10 to 13 (fresh build) by other work on its 15 cores.

```
make fault FAULT_JOBS=2              # fresh build folder, model built and campaign run
make fault-bypass FAULT_JOBS=2       # voter of scanout.timing.h_reg bypassed
make fault-no-parity FAULT_JOBS=2    # scene texel parity check removed
```

## Classes of the new state

The survey of 67cf4ad found 650 clocked variables that no rule claimed. tb/fault/classes.txt
now gives the new groups the class that doc/protection.rst gives them:

| Group | Class | State |
|---|---|---|
| `duplicated.setting`, `duplicated.repair` | duplicated | both copies of the 15 host settings, the repair path |
| `parity.host_word` | parity | SPI received byte and parity, bus master's address, write data and write shift with their parity bits, alert write address (two stages) |
| `parity.staged_pose` | parity | both copies of the staged pose |
| `parity.line_message` | parity | capture's held message, message FIFO words (placed as written), tiler's held message |
| `parity.tile_address` | parity | tile address RAM of each part, head registers and their failed flags |
| `secded.host_staging`, `secded.alert_path`, `secded.staging_path` | secded | mesh and alert staging halves, alert code words in flight, tiler's staging read register |
| `unprotected.*` | unprotected | capture texel shift register, tiler read pipeline and rows above the source, tiler line checks, line table, line completion state, host read-back path, alert read pipeline, activity counters, cache payload indices |
| `none.staging_decoder`, `none.tile_queue`, `none.sdram_data` | residual | staging decoder registers, tile queues, SDRAM data registers, not injected |

Unlisted now: 437 variables, among them the cache's stage and sweep registers (review F6),
`hmd_warp_frame`'s schedule, `hmd_warp_mesh`'s host and scrub pipeline, `hmd_cache_fill` and
`hmd_cache_layer` single registers, the SDRAM command registers, the bus master's `refused`
pulse, `host_irq`, and the fault monitor's `seen` flags. The protection map does not name them.

A refused host word and a dropped frame are effects the map gives but the specification's pass
rules do not allow, so tb/fault/fault_main.cpp judges `parity.host_word` by "pixels may differ
only when reported" and the line message, tile address, line check, tiler read and capture
shift groups by frame format and underruns only (doc/fault_injection.rst, Judging). Four
required places were added for the duplicated settings, host words, line messages and tile
addresses, so the list grew from 53 to 57 copies. The earlier copies keep their draws.

## make fault

```
fault: every copy has ended, the fault-free run stops at 7880.155 us
57 injections in 57 copies, 274.8 s; 2 failures
KNOWN MISS fault ci copy 1 (not reported): a double error placed on a read of the sensor writer's staging word 851 ...
KNOWN MISS fault ci copy 38 (counters moved): the symbology tiler keeps two tiles of 4-bit texels in one staging word ...
PASS fault ci: every failure is a listed known miss
```

| Class | Injections | Masked | Detected | Read | Lines | Pixels | Failed |
|---|---|---|---|---|---|---|---|
| duplicated | 1 | 1 | 1 | - | 0 | 0 | 0 |
| parity | 17 | 17 | 10 | 12/12 | 0 | 0 | 0 |
| release | 5 | 4 | 5 | 5/5 | 1 | 2 | 0 |
| secded | 16 | 11 | 10 | 16/16 | 16 | 663 | 2 |
| tmr | 14 | 14 | 10 | - | 0 | 0 | 0 |
| unprotected | 4 | 3 | 0 | 2/2 | 1 | 1 | 0 |

Every one of the 37 required places had targets and took at least one upset. None of the 38
single upsets of TMR, duplicated, SECDED or parity state changed a pixel. The four silent TMR
upsets were in `hmd_sync2_tmr` chains, which have no disagreement output; the other ten were
counted. Both held disagreements (`u_port_a.u_state`, the committed pose) were reported.

* Reciprocal table doubles (copies 4 and 16) are now reported through the pose unit's
  `double_err`, and leave the known misses. Copy 4 still changes 98 pixels of 3 lines, as a
  double error may.
* The alert double of copy 15 now lands in the single alert store and is read and reported.
* C4: five queue entries flipped as the head read them, two in the top bit of a wait number, all
  detected; one changed 2 pixels of one line; no underrun. C5: eight tags, three of them on words
  that eye 1 read within 25 us, all detected, no pixel changed.
* The new places: a setting copy (detected and repaired, no pixel), the bus master's write shift
  (idle, silent), a symbology message FIFO word (read, silent) and a symbology tile address
  (silent, not read within the window).

| Copy | Upset | Checks | Cause |
|---|---|---|---|
| 1 | double, sensor staging word 851 | not reported | the tiler reads staging for every row of a tile and drops the decode of zero rows; a probe of `p3` showed stage 0xe6 (row 1, zero) two clocks after this read, so the word was never used |
| 38 | single, symbology staging word 83 | counters moved (+2 corrected) | the symbology tiler keeps two tiles of 4-bit texels in one staging word and reads it once for each half, and each read is counted |

## make fault-bypass, make fault-no-parity

Both altered designs make the campaign fail as they must, with the same figures as at 5546c58:

```
FAIL tmr single tmr.register t 6650.000 us TOP.hmd_top.scanout.timing.h_reg.copy_a[0] bit 0  detected  lines 38 pixels 39932: a pixel changed, +4 panel format errors
PASS fault-bypass: the campaign caught the bypassed voter
12 injections in 12 copies, 142.2 s; 6 failures
PASS fault-no-parity: the campaign caught the removed parity check
```

The rewritten line (`bad_now[0][n] = p2_inside[0][n] && ^rd_scene[e][n];`) is unchanged in the
merged hmd_tile_cache.sv and is found once. fault-bypass took 2 min 24 s with its model built
(3 injections, 143.9 s), fault-no-parity 5 min 14 s with its build.

## Run time

A profile of the fault-free run at 67cf4ad (`perf record`, 90 s) put 53% of the time in the
model's input evaluation (`ico_sequent`), which Verilator runs on every call because
`public_flat_rw` marks each target as an input. The copies were already forked from the
fault-free run at their trigger, so the serial part is that run's 6.6 ms before the first lit
frame. The targets are now `public_flat_rd`, and after a write the campaign runs the model's
settle pass, which recomputes every combinational net, before it evaluates again. With that,
the input evaluation fell to 12% and the campaign code to 12% of the profile.

The bypass and no-parity runs give exactly the lines and pixels that the writable builds gave at
5546c58, and the CI copies that hit the same word as then (mesh word 44, both miss request
doubles, queue entry 233, reciprocal word 187) give the same lines and pixels. The design differs
between the two commits, so this supports the read-only build but does not prove it equal. A
cross-check of the writable build (`FAULT_ACCESS=rw`) on the same design and list was started and
stopped after 6 min under a load of 20, before its first copy, so neither a copy-by-copy
comparison nor a side-by-side time of the two builds is recorded.

| | 5546c58 on d0abc6b | 00525a6 on 67cf4ad |
|---|---|---|
| Copies | 53 | 57 |
| Model build | 2 min 56 s (`-j 2`) | 1 min 52 s (`-j 3`, load 5), 2 min 55 s (`-j 2`, load 12) |
| Fault-free run to the first lit frame | about 260 s | about 90 s (load 5) |
| Campaign, `FAULT_JOBS=2` | 564 s | 222 s (load 5), 275 s (load 12) |
| `make fault`, model built | 9 min 25 s | 4 min 3 s (load 5) |
| `make fault`, fresh build folder | about 12 min 20 s | 7 min 52 s (load 10 to 13) |

The build's time is in Verilator's three class files (55 to 58 s each at `-O2`), the campaign
program with the harness (28 s) and the run-time library; the setup code is already at `-O0`
(3.1 s for the largest file). `make fault` was added to `make test`. On CI's four cores with
`FAULT_JOBS=4` we expect about 80 s to build and 150 s to run, since the serial part is 90 s and
the copies take about 270 core-seconds; this was not measured, because this machine's runs are
held to three cores.

## Not run or not met

* The writable cross-check and a four-core timing of `make fault`, as above.
* Host word upsets fall while the host port is idle between pose frames, so the one in the CI list
  was silent. The list does not time an upset on a host transfer.
* The dropped-frame rule does not bound how long a layer shows its previous frame.
* The 437 unlisted variables are injected only by `make fault-full`.

## After this record

The fault-free run no longer walks every copy and the reset map on each evaluation to find the
next fork (the campaign code took 12% of the profile above). `make fault FAULT_JOBS=2` on the
same list gives the same verdict for every copy, and took 265.8 s for the campaign under a load
of 11 to 15, against 274.8 s under 10 to 13 before, a gain within the noise of the machine's load.
