# Router2 on the full design before the size cuts (0dd39fc)

The netlist of 0dd39fc (`make synth`, the TMR register comparing its copies by parity) was
placed and routed on seed 1 without TMR boxes, with the second router of nextpnr on two threads,
to learn whether the router alone could finish the design that router1 left unrouted at a01f485.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router2 --threads 2 --seed 1 ...
```

Packed: 72,525 of 83,640 TRELLIS_COMB (86%), 57,899 flip-flops (69%). Placement estimates
clk_warp 50.96 MHz and clk_mem 49.28 MHz (targets 90 and 120), clk_pix 101.51, clk_scene 81.71,
sen_clk 105.08, sym_clk 65.22 MHz.

The router's overuse fell quickly at first and then stopped:

| Iteration | Wires | Overused | Overuse |
|---|---|---|---|
| 1 | 1,441,343 | 120,873 | 149,515 |
| 2 | 1,492,033 | 84,530 | 92,894 |
| 4 | 1,535,689 | 58,488 | 61,249 |
| 5 | 1,552,051 | 55,149 | 57,844 |
| 6 | 1,565,968 | 55,144 | 57,767 |

The run was stopped after iteration 6 (about 10 minutes of routing), because the overuse no
longer fell. The design is too full to route with either router, so the units are cut first.
A placement-only run (`--no-route` with a report) gives no critical paths in nextpnr 0.11.1,
so the paths behind the 50 MHz estimates are not named here.
