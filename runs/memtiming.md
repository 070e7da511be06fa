# Memory side timing at clk_mem

The memory side (`hmd_mem_system`) is timed out of context at 160 MHz for `clk_mem`, a third
above its running clock of 120 MHz, and at 87 MHz for `clk_scene`. Each step was synthesized
once with flow/synth.tcl and placed with the same nextpnr command as `make mem-ooc`, with
`--detailed-timing-report` added and up to three seeds side by side:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json OUT/hmd_mem_system.json --out-of-context \
      --pre-pack tb/unit/mem/mem_clocks.py --placer static --seed S \
      --report OUT/report-seedS.json --detailed-timing-report -l OUT/pnr-seedS.log -q
    python3 scripts/check_tmr.py OUT/hmd_mem_system.json
    make mem-test

After every step `make mem-test` passed (port test, short-tRCD model check, system test at
full, 1-line and 5-line frames, spoiled expectation caught) and check_tmr.py passed on the
unit's netlist. `clk_scene` met 87 MHz in every run (112 to 145 MHz).

## Result

| Commit | What | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| fb56683 | start | 121.8 | 120.7 | 131.5 | 129.0 |
| eab761b | controller decisions registered | 135.4 | 131.9 | | |
| 26a4c6f | grant fields, registered input loss | 126.3 | 134.3 | | |
| 7d0c990 | tiler line start and rows | 137.4 | 132.6 | 134.5 | |
| 1b3a162 | successor row, split line check, request flag | 132.7 | 130.2 | 126.7 | 133.2 |
| 8343c96 | commands out of the phase case, part parity | 132.4 | 135.9 | 136.4 | 141.9 |

`clk_mem` in MHz from the last timing summary of each log. The target of 160 MHz is not met on
any seed. The same netlist moves by up to 8 MHz between seeds, so several single steps are
within that spread. Over seeds 1 to 3 the mean went from 124.7 to 134.9 MHz, over all four
from 125.7 to 136.6 MHz. `make mem-ooc MEM_SEED=2 MEM_BUILD=build/memtiming/makeooc` at
8343c96 gave the same 135.87 MHz and check_timing.py reports FAIL against 160 MHz.

The number of flop inputs (all copies) behind 9 or more LUT levels, counted on the
synthesized netlist with the carry chain as part of a level and the scene capture and message
FIFO left out, fell from 94 to 65, behind 8 or more from 475 to 157 and behind 7 or more from
1,132 to 568. About three quarters of every critical path is still routing (5.54 of 7.56 ns at
seed 1 of the last step). Synthesis gives 4,886 LUT4 and 3,877 flops against 5,019 and 3,835
at the start.

## Causes and fixes

Controller (hmd_sdram_ctrl). At the start every seed's worst path ended in `bank_wait`, nine
LUT levels from `a_addr` or `c_bank`: the column, ACTIVE and refresh decisions were each an
AND of six to eleven voted flags, and the bank timer update chained all three through an
if-else and a bank-indexed compare. The three decisions are now registered, each predicted a
clock ahead from this clock's state (`col_go`, `act_go`, `ref_go`), and the refresh count end,
the wait counter at one and the request flag are registered too. The tRRD timer is gone,
because the next ACTIVE always waits for the column command, at least tRCD after the last
ACTIVE (the parameter check now demands tRRD at most tRCD + 1). The bank timer update is
written per bank, and the commands and the request intake sit outside the phase case, because
the decisions and the request flag hold only in PH_RUN. A simulation-only block checks every predicted decision and flag against
the counters in every clock. It was seen to fail on a controller with a wrong tRCD term in the
prediction.

Port (hmd_sdram_port). The grant address waited for the arbiter's pick, which depends on the
tiler's request and urgency flags and on the controller's ready. The grant fields now follow
the pick whenever the grant register is open and only the valid bit waits for a candidate.

Scene writer and tiler. The tiler's line start was an eleven-input decision (phase, message
kind, loss, frame, bad line, first line, free buffer) feeding every line register, and the
SDRAM row was a 12-bit add of the buffer base and the tile row in the tile loop. Fixes:

- the input loss is registered in the activity monitor's TMR register, so it reads as lost in
  the first clock after a reset and a loss of lock, a bad line or a scene reset reaches the
  tiler one clock later than before
- the line start is decided a clock ahead and acted on from a register, so each line starts
  one clock later, and no message is taken in that clock
- the message fields follow the FIFO head while the message register is empty, and the line
  check is kept as four separate results
- the tile row is the line number's upper bits (the offset add never carried into them), the
  SDRAM row of the line is kept in a register and its successor follows a clock behind
- the line end and the part parity of the tile in hand are registered flags, and the tile loop
  sits outside the phase case
- an unused line counter was removed

The buffer manager marks an allocated buffer per buffer rather than through an indexed
compare.

## Checks

Every registered prediction has a simulation-only check (`ifndef SYNTHESIS`) in its module,
which runs in `make mem-test` and stops the simulation on a difference. The controller's
checks were seen to fail on a controller whose column prediction allowed one clock less of
tRCD (tb_sdram_port), and the tiler's on a tiler whose part parity did not flip at a new tile
column (tb_mem_system at 5 lines). Neither mutant is kept in the repository.

## Open

- 160 MHz out of context is not reached. The last step gives 132.4 to 141.9 MHz on the four
  seeds, which leaves the full device at 120 MHz with little margin. Note that the floorplan run
  (runs/floorplan-regions.md) measured `clk_mem` at 112 to 119 MHz in the full device without
  regions, before these changes.
- The worst paths of the last step are the tiler's SECDED decode of a staging word (72-bit
  syndrome, correction and the zero-row select in one clock, seeds 1 and 2) and the buffer
  manager (seed 3). The decode needs one more stage in the tiler's read pipeline, which moves
  the commit of a tile row and the drain check by a clock. Other deep paths are the buffer
  manager (publish, latch and the free-buffer offer chained in one clock, nine levels from the
  tiler's requests), the tiler's allocation (`go` into `wptr` and the queue address), the
  tiler's queue flags fed by the port's grant through the controller's ready, and the
  controller's 15-bit wait counter. The message FIFO's own pointers (rtl/common) reach eight
  levels.
- The line start and the input loss each take one more clock than before. The system test
  checks the data of every frame and not cycle counts, so the extra clocks were not measured
  against the line time.

# Three stored layers

The sensor and symbology writers were added to `hmd_mem_system` (f6ec363): the scene's
capture, tiler and writer became one design per layer, and each SDRAM port got three writers and
three fill clients. `make mem-ooc` and the same nextpnr command with other seeds were run on each
step below. `clk_sensor` and `clk_symbol` are timed at 87 MHz like `clk_scene`
(tb/unit/mem/mem_clocks.csv). After every step `make mem-test` passed.

| Commit | What | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| 8343c96 | scene only (last step above) | 132.4 | 135.9 | 136.4 |
| f6ec363 | three writers, three fill clients per part | 80.7 | 87.3 | |
| 4cab3dd | write requests and urgency registered in the port | 114.0 | | |
| 20d869f | last write word marked a clock ahead | 124.8 | 111.2 | |
| 7be1d6a | arbiter choice registered a clock ahead | 131.7 | 121.0 | 124.4 |
| ca09492 | corrected staging word registered before the select | 131.7 | 126.2 | 131.9 |

`clk_mem` in MHz from the last timing summary of each log. The source clocks met 87 MHz in every
run (122.5 to 143.5 MHz). `make mem-ooc` at ca09492 reports, for seed 1:

    clock                                      target  achieved margin %
    clk_mem                                    160.00    131.73    -17.7 FAIL
    clk_scene                                   87.00    136.09     56.4
    clk_sensor                                  87.00    132.64     52.5
    clk_symbol                                  87.00    133.12     53.0
    timing: FAIL

Over seeds 1 to 3 the mean is 129.9 MHz against 134.9 MHz for the scene alone at 8343c96.
 Synthesis of the last step gives 13,230 LUT4, 9,581 flops, 340
CCU2C, 111 DPR16X4 and 16 EBRs (8 + 4 + 4 staging) for the whole memory side, against 7,447 LUT4
and 5,536 flops for the writers alone at f6ec363 and 8,735 LUT4 at 20d869f, after the capture
registers were triplicated.

## Causes and fixes

At f6ec363 the worst path on both seeds ran from one tiler's state through its urgency flag into
the other part's arbiter, through the round robin over three writers and the controller's ready
into `wr_req_ready`, and back into another writer's tiler, whose queue pointers and flags take
the handshake (16 LUT levels, 9.65 of 12.39 ns routing). With one writer that loop stayed
inside the scene writer and its port.

- Each writer's request address and urgency are now taken into a register of the port, as the
  misses always were, and `wr_req_ready` is the register's free flag. A write waits one clock
  more.
- The last-word strobe `wr_done` came from the controller's state through the client decode into
  every tiler (113.97 MHz, seed 1). It is now a port register set by word 6 of a burst, whose
  words follow in consecutive clocks. A simulation check compares it with the controller's last
  flag in every clock.
- The arbiter's pick fed the grant fields through the group priority, the round robin and a
  six-way address multiplexer in one clock (124.84 MHz). The choice is now registered, made a
  clock ahead from the held requests less the one being granted, with the last grant of the
  group taken from the grant in the same clock.
- The tiler's SECDED decode and the zero-row and half-word select shared one clock (8.04 ns on
  seed 3 at 7be1d6a). The corrected word is now registered first, which moves each tile's
  commit by a clock.

## Open

- 160 MHz out of context is not reached, as before the new layers. At ca09492 the worst path
  of seed 1 is the SECDED decode alone, from the symbology tiler's staging word register to the
  corrected word (7.59 ns, 9 LUT levels of syndrome and correction). On seeds
  2 and 3 it starts at a port's reset synchronizer, whose output gates the request registers'
  free flags and reaches the grant masking (7.93 and 7.58 ns). Registering that gate would make
  the ports take a request one clock after their release, which the memory test's first-clock
  miss would then have to allow for. At 7be1d6a seed 2 also showed a path inside the sensor
  tiler from its state through the staging slot and line-end logic (8.27 ns).
- The memory side takes 13,230 LUT4, well above the plan's 7,100 for two controllers with their
  arbiters and three input ports. The writers' voted state (tiler state with four queued tile
  addresses per part, capture state and the capture registers ahead of the staging encoder)
  and the SECDED codecs make most of it. It has not been broken down per unit, because
  flow/units.csv still names the scene writer's old module.
- Not run: the crossing bounds of check_timing.py, which `make mem-ooc` does not pass a log to.
