# Model error against the optics reference

Command, from a clean build folder at commit 8b433e1 (the model and cases as committed there):

```
make optics-error
```

It builds `build/model/picture_model`, renders the full 768 lines of both eyes for
tests/cases/optics/level and tests/cases/optics/turn, and runs `optics/error_check.py` on each.
The check wrote the tables below to `build/optics/model-error.md`. Both cases passed all 25
checks (18 position rows, 6 intensity rows and the reciprocal).

```
reciprocal: largest |rm - 2^32/m| = 1.101 LSB (bound 1.25)
optics error level: 25 passed, 0 failed
optics error turn: 25 passed, 0 failed
```

The grid term is most of the error in both cases. The rounding error stays near 0.05 texels,
about half its bound, and grows little with the rotation of the turn. The intensity error
stays under 5.2 levels, with a mean of about a third of a level, against bounds of 7.9 levels
and more.

## Bad input

`make optics-error-bad` runs the level case with node 412 of eye 1 green moved by 64 LSB of `dx`
(about 0.8 texels). The check failed as it must:

```
FAIL eye 1 green rotated position (total 0.7879, 0.1934; rounding 0.7879, 0.0450) exceeds its bound
FAIL eye 1 green fixed position (total 0.7879, 0.1934; rounding 0.7879, 0.0450) exceeds its bound
FAIL eye 1 green alert position (total 0.1897, 0.0595; rounding 0.1897, 0.0226) exceeds its bound
optics error level: 22 passed, 3 failed
```

The intensity rows of that run still passed, because the intensity bound is loose (see
doc/models.rst, Limits of the check).

## Planted faults in the model

`make model-mutants` builds the broken copies of model/mutants.tsv and runs the unit tests on
each. The first run let two of 14 through, and two checks were added. When the register decode
later dropped the alert layer's `world` bit (doc/interface.rst), fault 12 could no longer reach
the output. It stays listed as equivalent, and fault 15 was drawn in its place.

| Fault | First run | Checks added | Register decode as specified |
|---|---|---|---|
| 10, overlay weight without its rounding | passed the tests | caught | caught |
| 12, alerts masked by pose age | passed the tests | caught | equivalent |
| 15, alert `world` bit kept | not listed | not listed | caught |
| the other 12 | caught | caught | caught |

## Not checked

Intensity was checked on the scene layer alone. The sensor, symbology and alert filters and
the blend are held by the unit tests and the golden render only. The turn case covers poses 84
to 99 (10 to 15 degrees from level), not the whole sequence.

## Tables

### Case level, 768 lines, poses 0 to 0

Position errors in texels (alert pair in alert texels). Total is against the true per-pixel projection, rounding against the float interpolation of the true nodes.

| eye | color | pair | total u | bound | total v | bound | rounding u | bound | rounding v | bound | result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | red | rotated | 0.2469 | 0.3141 | 0.1999 | 0.2579 | 0.0459 | 0.0912 | 0.0456 | 0.0844 | pass |
| 0 | red | fixed | 0.2469 | 0.3008 | 0.1999 | 0.2458 | 0.0459 | 0.0779 | 0.0456 | 0.0722 | pass |
| 0 | red | alert | 0.0734 | 0.0869 | 0.0617 | 0.0732 | 0.0227 | 0.0312 | 0.0228 | 0.0298 | pass |
| 0 | green | rotated | 0.2490 | 0.3134 | 0.2015 | 0.2573 | 0.0477 | 0.0911 | 0.0491 | 0.0843 | pass |
| 0 | green | fixed | 0.2490 | 0.3001 | 0.2015 | 0.2452 | 0.0477 | 0.0778 | 0.0491 | 0.0721 | pass |
| 0 | green | alert | 0.0738 | 0.0867 | 0.0621 | 0.0730 | 0.0236 | 0.0312 | 0.0236 | 0.0298 | pass |
| 0 | blue | rotated | 0.2488 | 0.3126 | 0.1960 | 0.2567 | 0.0457 | 0.0910 | 0.0462 | 0.0842 | pass |
| 0 | blue | fixed | 0.2488 | 0.2993 | 0.1960 | 0.2446 | 0.0457 | 0.0777 | 0.0462 | 0.0721 | pass |
| 0 | blue | alert | 0.0739 | 0.0865 | 0.0603 | 0.0729 | 0.0231 | 0.0311 | 0.0233 | 0.0297 | pass |
| 1 | red | rotated | 0.2467 | 0.3153 | 0.1945 | 0.2558 | 0.0446 | 0.0912 | 0.0451 | 0.0842 | pass |
| 1 | red | fixed | 0.2467 | 0.3020 | 0.1945 | 0.2437 | 0.0446 | 0.0779 | 0.0451 | 0.0721 | pass |
| 1 | red | alert | 0.0734 | 0.0872 | 0.0604 | 0.0726 | 0.0226 | 0.0312 | 0.0229 | 0.0297 | pass |
| 1 | green | rotated | 0.2420 | 0.3145 | 0.1934 | 0.2552 | 0.0487 | 0.0911 | 0.0450 | 0.0841 | pass |
| 1 | green | fixed | 0.2420 | 0.3012 | 0.1934 | 0.2431 | 0.0487 | 0.0778 | 0.0450 | 0.0720 | pass |
| 1 | green | alert | 0.0717 | 0.0870 | 0.0595 | 0.0725 | 0.0239 | 0.0312 | 0.0226 | 0.0297 | pass |
| 1 | blue | rotated | 0.2437 | 0.3137 | 0.1942 | 0.2546 | 0.0475 | 0.0910 | 0.0458 | 0.0840 | pass |
| 1 | blue | fixed | 0.2437 | 0.3004 | 0.1942 | 0.2425 | 0.0475 | 0.0777 | 0.0458 | 0.0719 | pass |
| 1 | blue | alert | 0.0727 | 0.0868 | 0.0603 | 0.0724 | 0.0233 | 0.0311 | 0.0231 | 0.0297 | pass |

| eye | color | max error (levels) | bound | mean error | slope x, y (levels a texel) | result |
|---|---|---|---|---|---|---|
| 0 | red | 4.647 | 10.225 | 0.366 | 17, 17 | pass |
| 0 | green | 3.157 | 7.919 | 0.272 | 13, 13 | pass |
| 0 | blue | 4.221 | 10.178 | 0.253 | 17, 17 | pass |
| 1 | red | 4.081 | 10.209 | 0.364 | 17, 17 | pass |
| 1 | green | 3.191 | 7.906 | 0.270 | 13, 13 | pass |
| 1 | blue | 3.872 | 10.161 | 0.256 | 17, 17 | pass |

### Case turn, 768 lines, poses 84 to 99

Position errors in texels (alert pair in alert texels). Total is against the true per-pixel projection, rounding against the float interpolation of the true nodes.

| eye | color | pair | total u | bound | total v | bound | rounding u | bound | rounding v | bound | result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | red | rotated | 0.4286 | 0.6826 | 0.3000 | 0.4427 | 0.0506 | 0.1240 | 0.0469 | 0.0979 | pass |
| 0 | red | fixed | 0.2469 | 0.3008 | 0.1999 | 0.2458 | 0.0459 | 0.0779 | 0.0456 | 0.0722 | pass |
| 0 | red | alert | 0.0734 | 0.0869 | 0.0617 | 0.0732 | 0.0227 | 0.0312 | 0.0228 | 0.0298 | pass |
| 0 | green | rotated | 0.4234 | 0.6794 | 0.2837 | 0.4408 | 0.0526 | 0.1238 | 0.0512 | 0.0978 | pass |
| 0 | green | fixed | 0.2490 | 0.3001 | 0.2015 | 0.2452 | 0.0477 | 0.0778 | 0.0491 | 0.0721 | pass |
| 0 | green | alert | 0.0738 | 0.0867 | 0.0621 | 0.0730 | 0.0236 | 0.0312 | 0.0236 | 0.0298 | pass |
| 0 | blue | rotated | 0.4248 | 0.6762 | 0.2941 | 0.4390 | 0.0521 | 0.1235 | 0.0478 | 0.0976 | pass |
| 0 | blue | fixed | 0.2488 | 0.2993 | 0.1960 | 0.2446 | 0.0457 | 0.0777 | 0.0462 | 0.0721 | pass |
| 0 | blue | alert | 0.0739 | 0.0865 | 0.0603 | 0.0729 | 0.0231 | 0.0311 | 0.0233 | 0.0297 | pass |
| 1 | red | rotated | 0.4496 | 0.6980 | 0.3045 | 0.4464 | 0.0513 | 0.1256 | 0.0490 | 0.0990 | pass |
| 1 | red | fixed | 0.2467 | 0.3020 | 0.1945 | 0.2437 | 0.0446 | 0.0779 | 0.0451 | 0.0721 | pass |
| 1 | red | alert | 0.0734 | 0.0872 | 0.0604 | 0.0726 | 0.0226 | 0.0312 | 0.0229 | 0.0297 | pass |
| 1 | green | rotated | 0.4462 | 0.6947 | 0.3086 | 0.4445 | 0.0502 | 0.1254 | 0.0505 | 0.0988 | pass |
| 1 | green | fixed | 0.2420 | 0.3012 | 0.1934 | 0.2431 | 0.0487 | 0.0778 | 0.0450 | 0.0720 | pass |
| 1 | green | alert | 0.0717 | 0.0870 | 0.0595 | 0.0725 | 0.0239 | 0.0312 | 0.0226 | 0.0297 | pass |
| 1 | blue | rotated | 0.4412 | 0.6914 | 0.2958 | 0.4426 | 0.0530 | 0.1252 | 0.0542 | 0.0986 | pass |
| 1 | blue | fixed | 0.2437 | 0.3004 | 0.1942 | 0.2425 | 0.0475 | 0.0777 | 0.0458 | 0.0719 | pass |
| 1 | blue | alert | 0.0727 | 0.0868 | 0.0603 | 0.0724 | 0.0233 | 0.0311 | 0.0231 | 0.0297 | pass |

| eye | color | max error (levels) | bound | mean error | slope x, y (levels a texel) | result |
|---|---|---|---|---|---|---|
| 0 | red | 4.402 | 19.631 | 0.276 | 17, 17 | pass |
| 0 | green | 3.528 | 15.064 | 0.229 | 13, 13 | pass |
| 0 | blue | 4.642 | 19.459 | 0.203 | 17, 17 | pass |
| 1 | red | 4.658 | 19.954 | 0.275 | 17, 17 | pass |
| 1 | green | 3.535 | 15.309 | 0.228 | 13, 13 | pass |
| 1 | blue | 5.130 | 19.778 | 0.206 | 17, 17 | pass |

