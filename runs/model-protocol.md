# Tile cache protocol models

`make -j2 model` (rumur 2025.02.02, verifiers built with `cc -std=c11 -O2 -mcx16`, one thread each)
passed in 5 min 24 s wall time. The message model (formal/cache_messages.m) explored 1,225,530
states and 6,203,595 rule firings in 176 s with no error, stuck state or liveness failure. The tag
pipeline model (formal/cache_pipeline.m) explored 510,191 states and 3,232,179 rule firings in 145 s
with no error. The three mutants of formal/mutants.txt failed as expected: `no_epoch_check` in 808
states (fill for a slot that expects no fill), `no_alloc_stall` in 57,799 states (fragment read a
tile it did not ask for) and `stalled_in_window` in 515,447 states (liveness of every fragment).

| Model | States | Seconds | Result |
|---|---|---|---|
| cache_messages | 1,225,530 | 176 | no error |
| cache_pipeline | 510,191 | 145 | no error |
| no_epoch_check (mutant) | 808 | 0 | fails as expected |
| no_alloc_stall (mutant) | 57,799 | 4 | fails as expected |
| stalled_in_window (mutant) | 515,447 | 137 | fails as expected |

The first version of the message model failed in 4,887 states: a fill written before a
`clk_warp` reset was counted after the mem side released. The epoch is now checked again at the
count increment. The first version of the pipeline model failed its liveness property in 515,447
states: a stale stamp equal to a stalled fragment's own number held a set busy. The allocator now
leaves out that number. Both are in doc/protocol.rst with their test cases.

Sizes were cut until each verifier finished inside five minutes. The message model at queue depth
2 with a miss FIFO and port of two requests each had not finished after 240 s (over 10 million
states), and the pipeline model with three tiles had not finished after 280 s. What each model
leaves out is listed in doc/protocol.rst. `make model` was also seen to fail with rumur missing
from the path, with a model that finds an error expected to pass, and on a 5 s time-out.
