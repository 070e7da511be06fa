# Floorplan: three regions for the triplicated flops

Measured at commit f641a04, exported with `git archive` into build/floorplan/src-f641a04
so that work in progress in the checkout did not enter the runs. At that commit the top
level has the memory system, scanout, host and scene input, and ties in place of the warp
unit. Synthesis gives 5,808 LUT4, 4,988 flops, 8 DP16KD and no multiplier. It keeps 1,239
triplicated bits: 1,199 in `hmd_tmr_reg`, 16 synchronizer flops in `hmd_sync2_tmr` and 24
reset chain flops in `hmd_reset_sync`.

    cd build/floorplan/src-f641a04
    make synth BUILD=/work/main/build/floorplan/run-f641a04
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json RUN/synth/hmd_top.json \
      --lpf constraints/hmd_top.lpf --placer static --seed S --threads 1 \
      --report OUT/report.json --write OUT/routed.json --textcfg OUT/hmd_top.config -l OUT/pnr.log -q \
      [--pre-place /work/main/flow/regions.py --pre-route /work/main/flow/regions.py] \
      [--detailed-timing-report]
    python3 scripts/check_timing.py OUT/report.json flow/clocks.csv OUT/pnr.log
    python3 /work/main/scripts/check_regions.py RUN/synth/hmd_top.json OUT/routed.json [--timing OUT/report.json]

`--threads 1` keeps each run on one core, and three runs went side by side. Seed 1 was
run twice with and twice without regions (once with `--detailed-timing-report`), and
each pair gave the same clocks. The region script is that of commit 2cd716a (10-column
middle band). check_timing.py fails every run on `clk_mem`.

## Result

| | seed | `clk_mem` (120) | `clk_warp` (90) | `clk_pix` (65) | `clk_scene` (65) | slices | run |
|---|---|---|---|---|---|---|---|
| no regions | 1 | 118.82 | 166.69 | 130.91 | 117.50 | 4227 | 143 s |
| no regions | 2 | 118.33 | 155.50 | 134.75 | 119.06 | 4229 | 163 s |
| no regions | 3 | 112.38 | 158.60 | 141.86 | 119.20 | 4180 | 150 s |
| regions | 1 | 93.41 | 134.43 | 119.96 | 105.99 | 4798 | 285 s |
| regions | 2 | 93.86 | 138.87 | 116.29 | 110.61 | 4823 | 225 s |
| regions | 3 | 96.14 | 134.12 | 110.05 | 110.10 | 4831 | 228 s |

Clocks in MHz, from check_timing.py. `clk_sensor` and `clk_symbol` stay above 280 MHz.
No run reports a hold violation. Every crossing stays within its bound, the closest being
`clk_mem` to `clk_warp` at 7.88 to 8.00 ns without regions and 8.47 to 8.93 ns with them
(bound 9.6 ns), because the synchronizer chains are now spread over the regions. The
cell counts are the same in both (4,822 TRELLIS_FF and 6,655 TRELLIS_COMB bels), and the
regions spread them over 13% more slices (1,490 tiles against 1,248).

check_regions.py passes on the three runs with regions. The copies of a bit lie 17 tiles
apart at the median and 30 to 32 at most. Without regions it fails with over 2,500
faults, and the copies of a bit share a tile at the median (largest distance 8 to 10).
The region script moved 30, 40 and 36 copies back into their regions before routing.

Latest arrival at the copies' data inputs, seed 1 (check_regions.py `--timing`):

| clock | copy inputs | no regions: median, latest | regions: median, latest | later than the period, regions |
|---|---|---|---|---|
| `clk_mem` | 3123 | 5.06, 8.42 ns | 6.85, 10.71 ns | 733 |
| `clk_warp` | 129 | 4.66, 6.00 ns | 5.67, 7.44 ns | 0 |
| `clk_scene` | 330 | 5.31, 8.51 ns | 6.64, 9.44 ns | 0 |
| `clk_pix` | 105 | 6.61, 7.64 ns | 6.96, 8.34 ns | 0 |

Without regions, 3 `clk_mem` copy inputs arrive after 8.33 ns.

## Cause

`clk_mem` already missed 120 MHz without regions. Its worst path ran 8.42 ns through 10
LUT levels from the tiler state to the scene buffer state, mostly routing in one small
area. With regions the worst paths are:

    seed 1  routing 2.54  mem_reset.chain_a..[2]  (68,71) -> (71,32)     reset chain to voter
            ... 8 LUTs ...
            routing 1.02  ..u_port_a.u_ctrl..  (71,32) -> (56,32)        next state to copy a
            10.71 ns, 1.84 ns logic
    seed 2  routing 1.27  u_tiler.u_state.copy_c[240]  (71,18) -> (60,18)  copy c to voter
            ... 9 LUTs ...
            routing 1.34  ..u_messages..  (56,48) -> (72,49)              next state to copy c
            10.65 ns, 2.02 ns logic
    seed 3  routing 2.53  mem_reset.chain_a..[1]  (54,71) -> (68,35)
            ... 8 LUTs ...
            routing 1.02  ..u_messages..  (56,20) -> (71,20)              next state to copy c
            10.40 ns, 1.84 ns logic

Each path gains a long route at both ends, from the far copy (or reset chain) to its
voter and from the shared next-state logic to the far copy, 2.6 to 3.6 ns together.
The reset chains sit 36 to 39 rows from the voters they feed.

A voter per copy (`copy_a <= en ? d : vote(a, b, c)` computed beside copy a) does not
shorten these paths, because `d` comes from the shared logic and still has to reach all
three regions. It would add one LUT level where synthesis now folds the hold mux into the
last LUT of `d`. In our trials (keep on the wires, keep on the processes, keep_hierarchy
on a sub-module read through read_slang), synthesis merged the three voters into one.
So `rtl/common/hmd_tmr_reg.sv` is unchanged. The fix lies in the memory system: a
register stage between the voted outputs and `d` in the tiler and port state, and reset
chains placed nearer their voters. Neither was tried.

## Layout trials, seed 1

| regions | `clk_mem` | copy distance, median and largest | note |
|---|---|---|---|
| three equal column bands (2-40, 43-82, 85-124) | | | routing stopped after 18 min, 20,319 of 28,122 arcs left |
| three row bands (2-31, 34-61, 64-93) | 75.32 | 35, 46 | 7 copies moved back |
| 10-column middle band (2-56, 59-68, 71-124) | 93.41 | 17, 30 | kept |
| 4-column middle band (2-58, 61-64, 67-124) | 94.70 | 11, 22 | |

The first runs (equal bands, 10-column band and rows) had no repair before routing. The
check found 30 (10-column band) and 7 (rows) copies outside their regions, which is how
the escape was found. The table gives the runs with the repair, except for the equal
bands, whose run was stopped.

## Warp unit out of context

`hmd_warp` synthesized alone (13,608 LUT4, 13,632 flops, 48 MULT18X18D, 767 triplicated
bits) and placed with `--out-of-context --freq 120`, seed 1:

| | no regions | regions |
|---|---|---|
| fmax of `clk` (timed at 120 MHz) | 73.21 MHz | 71.39 MHz |
| arrival at the 2,301 copy inputs, median and latest | 2.25, 10.51 ns | 4.07, 11.30 ns |
| copy inputs later than 11.11 ns (90 MHz) | 0 | 4 |
| copy distance, median and largest | 0, 5 tiles | 17, 30 tiles |
| copies moved back before routing | | 310 |
| slices | 12,399 | 12,557 |
| run | 454 s | 583 s |

The critical path of both runs is the pose unit's arithmetic (`u_pose.frac_y` into the
carry chains of `v2_point`, 13.7 and 14.0 ns), which holds no triplicated flop, so the
unit misses 90 MHz with or without regions at this commit. The latest copy inputs are
in the frame control state (`u_frame.u_state`, 11.30 ns with regions), against the mesh
fault and scrub state (10.51 ns) without them. Later commits (5599eb9) register the
frame control's line start decisions and were not measured. Out of context the clock is
not promoted to a global net.

## Later commit with the warp unit in the top (0a6103d)

The warp unit entered the top level after f641a04 (c95a8bb), with `hmd_interim_cache` in
place of the tile cache. We synthesized 0a6103d the same way (19 minutes, 59,430 LUT4,
58,010 flops, 48 MULT18X18D, 86 DP16KD, 2,221 bits in `hmd_tmr_reg` and 2,347 flops a
copy in all) and tried two seeds without regions and one with them.

* nextpnr stops before placement with "Timing analysis failed due to combinational
  loops". It finds 32 loops, all through `cache.g_eye[*].u_eye.read_ok` in
  `rtl/top/hmd_interim_cache_eye.sv`. The runs below use `--ignore-loops`, so those
  paths are not timed.
* The design fills 68,563 of 83,640 LUT sites (81%) and 57,780 flop sites (69%).
* After placement nextpnr estimates `clk_warp` at 23.1 and 25.4 MHz and `clk_mem` at 48.7
  and 51.9 MHz without regions (seeds 2 and 1), and 24.3 and 54.4 MHz with them (seed 1,
  255 copies moved back before routing). These are placement estimates, far below every
  target with or without regions.
* Routing 330,000 arcs had not converged after about an hour: 228,000 arcs were left
  without regions and 218,000 with them after 3,680 and 3,490 s of routing. We stopped
  the runs, so this commit has no routed figures and no region check.

## Self-test of the check

The block `tests/cases/regions/tmr_block.sv` (one 8-bit `hmd_tmr_reg`, one 4-bit
`hmd_sync2_tmr`, one `hmd_reset_sync`, 19 flops a copy) was synthesized and placed out
of context, by hand, with the lines proposed for `make flow-selftest`:

| placement | check_regions.py |
|---|---|
| `--pre-place flow/regions.py --pre-route tests/cases/regions/displace.py` | PASS, "1 copies moved back" |
| `--pre-place tests/cases/regions/one_region.py` | FAIL, 38 faults ("... (copy b) at X28/Y49 lies outside tmr_b") |
| good placement against `tests/cases/regions/touching.py` | FAIL, 39 faults, among them "tmr_a and tmr_b are 0 tiles apart" |
| missing placed netlist | FAIL, "no netlist" |

About 26 s in all, mostly nextpnr loading the device.

## Not checked

* The warp unit is not in the top level at f641a04, so the full-design `clk_warp` figures
  cover the host only. At 0a6103d, which has it, no run was routed.
* Seeds 2 and 3 were not run for the layout trials or out of context.
* `--threads 1` was not compared with the flow's default thread count.
* The escape of copies from their regions was traced to the annealer by reading its
  source, not by a debug build.
