# Full-length frames at f721478

`make sim-full` on f721478 (RTL of 28bb38c, harness of 4c6c8c4), one core on a shared machine: 133.4 ms simulated in
3,275 s (24.5 s per simulated ms).

```
counters: UNDERRUN_LEFT 1351, UNDERRUN_RIGHT 2208, SPLIT_COUNT 0, STATUS 0x71, FAULT_COUNT 0x0
3578 lines checked, 660 matched, 0 matched with a layer left out, 2918 black
oldest pose age 1.098 ms
FAIL no line shown black where the model has a picture: eye 0 line 515 at 94767.297 us shown black
FAIL underrun counters zero: UNDERRUN_LEFT 1351, UNDERRUN_RIGHT 2208
```

The figures equal those of f99bffb (runs/sim-full-f99bffb.md), as the RTL is the same. Every
finished line is bit-exact, and the underruns have the cause recorded in runs/sim-full-2aa18d8.md.

## SPLIT_COUNT

SPLIT_COUNT read 5,911 at 2aa18d8 and reads 0 since the `CONTROL.run` mend (891fefe). To find
out why, the case was run on two copies with a print on every split pulse of either eye in
`hmd_warp`, one of f721478's RTL and one of 3f2e9f9's.

| Figure | 3f2e9f9 | f721478 |
|---|---|---|
| Split pulses | 22,631 | 0 |
| Last split pulse | before 39.8 ms | none |
| Configuration written | 78.06 ms | 78.06 ms |
| Lines matched of 3,578 | 0 (3,578 black) | 660 |
| Underruns, left / right | 2,304 / 2,304 | 1,351 / 2,208 |

On 3f2e9f9 every split came before the configuration was written, in frames that the warp
started while `CONTROL.run` was still 0, with the projection registers at their reset values and
the meshes only partly loaded. Once the case is configured no line splits. The mended frame
control starts no line with run at 0, so it counts none of them, which matches doc/interface.rst.
The case run_stop shows the count rising in a frame with run at 1 (runs/sim-run-stop.md).

## Cache floor on 3f2e9f9

On 3f2e9f9 the case shows no line at all: every line of both panels is black and both underrun
counters reach 2,304. A third copy, 3f2e9f9 with only the cache floor mend of 6a8e1eb applied,
finishes lines again, so the warm-up deadlock of the tile cache is what blanks the case there.

| Figure | 3f2e9f9 | 3f2e9f9 with 6a8e1eb | f721478 |
|---|---|---|---|
| Lines matched of 3,578 | 0 | 640 | 660 |
| Underruns, left / right | 2,304 / 2,304 | 1,370 / 2,206 | 1,351 / 2,208 |
| SPLIT_COUNT | 22,631 | 22,711 | 0 |
| Simulated in | 3,296 s | 2,860 s | 3,275 s |

The case stays outside CI, since one run takes close to an hour of one core.
