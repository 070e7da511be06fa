# First fault campaigns on hmd_top

The campaigns ran on `hmd_top` as committed at 4c5e851 (the RTL under the top is the same as at
991f97b), built by tb/fault/fault.mk from a copy of the committed tree, with the method of
doc/fault_injection.rst. At this revision the top holds the host port, the memory system with the
scene writer, the scanout and the panels. The warp and the tile caches are not instantiated, so
every panel line is an underrun and shown black.

```
make fault          # tests/cases/fault/ci.txt, 25 upsets in 7 copies, reset case
make fault-full     # tests/cases/fault/full.txt, 130 upsets in 36 copies
make fault-bypass   # horizontal counter built with its voter bypassed (at b360f5e)
make fault-standin  # machinery on the stand-in top (at 716037d)
```

`make fault` took 2 min 47 s with its build (125 s for the campaign, one copy beside the fault-free
run). `make fault-full` took 404 s for the campaign on a loaded machine (32 s per simulated ms
against 8 to 11 s when the machine was quiet).

## Results

CI list:

```
class        injections   masked detected     read    lines       pixels   failed unjudged
secded                4        4        2      4/4        0            0        1        0
tmr                  12       12        0        -        0            0        1        0
unlisted              4        4        0        -        0            0        0        0
unprotected           5        5        0      2/2        0            0        0        0
```

Full list:

```
class        injections   masked detected     read    lines       pixels   failed unjudged
secded               24       23       15    23/23        0            0        1        1
tmr                  60       57        1        -        0            0       10        3
unlisted             22       19        0        -        0            0        0        3
unprotected          24       23        0    11/11       74        75776        1        0
```

Both runs fail, as they must at this revision:

```
FAIL the fault-free panels are black in every copy's window, so no upset can show
```

No single upset in TMR or SECDED state changed the panels' timing or format. That says little about
pixels, because the pixels are black, and the warp, caches, meshes, alert layer and miss FIFOs are
not yet there to be reached. The groups that the target table requires are all matched in this
build, and the classes that are not built have no group yet (doc/fault_injection.rst).

## Faults found

* FAULT_COUNT and underrun counters are single registers (`hmd_event_count.binary` and `gray`,
  `hmd_scanout.underrun_binary` and `underrun_gray`), though the protection map puts them in TMR.
  One upset moved a count for the rest of the run:

  ```
  FAIL tmr single tmr.counter t 8473.294 us TOP.hmd_top.corrected_counter.binary[0] bit 9 ...
       FAULT_COUNT +512 corrected
  FAIL tmr single tmr.counter t 8492.707 us TOP.hmd_top.scanout.underrun_binary[1] bit 15 ...
       UNDERRUN +32768
  ```

  An upset of `gray` is rewritten from `binary` on the next clock and passed.
* A persistent TMR disagreement held for 0.5 us (45 `clk_warp` clocks, over the 16 clocks of
  doc/interface.rst) is reported nowhere. All 9 such upsets failed (1 in CI, 8 in the full list):
  the top raises `fault` only after 255 consecutive `clk_warp` clocks of disagreement
  (`mismatch_run`), never counts it in `FAULT_COUNT` bits 31-16, and takes no disagreement from
  `hmd_async_fifo` (its four pointer registers leave `mismatch` open), `hmd_sync2_tmr` or
  `hmd_reset_sync`, which have none. A 5 us hold on a memory controller register raised the pin; 4
  of 4 held on FIFO pointers did not.
* One-clock TMR disagreements are not counted in `FAULT_COUNT` bits 15-0, which
  doc/interface.rst states. Every single TMR upset was silent.
* An upset of bit 5 of the right panel's word 3 (`vsync_n` of the serializer) sends a one-clock
  vertical sync pulse. The testbench's receiver took it as a frame start, and the copy's lines
  differed for the rest of its window (74 lines). A panel in sync mode would do the same; one in
  DE mode would not. The sync bits of the serializer are in the unprotected class, whose upsets
  must spoil at most the line in flight.
* Three of 11 double errors in staging were read but not reported: CI word 1562 at 8568.5 us, full
  word 1937 at 7142.9 us, and word 378 at 7746.7 us in a probe list of four doubles (run at
  b360f5e, not committed). The tiler drops the rows above the source after reading them
  (`p1.zero`) and counts no error there, correctly. The campaign cannot tell such a read from a
  missed report, so these three are open. The other 8 raised `FAULT_COUNT` bits 31-16.

## Bypassed voter

tb/fault/make_bypass.sh copied the RTL with the voter of `scanout.timing.h_reg` replaced by
`copy_a` alone. The same three upsets of `copy_a` pass on the real build and fail on the copy:

```
FAIL tmr single tmr.register t 7000.000 us TOP.hmd_top.scanout.timing.h_reg.copy_a[0] bit 0 ... +2 panel format errors
FAIL tmr single tmr.register t 7150.000 us TOP.hmd_top.scanout.timing.h_reg.copy_a[0] bit 9 ... +4 panel format errors
FAIL tmr single tmr.register t 7300.001 us TOP.hmd_top.scanout.timing.h_reg.copy_a[0] bit 1 ... +2 panel format errors
PASS fault-bypass: the campaign caught the bypassed voter
```

The build with the voter (same list, `--only '*timing.h_reg.copy_a'`) passed all three.

## Stand-in

On tb/top/standin_top.sv, upsets of the looped-back scene words changed 2 pixels on one line of
both panels and passed the line rule, TMR upsets in the host port and SDRAM controllers were masked,
and every copy completed.

## Not checked

* The pixel rule on a picture: the panels are black at this revision.
* The first short frame after configuration. TEST_VLINES is taken only in line 0, and the
  configuration writes it after line 0 of the first frame, so the first frame has 768 lines and
  the first vertical sync comes at about 16.7 ms. The upsets of both lists lie in that first frame
  (6.7 to 8.5 ms) and after the board reset of the case (9.3 to 11.8 ms), with the raster running
  and no line yet decoded by the receivers.
* The meshes, alert layer, tables, holding store, miss FIFOs, cache and pixel pipeline, which are
  not in the top.

## With the warp in the top (07d40ab)

c95a8bb put `hmd_warp` and an interim cache in the top, so the panels show a picture. The CI list
ran again at 07d40ab, with the mesh words, node buffers and interim miss FIFO added to the target
table (`make fault`, 208 s for the campaign, above the 3 minutes aimed at):

```
class        injections   masked detected     read    lines       pixels   failed unjudged
secded                4        4        3      4/4        0            0        0        0
tmr                  12       11        0        -        0            0        1        1
unlisted              4        3        1        -        1          546        0        0
unprotected           5        5        0      2/2        0            0        0        0
fault-free run: 244 lines captured from the first copy on, 62141 pixels not black
FAIL tmr persistent tmr.register t 6703.195 us TOP.hmd_top.mem_system.u_scene_writer.u_tiler.u_state.copy_a[0] bit 267 ... not reported
```

An upset of `ready_line[1]` of the left line buffer spoilt 546 pixels of one line and passed the
line rule. No TMR or SECDED upset changed a pixel. The staging double error of the list was
reported on this build. The full list has not run on this build.
