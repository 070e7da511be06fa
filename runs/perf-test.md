# Perf: the short regression run and its checker

`make perf-test` runs the analytic turn case for output lines 360 to 391 of
one frame (32 lines, under a second) with the sizes of the specification
(band rows 8 / 8 / 4, one store per layer, miss engine of 2 and 3 clocks,
queue 256), runs it again with a
scene band of four rows, cuts the first report short, and hands all three to
perf/check_report.py. The checker fails a report that lacks any of its
twelve sections, its underrun, overflow or rows-over line, or shows an
underrun, a staging overflow or a layer whose rows needed exceed its band.
The target passes only when the first report is clean and the other two are
rejected.

    make perf-test        # commit a188651

```
ok       expect pass  build/perf/test.txt: clean
ok       expect fail  build/perf/test-small.txt: underruns 24; rows-over 1
ok       expect fail  build/perf/test-cut.txt: section 'queue' missing; section 'lines' missing; section 'result' missing; no 'underruns' line in the result; no 'overflows' line in the result; no 'rows-over' line in the result
perf-reports: 3 passed, 0 failed
```

The same target with the four-row scene band as its own sizes fails as it
should:

    make perf-test PERF_SIZES="--rows 4,8,4 --engine 2,3 --queue 256"

```
MISMATCH expect pass  build/perf/test.txt: underruns 53; rows-over 1
ok       expect fail  build/perf/test-small.txt: underruns 24; rows-over 1
ok       expect fail  build/perf/test-cut.txt: section 'queue' missing; ...
perf-reports: 2 passed, 1 failed
make: *** [perf/perf.mk:54: perf-test] Error 1
```

| scene band | scene rows needed | conflict stall clocks | underruns in 32 lines, both eyes | min slack us | verdict |
|---|---|---|---|---|---|
| 8 rows | 6 | 0 | 0 | 41.07 | pass |
| 4 rows | 6 | 1803 | 24 | -29.93 | fail |

With four rows the scene makes 8,588 conflict misses in 32 lines, against
1,774 with eight, and the warm-up drops 692 lookups.

Weak spots of the short run: 32 lines do not show a fragment queue that is
too shallow (runs/perf-queue.md), nor the tilt slopes, nor the frame start,
nor the symbology's fifth row in the turn. Only the full runs of `make perf`
cover those.
