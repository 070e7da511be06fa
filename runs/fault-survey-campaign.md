# Fault campaign with targets from the design survey

The campaign now finds its targets in the elaborated design (tb/fault/survey.py over
`verilator --json-only`, rules in tb/fault/classes.txt), so every clocked variable of every unit
has a class or is injected as unlisted, and each required place of the protection map is judged
as ok, not built, no target or not injected (doc/fault_injection.rst). These runs were made from
a copy of the committed tree, in its own build folder.

```
make fault                        # design at fcfc013, campaign 1e103ac, FAULT_JOBS=3
make fault                        # design and campaign at dc19998, FAULT_JOBS=2
make fault-no-parity              # design at dc19998, campaign 186b3cd
make fault-case-full_mem, _warp   # design at dc19998, campaign 186b3cd, FAULT_FLAVOUR=ci
make fault-case-scene             # design at dc921c5 (scene-only cache), campaign 42dbcc5
make fault-no-parity              # design at dc921c5, campaign 604aa37, old check line
make fault-bypass                 # design at 7c0b583, campaign 75421cd
```

The newest results are those at dc19998, where every layer is in the top.

## Survey at fcfc013

```
survey: 746 instances, 2526 clocked variables: parity 365, residual 373, secded 20, tmr 795, unlisted 479, unprotected 494
```

The rebuilt tile caches are in the tree, and the survey finds their bank, tag, stamp and queue
stores in all three layers (`cache.g_layer[0..2]`, `cache.g_eye[0..1].u_queue`). The top is not
yet rewired to their ports. The unlisted state, by module, is where the RTL still has single
registers that the protection map does not name:

| Module | Unlisted variables | Examples |
|---|---|---|
| hmd_tile_cache | 113 | stage payloads `a_win` to `e_win`, `head_entry`, `ring_win`, `rf_req` |
| hmd_cache_fill | 69 | `assembly`, `credit`, `current`, `done_slot`, `word_valid` |
| hmd_cache_layer | 63 | `done_pending`, `req_hold`, `seen_issued`, `spoil`, `write_slot` |
| hmd_warp_mesh | 37 | host write and scrub pipeline (`scrub_offer`, `host_write_code`) |
| hmd_sync2 | 30 | single-chain crossings |
| hmd_warp_frame | 29 | `line_table`, `sched_*`, `latch_at`, `emission_age` |
| hmd_port_monitor | 28 | `idle`, `port_live`, `frame_ok` |
| hmd_sdram_ctrl | 22 | `sd_*` command and data registers, `dq_in` |
| hmd_line_buffer | 14 | `ready_line`, `done_toggle` |
| hmd_spi_slave | 9 | `rx_shift`, `tx_shift`, `frame_active` |

The protection map puts the line table, the SPI slave state and the activity monitors in TMR.
The survey finds them built as single registers.

## make fault at fcfc013

The fault-free panels were black in every copy's window, because the rebuilt cache is not wired
in the top at this commit, so no upset could show on a pixel and the run fails on that alone:

```
fault-free run: 364 lines captured from the first copy on, 0 pixels not black, ...
FAIL the fault-free panels are black in every copy's window, so no upset can show
48 injections in 48 copies, 1558.5 s; 30 failures
```

| Class | Injections | Masked | Detected | Read | Lines | Failed |
|---|---|---|---|---|---|---|
| parity | 14 | 9 | 0 | 6/6 | 0 | 5 |
| secded | 12 | 5 | 1 | 3/3 | 0 | 9 |
| tmr | 14 | 11 | 0 | - | 0 | 5 |
| unlisted | 4 | 4 | 0 | - | 0 | 0 |
| unprotected | 4 | 3 | 0 | 2/2 | 1 | 0 |

Every upset that was applied left the panels' timing and format unchanged. The required places:

| Place | Targets | Result | Reason |
|---|---|---|---|
| TMR, clk_warp, clk_mem, clk_pix, scene clock | 486, 246, 39, 24 | ok | |
| TMR, sensor and symbology clocks | 0 | no target | only `hmd_port_monitor`, single, runs in `sen_clk` and `sym_clk` |
| TMR in host, warp, caches, scanout, memory side | 21 to 432 | ok | |
| TMR in the fault monitor | 0 | not built | `hmd_fault_monitor` not in the top |
| SECDED meshes, miss requests, scene staging | 12, 6, 2 | ok | |
| SECDED alerts | 0 | not built | `hmd_alert_store` not in the top |
| SECDED configuration tables | 0 | not built | the reciprocal table is a ROM (`hmd_warp_recip_rom`), no check bits |
| SECDED sensor and symbology staging | 0 | no target | writers not in the memory system at fcfc013 |
| Parity cache data, stamps, each layer | 81, 20 | ok | |
| Parity tags, each layer | 20 | not injected | placed on an eye 0 lookup, and the unwired cache never looked up |
| Parity queue entries | 2 | ok | |
| Line buffers, node buffers, pixel pipeline, serializers | 4, 8, 216, 2 | ok | |

Faults that the run shows, apart from the places not built:

* Two persistent TMR disagreements held 0.5 us (in the scene tiler state and the port A
  controller) were reported neither on the fault pin nor in `FAULT_COUNT`. The fault monitor
  that counts them is not yet wired in the top.
* A double error in scene staging (word 2017, read) and one in a sensor miss request word were
  not reported. The staging case may be a row that the tiler drops unread, which the campaign
  cannot tell apart (doc/fault_injection.rst, Limits).
* Three copies hung after the harness finished inside their window: the forked copy waited for
  the model's thread pool, which fork does not copy. Fixed in 75421cd (the copy leaves from the
  model's destructor and reports the cut, and the lists now run 8 frames).

## Every layer in the top, at dc19998

e3cb5a2 wired the rebuilt caches, the sensor and symbology ports, the alert store and the fault
monitor into the top. The CI list ran on dc19998, which also carries the survey rule for
hand-built triples (the fault monitor's copies):

```
make fault      # design and campaign at dc19998, FAULT_JOBS=2
survey: 843 instances, 3470 clocked variables: parity 363, release 2, residual 381, secded 30, tmr 1062, unlisted 544, unprotected 1088
fault-free run: 284 lines captured from the first copy on, 3136 pixels not black, ...
46 injections in 46 copies, 1256.4 s; 7 failures
```

At this commit every line from line 7 of each frame underruns (the commit message of e3cb5a2
says so), so the fault-free picture is thin: 3136 lit pixels in 284 lines. An upset that spoils a
lit line still shows, but most of the panels cannot.

| Class | Injections | Masked | Detected | Read | Lines | Pixels | Failed |
|---|---|---|---|---|---|---|---|
| parity | 11 | 9 | 5 | 7/7 | 2 | 345 | 2 |
| release | 5 | 5 | 5 | 5/5 | 0 | 0 | 0 |
| secded | 12 | 9 | 5 | 7/7 | 0 | 0 | 4 |
| tmr | 14 | 14 | 12 | - | 0 | 0 | 0 |
| unprotected | 4 | 4 | 0 | 2/2 | 0 | 0 | 0 |

| Class | Unit | Injections | Masked | Failed |
|---|---|---|---|---|
| parity | cache.g_layer[0] (scene) | 4 | 3 | 1 |
| parity | cache.g_layer[1] (sensor) | 4 | 4 | 0 |
| parity | cache.g_layer[2] (symbology) | 3 | 2 | 1 |
| release | cache.g_eye[0], cache.g_eye[1] | 5 | 5 | 0 |
| secded | cache.g_layer[1], cache.g_layer[2] | 2 | 2 | 1 |
| secded | mem_system.u_scene_writer, u_sensor_writer, u_symbol_writer | 4 | 4 | 0 |
| secded | warp.u_alerts, warp.u_mesh | 3 | 3 | 0 |
| secded | configuration tables | 3 | - | 3 |
| tmr | cache, fault_monitor, host, memory side (three writers), scanout, warp | 14 | 14 | 0 |
| unprotected | right_panel, scanout, warp.g_eye[1] | 4 | 4 | 0 |

Every required place has targets except the configuration tables, and every place with targets
took at least one upset. The fault monitor now reports: both persistent TMR disagreements (a
pose register and a symbology capture register) were detected, and 10 of 12 single TMR upsets
were counted as corrected. The two not counted (a copy of the host's CONTROL and of the symbology
capture state) fell in the first clock after the board reset.

Faults found:

* Two tag upsets, flipped as eye 0's lookup read them, changed one line each and added one
  underrun: the scene tag `g_layer[0].g_tags[3]` word 228 at 12791.1 us (174 pixels) and the
  symbology tag `g_layer[2].g_tags[3]` word 70 at 8133.0 us (171 pixels), both with
  `FAULT_COUNT +1 corrected, UNDERRUN +1`. The parity error was found and the tile fetched again,
  but the wait made the line late. This is the case of review finding C5 (a tag upset while the
  other eye has fragments queued on the slot), and at this commit it fails. The picture already
  underruns from line 7, so the refetch had no slack to hide in.
* A double error in a sensor miss request word (`g_layer[1].g_req[0].u_fifo` word 15) was not
  reported, as at fcfc013 and dc921c5.
* The configuration tables are not built: the reciprocal table is a ROM without check bits.
* The double error placed on an alert word found no read within 4 ms after 6.77 ms, because the
  alert store is not read before the configuration writes the alerts; the single alert upset, at
  9519.5 us, was read and corrected.

Five upsets went into fragment queue entries as the head read them (C4), two of them in the top
bit of a wait number, and all five were detected and masked with no line spoilt. Five went into
tags as eye 0 read them (C5), two of them after a fill, and two of the five failed as above.

### Parity check removed, at dc19998

The rebuilt cache's check (`bad_now[0][n] = p2_inside[0][n] && ^rd_scene[e][n];` in
hmd_tile_cache.sv, both eyes) was rewritten to `1'b0`. The first attempt, with the line of
700174f, stopped in make_copy.sh because the line had moved (`found 0 times ... expected once`),
as it must. With the line of 186b3cd:

```
make fault-no-parity     # design at dc19998, campaign 186b3cd, FAULT_JOBS=2
fault-free run: 112 lines captured from the first copy on, 1229 pixels not black, ...
12 injections in 12 copies, 484.7 s; 0 failures
FAIL fault-no-parity: the campaign passed with the texel parity check removed
```

All 12 scene bank words were flipped as they were read, and none changed a pixel, because at this
commit the scene reaches only 1229 pixels of the copies' windows (every line from line 7
underruns). The check is therefore not yet seen to fail on the rebuilt cache. It failed as it must
on the scene-only cache of dc921c5 (below), and it must run again once the top stops underrunning.

### One domain reset alone, at dc19998

The two lists of `make fault-full` that follow a reset of one domain ran on the CI build, whose
unlisted state is private, so their unlisted upsets were not applied:

```
make fault-case-full_mem FAULT_FLAVOUR=ci    # design dc19998, campaign 186b3cd, case reset_mem
fault: TOP.hmd_top.mem_reset released at 10893.084 us, copy 0 starts
10 injections in 10 copies, 606.0 s; 31 failures
make fault-case-full_warp FAULT_FLAVOUR=ci   # case reset_warp
fault: TOP.hmd_top.warp_reset released at 10516.947 us, copy 0 starts
10 injections in 10 copies, 645.6 s; 30 failures
```

Each copy took its upset in the first clock after the domain's reset, or for the stores at the
first read after it. All 16 applied upsets (TMR state of the symbology tiler and of the host SPI
and bus, stamps, a tag and bank words, miss requests, staging, meshes, line buffers) left the
panels' timing and format unchanged, and the TMR ones were counted. The fault-free panels were
black in every copy's window of both runs (world layers masked after the reset, then the
underruns of this commit), so neither run says anything about pixels, and both fail on that and on
the places that these short lists do not reach.

## Scene layer at dc921c5

dc921c5 is the last commit whose top shows the scene through the scene-only cache. The list
tests/cases/fault/scene.txt is the CI list with the cache stores selected without a layer scope,
so that the scene-only cache is reached:

```
make fault-case-scene FAULT_FLAVOUR=ci     # design at dc921c5, campaign 42dbcc5, FAULT_JOBS=2
fault-free run: 196 lines captured from the first copy on, 34670 pixels not black, ...
48 injections in 48 copies, 468.2 s; 37 failures
```

| Class | Injections | Masked | Detected | Read | Lines | Pixels | Failed |
|---|---|---|---|---|---|---|---|
| parity | 15 | 6 | 0 | 2/2 | 0 | 0 | 9 |
| release | 3 | 3 | 0 | - | 0 | 0 | 0 |
| secded | 12 | 5 | 3 | 4/4 | 6 | 373 | 7 |
| tmr | 14 | 11 | 0 | - | 0 | 0 | 5 |
| unprotected | 4 | 4 | 0 | 2/2 | 0 | 0 | 0 |

| Class | Unit | Injections | Masked | Failed |
|---|---|---|---|---|
| parity | cache.u_scene | 6 | 6 | 0 |
| release | cache.u_scene | 3 | 3 | 0 |
| secded | cache.u_scene | 2 | 2 | 1 |
| secded | mem_system.u_scene_writer | 2 | 2 | 0 |
| secded | warp.u_mesh | 2 | 1 | 0 |
| tmr | cache.u_scene, host, scanout, mem_system, warp, counters | 11 | 11 | 2 |
| unprotected | left_panel, scanout, warp.g_eye[0], warp.g_eye[1] | 4 | 4 | 0 |

No single upset of TMR, SECDED or parity state changed a pixel, among them two cache bank words
flipped as they were read, two tags and two stamps during fills, and a mesh word as it was read.
The failures are the places not built (9 parity selections name the three layers of the rebuilt
cache, and the alert, configuration, sensor and symbology places), two persistent disagreements
not reported (`warp.u_mesh.u_corrected`, `warp.u_regs.g_pose[6].u_staged`), and a double error in a
miss request word not reported. The double error in a mesh word was reported and spoilt 6 lines
(373 pixels), which the rules allow for a double error.

## Parity check removed, at dc921c5

The texel check of the scene-only cache (`bad_bank[b] = src_inside[b] && ^store_rd[e][b];` in
hmd_cache_layer.sv) was rewritten to `1'b0` by tb/fault/make_copy.sh, and 12 bank words were
flipped as they were read, in the top bit of red, green or blue (tests/cases/fault/no_parity.txt):

```
make fault-no-parity FAULT_PARITY_FILE=cache/hmd_cache_layer.sv ...   # design at dc921c5, campaign 604aa37
FAIL parity single parity.cache_data t 8096.077 us TOP.hmd_top.cache.u_scene.g_eye[0].g_store[11].u_bank.mem[264] bit 15  silent, read  lines 2 pixels 5: a pixel changed
FAIL parity single parity.cache_data t 8014.542 us TOP.hmd_top.cache.u_scene.g_eye[1].g_store[0].u_bank.mem[784] bit 15  silent, read  lines 2 pixels 4: a pixel changed
PASS fault-no-parity: the campaign caught the removed parity check
```

| Build | Upsets | Changed pixels | Detected |
|---|---|---|---|
| check removed | 12 | 7 (2 lines, 4 or 5 pixels each) | 0 |
| design as committed (`make fault-case-no_parity FAULT_FLAVOUR=ci`) | 12 | 0 | 12 |

The five upsets that changed nothing on the altered copy fell before 7.0 ms, in the first frame,
whose lines the scene does not yet reach. A first list at random bits (campaign 42dbcc5) changed
no pixel in 6 upsets, because half of them hit the parity bit or a word outside the source, and
the check passed the altered copy. The placement now passes over all-zero words and the list holds
the bits. The same check on the rebuilt cache (`make fault-no-parity`, its scene bank check in
hmd_tile_cache.sv) waits until the rebuilt cache is wired in the top.

## make fault-bypass at 7c0b583

The voter of `scanout.timing.h_reg` was replaced by `copy_a` alone (tb/fault/make_bypass.sh).
The first upset of `copy_a` moved the line timing of both panels, and the check passed:

```
FAIL tmr single tmr.register t 7000.000 us TOP.hmd_top.scanout.timing.h_reg.copy_a[0] bit 0  silent  lines 22 pixels 23552: a pixel changed, +4 panel format errors
PASS fault-bypass: the campaign caught the bypassed voter
```

## Run time

With every classed and unlisted variable public, the model ran a one-upset list to 4.15 ms at
25.2 s per simulated ms (design at 9e1f977), against 14.5 s for the build of the first campaign
(design at 958d7a8, which differs in the host bus and mesh readback), side by side on the same
machine. Leaving the unlisted state private gave 19.7 s, and the CI build now does so. The CI
run took 26 min at fcfc013 (every variable public, FAULT_JOBS=3) and 24 min 41 s at dc19998 (CI
build, FAULT_JOBS=2, 1256 s of it the campaign), both on a machine loaded to 13 to 27 with 15
cores, far above the few minutes aimed at. The fault-free run must reach about 11 ms, because the
configuration over SPI ends at 6.2 ms and the board reset of the case falls at 9 ms.

## Not run

* `make fault-no-parity` failing on the rebuilt cache: it ran at dc19998 and passed, because the
  picture underruns from line 7 (above). It failed as it must on the scene-only cache of dc921c5.
* `make fault-full`. It was started on dc921c5 and stopped after 20 minutes to free the cores for
  the runs at dc19998, so no full campaign is recorded.
* `make fault-standin` ran at 7c0b583 with the campaign that was then committed as 5208e8e:
  copies complete, TMR upsets masked, and a loopback upset changed 2 pixels of one line.
* A reset of one domain alone on a picture: full_mem.txt and full_warp.txt ran at dc19998 on
  black panels (above).
* The pixel rule on a picture, at any commit with the rebuilt cache.
