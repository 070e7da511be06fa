# Full-length frames at f99bffb

`make sim-full` on f99bffb (RTL of 28bb38c), one core on a shared machine: 133.4 ms simulated in
1,606 s (12.0 s per simulated ms).

```
counters: UNDERRUN_LEFT 1351, UNDERRUN_RIGHT 2208, SPLIT_COUNT 0, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 660 matched, 0 matched with a layer left out, 2918 black
oldest pose age 1.098 ms
FAIL no line shown black where the model has a picture: eye 0 line 515 at 94767.297 us shown black
FAIL underrun counters zero: UNDERRUN_LEFT 1351, UNDERRUN_RIGHT 2208
```

| Figure | 2aa18d8 | f99bffb |
|---|---|---|
| Underruns, left / right | 1,428 / 2,206 | 1,351 / 2,208 |
| Lines matched of 3,578 | 581 | 660 |
| Wrong pixels on finished lines | 0 (0cd8f32) | 0 |
| Oldest pose age | 1.098 ms | 1.098 ms |
| SPLIT_COUNT | 5,911 | 0 |

Every finished line is bit-exact, and the underruns have the cause recorded in
runs/sim-full-2aa18d8.md. SPLIT_COUNT reads 0 here against 5,911 at 2aa18d8; the bench does not
compare it with the model in this case, and whether a change between the two commits stopped the
count was not traced.
