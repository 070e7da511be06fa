# Warp block timing with both eyes and the shared alert store

We timed the warp block (`hmd_warp`: registers, meshes, alert store, frame control and both
eyes) and one eye (`hmd_warp_eye`) alone with `make ooc TOP=<module> FREQ=120 SEED=<n>` on seeds
1 and 2, the two seeds side by side. Before 8a510bd the target gave no seed to nextpnr, so every
"seed" placed with nextpnr's default seed into one folder. It now passes `--seed` and keeps each
seed in `build/ooc/<top>/seed<n>`. Both modules have one clock port, `clk`, and nextpnr reports
exactly one clock, constrained at 120 MHz, a third above the 90 MHz of `clk_warp`. Out of
context the ports carry no constraint, so paths from the register bus inputs and to the outputs
are not timed, and nextpnr reports no hold check.

The figures before come from main at 2aa18d8 (`hmd_warp` was last timed at 2726b8e, 85.26 MHz),
those after from 850e765.

| Top | Version | Seed | Fmax (MHz) | Worst path, start to end |
|---|---|---|---|---|
| `hmd_warp` | 2aa18d8 | 1 | 99.75 | `u_regs.bad_q` through the lowest failing entry into the shadow read address and `read_b` (10.02 ns, 7.65 ns of it routing) |
| `hmd_warp` | 2aa18d8 | 2 | 100.44 | the store's lane tag voter, `rd_valid` across the block (3.83 ns of one net) into eye 1's landing, flight count and `room` (9.96 ns, 7.27 ns routing) |
| `hmd_warp` | 850e765 | 1 | 109.08 | eye 1's `in_key` (pixel 0 valid) through the variant and the window's left column into the block choice from the slot RAM and `sel_block` (9.17 ns, 7.15 ns routing) |
| `hmd_warp` | 850e765 | 2 | 105.51 | `u_regs.staged` through the staged pose parity checks and the commit into the `POSE_SERIAL` copies (9.48 ns, 7.64 ns routing) |
| `hmd_warp_eye` | 2aa18d8 | 1 | 112.30 | `u_alert.in_key` (pixel 0 valid) through the head lookup and the windows that move into `entry_placed` (8.90 ns, 6.89 ns routing) |
| `hmd_warp_eye` | 2aa18d8 | 2 | 111.45 | `u_alert.entry_win` through the kept-slot compares into `slot_valid` (8.97 ns, 6.96 ns routing) |
| `hmd_warp_eye` | 850e765 | 1 | 116.47 | `u_alert.in_key` (row of placement a) through the kept-slot compares, the variant and the head pick into `slot_pending` (8.59 ns, 6.75 ns routing) |
| `hmd_warp_eye` | 850e765 | 2 | 116.10 | `u_alert.in_key` (row of placement b), the same compares into `slot_pending` (8.61 ns, 6.78 ns routing) |

```
ERROR: Max frequency for clock 'clk': 99.75 MHz (FAIL at 120.00 MHz)     hmd_warp, 2aa18d8, seed 1
ERROR: Max frequency for clock 'clk': 100.44 MHz (FAIL at 120.00 MHz)    hmd_warp, 2aa18d8, seed 2
ERROR: Max frequency for clock 'clk': 109.08 MHz (FAIL at 120.00 MHz)    hmd_warp, 850e765, seed 1
ERROR: Max frequency for clock 'clk': 105.51 MHz (FAIL at 120.00 MHz)    hmd_warp, 850e765, seed 2
ERROR: Max frequency for clock 'clk': 116.47 MHz (FAIL at 120.00 MHz)    hmd_warp_eye, 850e765, seed 1
ERROR: Max frequency for clock 'clk': 116.10 MHz (FAIL at 120.00 MHz)    hmd_warp_eye, 850e765, seed 2
Info:               DP16KD:      38/    208    18%                       hmd_warp, 850e765
Info:           MULT18X18D:     108/    156    69%
Info:         TRELLIS_COMB:   29792/  83640    35%
Info:         TRELLIS_RAMW:     366/  10455     3%
```

The steps between, from the working copy, named by their change (one seed each unless shown):

| Step | Top | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| eye registers the store's grant and answer, repair entry registered | `hmd_warp` | 1 | 96.94 | staged pose parity, commit, into the pose age copies (10.32 ns) |
| and the age restarted from a registered commit, cross-entry placement compares | `hmd_warp` | 1 | 94.01 | walk entry through the reset value's trim and parity into `staged` (10.64 ns) |
| same | `hmd_warp` | 2 | 98.57 | eye 0's `in_key` (placement b) through the outside-the-layer bits into `slot_zero` (10.15 ns) |
| and reset values from a table with their parity, outside bits kept with each entry | `hmd_warp` | 1 | 103.53 | staged pose parity, commit, into a pose copy (9.66 ns) |
| same | `hmd_warp_eye` | 1 | 106.45 | `in_count` through `placing` and the colors' moves into `entry_placed` (9.39 ns) |
| and the moved entries written out | `hmd_warp_eye` | 1 | 105.94 | `in_key` through the kept-slot compares into `slot_pending` (9.44 ns) |
| cross-entry compares dropped (850e765) | both | 1, 2 | see above | |

## Causes and fixes

The alert store sits between the two eyes, which the placer puts at opposite sides of the block
(store at column 32, eye 1 at column 109 on seed 2), so any logic behind the store's outputs
in the eye starts with one long net. Each eye now registers the grant, `rd_valid` and the
word as they arrive. The grant and `rd_valid` move the flight pointers, so their registers are
triplicated (`u_granted`, `u_answered`). With the grant a clock later, a channel learns it two
clocks after its offer, so the eye offers from three channels in turn instead of two, and the
room leaves a place for both offers whose grants are not yet known. No path between the store
and an eye is among the worst on either seed now. The store itself is unchanged.

`hmd_warp_regs` had three paths of its own. The lowest failing entry was a priority chain
between `bad_q` and the shadow read address, and is now found before the register. The walk's
reset values went through the host trim and its parity tree, and now come from a table that
holds each value with its parity. The commit drove the pose age copies through the staged pose
parity checks, and the age now restarts a clock later from the commit registered with it
(`committed`, in the age's TMR register), reading zero in between, so the age seen by the frame
control is the same clock for clock. What is left is the commit into the committed pose and
`POSE_SERIAL` copies. The commit must check exactly the values it loads, because an upset
between a registered check and the load would be committed, so the parity trees stay in front
of the load enable.

In the eye, the outside-the-layer slots of both placements are functions of the placement
alone and are now kept with each queued entry, worked out as it enters, and whether each
entry's window moves is written out from the entries' own flags instead of a choice among the
three colors' moves. A version that also compared every entry's pixels with the placements of
both entries in both variants ahead of the head pick grew the alert stage from 2,747 to 3,706
LUT4 in the eye and was slower (106.45 MHz), so it was dropped.

What limits the eye now is the alert stage's head loop in one clock: the head's placement
compared with its color's window for the kept slots (equalities of flip-flops, three LUT levels),
the variant, the pick by the queue's read pointer, and the 72 slot flags, eight LUT levels with
80% routing. Removing it means judging the kept slots a clock ahead from the next window and the
next keys, which changes the stage's structure and was not attempted.

## Sizes

`make synth` at 850e765 (per-unit table of `scripts/unit_table.py`), per eye:

| Unit | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|
| `hmd_warp_alert` | 2,741 and 2,783 | 197 | 1,119 | 126 |
| `hmd_warp_frag` | 1,504 and 1,492 | 476 | 2,105 | 0 |
| `hmd_warp_datapath` without `hmd_warp_quad` | 966 | 536 | 2,715 | 28 |
| `hmd_warp_pose` | 795 and 800 | 369 | 1,949 | 15 |

| Row | LUT4 | Budget | `hmd_warp` out of context |
|---|---|---|---|
| Color datapath (generators, alert stages, lanes of both eyes) | 10,452 | 10,800 | 10,399 |
| Pose and mesh update (both pose units, `hmd_warp_mesh`) | 3,159 | 5,000 | 3,121 |

The hierarchical report of the `hmd_warp` run uses the same flow/synth.tcl and keeps the same
units, and its rows lie within 0.5% (53 and 38 LUT4) of `make synth`, because the LUT mapping
of a unit differs a little from one synthesis to the next. The datapath row is within its
budget by 348 LUT4, about 3%. The alert stage alone synthesizes to 2,777 LUT4 and 1,119 FF
against 2,813 and 1,022 at 2aa18d8. The flip-flops added are the answer word, the port
registers and the outside bits kept with each entry. `make synth` passes its TMR check (272
triplicated registers, 3,337 bits).

## Alert port load

`make warp-test` at 850e765 and on an export of main at 2aa18d8, eye 0 and eye 1. Both pass
all 34 cases.

| Case | Reads a line | Wait clocks a line (worst line) | Most reads in a scan line |
|---|---|---|---|
| `optics`, 2aa18d8 | 168.0, 175.5 | 2.63, 8.38 (18, 33) | 307, 306 |
| `optics`, 850e765 | 168.1, 175.6 | 2.69, 7.69 (19, 29) | 307, 307 |
| `layers`, 2aa18d8 | 329.5, 328.7 | 59.27, 58.60 (167, 168) | 557, 555 |
| `layers`, 850e765 | 327.7, 327.5 | 51.40, 52.05 (130, 129) | 551, 554 |
| `full`, 2aa18d8 | 167.1, 166.9 | 29.61, 29.78 (153, 141) | 560, 564 |
| `full`, 850e765 | 166.2, 166.2 | 17.89, 18.16 (128, 150) | 552, 563 |

Answers reach the eye a clock later and a refused request is offered again a clock later, yet
`layers` and `full` wait fewer clocks than at 2aa18d8. Why was not traced.

## Tests

At 850e765: `make warp-test` 34 passed (also 34 on the export of 2aa18d8), `make io-alert-test`
735 passed (lane cases included), `make io-regmap-test` 182 passed (for the changes of
`hmd_warp_regs`), `make lint` passes, and `make sim-case-base` 16 passed (256 lines bit-exact,
oldest pose age 1.091 ms).

## Not met and not run

- Neither module reaches 120 MHz. `hmd_warp` reaches 109.08 and 105.51 MHz, above the 90 MHz of
  `clk_warp` but not a third above it. Its limits are the alert stage's head loop in each eye
  and the pose commit's parity checks into the committed pose copies of `hmd_warp_regs`.
  `hmd_warp_eye` reaches 116.47 and 116.10 MHz, limited by the head loop.
- nextpnr out of context times neither the ports nor hold.
- Seeds beyond 1 and 2 were not run, and the steps between were timed on one seed each, so
  the part of each step's gain that is placement noise is not known. The eye alone moved by up
  to 6 MHz between versions that are equal in logic.
- The full device was not placed, and TMR copies were not placed in their boxes out of context.
  The commit and the alert grant and valid registers end in TMR copies, which the boxes will
  move apart.
