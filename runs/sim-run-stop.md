# Top-level case run_stop on 3f2e9f9 and on the mended RTL

The case run_stop (tests/cases/tb/run_stop) holds `CONTROL.run` at 0 for two frames, sets it to 1
for one and back to 0, with the panels enabled, every layer on and every source live. Its meshes
stretch display columns 320 to 351 to about 3.2 texels a pixel, so every pair there is split in
every color: 48 split pairs a line and eye, 1,536 a frame of 16 lines for both eyes.

Before 891fefe only the scanout took `run`. With run at 0 the panels were black, but the warp
still started every line of the frame, counted its splits and fetched its tiles. 891fefe copies
`run` at the line 770 latch in `hmd_warp_frame`, so a frame with run at 0 starts no line and no
warm-up, and the scanout takes that copy at the frame start.

Both runs use the harness and case of 22856c0, whose RTL is that of 4c6c8c4. The old run used a
worktree of 3f2e9f9 with the harness and case files copied in.

```
3f2e9f9:
run schedule frame 0 (run 0): SPLIT_COUNT 6384 to 7920
run schedule frame 0 (run 0): 886 SDRAM reads, 2176 writes
run schedule frame 2 (run 1): SPLIT_COUNT 9456 to 10992, rise 1536, model 1536 over 16 + 16 lines
FAIL SPLIT_COUNT unchanged over every frame with run 0: 6384 at the first checked frame, with run 0 since the board reset
FAIL SDRAM read only in frames with run 1: frame 0 (run 0): 886 SDRAM reads, 2176 writes
21 passed, 2 failed

22856c0:
run schedule frame 2 (run 1): SPLIT_COUNT 0 to 1536, rise 1536, model 1536 over 16 + 16 lines
run schedule frame 2 (run 1): 885 SDRAM reads, 2176 writes
run schedule frame 2 (run 1): 16 and 16 lines, 4 and 1 black, 32 matching the model
23 passed, 0 failed
```

| Frame (run) | SPLIT_COUNT rise, 3f2e9f9 | SDRAM reads, 3f2e9f9 | SPLIT_COUNT rise, 22856c0 | SDRAM reads, 22856c0 |
|---|---|---|---|---|
| before the first checked frame (0) | 6,384 | not counted | 0 | not counted |
| 0 (0) | 1,536 | 886 | 0 | 0 |
| 1 (0) | 1,536 | 883 | 0 | 0 |
| 2 (1) | 1,536 (model 1,536) | 885 | 1,536 (model 1,536) | 885 |
| 3 (0) | 1,536 | 890 | 0 | 0 |

Every frame issued 2,176 SDRAM write bursts on both RTLs, and every line of the frames with run 0 was
black on both. The panel check therefore does not tell the two apart. On 3f2e9f9 the frame with
run 1 already raised the count by exactly the model's figure, so only the frames with run 0 fail.

The checks were seen to fail on the mended RTL with `--plant-run`. Expecting run 0 in frame 2
fails the SPLIT_COUNT, SDRAM read and panel checks (14 passed, 8 failed). Expecting run 1 in frame
0 fails the split rise (23 lines match no model candidate, so the count is not known), the SDRAM
read check and the panel check (18 passed, 6 failed).

The five black lines of frame 2 (four on the left panel, one on the right) are lines that the
model also draws black, because their footprint lies above the rows of the short source frame.
Their layer masks cannot be told from their pixels. Their split count is taken with the layers and
world mask that the other lines of the frame show, and with the pose of the nearest line of the
same eye.

The case simulates 12.4 ms in 230 to 276 s with four runs side by side (about 21 s a simulated
millisecond). Most of that time is spent on the configuration, which ends at 6.2 ms. In `make
sim-top` at 22856c0 (`TB_JOBS=4`, 18 min 23 s) it took 273.5 s, against 400.6 s for base and
576.3 s for loss on the same run, and every case passed but reset_streams, which failed only its
listed scene return check (3.186 ms against 2.895 ms).
