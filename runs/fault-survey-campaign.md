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

* `make fault-no-parity`: its rewritten line is the rebuilt cache's scene bank check, and
  without the cache in the top no bank word is read, so the check cannot fail yet.
* `make fault-full`, `make fault-standin`.
* The pixel rule on a picture, at any commit with the rebuilt cache.
