# Full-length frames at the top level, commit 4610de0

`make sim-full` with the miss engine of 2 clocks a miss and 3 a conflict miss (runs/cache-engine.md),
on the case of runs/sim-full-2f4f0ca.md: 768 active lines, two checked frames, every layer on, the
steepest meshes of the optics reference, the pose turning at 300 degrees a second with 30 degrees
of tilt.

```
make sim-full BUILD=<folder>      # commit 4610de0, Verilator 5.046, run on a copy of the commit
```

The run simulated 133.4 ms in 2,461 s (18.4 s per simulated ms, on a shared machine) and failed
two of its 16 checks:

```
counters: UNDERRUN_LEFT 1219, UNDERRUN_RIGHT 2054, SPLIT_COUNT 6597, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 743 matched, 0 matched with a layer left out, 2835 black
oldest pose age 1.098 ms
CHECK FAIL no line shown black where the model has a picture: eye 1 line 555 at 95594.411 us shown black
FAIL underrun counters zero
14 passed, 2 failed
```

| commit | engine, miss / conflict miss | UNDERRUN_LEFT | UNDERRUN_RIGHT | lines matched | lines black | oldest pose |
|---|---|---|---|---|---|---|
| 2f4f0ca | 2 / 6 clocks | 2,175 | 2,222 | 117 | 3,461 | 1.098 ms |
| 993db8f | 2 / 3 clocks | 1,219 | 2,054 | 743 | 2,835 | 1.098 ms |
| 4610de0 | 2 / 3 clocks | 1,219 | 2,054 | 743 | 2,835 | 1.098 ms |

Every finished line is still bit-exact against the model, both eyes show one pose and one frame
of each source, and no emitted pixel uses a pose of 2 ms or more. The faster engine cut the left eye's
underruns by 44% and finished six times as many lines, but the right eye, whose mesh samples
lower and makes most of the misses, gained 8%. The run at 993db8f gave the same
figures, as expected: 4610de0 differs from it only in how the stamp RAM is mapped and in a read
of port B that is left out when port A writes the same word.

The remaining cause was not traced in this run. Two candidates are open in the design review
(C7): resident windows leave the cache at about two in three clocks an eye, and both eyes can
take contested slots from each other without end. A fragment also waits one clock in its
resolve stage beyond the engine's clocks, which the cycle-level model does not count.
