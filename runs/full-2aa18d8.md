# Full size at 2aa18d8: every round-4 unit merged, register boxes, router2

The netlist of 2aa18d8 (`make synth`: 44,575 LUT4, 5,760 CCU2C, 41,101 flip-flops, 999
DPR16X4, 174 EBR, 108 MULT18; 268 triplicated registers, 3,332 bits) was placed and routed
with `make full ROUTER=router2` on seeds 1 to 4 with the TMR boxes per register, and without
boxes on the side from the same netlist. No run finished routing, so no clock, hold, routed
crossing or voter feedback figure exists for this design.

```
make full ROUTER=router2        # seeds 1-4, REGIONS=1, static placer
nextpnr-ecp5 ... --placer static --router router2 --seed N [--router2-alt-weights] [--router2-heatmap]
```

Packed: 65,992 of 83,640 TRELLIS_COMB (78.9%; the static placer's target is 70%), 40,796
TRELLIS_FF (48%), 999 TRELLIS_RAMW, 174 of 208 DP16KD, 108 of 156 MULT18X18D.

## Placement estimates

The estimates come from the placer, before the box hook moves the copies, so the boxed and
unboxed runs of one seed show the same figures. In MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 47.07 | 50.37 | 51.88 | 38.07 |
| clk_mem | 120 | 53.75 | 58.15 | 62.49 | 43.00 |
| clk_pix | 65 | 87.04 | 128.62 | 110.93 | 114.63 |
| clk_scene | 65 | 95.25 | 84.39 | 84.90 | 83.35 |
| sen_clk | 65 | 64.38 | 70.24 | 58.86 | 63.72 |
| sym_clk | 65 | 102.41 | 94.70 | 99.20 | 96.23 |

## Router2 overuse per iteration

Overused wires (thousands) after each iteration:

| Run | 1 | 2 | 4 | 6 | 8 | 10 | 12 | last |
|---|---|---|---|---|---|---|---|---|
| boxes, seed 1 | 113.6 | 80.9 | 55.6 | 52.5 | | | | 52.5 (iter 6, stopped) |
| boxes, seed 2 | 110.6 | 74.9 | 45.8 | 38.8 | 38.9 | 42.8 | | 42.8 (iter 10, rising) |
| boxes, seed 3 | 108.0 | 74.0 | 46.5 | 41.4 | 43.4 | | | 43.4 (iter 8, rising) |
| boxes, seed 4 | 108.2 | 73.5 | 43.7 | 36.9 | 36.7 | 40.0 | | 40.0 (iter 10, rising) |
| no boxes, seed 1 | 92.8 | 59.5 | 30.2 | 21.0 | 18.0 | 17.2 | 17.9 | 18.4 (iter 13, rising) |
| no boxes, seed 2 | 91.0 | 56.1 | 25.7 | 16.0 | 12.4 | 11.1 | 10.6 | 18.3 (iter 19, rising) |
| no boxes, seed 1, alternate weights | 59.0 | 46.1 | 33.6 | 28.1 | 24.8 | 22.4 | 21.1 | 16.5 at best (iter 23, then flat) |
| no boxes, seed 2, alternate weights | 55.7 | 42.4 | 29.0 | | | 17.6 | | 6.6 at best (iter 116), 7.4 at iter 148 |
| no boxes, seed 3, alternate weights | 56.0 | 41.7 | | | | 16.2 | | 7.3 at best, 7.8 at iter 92 |
| boxes, seed 2, alternate weights | | 58.8 | | | | | | 32.9 at best (iter 30) |

The boxed runs were stopped after about 40 minutes of routing, the unboxed ones with the
default weights once the overuse had risen for several iterations. With the alternate weights
(`--router2-alt-weights`, seed 1 routed from a saved placement) the overuse fell for longer,
but on seed 2 it stayed between 7,000 and 7,400 from iteration 100 to 148, never below the
6,644 of iteration 116, after about three hours. Those runs were still going when this record
was written and had not finished. `make full` now routes this way (ROUTER=router2-alt).

## Cause

The overuse left after the tenth iteration lies in one block of the fabric, about X48-108 by
Y6-54 on seed 1 (router2 heat map by coordinate). The placement of seed 1 puts 18,358 cells
in X55-100 by Y10-50, 10,311 of them TRELLIS_COMB: most of both eyes' pixel lanes (3,566 and
3,720 of 6,235 cells each), the scene and symbology cache layers (1,622 and 1,763), both
cache eye sections (1,325 and 914), one eye's fragment generator and pose unit, and 38 of the
108 multipliers. The lanes of both eyes read the scene store of one cache layer, and their
multipliers sit in the DSP rows, so the placer packs both eyes round the shared stores. The
nets with the most overused wires are the cache's fill side of the scene layer (tile FIFO
pointers, `tile_push`, the part finish enables, the fill select copies), the eye sections'
`move_out` enables (552 loads each), the lanes' scene picks and `rst_warp` (1,153 loads, 524
of them LUT inputs). By unit, the warp eyes take 11,030 of 35,438 overused-wire counts,
the cache layers 8,776 and the cache eye sections 4,443.

The boxes make it worse. The hook runs after placement on a fabric that is 79% full, so a
box grows until it holds enough free flops of the copies' control set: 33 of the 407 boxed
registers (697 of the 3,917 copies a side) get boxes over 60 rows tall, and 9,032 to 9,093
copies move, 1,316 to 1,574 of them by a swap with other logic. The moves add wire where the
fabric is already short, and every boxed seed stops near 40,000 overused wires against 11,000
to 17,000 without boxes.

## What follows

- Fewer LUTs in the centre: the cache row is 15,685 LUT4 against its 12,000, and each eye's
  alert stage is 2,848 LUT4, more than its lanes. The merges after 2aa18d8 went the other way:
  at eac6a86 the design packs into 67,818 TRELLIS_COMB (81%) and 42,238 flip-flops.
- The `move_out`, `tag_ce` (1,057 loads each) and fill enables registered and copied per bank,
  and `rst_warp` taken through local registered copies.
- Boxes chosen before placement, so the placer fills round them, instead of moved into after.

![placement, seed 2, boxes](full-2aa18d8-seed2-placement.png)

The picture is seed 2 after the box hook: one color per top-level unit (warp, cache, memory
side and the rest), the black outlines the boxes of registers with 32 or more copies.
