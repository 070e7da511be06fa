# Warp timing and size with every layer

We time the warp alone with `make ooc TOP=<module> FREQ=120` (yosys `read_slang`, `synth_ecp5
-nowidelut` through flow/synth.tcl, nextpnr-ecp5 `--85k --package CABGA381 --speed 8
--out-of-context --placer static`, default seed, and seed 2 once by the same nextpnr command on
the same netlist), a third above the 90 MHz of `clk_warp`. Most
steps were timed on `hmd_warp_eye` (one eye: pose unit, fragment generator, alert stage and
pixel lanes), which places in 5 minutes against 20 for `hmd_warp`. `hmd_warp` adds the meshes,
the registers, the alert store and the frame control. Rows without a commit were timed from the
working copy between two commits and are named by their change.

| Version | Top | Fmax (MHz) | Limiting path |
|---|---|---|---|
| alert quads taken per pixel from the whole window | `hmd_warp` | 50.76 | alert head positions through min, max and window target into the slot state (19.7 ns) |
| 4 x 4 alert block, placement worked out as a fragment enters | `hmd_warp` | 50.24 | alert head through the request priority into the request register (19.9 ns, 5.9 ns of it logic) |
| request slot picked a clock ahead | `hmd_warp_eye` | 60.67 | alert head through the hit, `go` and `advance` into the input queue's multiplexers (16.5 ns) |
| queues with fixed slots and read pointers | `hmd_warp_eye` | 64.57 | queue slot through the hit into a request priority built as a chain of 18 LUTs |
| c701405, priority as a tree per color | `hmd_warp_eye` | 80.74 | queue slot through the placement variant, the new row sums and the kept compares into the slot flags (12.4 ns, 3.7 ns of it logic) |
| c701405 | `hmd_warp` | 68.90 | alert queue slot through the hit into the patience counter (14.5 ns, 4.0 ns of it logic) |
| c701405 | `hmd_warp_datapath` | 155.57 | met |
| kept rows from the window's move, outside rows from constants | `hmd_warp_eye` | 74.80 | generator head through the placement sums of a fragment entering the alert stage (13.4 ns) |
| 5b497e7, outside rows back at the head, wait flag registered | `hmd_warp_eye` | 79.06 | flight pointer vote through the flight RAM and the window compare into the slot flags (12.7 ns) |
| aba7020, answers registered before the window compare | `hmd_warp_eye` | 93.94 | alert queue slot through the placement compares into the slot flags (10.7 ns, 3.3 ns of it logic) |
| aba7020, seed 2 | `hmd_warp_eye` | 88.81 | alert queue slot through the hit compares and `advance` into `line_open` (11.3 ns, 3.7 ns of it logic) |
| aba7020 | `hmd_warp` | 87.20 | alert queue slot through the placement compares into a slot RAM write enable and `slot_valid` (11.5 ns, 3.2 ns of it logic) |
| a63a773, settings latched at 770 | `hmd_warp` | 88.21 | alert queue slot through the placement compares into `slot_valid` (11.3 ns, 3.4 ns of it logic) |
| a63a773, seed 2 | `hmd_warp` | 88.23 | alert queue slot through the hit compares and `advance` into `line_open` (11.3 ns, 3.7 ns of it logic) |

The lanes' own datapath (quad selection, four filters, blend and line buffer write) meets 120
MHz alone. Every limiting path of the eye ran through the alert stage, and routing took 60 to
75% of each, because the alert stage's decisions fanned out to its 316-bit queue entries.

```
Info: Max frequency for clock 'clk': 88.21 MHz (FAIL at 120.00 MHz)     hmd_warp, a63a773
Info: Max frequency for clock 'clk': 88.23 MHz (FAIL at 120.00 MHz)     hmd_warp, a63a773, seed 2
Info: Max frequency for clock 'clk': 87.20 MHz (FAIL at 120.00 MHz)     hmd_warp, aba7020
Info: Max frequency for clock 'clk': 93.94 MHz (FAIL at 120.00 MHz)     hmd_warp_eye, aba7020
Info: Max frequency for clock 'clk': 155.57 MHz (PASS at 120.00 MHz)    hmd_warp_datapath, c701405
Info:               DP16KD:      36/    208    17%                     hmd_warp, aba7020
Info:           MULT18X18D:     108/    156    69%
Info:         TRELLIS_COMB:   30929/  83640    36%
Info:         TRELLIS_RAMW:     380/  10455     3%
```

## Causes and fixes

The first alert stage took each pixel's four texels from the whole window of its color, a
768-input multiplexer per texel bit, which cost 4,186 LUT4 per eye and put the window target
arithmetic in series with the slot state. The window is now reduced to a 4 x 4 block in bank
order at the leftmost column of the pixels served (one 8-to-1 choice per block texel), and each
pixel's quad is taken from the registered block in the next clock, as from a cache window. The
three colors of a window slot share one address of a distributed RAM, so the color choice costs
no LUTs. The window's first row, first half word and block column are worked out as the
fragment enters the stage. Moving the test for rows outside the layer there as well made that
entry path the longest (74.80 MHz), so it went back to the head, as compares of the first row
with constants.

The request priority was written as nested loops with a found flag, which yosys built as a chain.
It is now an 8-bit lowest-set-bit per color and a choice between the colors. The slot is picked
a clock ahead from registered preferences and issued only if it is still empty. A pick that
waits for the port is held until it goes, because passing over it raised the alert waits on the
bench's steep mesh from 51 to 78 clocks a line (54 with the hold).

The input and output queues keep their entries in place and move read pointers, and the
selection stage loads whenever it is free, so the head's decision drives a few pointer and valid
flops instead of 316-bit multiplexers and clock enables. The answers of the alert store are
registered with their request before they are compared with the window.

## Sizes

Per eye, from the report of aba7020 (`make ooc TOP=hmd_warp_eye`; flow/synth.tcl keeps the units
of flow/units.csv apart and counts the rest in the eye):

| Unit | LUT4 | CCU2C | FF | DPR16X4 | EBR | MULT18 |
|---|---|---|---|---|---|---|
| `hmd_warp_frag` | 1,539 | 524 | 2,209 | 0 | 0 | 0 |
| `hmd_warp_datapath`, with `hmd_warp_quad` | 2,424 | 510 | 5,203 | 0 | 0 | 40 |
| of it `hmd_warp_quad` (synthesized alone) | 1,566 | 0 | 160 | 0 | 0 | 0 |
| `hmd_warp_alert` and the eye's own logic | 1,588 | | 677 | 190 | 2 | 0 |
| `hmd_warp_pose` | 847 | 525 | 3,026 | 0 | 1 | 14 |

Both eyes' lanes (fragment generators, alert stages, filters and blend, without the quad
selection) take 2 x (1,539 + 2,424 - 1,566 + 1,588) = 7,970 LUT4 and 380 DPR16X4 against the
10,800 LUT4 of the datapath row, and 80 MULT18, 20 a lane. Of the DPR16X4, 128 hold the alert
windows, 48 the alert stage's queues and 12 its requests in flight. The quad selection, 3,132
LUT4 for both eyes, is counted in the tile cache row. The two EBRs of the eye are its point
buffers. flow/units.csv does not list `hmd_warp_alert` (datapath row) or `hmd_warp_quad` (cache
row) yet, so the per-unit table of `make synth` counts them in `hmd_warp`.

## Alert port load

The warp unit bench on the steepest optics meshes (`--optics tests/cases/optics/level`, every
layer on, the whole alert layer written), eye 0 and eye 1:

| Run | Lines | Reads a line | Most reads in a scan line | Wait clocks a line (worst line) |
|---|---|---|---|---|
| 5b497e7, `make warp-test` case `optics` | 0-39 | 249, 260 | 307, 305 | 3.5, 9.8 (16, 25) |
| 5b497e7, same with `--lines 768 --frames 1` | 0-767 | 247, 247 | 307, 305 | 17.1, 19.0 (28, 28) |
| aba7020, `make warp-test` case `optics` | 0-39 | 249, 260 | 307, 308 | 3.6, 10.4 (18, 26) |
| aba7020, same with `--lines 768 --frames 1` | 0-767 | 247, 247 | 308, 308 | 18.1, 19.8 (30, 30) |

The bench's own mesh curves far more at the top lines (case `layers`: 482 reads a line, 567 at
most in a scan line, 59 to 62 wait clocks a line), which is above half the port for both eyes.
No case underran.

## Not met and not run

- No version reaches 120 MHz on `hmd_warp_eye` or `hmd_warp`. The last, a63a773, gives 88.2 MHz
  on `hmd_warp` on seeds 1 and 2 (the eye of aba7020 88.8 to 93.9 MHz), below even the 90 MHz
  of `clk_warp` on the whole warp. The alert stage's placement into its slot flags is the limit, and 70% of that path
  is routing. The next step is to decide the placement for the next head a clock ahead.
- The bench case `layers-zoom` at a zoom of 2.6 (beyond the minification of 2 that the pair
  scheme serves without splits) with layers on both coordinate pairs split 384 pairs a line and
  underran 5 lines at the end of each frame. The committed case runs at 2.3 (29,529 splits, no
  underrun).
- The warp was not placed with the tile cache or inside the whole design in these runs.
