# Fault campaign with targets from the design survey

The campaign now finds its targets in the elaborated design (tb/fault/survey.py over
`verilator --json-only`, rules in tb/fault/classes.txt), so every clocked variable of every unit
has a class or is injected as unlisted, and each required place of the protection map is judged
as ok, not built, no target or not injected (doc/fault_injection.rst). These runs were made from
a copy of the committed tree, in its own build folder.

```
make fault           # design at fcfc013, campaign 1e103ac, FAULT_JOBS=3
make fault-bypass    # design at 7c0b583, campaign 75421cd, FAULT_JOBS=2
```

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
machine. Leaving the unlisted state private gave 19.7 s. The CI run at fcfc013 took 26 min
on a machine loaded to 15 to 20 of its 15 cores, far above the few minutes aimed at.

## Not run

* `make fault-no-parity` on the rebuilt cache: without the cache in the top no bank word is read,
  so the check cannot fail yet. It ran on the scene-only cache of dc921c5 (above).
* `make fault-full`, `make fault-standin`.
* The pixel rule on a picture, at any commit with the rebuilt cache.
