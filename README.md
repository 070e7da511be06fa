# oloron-hmd

FPGA image of a biocular helmet-mounted display processor for the LFE5U-85F-8 in the
CABGA381 package, written in SystemVerilog. It warps and blends four layers per eye (scene
over LVDS, night sensor and symbology on parallel ports, alerts on chip) onto two 1024x768,
60 Hz LVDS panels, with every single upset in protected state masked.

This revision builds every layer at the top level: scene LVDS receive and word alignment, the
sensor and symbology ports on their own clocks, one tiling writer and triple-buffer manager per
stored layer with the returning ring buffer, both SDRAM controllers and arbiters, the tile
cache (direct-mapped band, one store per layer read by both eyes) for scene, sensor and
symbology, both pose and mesh units, two pixel lanes per eye with all four bilinear filters and
the blend, the alert layer in SECDED words with its scrubber, line buffers, output timing, both
7:1 panel serializers, the host SPI port and the fault monitor, which now hears every voted
synchronizer, reset synchronizer and asynchronous FIFO. The full design does not finish
routing, so no clock is closed at full size, and the night-mode curve and the footprint walk
of a returning layer are not built (see Open).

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
utilization table and its packing for the device (`make pack`, which also checks that every
sensor, symbology and SDRAM data input is sampled by its I/O cell's flop), and the planted faults
(`make mutants`), and the short fault campaign (`make fault`: 57 upsets over every protection
class, each judged against the fault-free run).

Full-size runs, outside CI:

| Command | What it runs |
|---|---|
| `make full` | synthesis, then place and route on seeds 1 to 4 side by side with the TMR boxes (router2 with its alternate weights; ROUTER, REGIONS=0 and PNR_TIMEOUT, a wall-clock limit per seed, change that); each seed is judged on every clock, hold, the routed crossing bounds and the region check, and the target passes only when the committed seed 1 and one other pass every check, with a placement picture per seed |
| `make io-top-smoke` | the whole top with the left panel looped into the scene input and a 20 us stop of `osc_clk` (about ten minutes) |
| `make crossings` | the clock crossing check on the synthesized netlist |
| `make model` | the two Murphi models of the tile cache protocol and their mutants (rumur) |
| `make perf` | the cycle-level model at full size on all cases |
| `make sim-full` | two full 1024x768 frames with every layer in the top-level testbench, steepest meshes, 300 deg/s turn |
| `make fault-full` | the full fault-injection campaign |

`build/` holds every output. Stages are redone when the content of their inputs changes.

## Status

Figures name the commit and run that made them. Run records are in runs/. The RTL was last
changed at 28bb38c, which is the netlist of the full-size run; `make test` and `.ci/run` are in
the CI row.

### Met

| Target | Result | Run |
|---|---|---|
| Every layer bit-exact on both panels, short frames | `make sim-top`: cases base, loss, reset, reset_mem, reset_warp, reset_pix, stale_tiles, separation, clock_limits_slow and clock_limits_fast (oscillator and sources 200 ppm from 65 MHz in opposite directions), run_stop, osc_stop_long and scene_stop pass every check with all four layers on: every pixel of both panels against the C++ model, panels within one pixel clock, one pose and one source frame per line on both eyes, pose age under 2 ms, SDRAM command timing, zero underruns; cases reset_streams and osc_stop_short fail, listed (see Open). Cases reset_mem, reset_warp and reset_pix force the three chains of the chosen reset synchronizers for 64 clocks with every clock running: they show that the domain behind each recovers and answers a host read in its first clock after the release, but not what a real source does, since an unlock of the system PLL stops `clk_mem`, `clk_warp` and `clk_pix` together (see the oscillator stop row) | `.ci/run` at efd5dbf (RTL of 28bb38c) |
| `CONTROL.run` = 0 starts no line | `make sim-top` case run_stop: in every frame with run at 0 both panels are black, `SPLIT_COUNT` stays at 0 and the SDRAM is not read while the captures write on; the one frame with run at 1 raises `SPLIT_COUNT` by 1,536, the split pairs that the model gives for its 32 lines, and matches the model bit-exact. It fails on 3f2e9f9 (runs/sim-run-stop.md) | `make sim-top` at 22856c0, and `.ci/run` at efd5dbf |
| Resets from their real sources, with an access in the first clock after | cases osc_stop_long and scene_stop (CI): `osc_clk` stopped 45 us in mid-line with `rst_n` high unlocks both PLLs, and the scene clock stopped 20 us unlocks the scene PLL; nothing is forced, the harness finds each release on the top's synchronizers. A read starts 0.0 ns after the fall of `rst_warp` or `rst_scene` and returns `ID`; after the oscillator stop the 17 written registers, `POSE_SERIAL` and the counts read as before, and the picture is back 1.127 ms after the `clk_mem` release (allowance 2.895 ms). On 3f2e9f9 both oscillator cases fail: every register reads its reset value and no picture returns. osc_stop_short (5 us) fails now, listed (see Open); all three in CI | runs of 7315126 on the RTL of 4c6c8c4, doc/verification.rst, and `.ci/run` at efd5dbf |
| Lost layer masked from the next line and back within two source frames | cases loss and reset_streams mask within 145 us of a loss; the returning ring buffer is shown from the ready level, so in case loss the scene is back 1.800 and 2.501 ms, the sensor 1.593 and 2.242 ms and the symbology 1.895 and 1.552 ms after their two returns (allowance 2.895 ms; 3.8 to 5.1 ms at 2aa18d8); after a `clk_mem` reset the picture is back 1.598 ms after the release | `make test` at 844978c (RTL of eac6a86) |
| Settings and counts kept over an oscillator stop | `make io-top-smoke`: `osc_clk` stopped 20 us in mid-traffic unlocks both PLLs; `LAYER_CTRL`, `ALPHA`, `CONTROL`, `TEST_VLINES`, `FAULT_COUNT` and `SPLIT_COUNT` read back unchanged, the first read starting in the first `clk_warp` clock after the release, and the panels back on; on 3f2e9f9 the registers read their reset values. The heartbeat counter advances and STATUS shows no fault before and after the stop (both checks fail with the counter and the fault input forced) | ddeaf4d (RTL of 28bb38c), 15 passed |
| SDRAM start after a board reset at any clock of the first start | `make mem-test-port`: 500 ns board resets from PRECHARGE ALL to the end of the first start (cuts 0 to 27) against a part model that keeps its mode register only once it has taken LOAD MODE; every cut passes, cuts 20 and 21 fail on 3f2e9f9 | `make test` at f99bffb |
| Warm-up of more than 126 tiles a part | cache cases warm_floor and warm_floor_other_eye: no hang, where both stop after about 150 fragments an eye on 3f2e9f9; `make cache-test` 34 passed, 2 listed | `make test` at f99bffb |
| Sensor and symbology inputs sampled in their I/O cells | `make pack`: 82 pads (sensor, symbology, both SDRAM data buses) go straight into an I/O cell input flop; the 18 sensor and symbology pads fail on 3f2e9f9; budgets in doc/pins.rst, from assumed figures | `make pack` at 3544881 |
| `make full` judges every seed | each seed on clocks, hold, routed crossing bounds and the TMR boxes, seed 1 and one other needed; `make flow-selftest` fails on a hold violation, a crossing over its bound in the log and in the report, a copy out of its box, a missing result, a time-out and three seeds | 28bb38c |
| Ring buffer unit benches | `make ring-test`: the memory-side map on every layer, origin, stagger and seam, and the writer at ten return phases of each layer, with every spoiled model caught; two capture faults found by the writer bench fixed (a return at line V+2 started a plain frame, and a late-frame loss started its ring a frame late) | `make ring-test` at c76bd42, in CI from 844978c |
| Fault campaign | `make fault` (in CI): 57 upsets, no single upset in TMR, duplicated, SECDED or parity state changed a pixel, copies 1 and 38 listed; `make fault-full`: every list passes as listed, with a new held list of 14 synchronizer and FIFO chains held for 0.5 us, each reported within 0.5 us; the removed-voter and removed-parity copies failed at cf50eb3 (38 lines, and 6 of 12 upsets) and were not run again this round | runs/fault-full-e1f3604.md, `make fault` at e1f3604 (349.8 s); at 3544881 every list of `make fault-full` passes as listed once full_mem copy 6, which now applies, left the list (387d559), and `make fault` passes in `make test` at f99bffb |
| Every synchronizer reports a disagreement | every `hmd_sync2_tmr`, `hmd_reset_sync` and `hmd_async_fifo` reports into its unit's mismatch output, and the SDRAM controller's hand-built reset and warm-start copies too; `tb_sync2_tmr`, `tb_reset_sync` and `tb_monitor_sync` in `make common-test`; `tb_reset_sync` and `tb_monitor_sync` seen failing on copies with a chain left out; lint shows no unconnected mismatch pin | a504cfa, 486e0b3, e1f3604 |
| Reciprocal table double error | a node whose table word has a double error is taken as unprojectable, so one upset spoils 4 lines instead of 45 lines to the end of the run | fault-full copy 12 at ab4692a |
| Cache unit tests from the specification | 32 cases pass, 2 listed known misses, 14 of 14 mutants caught | `make cache-test`, `make cache-mutants` at c5dbba9 |
| Cache miss engine (C6) | 2 clocks a miss and 3 a conflict miss (engine_miss 172 clocks and engine_conflict 255 clocks for 96 misses) | `make cache-test` at c5dbba9 |
| Cycle-level model of the band cache | 11 of 12 cases of `make perf` clean, zero underruns in every case, 1.004 fetches per tile at worst | runs/perf-band.md (a188651) |
| Protocol models of the band cache | `make model` passes, eight mutants fail as intended (C1, C2, C4, C5 among them) | runs/model-protocol.md (7c0b583) |
| Alert store, fault monitor, register map | `make io-host-test`: the alert store's lane port with one-clock offers and its every-clock monitor (1,359 checks), fault monitor, register map 182 | eb673d8, 850e765 |
| Pixel lanes with every layer | `make warp-test` 34 cases against the model | 850e765 |
| Memory side with three streams | `make mem-test` with loss, return into a ring buffer, a reset of each domain and an upset tile address | c76bd42 |
| TMR copies survive synthesis | 277 triplicated registers, 3,422 bits | `make synth` at eac6a86 |
| Every crossing of the netlist synchronized as doc/clocks.rst names it | `make crossings` passes on the synthesized design, the multipliers with their registers in the DSP blocks now modelled as clocked cells; `make crossings-selftest` fails each planted case, a clk_mem register straight into a clk_warp multiplier among them | `make crossings` at 3544881 (RTL of 28bb38c), with the held-data allowance of the frame control narrowed to the buffer bits and the selftest case live_beside_held |
| Pin plan | 167 of 205 balls, LVDS outputs on A pads, one VCCIO per bank | `make pack` at eac6a86 |
| CI | `.ci/run` passed from a fresh clone with an empty HOME in 17 min 42 s at 66622d2 (17 min 30 s at 673625e) (`make -j8 TB_JOBS=8 test`): lint, every unit test with ring-test, model tests, perf, `make sim` with its 15 cases, reset_streams and osc_stop_short its known misses, synthesis with the TMR check, pack with the input register check, the planted faults (3 caught, row 7 listed as missed) and `make fault` | `.ci/run` at 66622d2 |


### Full-size place and route

The design does not finish routing. `make full PNR_TIMEOUT=150m` on 28bb38c (runs/full-28bb38c.md,
with a picture of seed 3's placement) packed 67,790 of 83,640 TRELLIS_COMB (81%), 42,286
flip-flops, 174 of 208 EBRs and 108 of 156 multipliers, placed seeds 1 to 4 with the TMR boxes
and ran router2 with its alternate weights. Every seed stopped at the limit in routing (least
overused wires 38,445, 42,865, 31,550 and 38,297), so `make full` fails on every seed for want of
a routed report. Estimates after placement, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_warp | 90 | 45.51 | 41.74 | 49.11 | 38.36 |
| clk_mem | 120 | 51.20 | 61.79 | 53.71 | 39.82 |
| clk_pix | 65 | 94.26 | 111.53 | 79.21 | 80.93 |
| clk_scene | 65 | 79.43 | 98.91 | 110.17 | 96.07 |
| clk_sensor | 65 | 98.71 | 86.53 | 103.00 | 96.39 |
| clk_symbol | 65 | 109.51 | 110.95 | 107.94 | 80.50 |

Earlier runs on the netlist of 2aa18d8 (runs/full-2aa18d8.md) also tried router2 without boxes:

| Run | Least overused wires | At iteration | Then |
|---|---|---|---|
| boxes, seeds 1 to 4, router2 | 35,789 to 52,334 | 5 to 7 | rising |
| no boxes, seed 2, router2 | 10,602 | 12 | rising |
| no boxes, seed 2, alternate weights | 6,644 | 116 | 7,000 to 7,400 up to iteration 148, not finished |

No clock, hold, routed crossing or voter feedback figure exists for this design. On 2aa18d8 the
overuse that was left lay in one block where both eyes' pixel lanes meet the cache's shared
stores (about X48-108, Y6-54 on seed 1), and the boxes, chosen after placement on a fabric about
80% full, grow tall and move about 9,000 copies, which leaves every boxed seed between 31,000 and
52,000 overused wires.

### Utilization per unit

`make synth` at eac6a86 (build/synth/units.rst, written by scripts/unit_table.py). At 28bb38c the
total is 45,280 LUT4, 6,126 CCU2C and 42,609 flip-flops (cache 15,791 LUT4, input ports 4,793,
host 2,416, other 3,306), with 277 triplicated registers, 3,431 bits. The cache
row counts the lanes' quad selection (`hmd_warp_quad`). At 2aa18d8, before this round's
branches, the total was 44,575 LUT4, 5,760 CCU2C and 41,101 flip-flops.

```
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
Unit                                         Inst.  LUT4    CCU2C  FF      DPR16X4  EBR  MULT18  Plan LUT4  Plan EBR  Plan MULT18
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
Color datapath                               6      10,452  2,418  11,878  308      0    80      10,800     24        90
Tile cache                                   3      15,787  2,157  12,870  492      102  0       12,000     90        0
Pose and mesh update                         3      3,160   767    4,962   30       26   28      5,000      4         18
SDRAM controller and arbiter                 2      3,100   72     2,302   0        0    0       4,400      8         0
Input port and tiling writer                 7      4,784   234    3,757   141      22   0       2,700      6         0
Scanout, line buffers, 7:1 LVDS              3      1,005   74     1,179   0        12   0       2,400      8         0
Host register bus and alert layer            3      2,414   63     2,239   28       8    0       2,000      8         0
Voters, ECC encoders, scrubbers              1      1,294   92     948     0        0    0       6,000      0         0
Other (frame control, resets, status, glue)         3,284   259    2,408   0        4    0
Total                                               45,280  6,136  42,543  999      174  108     45,300     148       108
===========================================  =====  ======  =====  ======  =======  ===  ======  =========  ========  ===========
```

The TMR check finds 277 triplicated registers, 3,422 bits (268 and 3,332 at 2aa18d8). `make
pack` at eac6a86 gives 67,818 TRELLIS_COMB (81% of the LUT sites) and 42,238 flip-flops.

### Open

Each item is a missed target, a failing test, a part not built, or a weakness found, with its reason.

Not built in this revision:
- The footprint walk before a returning layer is unmasked. The layer is shown from the next
  line after its ring buffer is published, so its first lines miss on the whole footprint; at
  full size the review estimates the scene line about 0.88 of a line late, with black lines
  (review row T1). Short frames showed no underrun, but their footprints are smaller.
- The night-mode luminance curve.

Full size (see above):
- The design does not finish routing with router1 or router2, with or without boxes, so no clock,
  hold, routed crossing or voter feedback delay is known. Best: 6,644 overused wires at
  iteration 116 of router2 with its alternate weights, seed 2, no boxes, on the netlist of
  2aa18d8. The overuse lies where both
  eyes' lanes meet the cache's shared stores. Next: fewer LUTs in that block (the cache row and
  the alert stages), its high-fanout enables (`move_out`, `tag_ce`, the fill enables) registered
  and copied per bank, `rst_warp` through local copies, and boxes chosen before placement.
- The TMR boxes are chosen after placement on a fabric 79% full, so 33 of 407 boxes grow over 60
  rows tall, about 9,000 copies move, and every boxed seed stops near 33,000 to 52,000 overused
  wires. The region check has not run on a routed design since d677c50.

Size:
- The cache row is 15,297 LUT4 and 102 EBRs against 12,000 and 90 (C3) at c5dbba9: the tag
  bypass compares about 2,000 LUT4, stamp forwarding about 1,000, the fill merging both parts'
  tiles into one FIFO 880, the quad selection 2 x 1,086; the stores take 64 EBRs, tags 12,
  stamps 12 and queues 14 (runs/cache-c5dbba9.md).
- The input ports and tiling writers (4,784 against 2,700) and the host and alert row (2,414
  against 2,000) are over their own budgets, and the glue outside the units (frame control,
  resets, the memory system's ring maps) grew from 1,595 LUT4 at 2726b8e to 3,284, not broken
  down. The color datapath is 348 LUT4 under its 10,800 at 850e765, with the night-mode curve
  still to come.
- The LUT4 column counts neither the two LUTs of each CCU2C nor the four of each DPR16X4, so the
  design fills 81% of the LUT sites (67,818 TRELLIS_COMB at eac6a86) against 54% that the LUT4
  total suggests.

Timing out of context (120 MHz `clk_warp`, 160 MHz `clk_mem`, two seeds):
- The tile cache reaches `clk_warp` 84.25 / 89.90 / 92.70 MHz and `clk_mem` 140.61 / 138.52 /
  147.36 MHz on seeds 1 to 3 at c5dbba9; differences between its commits are placement noise of
  up to 8 MHz. Left: the queue head's verdict, the lookup stage move (about 1,000 enables), the
  engine's one-clock select of eight tiles, `move1` into 64 store enables, and the `clk_mem`
  credit sum (runs/cache-c5dbba9.md). The lookup and engine paths need stages that cost a clock a
  miss unless the engine changes too.
- The warp block reaches 109.08 / 105.51 MHz and one eye 116.47 / 116.10 MHz at 850e765 (99.75 /
  100.44 and 112.30 / 111.45 at 2aa18d8): the alert stage's head decision (8.6 ns, 80% routing)
  and the pose commit behind the staged pose's parity checks (9.48 ns), which must not be
  registered (runs/warp-timing-850e765.md).
- The memory side (`make mem-ooc`) reaches 66 to 69 MHz against 160 since the ring map: its
  target selection is 27 logic levels (135.34 / 132.31 MHz before it, fd306db).
- `hmd_frame_buffers` 171.35 MHz and `hmd_warp_frame` 148.77 MHz at c76bd42.

Checks of this round's mends (doc/specification.rst and doc/interface.rst describe the mended
behaviour):
- `CONTROL.run` = 0 now starts no line and counts no split (891fefe). The top-level case
  run_stop (in `make sim-top`) fails on 3f2e9f9, where `SPLIT_COUNT` rises 1,536 in every frame
  with run at 0 and the tile caches read the SDRAM (883 to 890 reads a frame), and passes on the
  mended RTL (runs/sim-run-stop.md). Its panels are black with run at 0 on both RTLs. A return while a ring buffer
  is still held starts a plain frame at the next vertical sync (e7f219e): the ring writer bench's
  second-loss runs publish 2.28 to 2.40 source frames after the restart on 3f2e9f9 and 1.24 to
  1.40 now (`make ring-test` passes at the merge of 9f41d40; its source pauses its raster
  rather than running on while its clock is absent).
- The scene warm-up deadlock shows at the top level only in the full-size case: `make sim-full`
  on 3f2e9f9 shows every line black (0 of 3,578 lines, 2,304 underruns a panel), and with the
  floor mend of 6a8e1eb alone it finishes 640 lines (runs/sim-full-f721478.md). The short cases
  pass on 3f2e9f9 too, because their footprint lies mostly above the source. The cache unit cases
  warm_floor and warm_floor_other_eye show it in CI.
- A host transfer cut by an oscillator stop is not tested: each stop waits for an idle SPI port.
- The clock stop cases check that no count is lower after the stop, but every count reads 0 in
  them, so that check has run on zeros only.
- In run_stop the split count of the five lines that the model also draws black is taken with the
  layer masks of the other lines and the pose of the nearest line, since their pixels cannot tell.
- The sensor and symbology input budgets in doc/pins.rst rest on assumed figures (source clock
  to output, board skew, I/O delays, flop setup and hold), and nextpnr cannot check them.
- `make sim-full` reads SPLIT_COUNT 0 since the `CONTROL.run` mend. At 3f2e9f9 the same case
  counts 22,631 splits, every one before the configuration is written at 78 ms, in frames whose
  lines were started with run at 0 and the projection and meshes not yet loaded. On the mended RTL
  a copy that prints every split pulse printed none, so no line of that case splits once it is
  configured (runs/sim-full-f721478.md).

Failing tests and known misses (tests/cases/tb/known_misses.txt, tests/cases/protocol/known_misses.txt,
tests/cases/fault/known_misses.txt):
- After a `clk_scene` reset the scene is back 3.186 ms after the release against 2.895 ms (case
  reset_streams): the receiver finds its word alignment 0.777 ms (37.6 lines) after the reset,
  where the budget assumes 3 lines (`hmd_scene_align`, not traced), and the publish then waits
  through the output blanking. Sensor 1.319 ms and symbology 2.346 ms pass.
- Case osc_stop_short underruns on 5 lines: after a 5 us (or 15 us) `osc_clk` stop the returning
  layers enter in mid-frame, and the scene's first line finds its cache cold (460 misses, 5,474
  `clk_warp` clocks against 1,861 a line), which uses up the three-line lead. It is listed in
  tests/cases/tb/known_misses.txt and runs in `make sim-top`. A layer returning in mid-frame has no
  footprint walk before it is shown (see Not built).
- Planted fault 7 (the SDRAM port's pick client losing its top bit) survives `make
  mem-test-port`, whose bench has two clients, so the top bit is never set; it is listed as
  missed in tests/cases/mutants/table.csv. A three-client version of that bench failed on the
  unchanged RTL with fills out of order and unwritten words, which was not traced (the bench's
  tile addresses alias for i of 128 and above in the narrow layers). The draw ran before the
  table was committed.
- `make sim-full` at f721478 (as at f99bffb), both eyes on the steepest meshes during the 300 deg/s turn: 1,351
  and 2,208 underruns, 660 of 3,578 lines finished, every finished line bit-exact, oldest pose
  1.098 ms (runs/sim-full-f721478.md; 1,428 and 2,206 at 2aa18d8, runs/sim-full-2aa18d8.md). Cause: the cache refuses
  an eye's fragments while a layer's engine serves that eye's resolve stage, and the three
  layers' stalls add up; the right eye meets most new tiles first (engines serve it 422 clocks a
  line against 103), so its line takes a median 1,994 clocks against 1,861 and it runs out of its
  three lines of lead near line 22. Fill latency and SDRAM bandwidth do not limit it. Not traced:
  which engine state the long misses wait in.
- Both eyes can take contested slots from each other without end when they need tiles one band
  apart in one column (cache cases capacity_two_eyes and contested_slots). It needs a band
  overflow, but it is a hang.
- `make perf` fails on the analytic turn: the symbology needs 5 band rows of 4 (C8, no stall).
- Fault campaign: copy 1 (a sensor staging double error on a row the tiler drops by design, not
  reported, correctly) and copy 38 (a symbology staging single counted twice, since the word is
  read once per half); in the full lists copy 14, 116 and 53 (the return holding store, never read
  in that case).

Protection weaknesses:
- The blend and projection settings and the staged pose are held in two copies with a parity
  bit each, a class the plan does not have; two flipped bits in one copy are not detected, and
  the copies are not boxed apart.
- A bus word, an SPI byte or an alert write address failing its parity is refused and reported,
  so the host must write again; two flipped bits in one parity word are not detected.
- The TMR register compares the parities of its copies, so an even number of flipped bits in one
  copy is not flagged (it is still masked by the vote). One voter and next-state block serves a
  register's three copies (doc/protection.rst departures).
- Single registers remain in the cache: the lookup stages' per-tile results, the queue's output
  word and slice parities (an upset spoils that fragment's pixels), the store write texels and
  the next-miss parity bits; the new ones are not in tb/fault/classes.txt.
- The ring map's held second read and the tiler's origin register are single; an upset fetches
  a wrong tile into one slot or shifts one ring buffer's rows.
- A mesh node double error is still taken as stored; like a reciprocal table word it could send
  spans across the source (no injection has shown it).
- Stamps are 8 bits, so a slot last used 256 or more fragments ago reads as busy while its old
  number is in the eye's window; the Murphi model does not have this.
- The reciprocal table is never rewritten, so an upset stays until the next load.
- An upset queue entry is released masked but with its upset side payload; staging double
  errors on a dropped row cannot be told from reported ones; a request of the alert stage lost to
  an upset is recovered after 255 waiting clocks, which can spoil that line.
- The SDRAM warm-start flag and the controller's reset copy are voted by hand outside
  `hmd_tmr_reg`, so the netlist check does not count them and the boxes do not place them.
- A reset chain in a 65 MHz domain has not been drawn by the campaign; its reporting time of
  about 350 ns against 0.5 us is estimated.

Memory side and lanes:
- A claim for a returning layer that meets the writer's choice of buffer in the same two clocks
  makes the layer wait a frame more; `latch_live` changes after the latch answer (doc/clocks.rst).
- With the scene writer's request handshake held for six lines (forced in a unit run, not a
  committed case), the stalled frame was dropped as specified but every later scene frame read
  back wrong; whether the force or the design causes it is not found.
- After an eye has lost its lead with lines longer than a line period it finishes no further
  line in the frame, which inflates the underrun counts of sim-full.
- The board reset does not reach the PLLs (doc/clocks.rst). A board reset held longer than tRAS
  max leaves a row open past it.
- Each writer has one idle clock between consecutive requests; the write load of the worst line
  per SDRAM part is 107% of a line (2,652 clocks); at a zoom of 2.6 with layers on both coordinate
  pairs 384 pairs a line split and 5 lines underran in the warp bench (the committed zoom case
  runs at 2.3).

Other:
- SDRAM timing figures, the PLL lock time (15 ms) and board figures are assumed, not from a data
  sheet. The scene gearboxes sample at a fixed +90 degree PLL phase; nextpnr does not time
  edge-clock paths.
- Coverage of the RTL's lines, the smoke test on the synthesized netlist and the four-state run
  in Icarus have not been run.
- The top testbench's line check reads two internal signals of the design, the forced reset and
  now the ring origin of each buffer manager; how soon after a return the capture starts storing
  is bounded by no check, and the `clk_mem` reset return check reads lines that sample rows
  outside the picture as showing the scene.
- The benches of the memory side, the pixel lanes and the fault monitor were written with their
  RTL; the alert store's lane bench, the ring benches, the top-level testbench, the cache unit
  tests and the fault campaign were written apart from the RTL they test.
