# Warp timing: pose table read and alert head lookup

We time each unit alone with `make ooc TOP=<module> FREQ=120` (flow/synth.tcl, nextpnr-ecp5
`--out-of-context --placer static`, seed 1), and seed 2 by the same nextpnr command on the same
netlist, the two seeds side by side. The target is 120 MHz, a third above the 90 MHz of
`clk_warp`. The figures before come from main at 2726b8e, those after from 8c882b2 (pose
unit), d94a47a and 0d98bf6 (alert stage and eye).

| Unit | Version | Seed | Fmax (MHz) | Worst path, start to end |
|---|---|---|---|---|
| `hmd_warp_pose` | 2726b8e | 1 | 107.56 | `u_rom.table_rom` DOB1 through the SECDED decoder into `double_err` (9.3 ns, 5.3 ns of it logic) |
| `hmd_warp_pose` | 2726b8e | 2 | 108.26 | `u_rom.table_rom` DOA3 through the decoder into `double_err` |
| `hmd_warp_pose` | 8c882b2 | 1 | 152.98 | `q2_product` through the rounding and saturation into `q3_q` (6.5 ns) |
| `hmd_warp_pose` | 8c882b2 | 2 | 147.56 | `q2_product` through the rounding and saturation into `q3_q` (6.8 ns) |
| `hmd_warp_alert` | 2726b8e | 1 | 91.42 | `in_read` through the queue RAM, the window compares, `go` and `advance` back into `in_read` (10.9 ns, 8.1 ns of it routing) |
| `hmd_warp_alert` | 2726b8e | 2 | 94.66 | `in_read` through the placement compares into `slot_zero` (10.6 ns) |
| `hmd_warp_alert` | d94a47a | 1 | 109.84 | `u_flight` pointer vote through the flight RAM and the window compare into `arrival_in` (9.1 ns, 6.6 ns of it routing) |
| `hmd_warp_alert` | d94a47a | 2 | 113.33 | `u_flight` pointer vote through the flight RAM and the window compare into `arrival_in` (8.8 ns) |
| `hmd_warp_alert` | 0d98bf6 | 1 | 114.76 | the landing request register `landed` through the compare with the new placement into `arrival_in` (8.7 ns, 6.2 ns of it routing) |
| `hmd_warp_alert` | 0d98bf6 | 2 | 118.23 | `in_key` through the head lookup and the placement into `slot_valid` (8.5 ns, 6.0 ns of it routing) |
| `hmd_warp_frag` | 2726b8e | 1 | 137.61 | `u_ctrl` vote into the clock enable of `current` (7.3 ns, 5.8 ns of it routing) |
| `hmd_warp_frag` | 2726b8e | 2 | 150.47 | `u_ctrl` vote into the clock enable of `current` |
| `hmd_warp_eye` | 2726b8e | 1 | 90.64 | `u_alert.in_read` through the head lookup into `u_alert.line_open` (11.0 ns, 7.5 ns of it routing) |
| `hmd_warp_eye` | 2726b8e | 2 | 89.29 | `u_frag.head` through the alert placement of an entering fragment into the queue RAM `u_alert.in_slot` (11.2 ns) |
| `hmd_warp_eye` | d94a47a | 1 | 91.89 | `u_frag.head` through the alert placement of an entering fragment into `u_alert.in_slot` (10.9 ns, 6.9 ns of it routing) |
| `hmd_warp_eye` | d94a47a | 2 | 95.28 | `u_frag.head` through the same placement into `u_alert.in_slot` (10.5 ns) |
| `hmd_warp_eye` | 0d98bf6 | 1 | 110.35 | `u_frag.head` through the placement of an entering fragment into `u_alert.in_key` (9.1 ns, 6.2 ns of it routing) |
| `hmd_warp_eye` | 0d98bf6 | 2 | 109.94 | `u_frag.head` through the same placement into `u_alert.in_key` (9.1 ns) |

`hmd_warp_frag` was not changed, so its figures hold for both versions.

```
Info: Max frequency for clock 'clk': 107.56 MHz (FAIL at 120.00 MHz)     hmd_warp_pose, 2726b8e
Info: Max frequency for clock 'clk': 152.98 MHz (PASS at 120.00 MHz)     hmd_warp_pose, 8c882b2
Info: Max frequency for clock 'clk': 91.42 MHz (FAIL at 120.00 MHz)      hmd_warp_alert, 2726b8e
Info: Max frequency for clock 'clk': 90.64 MHz (FAIL at 120.00 MHz)      hmd_warp_eye, 2726b8e
Info: Max frequency for clock 'clk': 110.35 MHz (FAIL at 120.00 MHz)     hmd_warp_eye, 0d98bf6
Info: Max frequency for clock 'clk': 113.33 MHz (FAIL at 120.00 MHz)     hmd_warp_alert, d94a47a, seed 2
Info: Max frequency for clock 'clk': 118.23 MHz (FAIL at 120.00 MHz)     hmd_warp_alert, 0d98bf6, seed 2
```

## Pose unit

The reciprocal table's SECDED decoder sat between the block RAM output (4.3 ns clock to
output) and the pipeline register. `hmd_warp_recip_rom` has a parameter `OUTREG` that registers
the word once more before the decoder, and the pose unit sets it. The pose unit now addresses
the table from the rotation's output `s[2]` a clock earlier (the shift for the leading one is
worked out combinationally and also registered into `p1.shift`), so the table's value still
meets `p3_value` in the same clock and the points are the same, clock for clock. The default
`OUTREG = 0` keeps the one-clock table that the table's upset check reads. The pose unit grew by
23 flip-flops and lost 2 LUT4 (901 LUT4, 3,050 FF).

## Alert stage

Every limiting path started at the input queue's read pointer, which addressed the queue's
distributed RAM, whose head fields went through the window compares (a 12-bit and two 8-bit
subtractions per pixel against the window of the head's color), the hit, `go` and `advance` back
into the pointer. The same head fields fed the placement (a 12-bit subtraction, then a second sum
per residue) into the 72 slot flags. The head lookup is now worked out for both queue entries at
once from flip-flops (`in_key`) beside the queue RAM, and the pointer only picks one result. The
pick is written as an and-or, because with a multiplexer yosys (`opt_share`) merged the two
entries' compares into one behind a multiplexer of their operands and put the pointer back in
front (83.5 and 84.8 MHz).

The compares are now equalities. A window keeps, beside its first row, the upper row bits
(`row >>> 2`) plus and minus one, and likewise for its half word, so whether a slot is kept by a
move and whether a pixel lies in the window are equalities of flip-flops rather than sums. Each
entry also keeps a copy of its color's window (`entry_win`) and whether its pixels lie in it
(`entry_placed`), both judged against the window of the next clock, and the slots under its quads
(`wanted`) from the moment it enters. An answer of the alert store is judged against the window
of the clock it is registered in, as it lands, so `accept` starts from a register.

The stage is unchanged clock for clock: `make warp-test` reports the same alert reads and wait
clocks per line as before in every case compared (`optics`, `full`, `layers`, `layers-stress`,
`alert-rewrite`, `layers-zoom`, `zoom`, `stalls`, `basic`).

| Step | Seed 1 | Seed 2 |
|---|---|---|
| 2726b8e | 91.42 | 94.66 |
| head lookup per entry, picked by a multiplexer | 83.47 | 84.84 |
| picked by an and-or | 95.04 | 91.64 |
| both placement variants compared, answers judged as they land | 86.85 | 89.28 |
| kept slots by equality | 97.57 | placer aborted |
| pixels in the window by equality | 100.26 | 106.10 |
| slots under the quads and `ready` per entry | 99.76 | 100.82 |
| window copy per entry | 103.94 | 101.42 |
| `entry_placed` registered | 109.96 | 106.36 |
| window moves per entry | 117.40 | 114.09 |
| d94a47a, entering fragment compared once | 109.84 | 113.33 |
| 0d98bf6, flight queue head read a clock ahead, entering placement from single sums | 114.76 | 118.23 |

The rows of the window moves and of d94a47a differ mostly by placement, and d94a47a has the
shorter path for an entering fragment and 51 LUT4 fewer. Its limit was the flight queue: the
voted tail pointer, the distributed RAM read and the compare of the landing answer with the new
window. The request at the flight queue's tail is now read a clock ahead into a register from
the next tail pointer, and taken from the request itself when it is written there in the same
clock.

In the eye the limit of d94a47a was the placement of an entering fragment, from the generator's
output register through the pixels' minimum, maximum and distance (two carry chains in series
and a third for the row above) into the queue RAM. The order, the distances and both rows above
are now sums of the inputs taken side by side, with one carry chain before the queue.

The speed costs area. At 0d98bf6 the alert stage alone grew from 1,390 to 2,773 LUT4, 195 to 302
CCU2C and 517 to 1,112 FF (174 DPR16X4 against 190), about 2,770 LUT4 for both eyes. Most of it
is the per-entry lookup (two entries, two placement variants each), the window copies and their next
values, and the and-or picks.

## Not met and not run

- `hmd_warp_alert` reaches 114.8 and 118.2 MHz, not 120. The compare of a landing answer with
  the new placement into `arrival_in` is still a subtraction and could be an equality like the
  others. The head lookup into the slot flags, `line_open` and `in_read` follows within 0.3 ns.
- `hmd_warp_eye` reaches 110.4 and 109.9 MHz, not 120. Its limit is the path from the
  generator's output register into the alert stage's queue (9.1 ns, two thirds routing). A
  register for the entering fragment ahead of the placement would remove it, but the queue's
  ready then needs a third entry to keep one fragment a clock, which is a change of the stage's
  timing that was not made.
- The full device was not placed, so 90 MHz for `clk_warp` in the full device is unchecked.
  `hmd_warp` alone was not timed either.
- nextpnr's static placer aborted on seed 2 of one intermediate alert netlist
  (`Assertion failure: std::isfinite(init_dens_penalty)`, placer_static.cc:1041). That version
  was not timed on a second seed.
- The table's upset check (`make fault-rom`) reads the table with `OUTREG = 0`. The pose unit's
  table, with `OUTREG = 1`, was checked once by a copy of that bench with one more clock per read
  (16,384 reads, every single upset corrected and every double flagged), which is not part of the
  repository.
- `make synth` was not run, so the design's total after this change is not measured. From the
  units alone it grows by about 2,770 LUT4 (both alert stages) against 38,395 LUT4.
- The paragraph on the reciprocal tables in doc/protection.rst still describes one read
  register. The pose unit's table now has two, and an upset in either read flag register hides
  or shows the flags of one read only.
- `make lint` passes. The alert stage adds partial unused-bit warnings of its function
  arguments (16 lines against 9).
