# oloron-hmd

FPGA image of a biocular helmet-mounted display processor for the LFE5U-85F-8 in the
CABGA381 package, written in SystemVerilog. It warps and blends four layers per eye (scene
over LVDS, night sensor and symbology on parallel ports, alerts on chip) onto two 1024x768,
60 Hz LVDS panels, with every single upset in protected state masked.

This revision builds the scene path end to end at full size: scene LVDS receive and word
alignment, the scene tiling writer, both SDRAM controllers and arbiters, the triple-buffer
manager, the shared scene tile cache, both pose and mesh units, two pixel lanes per eye with
the scene bilinear filter and blend, line buffers, output timing, both 7:1 panel serializers
and the host SPI port. The sensor, symbology and alert layers are held transparent.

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
| doc/floorplan.rst | regions of the triplicated copies |

## Build and test

The test command, which `.ci/run` calls after installing what it needs:

```
make test
```

It runs the lint of the whole design (`make lint`), the flow checks' self-test, the unit tests
of every area, the model tests (bit-exact model, optics error bound, golden render), a short
cycle-level model run, the top-level Verilator testbench on short frames (`make sim`), the
synthesis of the whole design with the TMR copy check and its packing for the device
(`make pack`), and the planted faults (`make mutants`).

Full-size runs, outside CI:

| Command | What it runs |
|---|---|
| `make full` | synthesis, then place and route on seeds 1 to 4 side by side, timing of every clock, hold and crossings, utilization and a placement picture |
| `make model` | the two Murphi models of the tile cache protocol and their mutants (rumur) |
| `make perf` | the cycle-level model at full size on all cases |
| `make sim-full` | one full 1024x768 frame in the top-level testbench |
| `make fault-full` | the full fault-injection campaign |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Figures name the commit and run that made them. Run records are in runs/.

### Met

| Target | Result | Run |
|---|---|---|
| Scene path bit-exact on both panels | `make sim` cases stale_tiles, base-scene, reset-scene, loss-scene, reset_mem and reset_pix pass every check: every pixel of both panels against the C++ model, panels within one pixel clock, one pose and one source frame per line on both eyes, pose age under 2 ms (oldest 1.098 ms), SDRAM command timing, zero underruns | CI run of a1a2c80 |
| Stale tiles after a buffer index is reused | stale_tiles passes (six frames, pose held, small footprint) | CI run of a1a2c80 |
| Scene returns after a loss (short frames) | 3.229 ms after the source against 3.895 ms allowed in the short-frame case | CI run of a1a2c80 (loss-scene) |
| Reset of clk_mem or clk_pix alone in mid-traffic | picture back within the allowance, read in the first clock after the release | CI run of a1a2c80 (reset_mem, reset_pix) |
| Cycle-level model at full size, 300 deg/s turn, steepest meshes | 12 cases, zero underruns at WAYS 4, SET a mod S, 2048 scene slots, queue 256 | runs/perf-full.md |
| Protocol model checks | `make model` passes (5 min 24 s), three mutants fail as intended; passed again at 36d000a | runs/model-protocol.md |
| Bit-exact model against the optics reference | within the stated bound on both cases (largest 0.450 texels against 0.676) | runs/model-error.md |
| Pin plan | 167 of 205 balls, LVDS outputs on A pads, one VCCIO per bank, checked against iodb.json and the placed design | CI run of a1a2c80, runs/full-d2f7594.md |
| TMR copies survive synthesis | 124 triplicated registers, 2,622 bits, 7,866 flip-flops | CI run of a1a2c80 |
| Planted faults | rows 1, 3, 4 and 5 of tests/cases/mutants/table.csv caught, one of them in the pin constraints | CI run of a1a2c80 |
| Testbench seen to fail | `make sim-mutant` catches the model with its filter rounding removed | run at 32d7ff4 |
| No TMR or SECDED upset changed a pixel | 25 upsets of the CI list on the top with the warp | runs/fault-first-campaign.md |
| CI time | `.ci/run` passed from a fresh clone with an empty HOME in 10 min 12 s, with its listed known misses | CI run of a1a2c80 |

### Full-size place and route

The whole design at d2f7594 was placed and routed once at full size (runs/full-d2f7594.md,
with a picture of the placement). Achieved MHz on the committed seed (1) and three others:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 49.8 | 47.4 | 45.8 | 46.3 |
| clk_mem | 120 | 89.1 | 88.2 | 72.6 | 81.5 |
| clk_pix | 65 | 115.1 | 117.8 | 113.9 | 119.2 |
| clk_scene | 65 | 88.9 | 70.2 | 70.6 | 69.6 |

clk_warp fails in the tile cache on every seed; clk_mem fails, on seed 3 in the reset fan-out
into the tiler (fixed since, not yet placed).

No hold violation was reported, and every routed clock crossing lies within its bound of
doc/clocks.rst. The design used 47,656 of 83,640 logic cells, 28,043 flip-flops, 158 of 208
EBRs, 48 of 156 multipliers and 167 of 205 balls. No bitstream was packed from it, because its
timing fails.

### Open

Each item is a missed target, a failing test, a part not built, or a weakness found, with its reason.

Not built in this revision:
- The sensor and symbology ports, their writers and caches, and the alert layer. The blend has
  their inputs and skips them. Cases base, reset and loss enable alerts and fail on those lines;
  they stay in `make sim` as listed known misses (tests/cases/tb/known_misses.txt).
- The night-mode luminance curve.
- The fast return of a lost scene (second review, case 5). The writer starts at the first vertical
  sync after lock: worst case 15 + 16.7 + 16.6 + 16.7 = 64.9 ms against the two frames (33.3 ms)
  allowed. The circular layout, holding store and origin of doc/specification.rst are not built,
  nor the footprint walk before a returning layer is unmasked.
- The tag-only warm-up at frame start. Line 0 starts 6 lines before active instead, and its
  emission delay is counted in its pose mask.

Failing tests and missed targets:
- Timing. The full-size run of d2f7594 misses clk_warp (45.8 to 49.8 MHz against 90 on seeds 1
  to 4, in the tile cache) and clk_mem (72.6 to 89.1 MHz against 120; on seed 3 the reset
  fan-out into the tiler). Out of context the tile
  cache reached clk_warp 69.6 / 76.3 MHz and clk_mem 115.6 / 127.5 MHz on seeds 1 / 2 at
  3b60e10, against 120 and 160 (runs/cache-timing.md; 46.3 and 86.3 MHz at its first version),
  the memory side 132 to 142 MHz against 160 (runs/memtiming.md), the warp 122.8 MHz against
  120. The block RAM's 4.1 ns clock-to-output starts the cache's worst path; an output register
  option in `hmd_dpram` is needed.
- Regions. Placing the three TMR copies in three column bands (flow/regions.py, now the default of
  `make pnr`) cost clk_mem about 22 MHz at f641a04 (runs/floorplan-regions.md). The run of
  d2f7594 was made before the regions were in the flow. The second full run (d677c50, with the
  regions) placed every copy in its band but did not route: about 184,000 overused wire
  segments remained after 1,400 s on every seed (runs/full-d677c50-regions.md).
- Case separation (16.5 texels of color separation) ends frames with late lines on the right eye
  (underrun 3 in the last run); the cause is not found.
- The EBR budget of the full function is not met: the scene cache alone takes 108 EBRs (64 for the
  doubled stores, 32 for tags), so all layers would need about 240 of 208.
- The tile cache uses about 22K LUTs for the scene layer, against 7,200 planned for all six caches.

Protection weaknesses (doc/protection.rst, doc/fault_injection.rst):
- Persistent TMR disagreements are not reported on the fault pin within the specified time, and
  one-clock disagreements are not counted in FAULT_COUNT.
- The counter and panel sync fixes (FAULT_COUNT and underrun counters in TMR, sync and DE bits
  voted) came after the fault campaign's run and have not been injected again.
- The tile cache's stage valid bits, sweep state, allocator stages, read guard and mask registers
  are not triplicated; a double error in a miss request word drops it, and the fragments waiting
  on it hang until the next reset.
- Several crossings still use a single synchronizer chain where doc/clocks.rst asks for three.
- The parity class (cache stores, tags) is not yet reached by the fault campaign, so `make fault`
  fails and is not in CI.
- Mesh readback over SPI returns the stored bits uncorrected.

Other:
- The cache's timing work added pipeline rules (request register, queue read-ahead, a clock-old
  completion count, parity replay at the output) that are written in doc/protocol.rst and
  tested by `make cache-test` and `make cache-mutants`, but the Murphi models were not run again
  with them, and the added latency was not checked against the line rate.
- The tile cache departs from doc/formats.rst in four places (one allocator per layer, every
  lookup through the queue, refetch into both stores behind a read guard, epoch cleared then
  advanced after a clk_mem reset); doc/protocol.rst states the rules as built.
- Single-domain resets at the top level are forced on the domain's reset synchronizer chains by
  the testbench (cases reset_mem, reset_warp, reset_pix), since one oscillator feeds both PLLs and
  the pins cannot reset one domain alone. reset_mem and reset_pix pass. reset_warp returns its
  picture bit-exact but fails one rule: lines 3 to 9 of the first frame after the reset are
  masked for pose age although a pose 0.455 ms old was committed (listed known miss, cause not
  found).
- `hmd_dpram` has no output register option, so every block RAM read costs 4.1 ns of
  clock-to-output, which starts the tile cache's worst path.
- SDRAM timing figures, PLL lock time (15 ms) and board figures are assumed, not from a data sheet.
- The scene gearboxes sample at a fixed +90 degree PLL phase; nextpnr does not time edge-clock paths.
- Coverage of the RTL's lines, the smoke test on the synthesized netlist and the four-state run in
  Icarus have not been run.
