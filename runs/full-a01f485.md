# Full-size run of a01f485: every layer, per-unit TMR boxes

The top with every layer wired (a01f485: rebuilt tile cache for three layers, sensor and
symbology ports, pixel lanes with four filters and alerts, alert store, fault monitor) was
synthesized and placed at full size:

```
make synth BUILD=<folder>            # then flow/pnr.sh per seed, as make pnr runs it
```

## Synthesis

yosys 0.69, `synth_ecp5 -nowidelut`, with the units of flow/units.csv kept through the report.
The TMR copy check stopped `make synth` on 8 bits of the tilers' state that synthesis had
proved constant in all three copies; the check now counts such bits apart (d79619d, 225
registers, 5,137 bits, 15,411 flip-flops on this netlist). The CI run of 48e0741 gives 226
registers, 5,353 bits and 16,059 flip-flops.

Per-unit table (scripts/unit_table.py):

```
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
Unit                                         Inst.  LUT4    CCU2C  FF      DPR16X4  EBR  MULT18  Plan LUT4  Plan EBR  Plan MULT18
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
Color datapath                               6      7,822   2,455  15,538  380      0    80      10,800     24        90
Tile cache                                   3      19,315  1,651  17,777  430      102  0       12,000     90        0
Pose and mesh update                         3      4,301   1,079  7,284   0        26   28      5,000      4         18
SDRAM controller and arbiter                 2      4,385   78     3,262   0        0    0       4,400      8         0
Input port and tiling writer                 7      9,302   270    6,669   111      16   0       2,700      6         0
Scanout, line buffers, 7:1 LVDS              3      881     74     1,149   0        12   0       2,400      8         0
Host register bus and alert layer            3      4,793   53     3,381   0        6    0       2,000      8         0
Voters, ECC encoders, scrubbers              1      1,294   92     915     0        0    0       6,000      0         0
Other (frame control, resets, status, glue)         1,086   147    1,282   0        4    0
Total                                               53,179  5,899  57,257  921      166  108     45,300     148       108
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
```

Against the plan the caches take 19,315 LUT4 (16,183 in `hmd_tile_cache`, 1,566 in each lane's
`hmd_warp_quad`) and 102 EBRs against 12,000 and 90; the input ports and writers 9,302 LUT4
against 2,700, mostly the writers' voted state and the staging codecs; the host and alert row
4,793 against 2,000. The lanes stay within their 10,800 (7,822 LUT4 and 2,455 carry cells).
Before the rebuild the scene cache alone took 13,070 LUT4 and 108 EBRs
(runs/units-before-rebuild.md).

Packed for the device (nextpnr, seed 1): 74,427 of 83,640 TRELLIS_COMB (88%), 56,960 of 83,640
flip-flops (68%), 921 LUT RAM, 166 of 208 DP16KD, 108 of 156 MULT18X18D, 152 of 365 I/O.

## Placement and routing

Seeds 1 and 2 were placed without boxes (`REGIONS=0`) and seeds 3 and 4 with the box hook of
9fccbd2; a fifth seed with boxes (1619806, which writes the placement as routing starts) was
started later for the placement picture. Placement
with the static placer took about 20 to 30 minutes a seed on a machine loaded to about 15
against 15 cores. The estimates after placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 (boxes) | Seed 4 (boxes) |
|---|---|---|---|---|---|
| clk_warp | 90 | 48.8 | 46.7 | 45.8 | 46.4 |
| clk_mem | 120 | 52.7 | 50.9 | 50.4 | 44.7 |
| clk_pix | 65 | 87.8 | 89.8 | 105.6 | 72.6 |
| clk_scene | 65 | 90.1 | 77.9 | 67.5 | 84.8 |
| sen_clk | 65 | 71.6 | 90.4 | 65.7 | 98.1 |
| sym_clk | 65 | 109.6 | 105.9 | 104.0 | 70.1 |

The box hook finished in about three minutes on seeds 3 and 4, moved 4,621 and 4,490 copies
into their boxes (338 and 509 with the LUT that feeds their DI) and grew 176 and 195 boxes,
but left 8,672 and 9,353 of the 17,085 copies outside their boxes: at 88% of the LUT sites
taken, few slices near a unit have a free flop of the right control set, and fewer a free LUT
and flop pair. The region check will fail on those copies.

Seed 5 was placed with boxes to write the placement picture (runs/full-a01f485-seed5-placement.png,
units in colour, the TMR boxes outlined in black): estimates clk_warp 50.2 and clk_mem 45.2 MHz,
4,952 copies moved, 185 boxes grown, 8,745 copies left outside their boxes.

No seed finished routing within the session. At 01:04 the router of nextpnr still had these
arcs to route, of about 325,000:

| Seed | Boxes | Routing time | Arcs still to route |
|---|---|---|---|
| 1 | no | 2,440 s | 95,511 |
| 2 | no | 1,833 s | 99,590 |
| 3 | yes | 1,706 s | 208,662 |
| 4 | yes | 1,842 s | 218,602 |
| 5 | yes | 100 s | 298,621 |

So no clock, hold or routed crossing figure, no region check and no voter feedback delay is
reported for this design, and the runs end with the session.

The design is too full to route well: the caches (19,315 LUT4 and 17,777 flip-flops) and the
writers (9,302 LUT4) are far over their rows, and 88% of the LUT sites are taken against 57%
in the run of d2f7594. nextpnr names the critical paths only after routing, which no seed
reached, so the paths behind the estimates are not named here; out of context the cache's
limits are its tag RAM outputs into the pending test and the memory side's the staging decode
(runs/cache-timing.md, runs/memtiming.md).

## TMR boxes

The first version of the box hook (flow/regions.py at dbdc7a7) built the boxes after
placement and moved each copy into its unit's box. On this design it had not finished after
25 minutes on any of four seeds, and the runs were stopped. The copies are 5,695 flops a copy.
The cause was not profiled. The version of 9fccbd2 scans at most 48 tiles a copy and doubles
a full box's height instead of growing it four rows at a time.

Before that, on the design of 2f23081 (the scene layer only), two other ways failed:

| Try | Result |
|---|---|
| Boxes from a first placement, given to the placer as regions (80426af) | the static placer's strict legaliser had not finished after 30 minutes on seeds 1 and 2; it searches around each cell's solved position, far from a small box |
| Boxes built after placement, fixed size (38f1bc2) | 670 and 697 copies found no legal site in their boxes on seeds 1 and 2 (a flop fed on DI needs its LUT's slice too) |
| Boxes that grow (4ecc6d5) | seed 1 found no free spot for one unit, seed 2 left 19 copies without a site, so the hook now routes such copies where they are and leaves them to the check (b3086b4) |

## Not run

No bitstream was packed. The crossing bounds, hold and the voter feedback delays across the
gaps are not reported, because no seed finished routing with boxes in this session.
