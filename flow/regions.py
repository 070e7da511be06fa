import re

# REGIONS
# Logic tiles of the LFE5U-85F lie in columns 2 to 124 and rows 2 to 93.
# Every region is a rectangle (name, x0, y0, x1, y1), corners included. The middle
# band is narrow because its width is the least distance between copies a and c.
REGIONS = (
    ("tmr_a", 2, 2, 56, 93),
    ("tmr_b", 59, 2, 68, 93),
    ("tmr_c", 71, 2, 124, 93),
)
GUARD = 2  # empty columns or rows between two regions
COPY_REGION = {"a": "tmr_a", "b": "tmr_b", "c": "tmr_c"}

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


def constrain(ctx, copy):
    for name, x0, y0, x1, y1 in REGIONS:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)

    counts = {letter: 0 for letter in COPY_REGION}
    for name, letter in sorted(copy.items()):
        ctx.constrainCellToRegion(name, COPY_REGION[letter])
        counts[letter] += 1

    print("regions: " + ", ".join(f"copy {letter} {counts[letter]} flops in {COPY_REGION[letter]}" for letter in sorted(counts)))
    if not copy:
        raise RuntimeError("regions: no triplicated flop found")
    if len(set(counts.values())) != 1:
        raise RuntimeError(f"regions: unequal copy counts {counts}")


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def repair(ctx, copy):
    """Moves every copy that placement left outside its region to the nearest free flop inside it."""
    boxes = {name: (x0, y0, x1, y1) for name, x0, y0, x1, y1 in REGIONS}
    escaped = []
    for name, cell in ctx.cells:
        if str(name) in copy:
            here = ctx.getBelLocation(cell.bel)
            if not inside(boxes[COPY_REGION[copy[str(name)]]], here.x, here.y):
                escaped.append(cell)
    if not escaped:
        print("regions: every copy placed inside its region")
        return

    flops = {name: [] for name in boxes}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != FLOP:
            continue
        where = ctx.getBelLocation(bel)
        for name, box in boxes.items():
            if inside(box, where.x, where.y):
                flops[name].append((where.x, where.y, bel))

    for cell in escaped:
        region = COPY_REGION[copy[str(cell.name)]]
        old, strength = cell.bel, cell.belStrength
        here = ctx.getBelLocation(old)
        ctx.unbindBel(old)
        for x, y, bel in sorted(flops[region], key=lambda f: abs(f[0] - here.x) + abs(f[1] - here.y)):
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, strength)
            if ctx.isBelLocationValid(bel, False):
                break
            ctx.unbindBel(bel)
        else:
            ctx.bindBel(old, cell, strength)
            raise RuntimeError(f"regions: no free flop in {region} for {cell.name}")
    print(f"regions: {len(escaped)} copies moved back into their regions after placement")


# The same script runs before placement, to constrain the copies, and before routing.
# The annealer of nextpnr 0.11.1 tests the region of the cell it moves but not of the
# cell it displaces, so a copy can be swapped out of its region and is put back here.
if "ctx" in globals():
    copies = assign_copies(ctx)
    placed = False
    for name, cell in ctx.cells:
        placed |= str(name) in copies and bool(cell.bel)
    if placed:
        repair(ctx, copies)
    else:
        constrain(ctx, copies)
