#!/usr/bin/env python3
"""Checks nextpnr's report: every clock meets its target and every clock is listed."""
import csv
import fnmatch
import json
import sys


def load_targets(path):
    targets = []
    with open(path) as f:
        for row in csv.reader(f):
            if not row or row[0].startswith('#'):
                continue
            if len(row) != 3:
                sys.exit(f"timing: unparsed line in {path}: {row}")
            targets.append((row[0].strip(), row[1].strip(), float(row[2])))
    if not targets:
        sys.exit(f"timing: no clocks in {path}")
    return targets


def main():
    try:
        report = json.load(open(sys.argv[1]))
        fmax = report['fmax']
    except (OSError, ValueError, KeyError, IndexError) as err:
        sys.exit(f"timing: no usable report: {err}")
    if not fmax:
        sys.exit("timing: report lists no clock")

    targets = load_targets(sys.argv[2]) if len(sys.argv) > 2 else None
    failed = False
    seen = set()
    print(f"{'clock':40s} {'target':>8s} {'achieved':>9s} {'slack %':>8s}")
    for net, entry in sorted(fmax.items()):
        constraint = float(entry['constraint'])
        achieved = float(entry['achieved'])
        target = constraint
        name = net
        if targets is not None:
            match = [t for t in targets if fnmatch.fnmatch(net, t[1])]
            if not match:
                print(f"timing: clock {net} is not in the clock table")
                failed = True
                continue
            name, _, target = match[0]
            seen.add(name)
            if abs(constraint - target) > 0.01:
                print(f"timing: clock {net} constrained at {constraint} MHz, table says {target}")
                failed = True
        ok = achieved >= target
        failed |= not ok
        print(f"{name:40s} {target:8.2f} {achieved:9.2f} {100 * (achieved / target - 1):8.1f} {'' if ok else 'FAIL'}")
    if targets is not None:
        for name, _, _ in targets:
            if name not in seen:
                print(f"timing: clock {name} missing from the report")
                failed = True
    sys.exit("timing: FAIL" if failed else 0)


main()
