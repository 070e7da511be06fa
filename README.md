# oloron-hmd

FPGA image of a biocular helmet-mounted display processor for the LFE5U-85F-8 in the
CABGA381 package, written in SystemVerilog. It warps and blends four layers per eye (scene
over LVDS, night sensor and symbology on parallel ports, alerts on chip) onto two 1024x768,
60 Hz LVDS panels, with every single upset in protected state masked.

This revision builds every layer at the top level: scene LVDS receive and word alignment, the
sensor and symbology ports on their own clocks, one tiling writer and triple-buffer manager per
stored layer, both SDRAM controllers and arbiters, the rebuilt tile cache (direct-mapped band,
one store per layer read by both eyes) for scene, sensor and symbology, both pose and mesh
units, two pixel lanes per eye with all four bilinear filters and the blend, the alert layer
in SECDED words with its scrubber, line buffers, output timing, both 7:1 panel serializers,
the host SPI port and the fault monitor. Timing is not closed, and the returning buffer and
the night-mode curve are not built (see Open).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | units, derived sizes and margins, resets of each domain |
| doc/formats.rst | data formats, bit-exact arithmetic, internal interfaces |
| doc/interface.rst | SPI frame, register map, where requests meet |
| doc/pins.rst, constraints/hmd_top.lpf | pin and bank plan, I/O budget |
| doc/clocks.rst | PLLs, clock crossings and their routed-delay bounds, resets |
| doc/protection.rst | protection class of every register and store |
| doc/protocol.rst | tile cache fill protocol as the Murphi models fixed it |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/models.rst, doc/performance.rst | picture models and the cycle-level model |
| doc/verification.rst, doc/fault_injection.rst | test plan, results, fault injection |
| doc/floorplan.rst | TMR boxes per unit for the triplicated copies |

## Build and test

The test command, which `.ci/run` calls after installing what it needs:

```
make test
```

It runs the lint of the whole design (`make lint`), the self-tests of the flow checks and of
the clock crossing check, the unit tests of every area (the tile cache's from
tests/cases/protocol/), the model tests (bit-exact model, optics error bound, golden render), a
short cycle-level model run, the top-level Verilator testbench on short frames with every layer
(`make sim`), the synthesis of the whole design with the TMR copy check and the per-unit
utilization table and its packing for the device (`make pack`), and the planted faults
(`make mutants`). The fault campaign (`make fault`) is not in it (see Open).

Full-size runs, outside CI:

| Command | What it runs |
|---|---|
| `make full` | synthesis, then place and route on seeds 1 to 4 side by side with the TMR boxes, the region check, timing of every clock, hold and crossings, utilization and a placement picture |
| `make crossings` | the clock crossing check on the synthesized netlist |
| `make model` | the two Murphi models of the tile cache protocol and their mutants (rumur) |
| `make perf` | the cycle-level model at full size on all cases |
| `make sim-full` | two full 1024x768 frames with every layer in the top-level testbench, steepest meshes, 300 deg/s turn |
| `make fault-full` | the full fault-injection campaign |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Figures name the commit and run that made them. Run records are in runs/.

### Met

| Target | Result | Run |
|---|---|---|
| Every layer bit-exact on both panels, short frames | `make sim` cases base, stale_tiles, separation and reset_pix pass every check with all four layers on: every pixel of both panels against the C++ model, panels within one pixel clock, one pose and one source frame per line on both eyes, pose age under 2 ms, SDRAM command timing, zero underruns | CI run of 805cbb1 |
| Utilization per unit from synthesis | `make synth` writes the table (scripts/unit_table.py); before and after below | runs/units-before-rebuild.md, runs/full-a01f485.md |
| Cycle-level model of the band cache | 11 of 12 cases of `make perf` clean, zero underruns in every case, 1.004 fetches per tile at worst, one store per layer for both eyes (the scene does not need one per eye) | runs/perf-band.md (a188651) |
| Protocol models of the band cache | `make model` passes, eight mutants fail as intended (C1, C2, C4, C5 among them) | runs/model-protocol.md (7c0b583) |
| Cache unit tests from the specification | 29 cases pass, 2 listed known misses, 13 of 13 mutants caught (bypass dropped, tag refetched at once among them) | runs/cache-unit.md (b99a202); `make cache-test` again at 2f4f0ca |
| Alert store, fault monitor, register map | `make io-host-test`: alert store 733 checks (scrub against host write at 19 offsets, L5), fault monitor 30 (persistent disagreement to the fault pin in 180.6 to 337.9 ns against 0.5 us, every one-clock disagreement counted), register map 138 | 67cd67b |
| Pixel lanes with every layer | `make warp-test` 34 cases against the model, including alerts, warm-up and the settings latch | a63a773 |
| Memory side with three streams | `make mem-test`: all three layers written and read back bit-exact through the fills and from the SDRAM map, with loss, return and a reset of each domain | 9b76c78 |
| TMR copies survive synthesis | 226 triplicated registers, 5,353 bits, 16,059 flip-flops (8 bits constant in every copy) | CI run of 805cbb1 |
| Pin plan | 167 of 205 balls, LVDS outputs on A pads, one VCCIO per bank | CI run of 805cbb1 |
| Planted faults | rows 1, 3, 4 and 5 of tests/cases/mutants/table.csv caught, one in the pin constraints | CI run of 805cbb1 |
| CI | `.ci/run` passed from a fresh clone with an empty HOME in 15 min 58 s, with its listed known misses (16 min 48 s at 805cbb1, 21 min 31 s at 48e0741 on a busier machine) | CI run of c2474d6 |

### Full-size place and route

The top with every layer (a01f485) was placed at full size on four seeds, two without TMR boxes
and two with the box hook (runs/full-a01f485.md, with a picture of the placement). It uses 88%
of the LUT sites (74,427 TRELLIS_COMB of 83,640), 56,960 flip-flops, 166 of 208 EBRs and 108 of
156 multipliers. Estimates after placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 (boxes) | Seed 4 (boxes) |
|---|---|---|---|---|---|
| clk_warp | 90 | 48.8 | 46.7 | 45.8 | 46.4 |
| clk_mem | 120 | 52.7 | 50.9 | 50.4 | 44.7 |
| clk_pix | 65 | 87.8 | 89.8 | 105.6 | 72.6 |
| clk_scene | 65 | 90.1 | 77.9 | 67.5 | 84.8 |

No seed finished routing within the session: at 01:04, shortly before the runs were stopped, the router still had 95,511 and
99,590 of about 325,000 arcs to route on seeds 1 and 2 (no boxes, after 2,440 and 1,833 s) and
208,662 and 218,602 on seeds 3 and 4 (boxes). No clock, hold or routed crossing figure and no
voter feedback delay is reported for this design. With boxes, 8,672 and 9,353 of the 17,085
copies found no legal site in their boxes at 88% of the LUT sites taken.

The last routed full-size run is d2f7594 (scene layer only, no boxes): clk_warp 45.8 to 49.8
MHz and clk_mem 72.6 to 89.1 MHz on seeds 1 to 4, no hold violation, every routed crossing
within its bound (runs/full-d2f7594.md).

### Utilization per unit

`make synth` at a01f485 (the top with every layer), from runs/full-a01f485.md. Plan figures are
the rows of the plan; the cache row counts the lanes' quad selection (`hmd_warp_quad`).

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

Against the plan, the caches take 19,315 LUT4 and 102 EBRs against 12,000 and 90, the input
ports and writers 9,302 LUT4 against 2,700, and the host and alert row 4,793 against 2,000.
Packed for the device the design takes 74,427 of 83,640 LUT sites (88%), 166 of 208 EBRs and
108 of 156 multipliers (nextpnr, a01f485).

### Open

Each item is a missed target, a failing test, a part not built, or a weakness found, with its reason.

Not built in this revision:
- The returning buffer of doc/specification.rst (rows from an arbitrary origin, the origin at
  the first vertical sync, circular layout, holding store). A returning layer waits for the
  first vertical sync, so it is back one frame late: up to 50.0 ms for the sensor and
  symbology and 64.9 ms for the scene against the 33.3 ms allowed. Cases loss and
  reset_streams fail their return checks and are listed known misses.
- The night-mode luminance curve.
- Check bits and a scrub of the reciprocal tables (a ROM), so the fault campaign finds no
  configuration table to inject.

Timing and size:
- No clock is closed at full size (figures above). Out of context the tile cache reaches
  `clk_warp` 82.5 / 83.5 MHz and `clk_mem` 133.9 / 139.3 MHz against 120 and 160
  (runs/cache-timing.md, 0d83ef9), the memory side `clk_mem` 126.2 to 131.9 MHz against 160
  (runs/memtiming.md, ca09492), the warp 88.2 MHz against 120, limited by the alert stage's
  placement and hit logic (runs/warp-timing.md, a63a773), the fault monitor 151.8 to
  158.6 MHz on `clk_warp`.
- The caches miss their 12,000 LUT4 and 90 EBR bar (19,315 and 102, C3). The tag and stamp
  storage rule gives 102 EBRs (doc/formats.rst). The plan's redesign rule applies to the cache
  row (more than half over) and to the input port row.
- TMR boxes per unit (doc/floorplan.rst) are built before routing by flow/regions.py. On the
  full design at a01f485 the first hook had not finished after 25 minutes on any seed; the
  hook of 9fccbd2 finishes in about three minutes but leaves about half the copies outside
  their boxes, because the device is too full (runs/full-a01f485.md). The region check is
  therefore not met at full size.
- Routing of the full design did not converge within the session, with or without boxes
  (88% of the LUT sites taken); the caches and the writers must shrink first.

Failing tests and known misses (tests/cases/tb/known_misses.txt, tests/cases/protocol/known_misses.txt):
- A `clk_mem` reset alone clears the buffer managers, so the next latch finds no live buffer
  and every world layer is masked for a whole frame, while the rest of the reset frame was still
  shown from the old buffers; 12 and 15 lines also underrun (case reset_mem). After a
  `clk_warp` reset alone the picture returns 1.974 ms after the release against 1.654 ms and
  64 lines lack the alert layer; neither the cache nor the line table masks them, and the
  scanout's run latch is the cause left, not confirmed (case reset_warp).
- A layer lost in mid-frame stays shown to the end of the frame, because `hmd_warp_frame`
  takes a layer's liveness only at the buffer latch (cases loss and reset_streams, checks of
  masking within 145 us).
- The board reset takes the SDRAM pins in the middle of a write burst (case reset, SDRAM
  timing check).
- Both eyes can take contested slots from each other without end when they need tiles one
  band apart in one column (cache cases capacity_two_eyes and contested_slots): a hit tile is
  held only once its fragment commits. Within the roll envelope the eyes are at most 8 rows
  apart, so this needs a band overflow, but it is a hang.
- The cycle-level model holds the miss engine to 2 clocks a miss and 3 a conflict miss; the RTL
  engine stalls a lookup 6 clocks for a conflict miss and 2 for an allocation (C6). At 5
  clocks the model underruns every analytic case.
- `make perf` fails on the analytic turn: the symbology needs 5 band rows of 4 (C8, no stall).
- `make sim-full` on the steepest optics meshes during the 300 deg/s turn, every layer on:
  2,175 and 2,222 lines underrun, 3,461 of 3,578 checked lines black; every finished line is
  bit-exact and the oldest pose is 1.098 ms (runs/sim-full-2f4f0ca.md). The likely cause is
  the miss engine's conflict-miss stalls (C6), not traced.
- `make fault` (not in CI, 25 minutes): every required place reached but the configuration
  tables, 7 of 46 upsets fail at dc19998, among them two tag upsets whose refetch made a line
  late (C5) and miss-request double errors that are never reported
  (runs/fault-survey-campaign.md). The removed-parity check is not yet seen failing on the
  rebuilt cache. `make fault-full` is not recorded.

Protection weaknesses:
- Single registers that doc/protection.rst puts in TMR, found by the fault survey: the line
  table of `hmd_warp_frame`, SPI slave state, and cache control state in `hmd_tile_cache`,
  `hmd_cache_fill` and `hmd_cache_layer`.
- An upset queue entry is released masked but with its upset side payload, which places its
  pixels by that payload (seen in a cache unit run, not a committed case).
- Crossings outside the structure doc/clocks.rst names: the netlist check (`make crossings`)
  found 71 failing endpoints at 2101f2c (runs/crossings.md); run by hand on the netlist of
  a01f485 it found 10: the cache's `u_mem_to_warp` reset chains take two levels of logic
  before their first flop, and `hmd_warp_frame`'s latch answer crossed on one chain (on three
  since 815fd25). `make crossings` therefore fails.
- The cache unit testbench allows a fragment offered in the first clock of a `clk_warp` reset
  to be stopped by the warp, and a miss offered in the first two clocks of a `clk_mem` reset;
  the RTL gates both since 2f4f0ca.
- Staging double errors: an unreported one cannot be told from a row the tiler drops unread.
- A request of the alert stage lost to an upset is recovered after 255 waiting clocks, which
  can spoil that line; only its in-flight request pointers are triplicated.

Memory side and lanes:
- With the scene writer's request handshake held for six lines (forced in a unit run, not a
  committed case), the stalled frame was dropped as specified but every later scene frame read
  back wrong; whether the force or the design causes it is not found.
- A port returns after one good line at the vertical sync, where doc/specification.rst asks
  for two consecutive good lines.
- The write load of the worst line per SDRAM part is 107% of a line (2,652 clocks), because
  the symbology's tiles come after every odd line (doc/specification.rst).
- At a zoom of 2.6 with layers on both coordinate pairs, 384 pairs a line split and 5 lines
  underran in the warp bench; the committed zoom case runs at 2.3 (runs/warp-timing.md).

Other:
- `make fault` is outside CI because of its time (25 minutes alone on a loaded machine).
- SDRAM timing figures, PLL lock time (15 ms) and board figures are assumed, not from a data
  sheet. The scene gearboxes sample at a fixed +90 degree PLL phase; nextpnr does not time
  edge-clock paths.
- Coverage of the RTL's lines, the smoke test on the synthesized netlist and the four-state run
  in Icarus have not been run.
- The benches of the memory side, the pixel lanes, the alert store and the fault monitor were
  written with their RTL from doc/formats.rst and doc/interface.rst, and have not been checked
  independently. The top-level testbench, the cache unit tests and the fault campaign were
  written apart from the RTL they test.
