#!/usr/bin/env python3
"""Write a copy of one cache source with one line changed; fail if the line is not found exactly once."""
import sys

name, src, dst = sys.argv[1], sys.argv[2], sys.argv[3]
for row in open("tb/unit/cache/mutants.txt"):
    if row.startswith("#") or not row.strip():
        continue
    fields = row.split(None, 4)
    if fields[0] != name:
        continue
    before, after = (part.strip() for part in fields[4].split(" | "))
    text = open(src).read()
    if text.count(before) != 1:
        sys.exit(f"FAIL {name}: '{before}' found {text.count(before)} times in {src}")
    open(dst, "w").write(text.replace(before, after))
    sys.exit(0)
sys.exit(f"FAIL {name}: not in tb/unit/cache/mutants.txt")
