# Perf: the direct-mapped band with one store per layer

The cache model was reworked from the 4-way directory with a data store per
eye to the band of the specification: tile (i, j) in slot (i, j mod R) with
R = 8 / 8 / 4, one store per layer read by both eyes, fills written in
clk_warp taking a read port (1 / 2 / 4 clocks a tile, the port of an eye that
is not reading first), completion counted per layer and part in clk_warp,
stamps read only on a conflict miss, and the conflict-miss stall. The
lookups see allocations at once, as the tag bypass makes them. Each layer
has one miss engine, shared by both eyes, that takes a miss in 2 clocks and
a conflict miss in 3. Options change one thing at a time: `--no-bypass`
lets a lookup see a tag only 4 clocks after its write, `--copies 2,1,1`
gives the scene one store per eye, `--engine M,C` sets the engine's clocks.

    make perf        # commit a188651, every run: --frames 3 --rows 8,8,4 --copies 1,1,1 --engine 2,3 --queue 256

`make perf` took 64 s and ended with `perf-reports: 11 passed, 1 failed`:

```
MISMATCH expect pass  build/perf/full-turn.txt: rows-over 1
```

The analytic turn needs 5 symbology rows in one column against R = 4 (see
below). Every other check of every report is clean: no underrun and no
staging overflow in any run. The first version of the model (9e1f977) had
no engine cost and gave the same rows, fills and port clocks, with the
least slack up to 3.5 us higher.

## Before and after

Fills per distinct tile and least slack of a line, 4-way figures from
runs/perf-full.md, band figures from the run above. Rows needed and port
clocks are scene / sensor / symbology. Port clocks are the clk_warp clocks
of a line in which fills held a store port (mean / p99 / max). Reads delayed
is the largest number of clocks in one line in which an eye's queue head was
ready but its port was taken.

| case | fills per tile, 4-way | fills per tile, band | rows needed | port clocks a line | reads delayed, eye 0 / 1 | min slack us, 4-way | min slack us, band | underruns |
|---|---|---|---|---|---|---|---|---|
| level | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 5 / 5 / 3 | 61.1/128/256, 61.1/128/256, 61.4/128/512 | 447 / 447 | 41.11 | 39.11 | 0 |
| steep | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 6 / 7 / 4 | 58.5/92/235, 58.5/94/256, 58.8/100/276 | 95 / 96 | 44.04 | 41.11 | 0 |
| turn | 1.000 / 1.000 / 1.001 | 1.000 / 1.000 / 1.003 | 7 / 8 / 5 | 52.1/92/233, 52.2/98/254, 52.6/100/284 | 161 / 162 | 39.19 | 39.06 | 0 |
| nod | 1.004 / 1.004 / 1.004 | 1.004 / 1.004 / 1.004 | 7 / 7 / 4 | 55.7/270/301, 55.8/272/306, 56.0/278/352 | 264 / 265 | 31.48 | 27.94 | 0 |
| tilt | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 5 / 5 / 3 | 61.1/91/95, 61.1/128/128, 61.4/116/124 | 127 / 127 | 43.96 | 41.18 | 0 |
| tilt-back | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 5 / 5 / 3 | 61.1/92/95, 61.1/256/256, 61.4/116/124 | 172 / 173 | 44.01 | 40.26 | 0 |
| optics-level | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 4 / 4 / 3 | 57.9/72/261, 58.0/88/262, 58.3/92/364 | 107 / 107 | 44.11 | 42.23 | 0 |
| optics-level, roll 30 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 5 / 6 / 4 | 48.8/65/248, 49.0/70/274, 49.2/76/348 | 75 / 76 | 44.13 | 42.25 | 0 |
| optics-turn | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 4 / 4 / 3 | 46.7/61/257, 46.8/68/266, 47.0/76/368 | 85 / 84 | 44.07 | 42.48 | 0 |
| optics-turn, roll 30 | 1.000 / 1.000 / 1.000 | 1.000 / 1.000 / 1.000 | 6 / 6 / 4 | 41.1/77/171, 41.2/64/194, 41.5/108/244 | 95 / 95 | 42.15 | 41.00 | 0 |

The optics layers case gives the same figures as the optics turn, with and
without roll, as before.

Fills take about 60 port clocks a line per layer on average. The worst line,
where the top edge of the source enters a level view, needs 256 + 256 + 512
write clocks and delays one eye's reads by 447 clocks against 325 spare
clocks a line. The three-line lead absorbs it. The fill FIFO into clk_warp
held at most 5 tiles per layer. So the shared store holds, the scene
included, and the scene does not go back to one store per eye.

## Variants

Same binary, three frames each, the sizes above with one option changed:

| case | option | fills per tile | port clocks a line, scene | min slack us | underruns |
|---|---|---|---|---|---|
| level | `--no-bypass` | 1.475 / 1.472 / 1.400 | 90.1/186/233 | -63.61 | 1020 |
| turn | `--no-bypass` | 1.458 / 1.453 / 1.454 | 76.1/143/259 | -77.85 | 258 |
| optics-turn, roll 30 | `--no-bypass` | 1.397 / 1.395 / 1.397 | 57.4/125/189 | 39.02 | 0 |
| level | `--copies 2,1,1` | 1.000 / 1.000 / 1.000 | none | 39.97 | 0 |
| turn | `--copies 2,1,1` | 1.000 / 1.000 / 1.003 | none | 39.06 | 0 |
| optics-turn, roll 30 | `--copies 2,1,1` | 1.000 / 1.000 / 1.000 | none | 41.00 | 0 |
| turn | `--rows 8,8,8` | 1.000 / 1.000 / 1.000 | 52.1/92/233 | 39.06 | 0 |
| level | `--rows 8,8,8` | 1.000 / 1.000 / 1.000 | 61.1/128/256 | 39.11 | 0 |

Without the tag bypass every tile is fetched 1.4 to 1.5 times, and the
repeated misses take the engine's time, so the analytic cases underrun
(finding C1). With no engine cost (9e1f977) the repeats reached 2.5 fetches
a tile on the level case. A scene store per eye gains at most 0.9 us of
slack. A symbology band of 8 rows removes the turn's refetches and its
rows-over, and `make perf` with `--rows 8,8,8` in PERF_SIZES would pass.

## Miss engine

The underruns depend most on the time the engine of a layer takes for a
conflict miss, because in a full band almost every miss replaces a tile.
Engine clocks for a miss and a conflict miss, underruns of both eyes over
three frames, least slack in us:

| engine | level | steep | turn | nod | optics-turn, roll 30 |
|---|---|---|---|---|---|
| 0, 0 (free) | 0, 38.96 | 0, 42.73 | 0, 39.11 | 0, 31.42 | 0, 42.13 |
| 2, 3 | 0, 39.11 | 0, 41.11 | 0, 39.06 | 0, 27.94 | 0, 41.00 |
| 2, 4 | 0, 38.07 | 981 | 366 | 880 | 0, 39.91 |
| 2, 5 | 1794 | 1854 | 1335 | 1402 | 0, 39.17 |

Eye 1 samples 8 source rows below eye 0, so it makes almost every miss and
does almost all the waiting (engine waits of 0 to 44,000 clocks for eye 0
against 290,000 to 430,000 for eye 1 at 2, 3). An engine that takes 4 or more
clocks for a conflict miss underruns on every analytic case except level,
even though the optics meshes still pass at 5. An engine of 2, 5 is what
a sequence select, hold, stamp wait, evaluate, allocate gives.

## Roll envelope

Rows needed, scene / sensor / symbology, two frames each at the sizes above
plus `--roll R`. The analytic turn already carries 30 degrees of roll and
rolls on at 100 degrees a second, so its column adds R to that.

| roll | level (analytic, still) | optics turn | analytic turn |
|---|---|---|---|
| 0 | 5 / 5 / 3 | 4 / 4 / 3 | 7 / 8 / 5 |
| 10 | 5 / 5 / 3 | 5 / 5 / 3 | 9 / 9 / 5 |
| 20 | 6 / 6 / 4 | 5 / 5 / 3 | 10 / 12 / 7 |
| 25 | 6 / 6 / 4 | 5 / 6 / 4 | 12 / 13 / 7, 2164 underruns |
| 30 | 6 / 7 / 4 | 6 / 6 / 4 | 14 / 16 / 9, 2488 underruns |
| 35 | 7 / 7 / 4 | 6 / 7 / 4 | 16 / 19 / 10, 3068 underruns |
| 40 | 7 / 8 / 5 | 7 / 8 / 5 | 20 / 23 / 12, 3070 underruns |
| 45 | 8 / 9 / 5 | 8 / 9 / 5 | 26 / 31 / 16, 3072 underruns |

The band holds up to 35 degrees of roll on the still meshes and the optics
turn. During the analytic turn (30 degrees and rolling) the scene and sensor
hold and the symbology needs one row more than R. Beyond that the band
overflows first for the symbology, and fills repeat: 1.154 symbology fills a
tile with 10 degrees added in the turn, 5.97 with 20, with underruns from 25
degrees added (55 in all).

## Not checked

- The model takes the engine's clocks as fixed and decides the conflict in
  its last clock. It does not hold the slot for the other eye meanwhile.
- Rows needed counts a tile live from its first to its last line, which can
  only overstate the band.
- No run with lens curvature and minification 1.2 together, as before.
