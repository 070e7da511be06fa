# Perf: the starting sizes of doc/formats.rst

The model was built with `make build/perf/perf build/perf/cases/.done` and run
three frames on every case with the starting sizes (WAYS 4,
SET(a, b) = (a + 8b) mod S, slots 1024 / 1024 / 512, queue 256, miss FIFO 64):

    build/perf/perf --case CASE --frames 3 --ways 4 --set 0 --slots 1024,1024,512

CASE is one of build/perf/cases/{level,steep,turn,nod,tilt,tilt-back} (written
by `perf_cases`) or tests/cases/optics/{level,turn} (the steepest meshes of
the optics reference, the turn also with `--roll 30`). Reports are in
build/perf/runs/base--*.txt.

Five of nine cases underrun, for two different causes.

* Capacity. At the envelope (steep, turn, nod) the scene live set is 1267 to
  1378 tiles against 1024 slots. Every set overflows, the least recently
  used slot is always the one the trailing eye is about to read, and the
  scene is fetched 3 to 4 times over. Memory time rises to 1920 of 2481
  clocks a line and the lines fall behind until no line finishes.
* Set function. On rows that fall one tile pair for every eight across
  (tilt-back, roll -7.1 degrees) `(a + 8b) mod S` is constant along the row,
  so a whole row of tiles lands in one set: 16 live tiles in a scene set and
  9.7 fetches per tile. The optics meshes curve their rows through that slope
  near the corners (optics-level: 8 live in one set, 2.2 fetches a tile).

From base--tilt-back.txt:

```
layer       slots  live-max  texels-max  live-mean  at-line  set-max  ways
scene        1024      1120       17920      884.4      122       16     4
eye  lines  underruns  min-slack-us  at-line
  0   2304       2255    unfinished      367
```

| case | live tiles sc / se / sy | max live in a set | fills per tile sc / se / sy | memory clocks a line, parts 0, 1 | min slack us | underruns |
|---|---|---|---|---|---|---|
| level | 1088 / 544 / 352 | 6 / 3 / 4 | 2.316 / 1.000 / 1.000 | 1600, 1612 | 33.21 | 0 |
| steep | 1267 / 709 / 420 | 6 / 4 / 5 | 4.042 / 1.000 / 1.001 | 1920, 1904 | unfinished | 4088 |
| turn | 1378 / 767 / 448 | 8 / 6 / 5 | 3.373 / 1.000 / 1.041 | 1741, 1717 | -2117.47 | 2758 |
| nod | 1270 / 711 / 421 | 7 / 4 / 5 | 3.107 / 1.003 / 1.034 | 1687, 1673 | -3045.39 | 3619 |
| tilt | 1119 / 576 / 352 | 8 / 3 / 4 | 1.921 / 1.000 / 1.000 | 1481, 1497 | 43.75 | 0 |
| tilt-back | 1120 / 640 / 352 | 16 / 3 / 8 | 9.715 / 1.000 / 12.517 | 2344, 2322 | unfinished | 4511 |
| optics-level | 792 / 414 / 269 | 8 / 6 / 5 | 2.158 / 1.938 / 1.074 | 1657, 1680 | unfinished | 294 |
| optics-turn | 668 / 356 / 235 | 5 / 4 / 4 | 1.024 / 1.000 / 1.000 | 1164, 1184 | 44.07 | 0 |
| optics-turn, roll 30 | 784 / 462 / 289 | 7 / 4 / 5 | 2.445 / 1.000 / 1.001 | 1361, 1337 | 37.52 | 0 |

Underruns count lines of both eyes over three frames (2304 a eye). A slack
of "unfinished" means some line never completed in the run. No staging
overflow occurred in these runs.

The fixes are in perf-set-function.md (SET) and perf-scene-store.md (scene
slots). Not checked here: command bus conflicts, the controller's own
pipeline, upsets and resets (doc/performance.rst lists what the model
leaves out).
