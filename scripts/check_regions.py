#!/usr/bin/env python3
"""Checks that every copy of a triplicated flop lies in its register's box for that copy.

The boxes are those that flow/regions.py built before routing and wrote to a JSON file
(HMD_REGIONS_OUT). The copies are found in the synthesized netlist, where every name of a
net is kept, and located in the placed netlist that nextpnr writes with --write. With
--timing, the routed delay from every copy to its voter is listed per unit, from a report
written with --report and --detailed-timing-report.
"""
import argparse
import collections
import json
import re
import runpy
import sys
from pathlib import Path

TRIPLICATED = re.compile(r"(?:(?P<prefix>.*)\.)?(?P<kind>copy|meta|stable|chain)_(?P<copy>[abc])")
LETTERS = ("a", "b", "c")


class RegionError(Exception):
    pass


def load_boxes(path, table):
    try:
        script = runpy.run_path(str(table))
        stated = int(script["GAP"])
        unit_of = script["unit_of"]
        register_of = script["register_of"]
    except Exception as err:  # the table is Python, so any fault in it lands here
        raise RegionError(f"no stated gap or grouping rule in {table}: {err}")
    try:
        boxes = json.loads(Path(path).read_text())
        registers = {name: {k: tuple(v) for k, v in entry["boxes"].items()}
                     for name, entry in boxes["registers"].items()}
        kept = list(boxes["kept"])
    except (OSError, ValueError, KeyError, TypeError) as err:
        raise RegionError(f"no box table: {err}")
    if not registers:
        raise RegionError(f"{path} holds no register")
    return registers, stated, lambda name: unit_of(name, kept), register_of


def check_separation(units, gap, errors):
    for unit, boxes in sorted(units.items()):
        if sorted(boxes) != list(LETTERS):
            errors.append(f"register {unit} has boxes {sorted(boxes)}")
            continue
        for i, first in enumerate(LETTERS):
            ax0, ay0, ax1, ay1 = boxes[first]
            if ax0 > ax1 or ay0 > ay1:
                errors.append(f"register {unit} box {first} is empty")
            for second in LETTERS[i + 1:]:
                bx0, by0, bx1, by1 = boxes[second]
                apart = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1) - 1
                if apart < gap:
                    errors.append(f"register {unit}: boxes {first} and {second} are {apart} tiles apart, "
                                  f"under the gap of {gap}")


def top_module(path):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as err:
        raise RegionError(f"no netlist: {err}")
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1 and len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise RegionError(f"{path} has no single top module")
    return tops[0]


def find_copies(top):
    """Flop cell name -> (group key, copy letter), from the synthesized netlist."""
    flop_of_q, flop_of_d = {}, collections.defaultdict(list)
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for bit in cell["connections"].get("Q", []):
            flop_of_q[bit] = name
        for bit in cell["connections"].get("DI", []):
            flop_of_d[bit].append(name)

    copies, unnamed = {}, 0
    for net, info in top["netnames"].items():
        match = TRIPLICATED.fullmatch(net)
        if not match:
            continue
        for index, bit in enumerate(info["bits"]):
            flop = flop_of_q.get(bit)
            if flop is None:
                unnamed += 1
                continue
            key = (match.group("prefix") or "", match.group("kind"), index, 0)
            letter = match.group("copy")
            if flop in copies and copies[flop] != (key, letter):
                raise RegionError(f"flop {flop} carries both {copies[flop]} and {(key, letter)}, merged copies")
            copies[flop] = (key, letter)

    # A flop fed straight from a copy's flop belongs to that copy (the last flop of a
    # reset chain loses its name in synthesis).
    frontier = list(copies)
    while frontier:
        grown = []
        for flop in frontier:
            (prefix, kind, index, depth), letter = copies[flop]
            q_bits = top["cells"][flop]["connections"].get("Q", [])
            for bit in q_bits:
                for follower in flop_of_d.get(bit, []):
                    if follower not in copies:
                        copies[follower] = ((prefix, kind, index, depth + 1), letter)
                        grown.append(follower)
        frontier = grown
    return copies, unnamed


def location(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def voter_delays(path, copies, group):
    """Unit -> routed delays in ns from each copy's output to the logic it feeds."""
    try:
        nets = json.loads(Path(path).read_text())["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as err:
        raise RegionError(f"no detailed timing report: {err}")
    found = collections.defaultdict(list)
    for net in nets:
        if net.get("driver") in copies and net.get("port") == "Q":
            for sink in net["endpoints"]:
                found[group(net["driver"])].append(max(sink["delay"]))
    if not found:
        raise RegionError(f"{path} times no net driven by a copy")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesized netlist (yosys JSON)")
    parser.add_argument("routed", help="placed netlist (nextpnr --write)")
    parser.add_argument("boxes", help="box table written by flow/regions.py")
    parser.add_argument("--table", default=Path(__file__).resolve().parent.parent / "flow" / "regions.py",
                        help="region script that states the gap, flow/regions.py by default")
    parser.add_argument("--timing", help="nextpnr report written with --detailed-timing-report")
    args = parser.parse_args()

    errors = []
    try:
        units, gap, group, register_of = load_boxes(args.boxes, args.table)
        check_separation(units, gap, errors)
        copies, unnamed = find_copies(top_module(args.synth))
        placed = top_module(args.routed)["cells"]
        delays = voter_delays(args.timing, copies, group) if args.timing else {}
    except RegionError as err:
        sys.exit(f"regions: FAIL, {err}")
    if not copies:
        sys.exit("regions: FAIL, no triplicated flop found in the netlist")

    groups = collections.defaultdict(dict)
    counts = collections.Counter()
    for flop, (key, letter) in sorted(copies.items()):
        cell = placed.get(flop)
        where = location(cell) if cell else None
        if where is None:
            errors.append(f"{flop} (copy {letter}) is not placed")
            continue
        register = register_of(key[0], key[1])
        box = units.get(register, {}).get(letter)
        if box is None:
            errors.append(f"{flop} (copy {letter}) belongs to register {register}, which has no box {letter}")
        elif not inside(box, *where):
            errors.append(f"{flop} (copy {letter}) at X{where[0]}/Y{where[1]} lies outside box {letter} "
                          f"of register {register}")
        counts[letter] += 1
        groups[key][letter] = where

    spread = []
    for key, found in sorted(groups.items()):
        if sorted(found) != list(LETTERS):
            prefix, kind, index, depth = key
            errors.append(f"{prefix}.{kind} bit {index} stage {depth}: copies {sorted(found)} only")
            continue
        points = list(found.values())
        spread.append(max(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p in points for q in points))

    print("regions: " + ", ".join(f"copy {letter} {counts[letter]} flops" for letter in sorted(counts))
          + f", {len(groups)} triplicated bits in {len(units)} registers, {unnamed} copy names without a flop")
    if spread:
        spread.sort()
        print(f"regions: distance between the copies of a bit, tiles: median {spread[len(spread) // 2]}, "
              f"largest {spread[-1]}")
    for unit, times in sorted(delays.items()):
        times.sort()
        print(f"regions: {unit}: copy to voter, {len(times)} arcs, ns: median {times[len(times) // 2]:.2f}, "
              f"99% {times[int(0.99 * len(times))]:.2f}, longest {times[-1]:.2f}")
    if errors:
        for line in errors[:40]:
            print("regions:", line)
        if len(errors) > 40:
            print(f"regions: ... {len(errors) - 40} more")
        sys.exit(f"regions: FAIL, {len(errors)} faults")
    print("regions: PASS")


if __name__ == "__main__":
    main()
