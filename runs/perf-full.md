# Perf: full-size runs at the recommended sizes

`make perf` builds the model and the analytic cases and runs three frames of
every case at WAYS 4, SET(a, b) = a mod S, slots 2048 / 1024 / 512 and a
queue of 256, then checks every report for its sections, zero underruns and
zero staging overflows:

    make perf
    # each run: build/perf/perf --case CASE --frames 3 --ways 4 --set 1 --slots 2048,1024,512 --queue 256 --report build/perf/full-NAME.txt

It closed with `perf-reports: 12 passed, 0 failed` and took about a minute
on one core.

Cases. The analytic meshes (perf/cases.cpp) sample with minification 1.2 over
the whole display (A = 1.44), red and blue 2 texels either side of green at
the corners growing linearly with the field, eye 1 8 source rows below eye
0, PROJ_F 1000 texels. level has the head still and level; steep rolls it 30
degrees; turn yaws at 300 degrees a second with the head rolled 30 degrees
and rolling on at 100 degrees a second; nod pitches at 300 degrees a second
with 30 degrees of roll; tilt and tilt-back roll +-7.1 degrees, the slope
that defeated the starting set function. The optics cases are the steepest
meshes of tests/cases/optics (poses by their schedule.txt), the turn also
with 30 degrees of roll on every pose (`--roll 30`). Their layers case gives
the same figures as their turn, because the model samples all three stored
layers in every case.

Live tiles per layer, fills per distinct tile, scene / sensor / symbology
fills a line (mean/max, both eyes together), memory time per line of each
part (mean/p99/max of 2481 clocks), queue occupancy per eye (mean/max):

| case | live tiles | fills per tile | fills a line | part 0 clocks | part 1 clocks | splits | queue eye 0, eye 1 | min slack us | underruns |
|---|---|---|---|---|---|---|---|---|---|
| level | 1088 / 544 / 352 | 1.000 / 1.000 / 1.000 | 64.2/256, 32.1/128, 16.1/128 | 1265/1910/2351 | 1281/1916/2360 | 0 | 1.6/2, 19.7/256 | 41.11 | 0 |
| steep | 1267 / 709 / 420 | 1.000 / 1.000 / 1.000 | 60.9/95, 30.5/48, 15.3/26 | 1259/1775/2481 | 1229/1733/2481 | 0 | 1.6/17, 23.6/59 | 44.04 | 0 |
| turn | 1388 / 772 / 450 | 1.000 / 1.000 / 1.001 | 52.2/162, 26.2/54, 13.2/71 | 1165/1726/2481 | 1135/1691/2481 | 0 | 1.7/85, 28.0/256 | 39.19 | 0 |
| nod | 1270 / 714 / 421 | 1.004 / 1.004 / 1.004 | 55.5/407, 27.7/206, 13.9/106 | 1197/2446/2482 | 1170/2429/2482 | 0 | 1.6/33, 31.8/256 | 31.48 | 0 |
| tilt | 1119 / 576 / 352 | 1.000 / 1.000 / 1.000 | 64.2/95, 32.1/64, 16.1/31 | 1262/1782/2180 | 1293/1782/2168 | 0 | 1.6/2, 22.6/67 | 43.96 | 0 |
| tilt-back | 1120 / 640 / 352 | 1.000 / 1.000 / 1.000 | 64.2/95, 32.1/128, 16.1/31 | 1255/1926/2253 | 1253/1911/2177 | 0 | 1.6/2, 22.4/62 | 44.01 | 0 |
| optics-level | 792 / 414 / 269 | 1.000 / 1.000 / 1.000 | 60.0/76, 30.0/49, 15.0/25 | 1303/1689/2481 | 1331/1715/2481 | 0 | 13.3/52, 26.5/53 | 44.11 | 0 |
| optics-level, roll 30 | 771 / 452 / 283 | 1.000 / 1.000 / 1.000 | 50.7/70, 25.4/39, 12.7/22 | 1205/1569/2481 | 1178/1522/2481 | 0 | 7.2/51, 23.9/52 | 44.13 | 0 |
| optics-turn | 668 / 356 / 235 | 1.000 / 1.000 / 1.000 | 48.2/62, 24.2/37, 12.1/22 | 1159/1489/2481 | 1178/1492/2481 | 0 | 12.6/44, 25.5/57 | 44.07 | 0 |
| optics-turn, roll 30 | 784 / 462 / 289 | 1.000 / 1.000 / 1.000 | 42.7/100, 21.4/34, 10.8/35 | 1061/1564/2108 | 1036/1554/2140 | 0 | 8.6/164, 27.5/182 | 42.15 | 0 |

The warp finishes every line at least 31 us (1.5 lines) before scanout
needs it. Memory time averages about half a line on each part. The mean fill
latency is 0.25 to 0.64 us, and the longest is 14.6 us (nod), during a
burst. No fragment was split: with minification at most 1.2 the two pixels
of a pair never lie more than two texels apart. Staging never overflowed,
and the closest write left its staging 61.7 us before the deadline.

Where the worst lines come from:

* level, line 51 of every frame: the top edge of the source enters the
  footprint across the whole width at once, 256 scene, 128 sensor and 128
  symbology tiles in one line (2351 and 2360 clocks).
* nod and turn: every 1 kHz pose step moves the footprint by about 5 source
  rows (nod) or 5 texels sideways (turn), and the line after it fetches a
  band of new tiles (up to 407 scene tiles in a nod line).
* the bottom tile row of an input frame: 3 of 4 tile columns hold partial
  tiles that complete with the last source line, up to 210 writes a part in
  one line.
* part balance: in the turn's worst line part 0 read 177 tiles and part 1
  read 14 (2471 against 718 clocks). Rows near certain slopes put most new
  tiles of a line on one part.

Part balance was looked at once more on the level mesh rolled by `--roll`
(two frames each, `build/perf/perf --case build/perf/cases/level --roll R
--frames 2 --ways 4 --set 1 --slots 2048,1024,512`):

| roll | most uneven line, part 0 / part 1 reads | p99 memory clocks, parts 0 / 1 | underruns |
|---|---|---|---|
| 0 | 55 / 52 | 1910 / 1920 | 0 |
| +20.56 | 179 / 46 | 2355 / 2345 | 0 |
| -20.56 | 109 / 91 | 1807 / 1821 | 0 |
| 30 | 82 / 69 | 1769 / 1733 | 0 |
| +36.87 | 29 / 298 | 2468 / 2481 | 0 |
| -36.87 | 57 / 34 | 2011 / 2029 | 0 |

The part select `(i + (i >> 2) + j) mod 2` thus loads one part far more than
the other on some lines at some slopes. The three-line lead absorbed it in
every run, but at +20.56 degrees the 99th-percentile line already needs 95%
of a line on a part. Other part selects were not run.

Not covered: meshes with minification 1.2 on the axis and the optics'
curvature together, rolls beyond 35 degrees in a turn, and everything that
doc/performance.rst lists as left out of the model.
