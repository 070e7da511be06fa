#!/usr/bin/env python3
"""Writes a fault campaign: upset triggers, target selections and draws from a seed."""
import argparse
import random
import shlex
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--seed", type=int, required=True)
parser.add_argument("--case", action="append", required=True, help="the last one given is used")
parser.add_argument("--frames", type=int, required=True, help="frames the fault-free run checks")
parser.add_argument("--start-us", type=float, required=True, help="earliest upset, after the configuration")
parser.add_argument("--end-us", type=float, required=True, help="latest upset")
parser.add_argument("--window-us", type=float, default=1600, help="run of a copy after its last upset")
parser.add_argument("--gap-us", type=float, default=150, help="least time between upsets of one copy")
parser.add_argument("--hold-us", type=float, default=0.5, help="length of a persistent disagreement")
parser.add_argument("--give-up-us", type=float, default=2000, help="longest wait of an upset for its read")
parser.add_argument("--lines-after", type=int, default=0, help="active lines of each panel a copy sees after its upsets")
parser.add_argument("--keep", action="append", default=[],
                    help="LIST:COPY[,COPY..]: the upsets of those copies of an earlier list, with their selector, kind "
                         "and draw, their times drawn again within --start-us and --end-us (a reset trigger becomes "
                         "a time)")
parser.add_argument("--copy", action="append", default=[],
                    help="SELECTOR[+SELECTOR..]:KIND:COPIES:UPSETS[@START-END][:WINDOW_US], "
                         "SELECTOR[+..]:KIND:release=GLOB[@AFTER_US]:COPIES[:WINDOW_US] for the first clock after "
                         "a reset, or SELECTOR[+..]:KIND:event=NAME[@START-END]:COPIES[:WINDOW_US] for the first "
                         "clock after a design event")
parser.add_argument("--classes", help="class rules whose expect lines --cover walks")
parser.add_argument("--cover", action="append", default=[],
                    help="KIND:TRIGGER[,TRIGGER..]: one copy per expect line of --classes, the triggers taken in "
                         "turn (time, event=NAME, release=GLOB@AFTER_US)")
parser.add_argument("--output", required=True)
args = parser.parse_args()

rng = random.Random(args.seed)
lines = [
    "# written by " + " ".join(shlex.quote(a) for a in ["tb/fault/gen_faults.py"] + sys.argv[1:]),
    f"case {args.case[-1]}",
    f"frames {args.frames}",
    f"window_us {args.window_us:g}",
    f"hold_us {args.hold_us:g}",
    f"give_up_us {args.give_up_us:g}",
]
if args.lines_after:
    lines.append(f"lines_after {args.lines_after}")
lines.append("# inject COPY WHEN SELECTOR KIND DRAW [WINDOW_US]")
copy = 0


def span(text):
    if "@" not in text:
        return text, args.start_us, args.end_us
    head, tail = text.split("@", 1)
    if "-" in tail:
        start, end = (float(x) for x in tail.split("-"))
        return head, start, end
    return head, float(tail), float(tail)


def one_copy(selector, kind, trigger, window=""):
    """A copy with one upset after a trigger: time, event=NAME[@START-END] or release=GLOB[@AFTER]."""
    global copy
    if trigger == "time":
        when = f"{rng.uniform(args.start_us, args.end_us):.3f}"
    elif trigger.startswith("event="):
        name, start, end = span(trigger[6:])
        when = f"event:{name}@{rng.uniform(start, end):.1f}"
    elif trigger.startswith("release="):
        when = f"release:{trigger[8:]}"
    else:
        raise SystemExit(f"unknown trigger {trigger}")
    lines.append(f"inject {copy} {when} {selector} {kind} {rng.getrandbits(48)}{window}")
    copy += 1


for spec in args.copy:
    fields = spec.split(":")
    selectors, kind = fields[0].split("+"), fields[1]
    if fields[2].startswith("release=") or fields[2].startswith("event="):
        window = f" {fields[4]}" if len(fields) > 4 else ""
        for n in range(int(fields[3])):
            one_copy(selectors[n % len(selectors)], kind, fields[2], window)
        continue
    copies, upsets = int(fields[2]), fields[3]
    upsets, start, end = span(upsets)
    upsets = int(upsets)
    window = f" {fields[4]}" if len(fields) > 4 else ""
    turn = 0  # the selectors rotate over the upsets of every copy of the spec
    for _ in range(copies):
        # upsets of one copy lie at least a gap apart, so each is read back and judged alone
        room = end - start - (upsets - 1) * args.gap_us
        if room < 0:
            raise SystemExit(f"{spec}: {upsets} upsets do not fit {end - start:g} us at {args.gap_us:g} us apart")
        offsets = sorted(rng.uniform(0, room) for _ in range(upsets))
        for n, offset in enumerate(offsets):
            when = start + offset + n * args.gap_us
            lines.append(f"inject {copy} {when:.3f} {selectors[turn % len(selectors)]} {kind} "
                         f"{rng.getrandbits(48)}{window}")
            turn += 1
        copy += 1

for spec in args.keep:
    path, numbers = spec.rsplit(":", 1)
    wanted = [int(n) for n in numbers.split(",")]
    earlier = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if words and words[0] == "inject":
            earlier.setdefault(int(words[1]), []).append(words)
    for number in wanted:
        if number not in earlier:
            raise SystemExit(f"{path} has no copy {number}")
        lines.append(f"# copy {copy}: copy {number} of {path}")
        for words in earlier[number]:
            when = words[2]
            if when.startswith("event:"):
                when = f"event:{when[6:].split('@')[0]}@{rng.uniform(args.start_us, args.end_us):.1f}"
            else:
                when = f"{rng.uniform(args.start_us, args.end_us):.3f}"
            lines.append(" ".join(["inject", str(copy), when] + words[3:]))
        copy += 1

if args.cover:
    if not args.classes:
        raise SystemExit("--cover needs --classes")
    expects = []
    for line in open(args.classes):
        words = line.split("#")[0].split()
        if words and words[0] == "expect":
            expects.append(f"{words[1]}/{words[2]}")
    turn = 0
    for spec in args.cover:
        kind, triggers = spec.split(":", 1)
        triggers = triggers.split(",")
        for selector in expects:
            one_copy(selector, kind, triggers[turn % len(triggers)])
            turn += 1

with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
