# Perf: fragment queue depth and miss FIFO depth

The fragment queue lets the tag stage run ahead of the window reads by the
fill latency. If it is shorter than the round trip (tag stage, crossing,
arbiter, ACTIVE, CAS latency, burst, completion synchronizer), every miss
stops the stream, the eye drops below 1536 fragments in 1861 clocks and the
lines fall behind one after another. The model's round trip is 0.3 us mean
(27 clocks of ``clk_warp``) and up to 10 to 15 us in a burst. Because the
model folds the controller's own pipeline into fixed delays, we also ran
with 24, 96 and 288 ``clk_mem`` clocks (0.2, 0.8 and 2.4 us) added to every
fill (`--fill-delay`).

    build/perf/perf --case CASE --frames 3 --ways 4 --set 1 --slots 2048,1024,512 --queue Q [--fill-delay D]

Cases turn, nod (analytic envelope) and the optics turn rolled 30 degrees.
Entries are underruns over three frames, with the largest occupancy of
eye 1 in brackets where the run passed:

| queue | added delay | turn | nod | optics-turn, roll 30 |
|---|---|---|---|---|
| 16 | 0 | 1049 | 1086 | 0 (16) |
| 32 | 0 | 0 (32) | 0 (32) | 0 (32) |
| 32 | 24 | 540 | 634 | 0 (32) |
| 64 | 0 | 0 (64) | 0 (64) | 0 (64) |
| 64 | 24 | 0 (64) | 0 (64) | 0 (64) |
| 64 | 96 | 3041 | 3755 | 1793 |
| 128 | 96 | 0 (128) | 0 (128) | 0 (128) |
| 128 | 288 | 4473 | 4486 | 4505 |
| 256 | 0 | 0 (256) | 0 (256) | 0 (182) |
| 256 | 96 | 0 (256) | 0 (256) | 0 (230) |
| 256 | 288 | 0 (256) | 0 (256) | 0 (256) |

The failure is a cliff, not a slope: the passing runs keep the same slack
(turn 39.2 us at 256, 38.4 us at 256 with 96 clocks added, 36.8 us with
288), and one step shallower they fail on nearly every line. The occupancy
is lopsided: eye 1, whose mesh samples 8 rows lower, meets the new tiles
first (mean 28 entries), and eye 0 finds them filled (mean 1.7).

We keep the depth at 256. The model needs 32, and 64 with 0.2 us of
unmodelled latency. 256 still runs clean with 2.4 us added, which covers the
controller pipeline, the SECDED stages and the crossing with room to spare.
Depth does not set the EBR count of a queue up to 512 entries (the entry
width does).

The miss FIFO per (layer, part) does not affect underruns: with 16 entries
the tag stage waits on a full FIFO now and then and the slack is unchanged
(turn 39.2 us, nod 31.0 us, optics 42.1 us, no underrun). Unbounded, the
FIFO would grow to 156 (turn), 321 (nod) and 116 (optics) entries during
the bursts, so any depth above 16 works and none holds a burst whole.

Input phases: with all three inputs in phase (`--phase 0,0,0`), so that the
writers' bursts coincide, the turn still runs clean (mean memory time 1205
and 1177 clocks a line against 1165 and 1135).

Reports: build/perf/runs/{q*,fifo*,phase0}--*.txt. Not run: queue depths
between the steps above, and added delay on the other cases.
