# Second full-size run, commit d677c50, with placement regions

The design at d677c50 (local reset synchronizers in clk_mem, TEST_VLINES compares registered
in the scene capture, counters and panel sync bits in TMR, the tile cache's first timing steps)
was placed and routed with the three TMR copies in three column bands (flow/regions.py, the
default of `make pnr` since this commit's parent):

```
make full BUILD=<folder>
```

Synthesis: 32,982 LUT4, 3,453 CCU2C, 928 TRELLIS_DPR16X4, 29,996 flip-flops, 158 DP16KD,
48 MULT18X18D. `scripts/check_tmr.py`: 124 triplicated registers, 2,622 bits, 7,866 flip-flops.

## Placement

Every seed put 2,951 flip-flops of each copy in its band, and the region script moved copies
that the placer's refinement had pushed out back into their bands:

| Seed | Copies moved back | Placement time | Estimate clk_warp | Estimate clk_mem |
|---|---|---|---|---|
| 1 | 391 | 504 s | 44.30 MHz | 56.26 MHz |
| 2 | 376 | 505 s | 44.61 MHz | 59.93 MHz |
| 3 | 262 | 392 s | 43.73 MHz | 52.50 MHz |
| 4 | 317 | 386 s | 42.35 MHz | 53.09 MHz |

The first run (d2f7594, no regions) estimated 38.3 MHz and 53.5 MHz on seed 3 at this point.

## Routing did not finish

After about 1,400 s of routing every seed still had about 184,000 overused wire segments,
against 12,000 to 23,000 at the same stage of the first run. The bands send every voted
feedback path across the device, and the router had not converged when the record was written,
and the runs were stopped. No routed figure, region check or timing check exists for this commit.

What follows from it: with the regions the design does not route in the time the flow allows
until the voter feedback is shortened (a register stage between the voted outputs and the
next-state logic, or narrower bands closer together), which floorplan work at f641a04 had
already shown costs clk_mem about 22 MHz (runs/floorplan-regions.md).
