# oloron-hmd

FPGA image of a biocular helmet-mounted display processor for the LFE5U-85F-8 in the
CABGA381 package, written in SystemVerilog. It warps and blends four layers per eye (scene
over LVDS, night sensor and symbology on parallel ports, alerts on chip) onto two 1024x768,
60 Hz LVDS panels, with every single upset in protected state masked.

This revision builds every layer at the top level: scene LVDS receive and word alignment, the
sensor and symbology ports on their own clocks, one tiling writer and triple-buffer manager per
stored layer, both SDRAM controllers and arbiters, the tile cache (direct-mapped band, one store
per layer read by both eyes) for scene, sensor and symbology, both pose and mesh units, two
pixel lanes per eye with all four bilinear filters and the blend, the alert layer in SECDED
words with its scrubber, line buffers, output timing, both 7:1 panel serializers, the host SPI
port and the fault monitor. Its triplicated state was cut to what the protection classes
require, so the design now takes 42,416 LUT4 against its 45,300 (38,395 before this round's
timing changes). Timing is not closed, the full
design has not finished routing, and the returning buffer and the night-mode curve are not
built (see Open).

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
(`make mutants`), and the short fault campaign (`make fault`: 57 upsets over every protection
class, each judged against the fault-free run).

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
| Every layer bit-exact on both panels, short frames | `make sim` cases base, reset_warp, reset_pix, stale_tiles and separation pass every check with all four layers on: every pixel of both panels against the C++ model, panels within one pixel clock, one pose and one source frame per line on both eyes, pose age under 2 ms, SDRAM command timing, zero underruns | `make sim-top` at 0c0cd84 |
| Lost layer masked from the next line | cases loss and reset_streams pass every check of masking within 145 us of a loss (they still fail the return checks, see Open) | `make sim-top` at 0c0cd84 |
| Size of the whole design | 38,395 LUT4 against the 45,300 of the plan (54,491 at 02fa118), 3,018 TMR bits against 5,361; 42,416 LUT4 and 3,069 TMR bits after the timing changes (the faster alert stage, the cache's timing stages) | `make synth` at 2726b8e (runs/full-2726b8e.md) and at 3b33bc4 |
| Cache miss engine (C6) | 2 clocks a miss and 3 a conflict miss, timed by cases engine_miss and engine_conflict of `make cache-test` (96 conflict misses in 255 clocks against 504) | runs/cache-engine.md (4610de0) |
| Cycle-level model of the band cache | 11 of 12 cases of `make perf` clean, zero underruns in every case, 1.004 fetches per tile at worst | runs/perf-band.md (a188651) |
| Protocol models of the band cache | `make model` passes, eight mutants fail as intended (C1, C2, C4, C5 among them) | runs/model-protocol.md (7c0b583) |
| Cache unit tests from the specification | 32 cases pass, 2 listed known misses, 14 of 14 mutants caught | `make cache-test` at 2726b8e, `make cache-mutants` at 4610de0 and 59ab0be |
| Fault campaign | `make fault` (in CI since e2322ff): 57 upsets, no single upset in TMR, duplicated, SECDED or parity state changed a pixel; on 67cf4ad every class was reached with 2 listed known misses, and since the cache's timing stages (2969281) the survey finds no stamp store, so the stamp class is not reached and 4 more misses are listed; the removed-voter and removed-parity copies fail (38 lines, and 6 of 12 upsets); `make fault-full` on 67cf4ad: every list passes as listed | runs/fault-ci-00525a6.md, runs/fault-full-00525a6.md; `make fault` at 2aece07 (116 s run) |
| Alert store, fault monitor, register map | `make io-host-test`: alert store 733 checks, fault monitor 30, register map 170 (planted single and double upsets in every new check), host 29 | d615c4a |
| Pixel lanes with every layer | `make warp-test` 34 cases against the model | 2726b8e |
| Memory side with three streams | `make mem-test` with loss, return, a reset of each domain and an upset tile address | d266d44 |
| TMR copies survive synthesis | 200 triplicated registers, 3,018 bits, 9,054 flip-flops | `make synth` at 2726b8e |
| Every single upset of a TMR copy flagged | `tb_tmr_reg` in `make common-test`: 42 upsets, each masked and flagged for one clock; seen failing with one copy left out of the parity compare | 0dd39fc |
| Pin plan | 167 of 205 balls, LVDS outputs on A pads, one VCCIO per bank | CI run of c2474d6 |
| CI | `.ci/run` passed from a fresh clone with an empty HOME in 15 min 58 s at c2474d6. At 0ede1bc it ran 26 min 2 s with the fault campaign added and failed on the stamp upsets of `make fault` (listed since, see Open); every other target it reached passed, and its synthesis showed the stamp fault below | `.ci/run` at 0ede1bc |

### Full-size place and route

The merged design of 2726b8e was placed on seeds 1 to 4 with the TMR boxes by `make full` and
routed for about an hour (runs/full-2726b8e.md, with a picture of the placement). It uses 73%
of the LUT sites (61,365 TRELLIS_COMB of 83,640, against 88% at a01f485), 47,202 flip-flops,
168 of 208 EBRs and 108 of 156 multipliers. Estimates after placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 47.51 | 49.34 | 44.78 | 49.55 |
| clk_mem | 120 | 50.56 | 53.74 | 57.19 | 56.97 |
| clk_pix | 65 | 79.33 | 98.28 | 89.95 | 111.15 |
| clk_scene | 65 | 105.31 | 81.81 | 76.81 | 88.63 |

No seed finished routing: after about 3,500 s the router still had 186,826, 219,809, 161,459
and 144,780 of 271,104 arcs to route, and the runs were stopped. The second router, tried
without boxes on this round's netlists, stops converging at about 14,000 overused wires, and its
congestion is spread over the whole fabric (runs/full-2726b8e.md, runs/full-0dd39fc-router2.md).
No clock, hold or routed crossing figure, no region check and no voter feedback delay is
reported for this design. The box hook left about 4,000 of the 9,054 copies outside their
boxes on every seed. Out of context the warp block with both eyes reaches 85.26 MHz, limited by
the alert read handshake (11.73 ns), so the full design's 45 to 50 MHz estimates come from the
spread of the full placement rather than from the units' own paths.

The last routed full-size run is d2f7594 (scene layer only, no boxes): clk_warp 45.8 to 49.8
MHz and clk_mem 72.6 to 89.1 MHz on seeds 1 to 4, no hold violation, every routed crossing
within its bound (runs/full-d2f7594.md).

### Utilization per unit

`make synth` at 2726b8e, with a01f485 (the first top with every layer) for comparison. The
cache row counts the lanes' quad selection (`hmd_warp_quad`).

```
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ==============
Unit                                         Inst.  LUT4    CCU2C  FF      DPR16X4  EBR  MULT18  Plan LUT4  Plan EBR  LUT4 (a01f485)
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ==============
Color datapath                               6      7,691   2,458  15,538  380      0    80      10,800     24        7,822
Tile cache                                   3      14,469  2,079  12,883  492      102  0       12,000     90        19,315
Pose and mesh update                         3      3,346   1,079  7,118   0        26   28      5,000      4         4,301
SDRAM controller and arbiter                 2      3,005   78     2,236   0        0    0       4,400      8         4,385
Input port and tiling writer                 7      3,664   226    3,321   141      16   0       2,700      6         9,302
Scanout, line buffers, 7:1 LVDS              3      863     74     1,155   0        12   0       2,400      8         881
Host register bus and alert layer            3      2,547   62     2,423   0        8    0       2,000      8         4,793
Voters, ECC encoders, scrubbers              1      1,215   92     915     0        0    0       6,000      0         1,294
Other (frame control, resets, status, glue)         1,595   147    1,910   0        4    0                            1,086
Total                                               38,395  6,295  47,499  1,013    168  108     45,300     148       53,179
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ==============
```

At 3b33bc4, after this round's timing changes, `make synth` gives 42,416 LUT4, 6,557 CCU2C and
49,565 flip-flops: the cache row 15,662 LUT4 (the timing stages), the color datapath 10,431 (the
faster alert stage, 2,747 LUT4 an eye), the other rows within a few dozen of the table.

The cuts came from triplication: the writers keep only pointers, counters and phase in TMR,
with tile addresses in distributed RAM and line messages under parity; the SDRAM ports take a
request at the grant instead of copying it; the host path checks bus words and SPI bytes with
parity; the blend and projection settings are held in two copies with a parity bit each; the
TMR register compares its copies by parity. The cache's tag stages carry an index into a
distributed RAM of windows instead of the windows.

### Open

Each item is a missed target, a failing test, a part not built, or a weakness found, with its reason.

Not built in this revision:
- The returning buffer of doc/specification.rst (rows from an arbitrary origin, the origin at
  the first vertical sync, circular layout, holding store). A returning layer waits for the
  first vertical sync, so it is back one frame late: up to 50.0 ms for the sensor and
  symbology and 64.9 ms for the scene against the 33.3 ms allowed. Cases loss and
  reset_streams fail their return checks and are listed known misses.
- The night-mode luminance curve.

Size:
- Three rows are over their own budget although the whole is within it: the caches 14,469
  LUT4 and 102 EBRs against 12,000 and 90 (C3; the tag bypass comparisons take about 1,900
  LUT4, the store's read or write address choice about 350 a layer, and every tag and stamp
  bank needs both ports of its block every clock), the input ports 3,664 against 2,700 (the
  staging SECDED codecs about 250 a writer, the format checks), and the host and alert row
  2,547 against 2,000 (the settings are read in parallel by the line 770 latch, so they cannot
  move into a memory read one word at a time without a port change).

Timing:
- No clock is closed at full size, and the full design does not finish routing (see above). Its
  congestion is spread over the fabric, and the nets at the top of the list are the cache's stage
  enables and resets, the ports' resets and the lanes' quad selects. Next: the cache row back
  to its budget, those enables registered and replicated per bank, fewer pipeline flip-flops in
  the lanes, and a box hook that places boxes where free sites are.
- Out of context at 120 MHz (seeds 1 and 2), after this round's timing changes: the pose unit
  153.0 / 147.6 MHz (8c882b2, the reciprocal table's word registered before its decoder), the
  alert stage 114.8 / 118.2 and the eye 110.4 / 109.9 MHz (0d98bf6; 90.6 / 89.3 at 2726b8e),
  limited by the fragment generator's output into the alert queue (9.1 ns). The faster alert
  stage costs about 1,380 LUT4 an eye. The warp block with both eyes reached 85.26 MHz at
  2726b8e (alert read handshake through the shared store, 11.73 ns) and has not been run since.
- The tile cache reaches `clk_warp` 91.44 / 89.13 MHz and `clk_mem` 130.82 / 142.35 MHz at
  65ccecd against 120 and 160 (80.67 / 76.65 and 135.63 / 117.59 at 2726b8e;
  runs/cache-timing-440f1db.md). The worst paths left run from the lookup stages' advance into
  the stamp port addresses, and through the read stages' ready chain from `win_ready` back to
  the issue, which needs skid registers; on `clk_mem` the request decoder into the epoch compare.
  Two later stamp changes (dbeba9d, 440f1db) made synthesis build the stamp stores of flip-flops
  (the cache row at 140,189 LUT4 in the CI synthesis of 0ede1bc) and are reverted (c7fa24d,
  3b33bc4).
- The memory side reaches `clk_mem` 134.6 / 132.3 MHz at d266d44 against 160 (tile loop, head
  address check into the request handshake).

Failing tests and known misses (tests/cases/tb/known_misses.txt, tests/cases/protocol/known_misses.txt,
tests/cases/fault/known_misses.txt):
- After a `clk_mem` reset alone the layers are masked from the next line as specified, but the
  eyes stall 199 us on the lines started before the reset, as long as the controllers'
  start-up wait, so lines 4 to 8 are black (8 and 10 underruns) and 17 lines miss the alert
  layer; a layer published in mid-frame is shown only from the next latch (case reset_mem, not
  traced further).
- The board reset takes the SDRAM pins with a burst or an open row in flight (case reset, SDRAM
  timing check: a bank left open beyond tRAS max at 2726b8e).
- Both eyes can take contested slots from each other without end when they need tiles one
  band apart in one column (cache cases capacity_two_eyes and contested_slots): a hit tile is
  held only once its fragment commits. It needs a band overflow, but it is a hang.
- A fragment still leaves the resolve stage one clock after the engine's last clock for it,
  so one eye alone takes 3 clocks a fragment with a miss and 4 with a conflict miss where the
  cycle-level model counts 2 and 3.
- `make perf` fails on the analytic turn: the symbology needs 5 band rows of 4 (C8, no stall).
- `make sim-full` on the steepest optics meshes during the 300 deg/s turn, every layer on:
  1,219 and 2,054 lines underrun (2,175 and 2,222 at 2f4f0ca), 743 of 3,578 checked lines
  finished, every finished line bit-exact, oldest pose 1.098 ms (runs/sim-full-4610de0.md,
  the engine's branch before the cache body was merged). The remaining cause is not traced.
- The fault campaign finds no stamp store in the build since 2969281, so the parity class of the
  stamps is not reached; its three copies and the coverage check are listed known misses (not
  traced).
- Known misses of the fault campaign (tests/cases/fault/known_misses.txt): a sensor staging
  double error that fell on a row above the source, whose decode the tiler drops by design, and
  a symbology staging single error counted twice, because that store is read once for each
  half of a word; in the full list a symbology staging double not reported (not traced), two
  held `hmd_sync2_tmr` chain copies that report nothing, an upset that found no read within
  500 us, and a serializer word that synthesis does not keep (runs/fault-full-00525a6.md).
- 437 clocked variables are in no class of the fault campaign (the cache's stage and sweep
  registers, the frame schedule, the mesh's host and scrub pipeline, SDRAM command registers
  and others), and the rules for a refused host word and a dropped frame have not seen a real
  refusal or drop.

Protection weaknesses:
- The blend and projection settings and the staged pose are held in two copies with a parity
  bit each, a class that the plan does not have. Two flipped bits in one copy are not
  detected, and the copies are not placed in separate regions.
- A bus word, an SPI byte or an alert write address failing its parity is refused and
  reported, so the host must write again; two flipped bits in one parity word are not
  detected.
- The TMR register compares the parities of its copies, so an even number of flipped bits in
  one copy is not flagged (it is still masked by the vote).
- Single registers remain in the miss engine's current check (selected tile, stamp
  judgements, window copies, pending flag): one upset can let a tile be replaced under a
  queued fragment. The stage indices and ring payload of the cache body are unprotected and
  spoil at most the line.
- The cache's timing stages added single registers (the refetch guard's count copies, the
  delayed stamp writes, the registered refetch window, the grant flag); an upset in the refetch
  window can fetch another tile into the slot (doc/protection.rst). A conflict miss right after
  a run of commits on the same stamp bank is judged a clock late; no engine case reaches it.
- The asynchronous FIFO shows a new word one read clock later and publishes it one write clock
  sooner since 178e34c; doc/clocks.rst does not give the new latency.
- The reciprocal table's check bench (`make fault-rom`) runs the table without its second read
  register, which only the pose unit uses.
- Stamps are 8 bits, so a slot last used 256 or more fragments ago reads as busy while its old
  number is in the eye's window; the Murphi model does not have this.
- The reciprocal table is never rewritten, so an upset stays until the next load and a second
  one in the same word is a double error.
- The TMR boxes are not met: the hook builds them where the placer has already filled the
  slices, and about 4,000 of 9,054 copies find no free flop of their control set in their box
  (see above).
- An upset queue entry is released masked but with its upset side payload.
- Staging double errors: an unreported one cannot be told from a row the tiler drops unread.
- A request of the alert stage lost to an upset is recovered after 255 waiting clocks, which
  can spoil that line.

Memory side and lanes:
- With the scene writer's request handshake held for six lines (forced in a unit run, not a
  committed case), the stalled frame was dropped as specified but every later scene frame read
  back wrong; whether the force or the design causes it is not found.
- A port returns after one good line at the vertical sync, where doc/specification.rst asks
  for two consecutive good lines.
- Each writer has one idle clock between consecutive requests since d266d44.
- The write load of the worst line per SDRAM part is 107% of a line (2,652 clocks).
- At a zoom of 2.6 with layers on both coordinate pairs, 384 pairs a line split and 5 lines
  underran in the warp bench; the committed zoom case runs at 2.3 (runs/warp-timing.md).

Other:
- SDRAM timing figures, PLL lock time (15 ms) and board figures are assumed, not from a data
  sheet. The scene gearboxes sample at a fixed +90 degree PLL phase; nextpnr does not time
  edge-clock paths.
- Coverage of the RTL's lines, the smoke test on the synthesized netlist and the four-state run
  in Icarus have not been run.
- The benches of the memory side, the pixel lanes, the alert store and the fault monitor were
  written with their RTL from doc/formats.rst and doc/interface.rst, and have not been checked
  independently. The top-level testbench, the cache unit tests and the fault campaign were
  written apart from the RTL they test.
