import json
import math
import os
import re

# DEVICE
# Logic tiles of the LFE5U-85F lie in columns 2 to 124 and rows 2 to 93, eight flops a tile.
COLUMNS = (2, 124)
ROWS = (2, 93)
FLOPS_PER_TILE = 8

# BOXES
# Every unit gets three boxes side by side, one per copy, GAP empty columns apart, centred on
# where a first placement without boxes put the unit's copies (scripts/unit_boxes.py), or at
# the nearest spot where they share no tile with the boxes of a larger unit. A
# register outside the kept units counts with the block that instantiates it, so a reset
# synchronizer or a counter of the top level gets boxes beside its own logic. A box is sized so that its copies take at most FILL
# of its flop sites, and is as tall as MAX_HEIGHT allows before it widens.
GAP = 2
FILL = 0.25
MAX_HEIGHT = 48
LETTERS = ("a", "b", "c")

# NAMES
# hmd_tmr_reg, hmd_sync2_tmr and hmd_reset_sync name their copies this way.
TRIPLICATED = re.compile(r"(?:(?P<prefix>.*)\.)?(?P<kind>copy|meta|stable|chain)_(?P<copy>[abc])(?:\[(?P<bit>\d+)\])?")
FLOP = "TRELLIS_FF"
DATA_PORTS = ("DI", "M")


def copy_of_names(names):
    letters = set()
    for name in names:
        match = TRIPLICATED.fullmatch(name)
        if match:
            letters.add(match.group("copy"))
    return letters


def assign_copies(ctx):
    aliases = {}
    for alias, name in ctx.net_aliases:
        aliases.setdefault(str(name), []).append(str(alias))

    copy = {}
    for name, cell in ctx.cells:
        if cell.type != FLOP or "Q" not in cell.ports or cell.ports["Q"].net is None:
            continue
        net = cell.ports["Q"].net
        letters = copy_of_names([str(net.name)] + aliases.get(str(net.name), []))
        if len(letters) > 1:
            raise RuntimeError(f"regions: flop {name} carries copies {sorted(letters)}, merged by synthesis")
        if letters:
            copy[str(name)] = letters.pop()

    # Synthesis can drop the name of the last flop of a chain (hmd_reset_sync), so a
    # flop fed straight from a copy's flop joins that copy.
    grown = True
    while grown:
        grown = False
        for name, cell in ctx.cells:
            if cell.type != FLOP or str(name) in copy:
                continue
            for port in DATA_PORTS:
                net = cell.ports[port].net if port in cell.ports else None
                driver = net.driver.cell if net is not None else None
                if driver is not None and driver.type == FLOP and str(driver.name) in copy:
                    copy[str(name)] = copy[str(driver.name)]
                    grown = True
                    break
    return copy


def unit_of(name, units):
    """The kept unit that holds a flop, or else the block around its register."""
    matches = [unit for unit in units if name.startswith(unit + ".")]
    if matches:
        return max(matches, key=len)
    path = name.rsplit(".", 1)[0] if "." in name else "top"
    return path.rsplit(".", 1)[0] if "." in path else path


def box_shape(count):
    tiles = max(1, math.ceil(count / (FLOPS_PER_TILE * FILL)))
    height = min(MAX_HEIGHT, max(2, math.ceil(math.sqrt(tiles * 4))))
    width = max(1, math.ceil(tiles / height))
    return width, height


def place_boxes(centre, width, height):
    total = 3 * width + 2 * GAP
    x0 = min(max(round(centre[0] - total / 2), COLUMNS[0]), COLUMNS[1] - total + 1)
    y0 = min(max(round(centre[1] - height / 2), ROWS[0]), ROWS[1] - height + 1)
    boxes = {}
    for index, letter in enumerate(LETTERS):
        left = x0 + index * (width + GAP)
        boxes[letter] = (left, y0, left + width - 1, y0 + height - 1)
    return boxes


def free_boxes(centre, width, height, used):
    """The group of three boxes nearest its place by place_boxes that touches no used tile."""
    total = 3 * width + 2 * GAP
    ideal = place_boxes(centre, width, height)["a"]
    spots = [(x, y) for x in range(COLUMNS[0], COLUMNS[1] - total + 2)
             for y in range(ROWS[0], ROWS[1] - height + 2)]
    spots.sort(key=lambda s: abs(s[0] - ideal[0]) + abs(s[1] - ideal[1]))
    for x0, y0 in spots:
        boxes = {}
        for index, letter in enumerate(LETTERS):
            left = x0 + index * (width + GAP)
            boxes[letter] = (left, y0, left + width - 1, y0 + height - 1)
        if not any((x, y) in used for b in boxes.values()
                   for x in range(b[0], b[2] + 1) for y in range(b[1], b[3] + 1)):
            return boxes
    return None


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def load_boxes(path):
    with open(path) as handle:
        table = json.load(handle)
    boxes = {unit: {k: tuple(v) for k, v in entry["boxes"].items()} for unit, entry in table["units"].items()}
    return boxes, table["kept"]


def constrain(ctx, copy, boxes, kept):
    for unit, by_letter in sorted(boxes.items()):
        for letter, (x0, y0, x1, y1) in sorted(by_letter.items()):
            ctx.createRectangularRegion(f"tmr_{letter}_{unit}", x0, y0, x1, y1)

    counts = {}
    for name, letter in sorted(copy.items()):
        unit = unit_of(name, kept)
        if unit not in boxes:
            raise RuntimeError(f"regions: copy {name} belongs to unit {unit}, which has no boxes")
        ctx.constrainCellToRegion(name, f"tmr_{letter}_{unit}")
        counts[letter] = counts.get(letter, 0) + 1
    print("regions: " + ", ".join(f"copy {k} {v} flops" for k, v in sorted(counts.items())) + f" in {len(boxes)} units")


def repair(ctx, copy, boxes, kept):
    """Moves every copy that placement left outside its box to the nearest free flop inside it."""
    escaped = []
    for name, cell in ctx.cells:
        if str(name) in copy:
            box = boxes[unit_of(str(name), kept)][copy[str(name)]]
            here = ctx.getBelLocation(cell.bel)
            if not inside(box, here.x, here.y):
                escaped.append((cell, box))
    if not escaped:
        print("regions: every copy placed inside its box")
        return

    flops = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == FLOP:
            where = ctx.getBelLocation(bel)
            flops.append((where.x, where.y, bel))

    for cell, box in escaped:
        old, strength = cell.bel, cell.belStrength
        here = ctx.getBelLocation(old)
        ctx.unbindBel(old)
        candidates = [f for f in flops if inside(box, f[0], f[1])]
        for x, y, bel in sorted(candidates, key=lambda f: abs(f[0] - here.x) + abs(f[1] - here.y)):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False):
                break
            ctx.unbindBel(bel)
        else:
            ctx.bindBel(old, cell, strength)
            raise RuntimeError(f"regions: no free flop in its box for {cell.name}")
    print(f"regions: {len(escaped)} copies moved back into their boxes after placement")


# The same script runs before placement and before routing. Without a box table
# (HMD_BOXES) it only checks that the copies survived synthesis, for the first placement
# from which scripts/unit_boxes.py builds the boxes. With one, it constrains every copy to
# the box of its unit and letter before placement, and before routing it puts back the
# copies that the annealer swapped out: it tests the region of the cell it moves but not of
# the cell it displaces.
if "ctx" in globals():
    copies = assign_copies(ctx)
    if not copies:
        raise RuntimeError("regions: no triplicated flop found")
    counts = {letter: 0 for letter in LETTERS}
    for letter in copies.values():
        counts[letter] += 1
    if len(set(counts.values())) != 1:
        raise RuntimeError(f"regions: unequal copy counts {counts}")
    placed = False
    for name, cell in ctx.cells:
        placed |= str(name) in copies and bool(cell.bel)
    table = os.environ.get("HMD_BOXES")
    if not table:
        print("regions: " + ", ".join(f"copy {k} {v} flops" for k, v in sorted(counts.items())) + ", no boxes")
    elif placed:
        repair(ctx, copies, *load_boxes(table))
    else:
        constrain(ctx, copies, *load_boxes(table))
