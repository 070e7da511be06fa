#!/usr/bin/env python3
"""Checks that every copy of a triplicated flop lies in its own region of flow/regions.py.

The copies are found in the synthesized netlist, where every name of a net is kept, and
located in the placed netlist that nextpnr writes with --write. With --timing, the latest
arrival at the copies' data inputs is listed per clock from a report written with
--report and --detailed-timing-report.
"""
import argparse
import collections
import json
import re
import runpy
import sys
from pathlib import Path

TRIPLICATED = re.compile(r"(?:(?P<prefix>.*)\.)?(?P<kind>copy|meta|stable|chain)_(?P<copy>[abc])")


class RegionError(Exception):
    pass


def load_regions(path):
    try:
        table = runpy.run_path(str(path))
        regions = {name: (x0, y0, x1, y1) for name, x0, y0, x1, y1 in table["REGIONS"]}
        copy_region = dict(table["COPY_REGION"])
        guard = int(table["GUARD"])
    except Exception as err:  # the table is Python, so any fault in it lands here
        raise RegionError(f"no usable region table in {path}: {err}")
    if sorted(copy_region) != ["a", "b", "c"] or len(set(copy_region.values())) != 3:
        raise RegionError(f"copies a, b and c need three different regions, table gives {copy_region}")
    for letter, name in sorted(copy_region.items()):
        if name not in regions:
            raise RegionError(f"copy {letter} goes to {name}, which is not a region")
    return regions, copy_region, guard


def check_separation(regions, copy_region, guard, errors):
    names = sorted(set(copy_region.values()))
    for i, first in enumerate(names):
        ax0, ay0, ax1, ay1 = regions[first]
        if ax0 > ax1 or ay0 > ay1:
            errors.append(f"region {first} is empty")
        for second in names[i + 1:]:
            bx0, by0, bx1, by1 = regions[second]
            gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1) - 1
            if gap < guard:
                errors.append(f"regions {first} and {second} are {gap} tiles apart, under the guard of {guard}")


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


def arrivals(path, copies):
    """Clock -> latest arrival in ns at each copy's data input."""
    try:
        nets = json.loads(Path(path).read_text())["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as err:
        raise RegionError(f"no detailed timing report: {err}")
    found = collections.defaultdict(list)
    for net in nets:
        for sink in net["endpoints"]:
            if sink["cell"] in copies and sink["port"] in ("DI", "M"):
                clock = re.sub(r"^(posedge|negedge) (\$glbnet\$)?", "", sink["event"])
                found[clock].append(max(sink["delay"]))
    if not found:
        raise RegionError(f"{path} times no copy input")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesized netlist (yosys JSON)")
    parser.add_argument("routed", help="placed netlist (nextpnr --write)")
    parser.add_argument("table", nargs="?", default=Path(__file__).resolve().parent.parent / "flow" / "regions.py",
                        help="region table, flow/regions.py by default")
    parser.add_argument("--timing", help="nextpnr report written with --detailed-timing-report")
    args = parser.parse_args()

    errors = []
    try:
        regions, copy_region, guard = load_regions(args.table)
        check_separation(regions, copy_region, guard, errors)
        copies, unnamed = find_copies(top_module(args.synth))
        placed = top_module(args.routed)["cells"]
        timing = arrivals(args.timing, copies) if args.timing else {}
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
        region = copy_region[letter]
        if not inside(regions[region], *where):
            errors.append(f"{flop} (copy {letter}) at X{where[0]}/Y{where[1]} lies outside {region}")
        counts[letter] += 1
        groups[key][letter] = where

    spread = []
    for key, found in sorted(groups.items()):
        if sorted(found) != ["a", "b", "c"]:
            prefix, kind, index, depth = key
            errors.append(f"{prefix}.{kind} bit {index} stage {depth}: copies {sorted(found)} only")
            continue
        points = list(found.values())
        spread.append(max(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p in points for q in points))

    print("regions: " + ", ".join(f"copy {letter} {counts[letter]} flops" for letter in sorted(counts))
          + f", {len(groups)} triplicated bits, {unnamed} copy names without a flop")
    if spread:
        spread.sort()
        print(f"regions: distance between the copies of a bit, tiles: median {spread[len(spread) // 2]}, "
              f"largest {spread[-1]}")
    for clock, times in sorted(timing.items()):
        times.sort()
        print(f"regions: {clock} arrival at {len(times)} copy inputs, ns: median {times[len(times) // 2]:.2f}, "
              f"99% {times[int(0.99 * len(times))]:.2f}, latest {times[-1]:.2f}")
    if errors:
        for line in errors[:40]:
            print("regions:", line)
        if len(errors) > 40:
            print(f"regions: ... {len(errors) - 40} more")
        sys.exit(f"regions: FAIL, {len(errors)} faults")
    print("regions: PASS")


if __name__ == "__main__":
    main()
