# Perf: scene store of 1024 or 2048 slots

The question is whether the shared scene store of 1024 slots (16K texels)
holds the live set of both eyes when their meshes sample 8 source rows
apart. With SET = a mod S and 4 ways (perf-set-function.md) we ran both sizes:

    build/perf/perf --case CASE --frames 3 --ways 4 --set 1 --slots 1024,1024,512   # set1-1024
    build/perf/perf --case CASE --frames 3 --ways 4 --set 1 --slots 2048,1024,512   # rec

At the envelope (analytic meshes with minification 1.2 over the whole
display, 4 texels of red-blue separation at the corners, eyes 8 rows apart,
head rolled 30 degrees, cases steep, turn and nod) the scene live set is
1267 to 1390 tiles, 20.3K to 22.2K texels, which matches the 20.2K of the
estimate in doc/specification.rst. 1024 slots cannot hold it. The trailing
eye finds its tiles evicted, the scene is fetched 4.3 to 5.1 times over, the
memory time reaches 1911 to 2082 clocks of 2481 a line, and the warp never
catches up. 2048 slots hold it with every tile fetched once.

The optics meshes reach minification 1.2 only in the corners (0.85 on the
axis). Their live set is 668 to 792 tiles, and 784 with the head rolled 30
degrees, so 1024 slots carry them with no underrun at up to 1.35 fetches a
scene tile.

| case | scene slots | scene live tiles (texels) | fills per scene tile | memory clocks a line, parts 0, 1 | min slack us | underruns |
|---|---|---|---|---|---|---|
| steep | 1024 | 1267 (20.3K) | 5.098 | 2073, 2082 | unfinished | 4229 |
| steep | 2048 | 1267 (20.3K) | 1.000 | 1259, 1229 | 44.04 | 0 |
| turn | 1024 | 1390 (22.2K) | 4.386 | 1868, 1855 | unfinished | 3159 |
| turn | 2048 | 1388 (22.2K) | 1.000 | 1165, 1135 | 39.19 | 0 |
| nod | 1024 | 1270 (20.3K) | 4.332 | 1911, 1905 | unfinished | 3803 |
| nod | 2048 | 1270 (20.3K) | 1.004 | 1197, 1170 | 31.48 | 0 |
| level | 1024 | 1088 (17.4K) | 1.360 | 1356, 1369 | 41.11 | 0 |
| level | 2048 | 1088 (17.4K) | 1.000 | 1265, 1281 | 41.11 | 0 |
| optics-turn, roll 30 | 1024 | 784 (12.5K) | 1.353 | 1136, 1109 | 41.16 | 0 |
| optics-turn, roll 30 | 2048 | 784 (12.5K) | 1.000 | 1061, 1036 | 42.15 | 0 |

One alternative was tried on the cause, the trailing eye's evictions: a
replacement that passes over slots only one eye has read (`--replace 1`).
It does not help, because the shortfall is in every set and not in the
choice of victim (steep 5.281 fetches a tile and 4221 underruns, turn 4.816
and 4205; reports eyeaware-1024--*.txt).

We recommend 2048 scene slots. The requirement allows minification 1.2 and
30 degrees of roll with the eyes 8 rows apart, and only 2048 slots hold that
live set. The store then runs at 68% of its slots in the worst frame
(turn). The tile shapes of doc/formats.rst stay. Of the 16-texel scene
shapes, 4x4 gives the narrowest band at 30 degrees (h cos + w sin is 5.5
against 5.7 for 8x2 and 7.9 for 2x8), and the 8 rows between the eyes are
the larger part of the band whatever the shape. This was derived, not run.
Not measured: a mesh with minification 1.2 on the axis together with the
optics' curvature, which would lie between the two groups above.
