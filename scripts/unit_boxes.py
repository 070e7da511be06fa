#!/usr/bin/env python3
"""Builds the three TMR boxes of every unit from a first placement without boxes.

Each unit's boxes are centred on the median site of its copies in that placement and sized
by flow/regions.py. The table is written as JSON for the second placement (HMD_BOXES).
"""
import argparse
import collections
import json
import runpy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_regions import RegionError, find_copies, location, top_module  # noqa: E402

REGIONS = Path(__file__).resolve().parent.parent / "flow" / "regions.py"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synth", help="synthesized netlist (yosys JSON)")
    parser.add_argument("placed", help="placed netlist of the first placement (nextpnr --write)")
    parser.add_argument("units", help="instance paths of the units, one a line (make synth)")
    parser.add_argument("out", help="box table to write")
    args = parser.parse_args()

    table = runpy.run_path(str(REGIONS))
    try:
        units = [line.strip() for line in Path(args.units).read_text().splitlines() if line.strip()]
        copies, _ = find_copies(top_module(args.synth))
        placed = top_module(args.placed)["cells"]
    except (OSError, RegionError) as err:
        sys.exit(f"unit_boxes: FAIL, {err}")
    if not copies:
        sys.exit("unit_boxes: FAIL, no triplicated flop in the netlist")

    sites = collections.defaultdict(list)
    letters = collections.defaultdict(collections.Counter)
    for flop, (_, letter) in copies.items():
        where = location(placed[flop]) if flop in placed else None
        if where is None:
            sys.exit(f"unit_boxes: FAIL, copy {flop} is not placed")
        unit = table["unit_of"](flop, units)
        sites[unit].append(where)
        letters[unit][letter] += 1

    # Largest units first, each group of three boxes at the free spot nearest its centre, so no
    # two units share a tile and no box holds more copies than its sites allow.
    out = {"gap": table["GAP"], "kept": units, "units": {}}
    used = set()
    order = sorted(sites, key=lambda u: (-letters[u]["a"], u))
    for unit in order:
        counts = letters[unit]
        if len(set(counts[k] for k in table["LETTERS"])) != 1:
            sys.exit(f"unit_boxes: FAIL, unit {unit} has unequal copy counts {dict(counts)}")
        centre = (table["median"](x for x, _ in sites[unit]), table["median"](y for _, y in sites[unit]))
        width, height = table["box_shape"](counts["a"])
        boxes = table["free_boxes"](centre, width, height, used)
        if boxes is None:
            sys.exit(f"unit_boxes: FAIL, no free room for the boxes of {unit}")
        for x0, y0, x1, y1 in boxes.values():
            used.update((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
        out["units"][unit] = {"copies": counts["a"], "centre": centre, "boxes": boxes}
        print(f"unit_boxes: {unit}: {counts['a']} flops a copy around X{centre[0]}/Y{centre[1]}, "
              f"boxes {width} x {height} tiles at X{boxes['a'][0]}/Y{boxes['a'][1]}")
    Path(args.out).write_text(json.dumps(out, indent=1, sort_keys=True) + "\n")


if __name__ == "__main__":
    main()
