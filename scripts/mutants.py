#!/usr/bin/env python3
"""Plants faults in copies of the design and expects the project's checks to catch each one.

draw: picks lines of the given files at random and a fault for each from the fixed operator list,
      and appends the rows to the table (rows are never rewritten).
run:  applies each row to a fresh copy of the tracked files and runs its check, which must fail
      (a row with status missed is a listed miss and must not be caught).
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = 'tests/cases/mutants/table.csv'
FIELDS = ['id', 'file', 'line', 'operator', 'original', 'mutated', 'check', 'status']

# Fixed operator list: name, pattern, replacement. The first match on the line is replaced.
OPERATORS = [
    ('eq_to_ne', r'==', '!='),
    ('ne_to_eq', r'!=', '=='),
    ('lt_to_ge', r'(?<![<=])<(?![<=])', '>='),
    ('gt_to_le', r'(?<![->=])>(?![>=])', '<='),
    ('land_to_lor', r'&&', '||'),
    ('lor_to_land', r'\|\|', '&&'),
    ('plus_to_minus', r'(?<=[\w)\]] )\+(?= [\w(])', '-'),
    ('minus_to_plus', r'(?<=[\w)\]] )-(?= [\w(])', '+'),
    ('const_plus_one', r"(?<![\w'.])(\d+)(?![\w'.])", lambda m: str(int(m.group(1)) + 1)),
    ('negate_if', r'if \((.*)\)', r'if (!(\1))'),
    ('lpf_iotype', r'IO_TYPE=LVDS\b', 'IO_TYPE=LVCMOS25'),
    ('lpf_iotype_33', r'IO_TYPE=LVCMOS33\b', 'IO_TYPE=LVCMOS25'),
    ('lpf_site_pad', r'SITE "([A-Z]+)(\d+)"', lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
]
SKIP = re.compile(r'^\s*(//|#|$)')


def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as f:
        return list(csv.DictReader(f))


def save(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, 'w', newline='') as f:
        writer = csv.DictWriter(f, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def apply(op, text):
    for name, pattern, repl in OPERATORS:
        if name == op:
            new, n = re.subn(pattern, repl, text, count=1)
            return new if n else None
    raise SystemExit(f"mutants: unknown operator {op}")


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    next_id = max([int(r['id']) for r in rows] + [0]) + 1
    added = 0
    attempts = 0
    while added < args.count:
        attempts += 1
        if attempts > 10000:
            raise SystemExit("mutants: no mutable line found")
        path = rng.choice(args.files)
        lines = open(path).read().split('\n')
        number = rng.randrange(len(lines))
        text = lines[number]
        if SKIP.match(text):
            continue
        choices = [name for name, pattern, _ in OPERATORS if re.search(pattern, text)]
        if not choices:
            continue
        op = rng.choice(choices)
        rows.append({'id': next_id, 'file': path, 'line': number + 1, 'operator': op,
                     'original': text.strip(), 'mutated': apply(op, text).strip(),
                     'check': args.check, 'status': 'drawn'})
        print(f"mutants: drew {next_id} {path}:{number + 1} {op}")
        next_id += 1
        added += 1
    save(rows)


def run_one(row, tracked, args):
    """Applies one row to a fresh copy and runs its check; returns (id, caught, text), with caught
    None when the row could not run."""
    work = os.path.abspath(os.path.join(args.build, f"mutant{row['id']}"))
    shutil.rmtree(work, ignore_errors=True)
    for path in tracked:
        os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(work, path))
    target = os.path.join(work, row['file'])
    lines = open(target).read().split('\n')
    number = int(row['line']) - 1
    if number >= len(lines) or lines[number].strip() != row['original']:
        # A line moved by edits above it is still the row's line when its text is found once.
        found = [i for i, text in enumerate(lines) if text.strip() == row['original']]
        if len(found) != 1:
            return row['id'], None, f"line gone from {row['file']}:{row['line']}"
        number = found[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + row['mutated']
    open(target, 'w').write('\n'.join(lines))
    env = dict(os.environ, BUILD=os.path.join(work, 'build'))
    try:
        result = subprocess.run(row['check'], shell=True, cwd=work, env=env,
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return row['id'], None, f"check timed out after {args.timeout} s"
    caught = result.returncode != 0
    text = (f"{row['file']}:{number + 1} {row['operator']} "
            f"{'caught' if caught else 'SURVIVED'} by '{row['check']}'")
    if caught:
        shutil.rmtree(work, ignore_errors=True)
    else:
        text += '\n' + result.stdout[-2000:]
    return row['id'], caught, text


def run(args):
    rows = load()
    if not rows:
        raise SystemExit("mutants: empty table")
    tracked = subprocess.run(['git', 'ls-files'], capture_output=True, text=True,
                             check=True).stdout.split()
    chosen = []
    for row in rows:
        if args.ids and row['id'] not in args.ids:
            continue
        if row['status'] == 'equivalent':
            print(f"mutant {row['id']}: listed as equivalent, not run")
            continue
        chosen.append(row)
    if not chosen:
        raise SystemExit("mutants: no row to run")
    # A row listed as missed is a drawn fault that its check did not catch. It still runs, and
    # the run fails if it is caught, so the listing is removed once the check is fixed.
    listed = {row['id'] for row in chosen if row['status'] == 'missed'}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for ident, caught, text in pool.map(lambda r: run_one(r, tracked, args), chosen):
            if caught is None:
                print(f"mutant {ident}: {text}")
                failed.append(ident)
                continue
            if ident in listed:
                print(f"mutant {ident}: KNOWN MISS {text}" if not caught else
                      f"mutant {ident}: {text}, but it is listed as missed")
                if caught:
                    failed.append(ident)
                continue
            print(f"mutant {ident}: {text}")
            if not caught:
                failed.append(ident)
    if failed:
        raise SystemExit(f"mutants: FAIL, not run, not caught, or caught though listed as missed: "
                         f"{' '.join(failed)}")
    print(f"mutants: PASS, {len(chosen) - len(listed)} planted faults caught, {len(listed)} listed as missed")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='cmd', required=True)
    d = sub.add_parser('draw')
    d.add_argument('--count', type=int, required=True)
    d.add_argument('--seed', type=int, required=True)
    d.add_argument('--check', required=True)
    d.add_argument('files', nargs='+')
    r = sub.add_parser('run')
    r.add_argument('--build', default=os.path.join(os.environ.get('BUILD', 'build'), 'mutants'))
    r.add_argument('--timeout', type=int, default=1200)
    r.add_argument('--jobs', type=int, default=4)
    r.add_argument('ids', nargs='*')
    args = parser.parse_args()
    draw(args) if args.cmd == 'draw' else run(args)


main()
