#!/usr/bin/env python3
"""Writes a fault campaign case from a top-level testbench case: its registers and meshes by link,
its settings with changes, and an alert picture of fewer rows, so that the host configuration ends
before the first buffer latch and the picture starts one output frame earlier."""
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tests", "cases", "tb"))
import gen_cases  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True, help="case folder to start from")
parser.add_argument("--output", required=True)
parser.add_argument("--alert-rows", type=int, required=True)
parser.add_argument("--set", action="append", default=[], help="KEY=VALUE of case.txt")
args = parser.parse_args()

os.makedirs(args.output, exist_ok=True)
for name in ("regs.txt", "meshes.txt"):
    link = os.path.join(args.output, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.relpath(os.path.join(args.base, name), args.output), link)

settings = {}
for line in open(os.path.join(args.base, "case.txt")):
    words = line.split("#")[0].split()
    if words:
        settings[words[0]] = " ".join(words[1:])
for item in args.set:
    key, value = item.split("=", 1)
    settings[key] = value

with open(os.path.join(args.output, "case.txt"), "w") as out:
    out.write(f"# written by tb/fault/make_case.py from {args.base}, alert rows 0 to {args.alert_rows - 1}\n")
    for key, value in settings.items():
        out.write(f"{key} {value}\n")
gen_cases.write_pgm(os.path.join(args.output, "alerts.pgm"), gen_cases.alert_picture(args.alert_rows), 3)
