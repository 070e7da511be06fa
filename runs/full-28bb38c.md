# Full size at 28bb38c

`make full PNR_TIMEOUT=150m` on 28bb38c, the first run judged by the per-seed checks of `make
pnr` (clocks, hold, routed crossing bounds and TMR boxes). The netlist carries this round's RTL
changes: cache floor, `CONTROL.run` latched by the frame control, the live flag taken from its
synchronizer, the register and counter resets on `rst_n` alone, the SDRAM warm-start flag after
LOAD MODE, the capture's ring start, and the sensor and symbology inputs in IFS1P3DX flops. Four
seeds ran side by side with the TMR boxes and router2 with its alternate weights, one core each.

```
make full PNR_TIMEOUT=150m          # commit 28bb38c, nextpnr-ecp5 --placer static
full: FAIL, the committed seed 1 did not pass, no other seed passed
```

Every seed stopped at the 150-minute limit in routing, so there is no routed report, and the
timing, hold, crossing and region checks each fail for want of one. The judge reports that
plainly (summary.md), which is the intended verdict.

Packing: 67,790 of 83,640 TRELLIS_COMB (81%), 42,286 flip-flops, 174 of 208 DP16KD, 108 of 156
MULT18X18D. Synthesis: 45,280 LUT4, 6,126 CCU2C, 42,609 flip-flops; 277 triplicated registers,
3,431 bits.

Estimates after placement, in MHz (not routed):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 45.51 | 41.74 | 49.11 | 38.36 |
| clk_mem | 120 | 51.20 | 61.79 | 53.71 | 39.82 |
| clk_pix | 65 | 94.26 | 111.53 | 79.21 | 80.93 |
| clk_scene | 65 | 79.43 | 98.91 | 110.17 | 96.07 |
| clk_sensor | 65 | 98.71 | 86.53 | 103.00 | 96.39 |
| clk_symbol | 65 | 109.51 | 110.95 | 107.94 | 80.50 |

Router2 overuse:

| Seed | Start | Least | Last iteration | At the limit |
|---|---|---|---|---|
| 1 | 71,938 | 38,445 | 44 | 38,877 |
| 2 | 73,013 | 42,865 | 44 | 42,865 |
| 3 | 71,052 | 31,550 | 71 | 32,382 |
| 4 | 71,819 | 38,297 | 50 | 39,492 |

The picture is seed 3's placement with its boxes (runs/full-28bb38c-seed3-placement.png). As in
runs/full-eac6a86.md, the boxes chosen after placement on a fabric 81% full grow tall, and the
boxed seeds stay between 31,000 and 43,000 overused wires. The sensor and symbology clocks are
now named by their input buffers (`sen_clk$TRELLIS_IO_IN`), since the pins feed I/O cell flops.

Not run: an unboxed seed with the same netlist, `make bit`.
