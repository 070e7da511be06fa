#!/usr/bin/env python3
"""Counts the triplicated registers that survive synthesis: three flip-flops for every bit."""
import collections
import json
import re
import sys

try:
    design = json.load(open(sys.argv[1]))
except (OSError, ValueError, IndexError) as err:
    sys.exit(f"tmr: no netlist: {err}")

tops = [m for m in design['modules'].values() if m.get('attributes', {}).get('top')]
if len(tops) != 1:
    sys.exit("tmr: netlist has no single top module")
top = tops[0]

ff_q = {}
for name, cell in top['cells'].items():
    if cell['type'] == 'TRELLIS_FF':
        for bit in cell['connections'].get('Q', []):
            ff_q[bit] = name

groups = collections.defaultdict(dict)
for net, info in top['netnames'].items():
    m = re.fullmatch(r'(?:(.*)\.)?copy_([abc])', net)
    if m:
        groups[m.group(1) or ''][m.group(2)] = info['bits']

if not groups:
    sys.exit("tmr: FAIL, no triplicated register found in the netlist")

bad = []
bits_total = 0
constant = 0
for prefix, copies in sorted(groups.items()):
    if set(copies) != {'a', 'b', 'c'} or len({len(v) for v in copies.values()}) != 1:
        bad.append(f"{prefix}: copies {sorted(copies)} of unequal presence or width")
        continue
    for a, b, c in zip(copies['a'], copies['b'], copies['c']):
        # A bit that synthesis proved constant in all three copies holds no flop to upset.
        if isinstance(a, str) and a == b == c:
            constant += 1
            continue
        drivers = [ff_q.get(x) for x in (a, b, c)]
        if None in drivers or len(set(drivers)) != 3:
            bad.append(f"{prefix}: bit merged or not a flip-flop ({drivers})")
            break
        bits_total += 1

print(f"tmr: {len(groups)} triplicated registers, {bits_total} bits, {3 * bits_total} flip-flops, "
      f"{constant} bits constant in every copy")
if bad:
    for line in bad[:30]:
        print("tmr:", line)
    sys.exit(f"tmr: FAIL, {len(bad)} registers lost copies")
print("tmr: PASS")
