# Tile cache protocol models, band revision

Both Murphi models were rewritten for the band cache: one directory and one
data store per layer for both eyes, fills written and counted in clk_warp
per layer and part, the conflict-miss rule, the merge through the tag, the
tag bypass and the hold of a slot under a conflict check, tag parity as a
conflict miss, stamp and queue entry parity, texel replay with a read guard,
warm-up lookups, and epochs that change at every reset of either side. The
request register (both models) and the read-ahead head register (pipeline
model) were added. The earlier mutant list became formal/runs.txt, where
every run is a model with some constants set, and a mutant must now fail
with the assertion its line names.

    make -j3 model        # commit 7c0b583, rumur 2025.02.02, cc -std=c11 -O2 -mcx16, one thread each

It passed in 3 min 14 s of wall time:

```
OK   messages: expected pass, 1525308 states, 7167298 rules fired in 162s., 162 s
OK   messages_warm: expected pass, 419354 states, 2126385 rules fired in 61s., 61 s
OK   messages_upsets: expected pass, 346918 states, 1338715 rules fired in 37s., 37 s
OK   pipeline: expected pass, 83305 states, 547657 rules fired in 45s., 45 s
OK   pipeline_parity: expected pass, 116551 states, 688147 rules fired in 63s., 63 s
OK   one_count_per_layer: expected fail, 2814 states, ... (Assertion failed: ...: fragment read a tile it did not ask for)
OK   no_bypass: expected fail, 2619 states, ... (Assertion failed: ...: read of the slot in the clock its fill is written)
```

| Run | Model, configuration | States | Seconds | Result |
|---|---|---|---|---|
| messages | message, two tiles, one reset of each side | 1,525,308 | 162 | no error |
| messages_warm | message, three tiles, warm-up, no reset | 419,354 | 61 | no error |
| messages_upsets | message, two tiles, one tag, stamp, queue or texel upset | 346,918 | 37 | no error |
| pipeline | pipeline, queue of two | 83,305 | 45 | no error |
| pipeline_parity | pipeline, queue of one, one texel upset | 116,551 | 63 | no error |
| no_epoch_check | fills of an old epoch written | 1,331 | 0 | fails as intended: fill for a slot that expects no fill |
| one_count_per_layer (C2) | one written count per layer | 2,814 | 0 | fails as intended: fragment read a tile it did not ask for |
| conflict_ignores_fill | conflict miss replaces a pending slot | 1,480 | 0 | fails as intended: fill for a slot that expects no fill |
| tag_error_refetch (C5) | bad tag refetched at once | 311 | 0 | fails as intended: slot refilled while a queued fragment refers to it |
| no_queue_parity (C4) | queue entry parity ignored | 327 | 0 | fails as intended: fragment read a tile it did not ask for |
| no_stamp_parity | stamp parity ignored | 4,939 | 1 | fails as intended: slot refilled while a queued fragment refers to it |
| no_bypass (C1) | lookups read the tag RAM only | 2,619 | 1 | fails as intended: read of the slot in the clock its fill is written |
| no_hold (C1) | no hold during a conflict check | 45,984 | 8 | fails as intended: read of the slot in the clock its fill is written |
| no_read_guard | texel refetch without read guard | 43,410 | 6 | fails as intended: read of the slot in the clock its fill is written |

The same target at e584e1a, before the stamp upset was added, passed in
4 min 52 s with a load average of 24 on the machine, where `messages` took
256 s. It takes 145 s alone, so it stays under five minutes only while the
machine is not overloaded.

## Cuts to fit five minutes

The first message model, with every event in one run (three tiles, warm-up,
one reset of each side), had explored 4.4 million states with 1.5 million
queued when it timed out at 300 s. With upsets instead of resets it reached
3.1 million. A port stage between the request FIFO and the fill FIFO was
merged into the serve rule, and the events were split over three runs:
resets with two tiles and no warm-up, warm-up with three tiles and no
reset, and upsets with two tiles. Three tiles with upsets and no warm-up
had not finished at 267 s (4.5 million states) and was stopped.

The pipeline model with the texel upset spent its time in the liveness
check: with a queue of one and fragments offered after the upset, 395,000
constraints were left after about 150 s, and with a queue of two and none
offered after the upset, 212,000 after about 100 s. Its parity run has a
queue of one and no fragment offered after the upset.

## Findings while writing the models

- Fragment numbers must count beyond the fragments that an eye holds from
  its stamp write stage to its output register. The pipeline model with
  numbers modulo 4 and five such fragments (queue of two, head register,
  stamp stage, output) let a conflict check see no stamp in use and replace
  the tile under them. The numbers are modulo 6 in the model, and the
  design's 9-bit numbers cover a queue of 256 with three stages.
- The first pipeline run failed on a modelling error: a merge in the clock
  of the other eye's allocation judged the miss pending against the issued
  count before that allocation.
- The sweep at a latch must wait until every miss, the warm-up's included,
  has been written. Decided while writing the model (a sweep clears the
  miss numbers that the conflict check needs), not found by a run.

The passing runs found no counterexample. Each mutant's trace is written in
doc/protocol.rst as an event sequence for a replay case of the cache unit
testbench. None of those cases has been run here.

## Also seen

- `make model-no_bypass` with the expected reason changed to another
  assertion fails: `FAIL no_bypass: failed, but not with 'fragment read a
  tile it did not ask for': ...read of the slot in the clock its fill is
  written`.
- `MODEL_TIMEOUT=5 make model-messages` fails: `FAIL messages: timed out
  after 5 s`.
- The pipeline run expected to fail fails the target: `FAIL pipeline:
  expected fail but the model gave pass, 83305 states`.
- The missing-rumur path was not tried again in this revision.

## Left out

What each model leaves out is listed in doc/protocol.rst (Models). In
short: the message model has no pipeline timing, no fill port, one tile per
fragment, and at most one reset of each side or one upset in a run; the
pipeline model has one slot, no resets, no sweep, no tag, stamp or queue
parity and no warm-up. A double error in a request word is in neither.
