#!/usr/bin/env python3
"""Checks nextpnr's results: every clock meets its target, no hold violation, crossings within bounds.

Usage: check_timing.py REPORT.json [CLOCKS.csv [PNR.log]]
Hold and the crossings are judged only with the log, from the summary that follows routing.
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


def clock_of(event):
    return re.sub(r'^(?:posedge|negedge) ', '', event.strip())


def check_crossings(pairs, clocks, crossings, source):
    """Judges (source net, destination net, delay) of every cross-domain path against its bound."""
    def name_of(net):
        for name, pattern, _ in clocks:
            if fnmatch.fnmatch(net, pattern):
                return name
        return net
    failed = False
    for src, dst, delay in pairs:
        src_clk, dst_clk = name_of(src), name_of(dst)
        if src_clk == dst_clk:
            continue
        bound = [b for s, d, b in crossings if fnmatch.fnmatch(src_clk, s) and fnmatch.fnmatch(dst_clk, d)]
        if not bound:
            print(f"timing: crossing {src_clk} -> {dst_clk} has no bound")
            failed = True
            continue
        ok = delay <= bound[0]
        failed |= not ok
        print(f"crossing {src_clk:12s} -> {dst_clk:12s} {delay:6.2f} ns (bound {bound[0]:.1f}, {source}) "
              f"{'' if ok else 'FAIL'}")
    return failed


def report_crossings(report):
    """Cross-domain paths of the report, which nextpnr writes once, after routing."""
    pairs = []
    for path in report.get('critical_paths', []):
        src, dst = path.get('from', ''), path.get('to', '')
        if '<async>' in (src, dst) or clock_of(src) == clock_of(dst):
            continue
        pairs.append((clock_of(src), clock_of(dst), sum(step['delay'] for step in path['path'])))
    return pairs


def check_log(path, clocks, crossings):
    """Reads the timing summary that follows routing: hold violations and clock-to-clock delays."""
    try:
        text = open(path).read()
    except OSError as err:
        print(f"timing: no log: {err}")
        return True, []
    # Only the summary after routing counts; the ones before it are placement estimates.
    end = text.rfind('Routing complete.')
    if end < 0:
        print("timing: routing did not finish, the log has no routed timing summary")
        return True, []
    routed = text[end:]
    if not re.search(r'Max frequency for clock', routed):
        print("timing: the log has no timing summary after routing")
        return True, []
    failed = False
    for line in re.findall(r'^.*Max frequency for .*$', routed, re.M):
        if 'FAIL' in line:
            print(f"timing: {line.strip()}")
            failed = True
    holds = [int(n) for n in re.findall(r'(\d+) Hold/min time violations', routed)]
    if any(holds) or 'Hold/min time violation for' in routed:
        print(f"timing: hold FAIL, {max(holds, default=1)} hold/min time violations after routing")
        failed = True
    else:
        print("timing: hold PASS, no hold/min time violation after routing")
    pairs = []
    for line in re.findall(r'^.*Max delay .*$', routed, re.M):
        match = re.search(r'Max delay (.+?)\s*-> (.+?)\s*: ([\d.]+) ns', line)
        if not match:
            print(f"timing: unparsed line in the log: {line.strip()}")
            failed = True
            continue
        src, dst = match.group(1).strip(), match.group(2).strip()
        if '<async>' in (src, dst):
            continue
        pairs.append((clock_of(src), clock_of(dst), float(match.group(3))))
    return failed, pairs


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
    print(f"timing: clocks {'FAIL' if failed else 'PASS'}")

    # Crossings are judged from both the report and the log, which nextpnr writes from one analysis.
    if len(sys.argv) > 3:
        log_failed, pairs = check_log(sys.argv[3], clocks, crossings)
        failed |= log_failed
        from_report = report_crossings(report)
        if len(clocks) > 1 and not (pairs and from_report):
            print("timing: crossings FAIL, no routed cross-domain path in the "
                  + ("log" if not pairs else "report"))
            failed = True
        else:
            crossing_failed = check_crossings(pairs, clocks, crossings, 'log')
            crossing_failed |= check_crossings(from_report, clocks, crossings, 'report')
            print(f"timing: crossings {'FAIL' if crossing_failed else 'PASS'}")
            failed |= crossing_failed
    if failed:
        sys.exit("timing: FAIL")
    print("timing: PASS")


main()
