# Full size at eac6a86: placement of the merged round

`make full SEEDS="1 2"` (boxes per register, router2 with its alternate weights, the default
since 207e401) on the netlist of eac6a86, which carries every branch of this round: 45,280
LUT4, 6,136 CCU2C, 42,543 flip-flops, 999 DPR16X4, 174 EBR and 108 MULT18 in `make synth`, and
67,818 of 83,640 TRELLIS_COMB (81%) and 42,238 TRELLIS_FF in the pack.

Estimates after placement, before the box hook, in MHz:

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_warp | 90 | 43.42 | 50.79 |
| clk_mem | 120 | 56.59 | 39.63 |
| clk_pix | 65 | 83.26 | 96.46 |
| clk_scene | 65 | 92.48 | 89.03 |
| sen_clk | 65 | 92.48 | 88.91 |
| sym_clk | 65 | 72.46 | 70.81 |

The box hook moved 9,296 and 9,006 copies (1,490 and 1,563 by a swap), and left 43 and 231
outside their boxes. Router2 began at 72,843 and 72,996 overused wires, and seed 1 was at 57,258
after four iterations (the runs of the smaller netlist of 2aa18d8 are in runs/full-2aa18d8.md).
Both runs were still routing when this record was written and
stop with the session, so this record has no clock, hold, crossing or region figure.

![placement, seed 1, boxes](full-eac6a86-seed1-placement.png)

One color per top-level unit (warp red, cache green, memory side blue), the boxes of registers
with 32 or more copies outlined in black.
