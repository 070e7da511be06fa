# Full-size run of 2726b8e: the design after the size cuts

The merged design of 2726b8e (every layer, the triplicated state cut to the protection classes,
the rebuilt cache body and miss engine) was synthesized and placed on seeds 1 to 4 with the TMR
boxes, and routed until the session's end:

```
make full BUILD=<folder>
```

## Synthesis

`make synth`: 38,395 LUT4, 6,295 CCU2C, 47,499 flip-flops, 1,013 DPR16X4, 168 EBRs and 108
MULT18 against 54,491 LUT4 at 02fa118 (the same run on the tree before this round). The TMR
check finds 200 registers, 3,018 bits and 9,054 flip-flops (5,361 bits at 02fa118). The
crossing check on this netlist, run before 95fc8e9, found only the 9 endpoints of the cache's
mem-side reset behind two levels of logic; 95fc8e9 gives each source its own synchronizer
(the check has not been run on a netlist with that change).

```
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========
Unit                                         Inst.  LUT4    CCU2C  FF      DPR16X4  EBR  MULT18  Plan LUT4  Plan EBR
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========
Color datapath                               6      7,691   2,458  15,538  380      0    80      10,800     24
Tile cache                                   3      14,469  2,079  12,883  492      102  0       12,000     90
Pose and mesh update                         3      3,346   1,079  7,118   0        26   28      5,000      4
SDRAM controller and arbiter                 2      3,005   78     2,236   0        0    0       4,400      8
Input port and tiling writer                 7      3,664   226    3,321   141      16   0       2,700      6
Scanout, line buffers, 7:1 LVDS              3      863     74     1,155   0        12   0       2,400      8
Host register bus and alert layer            3      2,547   62     2,423   0        8    0       2,000      8
Voters, ECC encoders, scrubbers              1      1,215   92     915     0        0    0       6,000      0
Other (frame control, resets, status, glue)         1,595   147    1,910   0        4    0
Total                                               38,395  6,295  47,499  1,013    168  108     45,300     148
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========
```

Packed: 61,365 of 83,640 TRELLIS_COMB (73%, 88% at a01f485), 47,202 flip-flops (56%), 168 of
208 DP16KD, 1,013 TRELLIS_RAMW.

## Placement

Static placer, about 25 minutes a seed on a machine loaded to 12 to 20 against 15 cores.
Estimates after placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 47.51 | 49.34 | 44.78 | 49.55 |
| clk_mem | 120 | 50.56 | 53.74 | 57.19 | 56.97 |
| clk_pix | 65 | 79.33 | 98.28 | 89.95 | 111.15 |
| clk_scene | 65 | 105.31 | 81.81 | 76.81 | 88.63 |
| sen_clk | 65 | 104.94 | 97.93 | 120.98 | 88.77 |
| sym_clk | 65 | 93.40 | 84.62 | 79.66 | 99.75 |

The box hook (flow/regions.py) moved 5,062, 5,319, 5,168 and 4,845 copies into their boxes and
grew 128 to 160 boxes, but left 4,168, 4,309, 3,778 and 4,433 of the 9,054 copies without a
site in their box. Most grown boxes reach the full height of the device (rows 2 to 93), so
the boxes of neighbouring units stand as tall columns side by side (runs/full-2726b8e-seed1-placement.png,
units in colour, boxes outlined in black). At 73% of the LUT sites the hook fails as it did at
88%: it builds the boxes where the placer has already filled the slices, and a copy needs a
free flop with its own clock, reset and enable, often with its LUT.

## Routing

Router1 (the flow's default) had these of 271,104 arcs left to route:

| Seed | Routing time | Arcs still to route |
|---|---|---|
| 1 | 3,488 s | 186,826 |
| 2 | 3,551 s | 219,809 |
| 3 | 3,449 s | 161,459 |
| 4 | 3,478 s | 144,780 |

The runs were stopped there. Seed 4 cleared about 900 arcs a minute in its last ten minutes,
so it would have needed more than two hours more. `make full`'s report (scripts/full_report.py)
then gave each seed's placement estimates and drew the placement from the hook's placed.json.

None finished within the session, so no routed clock, hold, crossing, region or voter delay
figure exists for this design.

Two runs without boxes on the netlists of this round, with the second router, tested whether
the router or the placer was the limit:

| Netlist | Placer | Router2 overused wires by iteration |
|---|---|---|
| 0dd39fc (86% of LUT sites) | static, seed 1 | 120,873, 84,530, 58,488, 55,149, 55,144 (stopped) |
| ef63c83 with the memory and cache branches of this round merged part way (73%) | static, seed 1 | 90,548, 57,064, 38,275, ..., 14,050 at iteration 10, then 15,808 at 13 and 17,119 at 14 (stopped) |
| 2726b8e (73%) | heap, beta 0.7, seed 5 | 99,729, 66,477, 50,618, 43,157, ..., 39,963 at 6, 41,226 at 7 (stopped) |

The second router stops converging at about 14,000 overused wires, so the design is still too
dense for either router. Its congestion map (`--router2-heatmap`, heap run, iteration 1) is
spread over the whole fabric, heaviest in the middle third of the columns, and the 200 most
congested nets carry only 26,067 of 311,156 congestion counts, so no single net or unit
explains it. The nets at the top are the cache's stage enables and resets (`cache.tag_ce`,
`cache.dir_hold`, `cache.dir_rst`, the fill's done markers), `rst_host`, the SDRAM ports'
resets and the lanes' quad selects.

## Out of context

The warp block alone (`make ooc TOP=hmd_warp FREQ=90` on 2726b8e, both eyes, registers, mesh
and frame control) reaches 85.26 MHz. Its worst path is the alert read handshake: an eye's
request through the shared alert store's grant back into the eye's in-flight state, 11.73 ns
with about 9 ns of routing. The full design's estimates of 45 to 50 MHz are therefore not the
units' own paths but the spread and congestion of the full placement.

## Next

- Fewer sites and wires: the cache row back to its 12,000 LUT4, and the datapath's 15,538
  flip-flops (pipelines of the filters and blends) and the pose units' 7,118 looked at for
  delay lines that could sit in distributed RAM.
- High-fanout stage enables and resets of the cache and the ports registered and replicated
  per bank, so they leave the top of the congestion list.
- The box hook replaced: boxes placed where free flop sites are, or the copies constrained
  before placement with the heap placer, which honours regions.
- The alert handshake registered on both sides.
