#!/usr/bin/env python3
"""Judges the place and route seeds from the results that the checks of make pnr left in each seed folder.

Usage: full_report.py PNR_DIR [--committed SEED] SEED...
Without --committed every seed named must pass. With it (make full) the committed seed and at least
one other must pass, four seeds must be named, each seed's make status is read too, and the
summary goes to PNR_DIR/summary.md.
"""
import argparse
import csv
import fnmatch
import json
import os
import re
import subprocess
import sys

CLOCKS = ('clk_mem', 'clk_warp', 'clk_pix', 'clk_scene', 'clk_sensor', 'clk_symbol')
SECTIONS = {'timing.txt': ('timing: clocks', 'timing: hold', 'timing: crossings', 'timing:'),
            'regions.txt': ('regions:',)}


def read(path):
    try:
        return open(path).read()
    except OSError:
        return None


def status_of(path):
    text = read(path)
    try:
        return int(text.split()[0]) if text is not None else None
    except (ValueError, IndexError):
        return 'unreadable'


def judge(folder, make_status):
    """Reasons that the seed fails, empty when it passes every check."""
    reasons = []
    rc = status_of(os.path.join(folder, 'nextpnr.rc'))
    if rc is None:
        reasons.append("no nextpnr result")
    elif rc in (124, 137):
        reasons.append("nextpnr stopped at its time limit, routing not finished")
    elif rc != 0:
        reasons.append(f"nextpnr exited {rc}")
    for name, sections in SECTIONS.items():
        text = read(os.path.join(folder, name))
        if text is None:
            reasons.append(f"no {name[:-4]} result")
            continue
        lines = text.strip().splitlines()
        for section in sections:
            found = [line for line in lines if line.startswith(section + ' PASS') or line.startswith(section + ' FAIL')]
            if not found:
                reasons.append(f"no '{section}' verdict")
            elif 'FAIL' in found[-1].split(',')[0]:
                reasons.append(found[-1])
        if not lines or lines[-1] != 'exit status 0':
            reasons.append(f"{name[:-4]} check: {lines[-1] if lines else 'no output'}")
    if make_status is not False:
        if make_status is None:
            reasons.append("no make result")
        elif make_status != 0:
            reasons.append(f"make pnr exited {make_status}")
    return list(dict.fromkeys(reasons))


def figures(folder):
    """Clock -> achieved MHz after routing, or the last placement estimate marked as such."""
    try:
        fmax = json.load(open(os.path.join(folder, 'report.json')))['fmax']
        return {clock_name(net): f"{entry['achieved']:.2f}" for net, entry in fmax.items()}
    except (OSError, ValueError, KeyError):
        pass
    text = read(os.path.join(folder, 'pnr.log')) or ''
    found = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", text)
    return {clock_name(net): f"{mhz} (placed)" for net, mhz in found}


def clock_name(net):
    for row in csv.reader(open('flow/clocks.csv')):
        if len(row) == 3 and not row[0].startswith('#') and fnmatch.fnmatch(net, row[1]):
            return row[0]
    return net


def picture(folder):
    # A run stopped in routing leaves only the placement that the region hook wrote.
    for netlist in ('routed.json', 'placed.json'):
        path = os.path.join(folder, netlist)
        if os.path.exists(path):
            boxes = os.path.join(folder, 'regions.json')
            subprocess.run([sys.executable, 'scripts/placement_png.py', path,
                            os.path.join(folder, 'placement.png')] + ([boxes] if os.path.exists(boxes) else []))
            return


def details(folder):
    lines = []
    for name in ('timing.txt', 'regions.txt'):
        text = read(os.path.join(folder, name))
        lines.append(text.rstrip() if text is not None else f"no {name}")
    try:
        data = json.load(open(os.path.join(folder, 'report.json')))
    except (OSError, ValueError):
        return lines
    used = data.get('utilization', {})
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
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('pnr')
    parser.add_argument('--committed')
    parser.add_argument('seeds', nargs='+')
    args = parser.parse_args()
    full = args.committed is not None

    verdicts, lines, table = {}, [], {}
    for seed in args.seeds:
        folder = os.path.join(args.pnr, f'seed{seed}')
        make_status = status_of(os.path.join(args.pnr, f'full-seed{seed}.rc')) if full else False
        reasons = judge(folder, make_status)
        verdicts[seed] = not reasons
        role = " (committed)" if seed == args.committed else ""
        lines.append(f"seed {seed}{role}: " + ("PASS" if not reasons else "FAIL: " + "; ".join(reasons)))
        table[seed] = figures(folder)
        if full and os.path.isdir(folder):
            picture(folder)

    summary = ["| clock | " + " | ".join(f"seed {seed}" for seed in args.seeds) + " |",
               "|---|" + "---|" * len(args.seeds)]
    for clock in CLOCKS:
        summary.append(f"| {clock} | " + " | ".join(table[seed].get(clock, "none") for seed in args.seeds) + " |")

    if full:
        others = [seed for seed in args.seeds if seed != args.committed and verdicts[seed]]
        problems = []
        if len(set(args.seeds)) != 4:
            problems.append(f"{len(set(args.seeds))} seeds run, four are needed")
        if not verdicts.get(args.committed):
            problems.append(f"the committed seed {args.committed} did not pass")
        if not others:
            problems.append("no other seed passed")
        verdict = ("full: FAIL, " + ", ".join(problems) if problems else
                   f"full: PASS, the committed seed {args.committed} and seeds {', '.join(others)} pass every check")
    else:
        failed = [seed for seed in args.seeds if not verdicts[seed]]
        verdict = f"pnr: FAIL, seed {', '.join(failed)}" if failed else "pnr: PASS"

    text = lines + ["", "MHz after routing, or the last estimate of a placed seed:", ""] + summary
    for seed in args.seeds:
        text += ["", f"## seed {seed}"] + details(os.path.join(args.pnr, f'seed{seed}'))
    text += ["", verdict]
    print('\n'.join(text))
    if full:
        open(os.path.join(args.pnr, 'summary.md'), 'w').write('\n'.join(text) + '\n')
    sys.exit(1 if 'FAIL' in verdict else 0)


main()
