#!/usr/bin/env python3
"""Summarizes the full-size runs: timing of every clock per seed, utilization and worst paths."""
import json
import os
import re
import subprocess
import sys


def picture(folder):
    # A run stopped in routing leaves only the placement that the region hook wrote.
    for netlist in ('routed.json', 'placed.json'):
        path = os.path.join(folder, netlist)
        if os.path.exists(path):
            boxes = os.path.join(folder, 'regions.json')
            subprocess.run([sys.executable, 'scripts/placement_png.py', path,
                            os.path.join(folder, 'placement.png')] + ([boxes] if os.path.exists(boxes) else []))
            return


def estimates(folder):
    # Without a report the placer's last estimates are all there is, and they are marked so.
    try:
        text = open(os.path.join(folder, 'pnr.log')).read()
    except OSError:
        lines.append("no log")
        return
    found = re.findall(r'Max frequency for clock\s+\'([^\']+)\': ([\d.]+) MHz', text)
    if not found:
        lines.append("no timing estimate in the log")
        return
    last = dict(found)
    lines.append("placement estimates, not routed:")
    lines.extend(f"- {clock}: {mhz} MHz" for clock, mhz in sorted(last.items()))


pnr, clocks, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
failed = False
lines = []
for seed in seeds:
    folder = os.path.join(pnr, f'seed{seed}')
    report = os.path.join(folder, 'report.json')
    lines.append(f"## seed {seed}")
    result = subprocess.run([sys.executable, 'scripts/check_timing.py', report, clocks],
                            capture_output=True, text=True)
    lines.append(result.stdout + result.stderr)
    failed |= result.returncode != 0
    picture(folder)
    if not os.path.exists(report):
        estimates(folder)
        continue
    data = json.load(open(report))
    used = data['utilization']
    lines.append("| resource | used | available |")
    lines.append("|---|---|---|")
    for kind in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD', 'MULT18X18D', 'TRELLIS_IO',
                 'EHXPLLL', 'CLKDIVF', 'ECLKSYNCB', 'IOLOGIC', 'SIOLOGIC'):
        if kind in used:
            lines.append(f"| {kind} | {used[kind]['used']} | {used[kind]['available']} |")
    for path in data.get('critical_paths', [])[:8]:
        delay = sum(step.get('delay', 0) for step in path.get('path', []))
        lines.append(f"path {path.get('from')} -> {path.get('to')}: {delay:.2f} ns, "
                     f"{len(path.get('path', []))} steps")
summary = '\n'.join(lines)
print(summary)
open(os.path.join(pnr, 'summary.md'), 'w').write(summary + '\n')
sys.exit("full: at least one seed failed timing" if failed else 0)
