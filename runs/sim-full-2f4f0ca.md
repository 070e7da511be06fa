# Full-length frames at the top level, commit 2f4f0ca

`make sim-full` runs the top-level testbench on tests/cases/tb/full: 768 active lines, two
checked frames, every layer on (scene, sensor and symbology from noise sources, alerts over
SPI), the steepest meshes of the optics reference (red-blue separation 3.99 texels), a pose at
1 kHz turning at 300 degrees a second with 30 degrees of tilt.

```
make sim-full BUILD=<folder>      # commit 2f4f0ca, Verilator 5.046
```

The run simulated 133.4 ms in 2,626 s (19.7 s per simulated ms, on a machine loaded to about
15 against 15 cores) and failed:

```
counters: UNDERRUN_LEFT 2175, UNDERRUN_RIGHT 2222, SPLIT_COUNT 6461, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 117 matched, 0 matched with a layer left out, 3461 black
oldest pose age 1.098 ms
FAIL no line shown black where the model has a picture
FAIL underrun counters zero
14 passed, 2 failed
```

Every line that was finished is bit-exact against the model on both panels, both eyes show one
pose and one frame of each source on every line, the panels stay within one pixel clock, and
no emitted pixel uses a pose of 2 ms or more (oldest 1.098 ms). But about 270 lines a frame
and eye are not finished in time and are shown black.

The short-frame cases finish every line since the read ring of the cache holds eight fragments
(95cc41b). At full size the windows cross far more tiles: the steep meshes and the turn make
almost every miss a conflict miss, and the cycle-level model underruns every analytic case when
the miss engine takes five clocks a conflict miss (runs/perf-band.md). The RTL engine stalls a
lookup six clocks for a conflict miss and two for an allocation. This is the likely cause, but
it was not traced in this run.

The earlier run of the scene-only top at 958d7a8 gave 1,839 and 2,016 underruns in the same
case (doc/verification.rst).
