# Perf: the short regression run and its checker

`make perf-test` runs the analytic turn case for output lines 360 to 391 of
one frame (32 lines, about a second) with the recommended sizes, runs it
again with a 1024-slot scene store, cuts the first report short, and hands
all three to perf/check_report.py. The checker fails a report that lacks any
of its ten sections, its underrun or overflow line, or shows an underrun or
a staging overflow. The target passes only when the first report is clean
and the other two are rejected.

    make perf-test

Result with the recommended sizes (WAYS 4, SET a mod S, 2048 / 1024 / 512
slots, queue 256):

```
ok       expect pass  build/perf/test.txt: clean
ok       expect fail  build/perf/test-small.txt: underruns 63
ok       expect fail  build/perf/test-cut.txt: section 'queue' missing; section 'lines' missing; section 'result' missing; no 'underruns' line in the result; no 'overflows' line in the result
perf-reports: 3 passed, 0 failed
```

The same target on a bad configuration, the starting sizes of
doc/formats.rst, fails as it should:

    make perf-test PERF_SIZES="--ways 4 --set 0 --slots 1024,1024,512 --queue 256"

```
MISMATCH expect pass  build/perf/test.txt: underruns 62
ok       expect fail  build/perf/test-small.txt: underruns 62
ok       expect fail  build/perf/test-cut.txt: section 'queue' missing; ...
perf-reports: 2 passed, 1 failed
make: *** [perf/perf.mk:54: perf-test] Error 1
```

| sizes | scene live tiles | underruns in 32 lines, both eyes | min slack us | verdict |
|---|---|---|---|---|
| 2048 / 1024 / 512, SET a mod S | 1364 | 0 | 44.22 | pass |
| 1024 / 1024 / 512, SET (a + 8b) mod S | 1364 | 62 | unfinished | fail |

Weak spots of the short run: 32 lines do not show a fragment queue that is
too shallow (a queue of 16 passes here and fails over full frames, see
perf-queue.md), nor the tilt slopes, nor the frame start. Only the full runs
of `make perf` cover those.
