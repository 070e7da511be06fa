# Perf: WAYS and the SET function

The starting set function `SET(a, b) = (a + 8b) mod S` (a = i >> 1,
b = j >> 1) maps every tile of a row with slope -1/8 in (a, b) to one set,
because one step down and eight across adds 8 - 8 = 0. Scene rows have that
slope at a roll of -7.1 degrees (case tilt-back), and the optics meshes bend
their rows through it near the corners. More ways do not cure it: with 8
ways tilt-back still puts 16 live scene tiles in one set.

The replacement is `SET(a, b) = a mod S`, the tile column pair alone. A level
row then visits every set once per tile row, and a row at roll theta puts in
one set only the tiles of one column that the live band covers, about
(band / cos(theta) + w tan(theta)) / 2h of them per tag bank. The turn case,
which rolls from 30 to 35 degrees, keeps at most 4 live scene tiles in a set.
The function fails only as the rows approach vertical, far outside the
30-degree envelope. With 2048 scene slots (S = 128) and
1024 sensor slots (S = 64) the column pairs of a row (128 and 64) each get a
set of their own. Symbology has 64 column pairs and 32 sets, so columns 64
texels apart share a set.

Commands (three frames, 2048 / 1024 / 512 slots, queue 256):

    build/perf/perf --case CASE --frames 3 --ways 4 --set 0 --slots 2048,1024,512   # set0-2048
    build/perf/perf --case CASE --frames 3 --ways 8 --set 0 --slots 2048,1024,512   # set0-w8
    build/perf/perf --case CASE --frames 3 --ways 4 --set 1 --slots 2048,1024,512   # rec
    build/perf/perf --case CASE --frames 3 --ways 8 --set 1 --slots 2048,1024,512   # set1-w8

Underruns and fills per distinct tile (scene / sensor / symbology):

| case | SET 0, 4 ways | SET 0, 8 ways | SET 1, 4 ways | SET 1, 8 ways |
|---|---|---|---|---|
| level | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |
| steep | 0, 1.000 / 1.000 / 1.082 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |
| turn | 0, 1.000 / 1.000 / 1.075 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.001 | 0, 1.000 / 1.000 / 1.000 |
| nod | 805, 1.831 / 1.004 / 1.096 | 0, 1.004 / 1.004 / 1.004 | 0, 1.004 / 1.004 / 1.004 | 0, 1.004 / 1.004 / 1.004 |
| tilt | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |
| tilt-back | 4511, 9.724 / 1.000 / 12.512 | 4468, 7.484 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |
| optics-level | 0, 1.494 / 1.945 / 1.080 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |
| optics-turn | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |
| optics-turn, roll 30 | 0, 1.000 / 1.000 / 1.001 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 | 0, 1.000 / 1.000 / 1.000 |

Most live tiles in one set, worst case over the runs (scene / sensor /
symbology): SET 1 with 4 ways 4 / 4 / 5 (turn), against 16 / 6 / 8 for SET 0.
The nod case shows what the SET 0 tail costs even where it does not collapse:
its pose steps move the rows through the bad slope and 1.8 fetches a scene
tile follow (805 underruns with 2048 slots).

We keep WAYS = 4 with SET 1. Eight ways gain nothing measurable once the
set function is right (symbology 1.001 to 1.000 on the turn) and double the
tags each tag bank must read and compare per eye and clock. The symbology
directory is the tight one: 450 live tiles of 512 in the turn's first frame
and 5 live in one set, which costs 0.1% extra symbology fills and no
underrun. Reports are in build/perf/runs/{set0-2048,set0-w8,rec,set1-w8}--*.txt.
Not run: set functions other than these two, and rolls beyond the turn's
35 degrees.
