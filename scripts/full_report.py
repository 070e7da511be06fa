#!/usr/bin/env python3
"""Summarizes the full-size runs: timing of every clock per seed, utilization and worst paths."""
import json
import os
import subprocess
import sys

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
    if not os.path.exists(report):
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
    routed = os.path.join(folder, 'routed.json')
    if os.path.exists(routed):
        boxes = os.path.join(folder, 'regions.json')
        subprocess.run([sys.executable, 'scripts/placement_png.py', routed,
                        os.path.join(folder, 'placement.png')] + ([boxes] if os.path.exists(boxes) else []))
summary = '\n'.join(lines)
print(summary)
open(os.path.join(pnr, 'summary.md'), 'w').write(summary + '\n')
sys.exit("full: at least one seed failed timing" if failed else 0)
