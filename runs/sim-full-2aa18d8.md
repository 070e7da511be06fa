# Full-length frames at the top level, commit 2aa18d8

`make sim-full` on tests/cases/tb/full (768 active lines, two checked frames, every layer on, the
steepest meshes of the optics reference, the pose turning at 300 degrees a second with 30 degrees
of tilt), first on the harness of 2aa18d8, then with the stall probe on the harness of 6234e83,
and last on the harness of 0cd8f32, which fixes the line check's start (Wrong pixels below). The
RTL is the same in all three, and so are the underrun counts and black lines.

```
build/tb/obj/tb --case tests/cases/tb/full --out <folder>     # make sim-full, commit 2aa18d8, Verilator 5.046
make sim-full-probe                                           # commit 6234e83
tb/top/probe_summary.py <folder>/probe.txt <folder>/lines.txt
```

The plain run simulated 133.4 ms in 3,007 s (22.5 s per simulated ms) and the probe run in
2,585 s (19.4 s), one core each on a shared machine. Both failed three of 16 checks:

```
counters: UNDERRUN_LEFT 1428, UNDERRUN_RIGHT 2206, SPLIT_COUNT 5911, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 579 matched, 0 matched with a layer left out, 2997 black
oldest pose age 1.098 ms
FAIL no line shown black where the model has a picture: eye 0 line 515 at 94767.297 us shown black
FAIL pixels bit-exact against the model: eye 0 line 628 at 97103.864 us: 630 pixels differ from every candidate
FAIL underrun counters zero: UNDERRUN_LEFT 1428, UNDERRUN_RIGHT 2206
```

| Eye | Lines checked | Finished | Black | Wrong pixels | Underrun count |
|---|---|---|---|---|---|
| left (0) | 1,789 | 529 (531 on 0cd8f32) | 1,258 | 2 (0 on 0cd8f32) | 1,428 |
| right (1) | 1,789 | 50 | 1,739 | 0 | 2,206 |

The underrun counters run from `CONTROL.run` at 78.1 ms, the line check from line 515 of the
first frame after the configuration. Both eyes show one pose and one frame of each source on every
line both finished, and no emitted pixel uses a pose of 2 ms or more (oldest 1.098 ms).

| commit | UNDERRUN_LEFT | UNDERRUN_RIGHT | lines finished | lines black | oldest pose |
|---|---|---|---|---|---|
| 2f4f0ca | 2,175 | 2,222 | 117 | 3,461 | 1.098 ms |
| 4610de0 | 1,219 | 2,054 | 743 | 2,835 | 1.098 ms |
| 2aa18d8 | 1,428 | 2,206 | 579 | 2,997 | 1.098 ms |
| 2aa18d8, harness of 0cd8f32 | 1,428 | 2,206 | 581 | 2,997 | 1.098 ms |

## Cause of the underruns

The right eye finishes lines 0 to 21 (0 to 27 in the last frame) and no other line of any
frame. The left eye finishes runs of 1 to 37 lines between runs of black ones.

The probe counts every line an eye starts in the checked frames (767 lines a frame less the
skipped ones):

| Clocks of clk_warp a line | left, median | left, mean | right, median | right, mean |
|---|---|---|---|---|
| fragment generator busy (1,536 fragments) | 1,650 | 1,699 | 1,994 | 2,139 |
| fragments refused by the cache | 83 | | 423 | |
| of these, engine serving the eye's resolve stage | | 103 | | 422 |
| of these, a tile of the resolve stage not yet resolved | | 26 | | 143 |
| of these, slot held or queue full | | 0.2 | | 0.2 |
| lines over 1,861 clocks | 186 of 1,784 | | 1,455 of 1,511 | |

In a left-eye line the SDRAM ports took about 59 scene, 30 sensor and 16 symbology misses of both
eyes, and the requests waited about 5 clk_mem clocks in all. The queue
never filled, so fill latency and SDRAM bandwidth do not limit the eyes: the head waits on fills
(95 and 487 clocks a line) only empty the read stages, which the datapath then waits on.

The lines are slow in the lookup. A fragment whose tile misses stays in the resolve stage while
its layer's engine takes the miss (a conflict miss: select, check, evaluate and tag write, and one
more clock for the stage to take the tag), and the eye takes no fragment meanwhile. The layers'
engines work in parallel, but their misses fall on different fragments, so their stalls add up:
the right eye is refused about 565 clocks in a line in which both eyes miss about 120 times. The directory is
shared, so the eye that reaches a new tile first takes the miss and the other finds it allocated.
The right eye reaches most new tiles first (its mesh samples lower rows, runs/sim-full-4610de0.md):
the engines serve its resolve stage 422 clocks a line and the left eye's 103. A line of 1,536 fragments then takes the
right eye a median of 1,994 clocks against the 1,861 of a line period.

Per miss of either eye the engines serve the right eye a median of 2.9 clocks and the left eye
0.6, about the check, evaluation and tag write of a conflict miss. The cost is highest near the top
and bottom of the frame, where the mesh is steepest: 299 of the right eye's lines take over 2,300
clocks, 103 of them in lines 0 to 199 and 132 in lines 500 to 766, and lines 20 to 22 of the first
whole frame
take 2,917 to 3,207 clocks, of which the engines serve the eye 1,275 to 1,561 for about 110
misses (about 13 clocks a miss) while its queue head waits 1,194 to 1,435 clocks on fills. The
probe does not split the engine's clocks into its states, so whether those long misses wait in
evaluation for a slot still used by queued fragments or for room to issue is not traced.

The slack does the rest. An eye starts a line at most three lines before the scan (`SCAN_AHEAD`),
so it comes out of vertical blanking three lines ahead. The right eye loses its median 133 to 278
clocks on every line and uses up those 5,600 clocks within about 20 lines, which is where its
black lines begin. From then on it starts each line only when the scan has reached the line
before, and a line longer than a line period is finished after its scan began. It skips the lines
already under scan, but the next line is again too long, so no later line of the frame is
finished. The left eye needs more than a line period on one line in ten, where its misses bunch
up, and goes black in runs until a short stretch lets it start ahead again.

The design review's C7 does not show here: resident windows pass at full rate (the left eye's
lines with few misses take 1,592 to 1,620 clocks for 1,536 fragments), and slots held by the
other eye cost 0.2 clocks a line, so the eyes do not take slots from each other without end.

## Wrong pixels (a fault of the line check)

Lines 628 and 725 of the left eye in the first checked frame failed the pixel check in both runs
(630 and 646 pixels differ from every candidate, the nearest one leaving the alert layer out).
They are right. A rerun on db51015, whose mismatches.txt gives the runs of differing pixels,
finds no differing pixel against the whole model with the nearest candidate's frames and pose
(`differing x with every layer:` empty), and an alert-only render of line 628 accounts for the
listed differences exactly.

The search never tried that candidate. It starts from the previous line's schedule, which was
updated only when both eyes matched. The right eye was black on every line, so the start stayed
at an old schedule (every layer masked, the alerts left out), several frames and a pose away from
the left eye's line, and the search's one-part-at-a-time moves do not cross such a gap on noise
pictures. b2db9b6 let each descent move by its own error instead, which was not the cause: line
628 still failed and line 725 took a wrong nearest candidate (reverted in 81ae6fc). 0cd8f32 takes
the start from the eye that matched when the other did not. `make sim-full` on 0cd8f32 (2,528 s,
18.9 s per simulated ms) matches line 628 (frames 5, serial 97) and line 725 (frames 5, serial 99)
and passes the pixel check:

```
counters: UNDERRUN_LEFT 1428, UNDERRUN_RIGHT 2206, SPLIT_COUNT 5911, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 581 matched, 0 matched with a layer left out, 2997 black
PASS pixels bit-exact against the model
FAIL no line shown black where the model has a picture: eye 0 line 515 at 94767.297 us shown black
FAIL underrun counters zero: UNDERRUN_LEFT 1428, UNDERRUN_RIGHT 2206
15 passed, 2 failed
```

## Not checked

The full case holds no loss, return or reset, so the ring buffers after a return are not exercised
at full size. The slowest return figures in summary.txt are 0.
