#!/usr/bin/env python3
"""Read the last Fmax of every clock from nextpnr logs and fail unless each meets its target."""
import re
import sys

targets = {"clk_warp": 120.0, "clk_mem": 160.0}
failed = False
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as err:
        sys.exit(f"FAIL {path}: {err}")
    if "Program finished normally" not in text:
        sys.exit(f"FAIL {path}: nextpnr did not finish")
    found = {}
    for clock, mhz in re.findall(r"Max frequency for clock\s+'(\w+)':\s+([\d.]+) MHz", text):
        found[clock] = float(mhz)
    cells = dict(re.findall(r"(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):\s+(\d+)/", text))
    for clock, target in targets.items():
        if clock not in found:
            sys.exit(f"FAIL {path}: no Fmax for {clock}")
        verdict = "met" if found[clock] >= target else "FAIL"
        failed |= found[clock] < target
        print(f"{verdict} {path}: {clock} {found[clock]:.2f} MHz against {target:.0f}")
    print(f"     {path}: LUT/COMB {cells.get('TRELLIS_COMB')}, FF {cells.get('TRELLIS_FF')}, "
          f"RAMW {cells.get('TRELLIS_RAMW')}, DP16KD {cells.get('DP16KD')}")
sys.exit(1 if failed else 0)
