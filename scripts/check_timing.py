#!/usr/bin/env python3
"""Checks nextpnr's results: every clock meets its target, no hold violation, crossings within bounds.

Usage: check_timing.py REPORT.json [CLOCKS.csv [PNR.log]]
"""
import csv
import fnmatch
import json
import re
import sys


def load_table(path):
    clocks, crossings = [], []
    with open(path) as f:
        for row in csv.reader(f):
            if not row or row[0].startswith('#'):
                continue
            if len(row) != 3 and not (row[0] == 'crossing' and len(row) == 4):
                sys.exit(f"timing: unparsed line in {path}: {row}")
            if row[0] == 'crossing':
                crossings.append((row[1], row[2], float(row[3])))
            else:
                clocks.append((row[0].strip(), row[1].strip(), float(row[2])))
    if not clocks:
        sys.exit(f"timing: no clocks in {path}")
    return clocks, crossings


def short(net):
    return re.sub(r'^\$glbnet\$', '', net)


def check_log(path, clocks, crossings):
    """Reads the last timing summary of the log: hold violations and clock-to-clock delays."""
    try:
        text = open(path).read()
    except OSError as err:
        sys.exit(f"timing: no log: {err}")
    blocks = text.split('Info: Max frequency for clock')
    if len(blocks) < 2:
        sys.exit("timing: the log has no timing summary")
    failed = False
    holds = re.findall(r'(\d+) Hold/min time violations', text)
    if any(int(n) > 0 for n in holds) or 'Hold/min time violation for' in text:
        print("timing: hold/min time violations reported")
        failed = True
    else:
        print("timing: no hold/min time violation reported")
    last = text[text.rfind('Info: Max frequency for clock'):]
    def name_of(net):
        for name, pattern, _ in clocks:
            if fnmatch.fnmatch(net, pattern):
                return name
        return net
    for src, dst, delay in re.findall(r'Max delay (?:(?:pos|neg)edge )?(\S+)\s+-> (?:(?:pos|neg)edge )?(\S+?)\s*: ([\d.]+) ns', last):
        if src in ('<async>',) or dst in ('<async>',):
            continue
        src_clk = name_of(src)
        dst_clk = name_of(dst)
        bound = [b for s, d, b in crossings if fnmatch.fnmatch(src_clk, s) and fnmatch.fnmatch(dst_clk, d)]
        if not bound:
            print(f"timing: crossing {src_clk} -> {dst_clk} has no bound")
            failed = True
            continue
        ok = float(delay) <= bound[0]
        failed |= not ok
        print(f"crossing {src_clk:12s} -> {dst_clk:12s} {float(delay):6.2f} ns (bound {bound[0]:.1f}) {'' if ok else 'FAIL'}")
    return failed


def main():
    try:
        report = json.load(open(sys.argv[1]))
        fmax = report['fmax']
    except (OSError, ValueError, KeyError, IndexError) as err:
        sys.exit(f"timing: no usable report: {err}")
    if not fmax:
        sys.exit("timing: report lists no clock")

    clocks, crossings = load_table(sys.argv[2]) if len(sys.argv) > 2 else (None, None)
    failed = False
    seen = set()
    print(f"{'clock':40s} {'target':>8s} {'achieved':>9s} {'margin %':>8s}")
    for net, entry in sorted(fmax.items()):
        constraint = float(entry['constraint'])
        achieved = float(entry['achieved'])
        target = constraint
        name = net
        if clocks is not None:
            match = [c for c in clocks if fnmatch.fnmatch(net, c[1])]
            if not match:
                print(f"timing: clock {net} is not in the clock table")
                failed = True
                continue
            name, _, target = match[0]
            seen.add(name)
            if abs(constraint / target - 1) > 0.001:
                print(f"timing: clock {net} constrained at {constraint:.3f} MHz, table says {target}")
                failed = True
        ok = achieved >= target
        failed |= not ok
        print(f"{name:40s} {target:8.2f} {achieved:9.2f} {100 * (achieved / target - 1):8.1f} {'' if ok else 'FAIL'}")
    if clocks is not None:
        for name, _, _ in clocks:
            if name not in seen:
                print(f"timing: clock {name} missing from the report")
                failed = True
    if len(sys.argv) > 3:
        failed |= check_log(sys.argv[3], clocks, crossings)
    sys.exit("timing: FAIL" if failed else 0)


main()
