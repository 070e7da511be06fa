#!/usr/bin/env python3
"""Fails unless Verilator's lint ran, exited 0 and printed no error."""
import collections
import re
import sys

log_path, rc_path = sys.argv[1], sys.argv[2]
try:
    rc = int(open(rc_path).read().strip())
    lines = open(log_path).read().splitlines()
except (OSError, ValueError) as err:
    sys.exit(f"lint: cannot read result: {err}")

errors = [l for l in lines if l.startswith('%Error')]
warnings = collections.Counter()
for l in lines:
    m = re.match(r'%Warning-([A-Z0-9_]+):', l)
    if m:
        warnings[m.group(1)] += 1

for kind, n in sorted(warnings.items()):
    print(f"lint: {n:5d} warnings {kind}")
if errors or rc != 0:
    for l in errors[:20]:
        print(l)
    sys.exit(f"lint: FAIL (exit {rc}, {len(errors)} errors)")
print("lint: PASS")
