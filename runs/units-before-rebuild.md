# Utilization per unit before the cache rebuild

`make synth` now keeps every unit of flow/units.csv as its own hierarchy through `synth_ecp5
-nowidelut`, reads the per-module counts from yosys `stat` and writes the table below with
scripts/unit_table.py. The netlist is flattened after the report, so nextpnr sees the same cells
with the unit's instance path in every name.

This is the design as it stood before the cache rebuild and the new layers: the RTL of 2f23081
(scene layer only) synthesized with the flow of 164110d, yosys 0.69. The check of the TMR copies
passed (124 registers, 2,622 bits, 7,866 flip-flops).

```
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
Unit                                         Inst.  LUT4    CCU2C  FF      DPR16X4  EBR  MULT18  Plan LUT4  Plan EBR  Plan MULT18
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
Color datapath                               4      5,017   1,176  7,040   0        0    20      10,800     24        90
Tile cache                                   1      13,070  790    6,679   892      108  0       12,000     90        0
Pose and mesh update                         3      4,003   1,079  7,253   0        26   28      5,000      4         18
SDRAM controller and arbiter                 2      2,801   58     2,368   0        0    0       4,400      8         0
Input port and tiling writer                 3      2,682   94     1,941   36       8    0       2,700      6         0
Scanout, line buffers, 7:1 LVDS              3      730     74     909     0        12   0       2,400      8         0
Host register bus and alert layer            2      2,946   29     2,082   0        0    0       2,000      8         0
Voters, ECC encoders, scrubbers                     0       0      0       0        0    0       6,000      0         0
Other (frame control, resets, status, glue)         2,075   224    2,124   0        4    0
Total                                               33,324  3,524  30,396  928      158  48      45,300     148       108
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========

Per instance:

======================================  =================  ======  =====  =====  =======  ===  ======
Instance                                Module             LUT4    CCU2C  FF     DPR16X4  EBR  MULT18
======================================  =================  ======  =====  =====  =======  ===  ======
hmd_top.cache                           hmd_tile_cache     13,070  790    6,679  892      108  0
hmd_top.host                            hmd_host           429     16     354    0        0    0
hmd_top.left_panel                      hmd_panel_tx       10      0      33     0        0    0
hmd_top.mem_system.u_port_a             hmd_sdram_port     1,401   29     1,184  0        0    0
hmd_top.mem_system.u_port_b             hmd_sdram_port     1,400   29     1,184  0        0    0
hmd_top.mem_system.u_scene_buffers      hmd_frame_buffers  68      0      39     0        0    0
hmd_top.mem_system.u_scene_writer       hmd_scene_writer   2,427   79     1,768  36       8    0
hmd_top.right_panel                     hmd_panel_tx       10      0      33     0        0    0
hmd_top.scanout                         hmd_scanout        710     74     843    0        12   0
hmd_top.scene_rx                        hmd_scene_rx       187     15     134    0        0    0
hmd_top.warp.g_eye[0].u_eye.u_datapath  hmd_warp_datapath  1,091   104    1,544  0        0    10
hmd_top.warp.g_eye[0].u_eye.u_frag      hmd_warp_frag      1,415   484    1,976  0        0    0
hmd_top.warp.g_eye[0].u_eye.u_pose      hmd_warp_pose      843     525    3,026  0        1    14
hmd_top.warp.g_eye[1].u_eye.u_datapath  hmd_warp_datapath  1,085   104    1,544  0        0    10
hmd_top.warp.g_eye[1].u_eye.u_frag      hmd_warp_frag      1,426   484    1,976  0        0    0
hmd_top.warp.g_eye[1].u_eye.u_pose      hmd_warp_pose      846     525    3,026  0        1    14
hmd_top.warp.u_mesh                     hmd_warp_mesh      2,314   29     1,201  0        24   0
hmd_top.warp.u_regs                     hmd_warp_regs      2,517   13     1,728  0        0    0
======================================  =================  ======  =====  =====  =======  ===  ======
```

Against the plan's rows:

- The tile cache alone takes 13,070 LUT4, 790 carry cells and 892 DPR16X4 (LUT RAM, two LUT4 each
  in a slice) with 108 EBRs, for the scene layer only. The plan's 12,000 LUT4 and 90 EBRs are for
  all three stored layers, so the cache is redesigned (the rebuild follows).
- The pose and mesh row counts the mesh store with its 24 EBRs, which the plan books under the
  meshes' own line of the EBR table, not the 4 of the row.
- The register row holds the warp's register file (2,517 LUT4), above its 2,000 estimate by a
  quarter; the alert store is not built yet.
- "Other" is the frame control, reset synchronizers, status counters and the glue of the units
  that are not kept, 2,075 LUT4.
- Voters, encoders and scrubbers are inside the units, so their row of the plan has no figure of
  its own here.

Not run: placement of this netlist is under way in the same flow with the per-unit TMR boxes;
its record follows separately.
