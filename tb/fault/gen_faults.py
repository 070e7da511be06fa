#!/usr/bin/env python3
"""Writes a fault campaign: upset times, groups and draws from a seed."""
import argparse
import random
import shlex
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--seed", type=int, required=True)
parser.add_argument("--case", required=True)
parser.add_argument("--frames", type=int, required=True, help="frames the fault-free run checks")
parser.add_argument("--start-us", type=float, required=True, help="earliest upset, after the configuration")
parser.add_argument("--end-us", type=float, required=True, help="latest upset")
parser.add_argument("--window-us", type=float, default=1600, help="run of a copy after its last upset")
parser.add_argument("--gap-us", type=float, default=150, help="least time between upsets of one copy")
parser.add_argument("--hold-us", type=float, default=0.5, help="length of a persistent disagreement")
parser.add_argument("--copy", action="append", default=[],
                    help="GROUP[+GROUP..]:KIND:COPIES:UPSETS[@START-END][:WINDOW_US], or "
                         "GROUP:KIND:release=GLOB[@AFTER_US]:COPIES[:WINDOW_US] for the first clock after a reset")
parser.add_argument("--output", required=True)
args = parser.parse_args()

rng = random.Random(args.seed)
lines = [
    "# written by " + " ".join(shlex.quote(a) for a in ["tb/fault/gen_faults.py"] + sys.argv[1:]),
    f"case {args.case}",
    f"frames {args.frames}",
    f"window_us {args.window_us:g}",
    f"hold_us {args.hold_us:g}",
    "# inject COPY WHEN GROUP KIND DRAW",
]

copy = 0
for spec in args.copy:
    fields = spec.split(":")
    groups, kind = fields[0].split("+"), fields[1]
    if fields[2].startswith("release="):
        window = f" {fields[4]}" if len(fields) > 4 else ""
        for n in range(int(fields[3])):
            lines.append(f"inject {copy} release:{fields[2][8:]} {groups[n % len(groups)]} {kind} "
                         f"{rng.getrandbits(48)}{window}")
            copy += 1
        continue
    copies, upsets = int(fields[2]), fields[3]
    start, end = args.start_us, args.end_us
    if "@" in upsets:
        upsets, span = upsets.split("@")
        start, end = (float(x) for x in span.split("-"))
    upsets = int(upsets)
    window = f" {fields[4]}" if len(fields) > 4 else ""
    turn = 0  # the groups rotate over the upsets of every copy of the spec
    for _ in range(copies):
        # upsets of one copy lie at least a gap apart, so each is read back and judged alone
        room = end - start - (upsets - 1) * args.gap_us
        if room < 0:
            raise SystemExit(f"{spec}: {upsets} upsets do not fit {end - start:g} us at {args.gap_us:g} us apart")
        offsets = sorted(rng.uniform(0, room) for _ in range(upsets))
        for n, offset in enumerate(offsets):
            when = start + offset + n * args.gap_us
            lines.append(f"inject {copy} {when:.3f} {groups[turn % len(groups)]} {kind} {rng.getrandbits(48)}{window}")
            turn += 1
        copy += 1

with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
