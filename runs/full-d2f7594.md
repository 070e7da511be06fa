# First full-size place and route, commit d2f7594

The whole design as it stood at d2f7594 (scene path end to end with `hmd_tile_cache`, the other
layers not built) was synthesized once and placed and routed on seeds 1 to 4 side by side, from
a clean worktree of that commit:

```
make full BUILD=<folder>
```

The flow at that commit had no placement regions for the TMR copies (they became the default of
`make pnr` later). Synthesis took about 6 minutes. Seed 3 placed in 472 s (static placer, then
annealing) and routed in 897 s; seeds 1, 2 and 4 routed in 2027 s, 2066 s and 2927 s.

## Utilization (seed 3)

| Resource | Used | Device | Note |
|---|---|---|---|
| Logic cells (TRELLIS_COMB) | 47,656 | 83,640 | 32,395 LUT4 and 3,795 CCU2C after synthesis |
| Flip-flops | 28,043 | 83,640 | |
| Distributed RAM (TRELLIS_RAMW) | 928 | 10,455 | cache tags, stamps and queues |
| EBR (DP16KD) | 158 | 208 | scene cache 108, warp 30, scanout 12, staging 8 |
| MULT18X18D | 48 | 156 | pose units 28, pixel lanes 20 |
| I/O | 152 port bits, 167 balls | 205 balls | |
| PLL / CLKDIVF / ECLKSYNCB | 3 / 2 / 3 | 4 / 4 / 10 | |

`scripts/check_tmr.py` on the synthesized netlist: 100 triplicated registers, 2,340 bits,
7,020 flip-flops, no copy merged.

## Clocks (seed 3)

```
clock                                      target  achieved margin %
clk_mem                                    120.00     72.61    -39.5 FAIL
clk_pix                                     65.00    113.86     75.2
clk_scene                                   65.00     70.61      8.6
clk_warp                                    90.00     45.81    -49.1 FAIL
clk_sensor                                  65.00    273.60    320.9
clk_symbol                                  65.00    380.37    485.2
timing: no hold/min time violation reported
crossing clk_mem      -> clk_warp       9.02 ns (bound 9.6)
crossing clk_warp     -> clk_mem        6.64 ns (bound 6.8)
(every other crossing within its bound by 1.5 ns or more)
```

All seeds, achieved MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 49.82 | 47.44 | 45.81 | 46.25 |
| clk_mem | 120 | 89.05 | 88.21 | 72.61 | 81.47 |
| clk_pix | 65 | 115.14 | 117.79 | 113.86 | 119.15 |
| clk_scene | 65 | 88.86 | 70.17 | 70.61 | 69.58 |

No seed reported a hold violation, and on every seed each routed crossing lies within
its bound (the closest, clk_mem to clk_warp, 9.07 ns against 9.6 ns on seed 2).

The placer's estimate on seed 3 was 38.3 MHz for clk_warp and 53.5 MHz for clk_mem; routing came out
faster than the estimate.

## Worst paths and their causes

| Clock | Delay | Routing | From | To | Cause |
|---|---|---|---|---|---|
| clk_warp | 21.83 ns | 16.84 ns | `host.regs.vlines_reg` | tag RAM output register of `cache.u_scene` | `TEST_VLINES` feeds the cache's row checks and tile split through 61 steps in one clock |
| clk_mem | 13.77 ns | 11.76 ns | `mem_reset` chain | `mem_system.u_scene_writer.u_tiler.u_state` | the voted domain reset fans out to every flip-flop of the memory side from one LUT |
| clk_scene | 14.16 ns | 10.70 ns | `u_sync_vlines` | `u_capture.u_state` | `TEST_VLINES` again, into the capture state in 47 steps |
| clk_pix | 8.78 ns | 5.83 ns | `scanout.timing.lines_reg` | same | passes |

Three quarters of each failing path is routing. The fixes that follow from the reports are:
register the values derived from `TEST_VLINES` where each unit takes them (it changes only
while the inputs are idle), give each unit a local copy of its domain reset (voted per unit so
that one upset still resets nothing), and the tile cache's pipelining of its tile split,
completion compare and parity loop (runs/cache-timing.md). None of these is in d2f7594.

## What failed or was not checked

- No bitstream was packed from the failing run (`make bit` follows `make pnr`, which fails).
- The region check was not run: this flow placed no regions.

The placed I/O check passed on seed 3
(`python3 scripts/check_pins.py constraints/hmd_top.lpf --placed <seed3>/routed.json`):

```
check_pins: 152 port bits, 167 of 205 balls (bank 0 27, bank 1 33, bank 2 24, bank 3 12, bank 6 32, bank 7 32, bank 8 7)
check_pins: PASS (LPF and placed design)
```

![placement, seed 3](full-d2f7594-seed3-placement.png)

Colors: warp red, tile cache green, memory side blue, scanout orange, host purple, scene
receiver cyan, other logic grey.
