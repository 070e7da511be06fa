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
# Every triplicated register gets three boxes side by side, one per copy, GAP empty columns
# apart, centred on where placement put its copies. Boxes of different registers may share
# tiles, because only the three copies of one bit must lie apart. A box is sized so that its
# copies take at most FILL of its flop sites, and is as tall as MAX_HEIGHT allows before it
# widens.
GAP = 2
FILL = 0.15
MAX_HEIGHT = 48
GROW_STEPS = 8          # each step doubles the height of a register's boxes, then widens them
SCAN_TILES = 48         # tiles a copy tries before it waits for the box to grow
RETRIES = 2             # passes over the copies of one box size
LETTERS = ("a", "b", "c")

# NAMES
# hmd_tmr_reg, hmd_sync2_tmr and hmd_reset_sync name their copies this way.
TRIPLICATED = re.compile(r"(?:(?P<prefix>.*)\.)?(?P<kind>copy|meta|stable|chain)_(?P<copy>[abc])(?:\[(?P<bit>\d+)\])?")
FLOP = "TRELLIS_FF"
FLOP_MODES = ("REGSET", "SRMODE", "CEMUX", "CLKMUX", "LSRMUX", "GSR")
DATA_PORTS = ("DI", "M")


def register_of(prefix, kind):
    """The register a copy belongs to, which gets its own three boxes."""
    return f"{prefix}.{kind}" if prefix else kind


def assign_copies(ctx):
    """Flop -> copy letter, and flop -> register, from the names of the nets the flops drive."""
    aliases = {}
    for alias, name in ctx.net_aliases:
        aliases.setdefault(str(name), []).append(str(alias))

    copy, register = {}, {}
    for name, cell in ctx.cells:
        if cell.type != FLOP or "Q" not in cell.ports or cell.ports["Q"].net is None:
            continue
        net = cell.ports["Q"].net
        matches = [m for m in (TRIPLICATED.fullmatch(n) for n in [str(net.name)] + aliases.get(str(net.name), [])) if m]
        letters = {m.group("copy") for m in matches}
        if len(letters) > 1:
            raise RuntimeError(f"regions: flop {name} carries copies {sorted(letters)}, merged by synthesis")
        if letters:
            copy[str(name)] = letters.pop()
            register[str(name)] = min(register_of(m.group("prefix") or "", m.group("kind")) for m in matches)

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
                    register[str(name)] = register[str(driver.name)]
                    grown = True
                    break
    return copy, register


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


def group_at(x0, y0, width, height):
    """The three boxes of a register side by side from column x0 and row y0."""
    boxes = {}
    for index, letter in enumerate(LETTERS):
        left = x0 + index * (width + GAP)
        boxes[letter] = (left, y0, left + width - 1, y0 + height - 1)
    return boxes


def place_boxes(centre, width, height):
    total = 3 * width + 2 * GAP
    x0 = min(max(round(centre[0] - total / 2), COLUMNS[0]), COLUMNS[1] - total + 1)
    y0 = min(max(round(centre[1] - height / 2), ROWS[0]), ROWS[1] - height + 1)
    return group_at(x0, y0, width, height)


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def build_boxes(copy_sites, register):
    """Register -> boxes per letter, from the sites of each register's copies."""
    sites, letters = {}, {}
    for name, (letter, x, y) in copy_sites.items():
        group = register[name]
        sites.setdefault(group, []).append((x, y))
        letters.setdefault(group, {k: 0 for k in LETTERS})[letter] += 1
    table = {}
    for group in sorted(sites):
        counts = letters[group]
        if len(set(counts.values())) != 1:
            raise RuntimeError(f"regions: register {group} has unequal copy counts {counts}")
        centre = (median(x for x, _ in sites[group]), median(y for _, y in sites[group]))
        width, height = box_shape(counts["a"])
        table[group] = {"copies": counts["a"], "centre": centre, "boxes": place_boxes(centre, width, height)}
    return table


def slice_sites(ctx):
    """Flop sites by tile, each with the LUT site that feeds its DI directly."""
    names = {}
    for bel in ctx.getBels():
        names[str(bel)] = bel
    sites = {}
    for name, bel in names.items():
        if name.endswith((".FF0", ".FF1")) and str(ctx.getBelType(bel)) == FLOP:
            where = ctx.getBelLocation(bel)
            lut = names.get(name[:-3] + "K" + name[-1])
            sites.setdefault((where.x, where.y), []).append((bel, lut))
    return sites


def move_into(ctx, cell, lut, tiles, sites, full):
    """Moves a copy (with the LUT that drives its DI, if any) to the first legal site of the tiles."""
    old = [(c, c.bel, c.belStrength) for c in ([cell, lut] if lut is not None else [cell])]
    for c, bel, _ in old:
        ctx.unbindBel(bel)
    tried = 0
    for tile in tiles:
        if tile in full:
            continue
        tried += 1
        if tried > SCAN_TILES:
            break
        free = [f for f in sites[tile] if ctx.checkBelAvail(f[0])]
        if not free:
            full.add(tile)
            continue
        for flop_bel, lut_bel in free:
            if lut is not None and (lut_bel is None or not ctx.checkBelAvail(lut_bel)):
                continue
            ctx.bindBel(flop_bel, cell, old[0][2])
            if lut is not None:
                ctx.bindBel(lut_bel, lut, old[1][2])
            if ctx.isBelLocationValid(flop_bel, False) and (lut is None or ctx.isBelLocationValid(lut_bel, False)):
                return True
            ctx.unbindBel(flop_bel)
            if lut is not None:
                ctx.unbindBel(lut_bel)
    for c, bel, strength in old:
        ctx.bindBel(bel, c, strength)
    return False


def plain(cell):
    mode = str(cell.params["MODE"]) if "MODE" in cell.params else "LOGIC"
    return str(cell.type) == FLOP or (str(cell.type) == "TRELLIS_COMB" and mode == "LOGIC")


def slice_bels(ctx):
    """The two LUT and two flop bels of every slice, by the slice's name."""
    slices = {}
    for bel in ctx.getBels():
        name = str(bel)
        if name.endswith((".K0", ".K1", ".FF0", ".FF1")):
            prefix, site = name.rsplit(".", 1)
            slices.setdefault(prefix, {})[site] = bel
    return slices


def swap_into(ctx, cell, tiles, sites, slices, copy, register):
    """Swaps the copy's whole slice with a slice of other logic inside the box.

    Used when the box has no free legal site. The other slice takes the copy's old place,
    so the density of the box and of the copy's old neighbourhood stays as placement left
    it, and both slices keep their control sets. A slice mate of the copy goes with it only
    if it is plain logic or a copy of the same register and letter.
    """
    home = str(cell.bel).rsplit(".", 1)[0]
    letter = copy[str(cell.name)]
    home_cells = [(site, ctx.getBoundBelCell(bel)) for site, bel in slices[home].items()]
    for _, mate in home_cells:
        if mate is None:
            continue
        name = str(mate.name)
        if not plain(mate) or (name in copy and (copy[name] != letter or register[name] != register[str(cell.name)])):
            return swap_flop(ctx, cell, tiles, sites, copy)
    for tile in tiles[:SCAN_TILES]:
        for target in sorted({str(f).rsplit(".", 1)[0] for f, _ in sites[tile]}):
            if target == home:
                continue
            target_cells = [(site, ctx.getBoundBelCell(bel)) for site, bel in slices[target].items()]
            if any(c is not None and (str(c.name) in copy or not plain(c)) for _, c in target_cells):
                continue
            moves = []
            for (site, c), source, dest in [(h, home, target) for h in home_cells] + [(t, target, home) for t in target_cells]:
                if c is not None:
                    moves.append((c, slices[source][site], slices[dest][site], c.belStrength))
            for c, src, _, _ in moves:
                ctx.unbindBel(src)
            for c, _, dst, strength in moves:
                ctx.bindBel(dst, c, strength)
            if all(ctx.isBelLocationValid(dst, False) for _, _, dst, _ in moves):
                return True
            for c, _, dst, _ in moves:
                ctx.unbindBel(dst)
            for c, src, _, strength in moves:
                ctx.bindBel(src, c, strength)
    return swap_flop(ctx, cell, tiles, sites, copy)


def control_set(cell):
    nets = tuple(str(cell.ports[p].net.name) if p in cell.ports and cell.ports[p].net is not None else ""
                 for p in ("CLK", "LSR", "CE"))
    return nets + tuple(str(cell.params[k]) if k in cell.params else "" for k in FLOP_MODES)


def swap_flop(ctx, cell, tiles, sites, copy):
    """Swaps a copy alone (with its DI LUT) with a flop of the same control set inside the box.

    Used when the copy's slice mate must stay, for example a copy of another letter. Both
    slices keep their control sets because the two flops share theirs.
    """
    lut = di_lut(cell)
    if lut is not None and not plain(lut):
        return False
    key = control_set(cell)
    home, home_lut = cell.bel, lut.bel if lut is not None else None
    for tile in tiles[:SCAN_TILES]:
        for flop_bel, lut_bel in sites[tile]:
            other = ctx.getBoundBelCell(flop_bel)
            if other is None or str(other.name) in copy or control_set(other) != key:
                continue
            other_lut = di_lut(other)
            if (lut is None) != (other_lut is None):
                continue
            moves = [(cell, home, flop_bel), (other, flop_bel, home)]
            if lut is not None:
                if not plain(other_lut) or other_lut.bel != lut_bel:
                    continue
                moves += [(lut, home_lut, lut_bel), (other_lut, lut_bel, home_lut)]
            strengths = [c.belStrength for c, _, _ in moves]
            for c, src, _ in moves:
                ctx.unbindBel(src)
            for (c, _, dst), strength in zip(moves, strengths):
                ctx.bindBel(dst, c, strength)
            if all(ctx.isBelLocationValid(dst, False) for _, _, dst in moves):
                return True
            for c, _, dst in moves:
                ctx.unbindBel(dst)
            for (c, src, _), strength in zip(moves, strengths):
                ctx.bindBel(src, c, strength)
    return False


def di_lut(cell):
    net = cell.ports["DI"].net if "DI" in cell.ports else None
    driver = net.driver.cell if net is not None else None
    return driver if driver is not None and str(driver.type) == "TRELLIS_COMB" else None


def box_tiles(box, sites):
    """Tiles of a box with flop sites, nearest its centre first."""
    x0, y0, x1, y1 = box
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    tiles = [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) if (x, y) in sites]
    return sorted(tiles, key=lambda t: abs(t[0] - cx) + abs(t[1] - cy))


def place_copies(ctx, names, cells, copy, register, boxes, tiles, sites, slices, full, counts):
    """Moves each copy outside its box into it, and returns the copies left outside."""
    left = []
    for name in names:
        cell = cells[name]
        box = boxes[copy[name]]
        here = ctx.getBelLocation(cell.bel)
        if inside(box, here.x, here.y):
            continue
        # A flop fed on DI shares its slice with the LUT that drives it, so both move.
        lut = None
        net = cell.ports["DI"].net if "DI" in cell.ports else None
        if net is not None and net.driver.cell is not None and str(net.driver.cell.type) == "TRELLIS_COMB":
            lut = net.driver.cell
            if "MODE" in lut.params and "CCU2" in str(lut.params["MODE"]):
                left.append(name)
                continue
        if move_into(ctx, cell, lut, tiles[copy[name]], sites, full):
            counts["moved"] += 1
            counts["paired"] += lut is not None
        elif swap_into(ctx, cell, tiles[copy[name]], sites, slices, copy, register):
            counts["moved"] += 1
            counts["swapped"] += 1
        else:
            left.append(name)
    return left


def box_copies(ctx, copy, register, kept):
    cells = {}
    copy_sites = {}
    for name, cell in ctx.cells:
        if str(name) in copy:
            where = ctx.getBelLocation(cell.bel)
            cells[str(name)] = cell
            copy_sites[str(name)] = (copy[str(name)], where.x, where.y)
    table = build_boxes(copy_sites, register)
    sites = slice_sites(ctx)
    slices = slice_bels(ctx)

    by_group = {}
    for name in sorted(cells):
        by_group.setdefault(register[name], []).append(name)

    counts = {"moved": 0, "paired": 0, "swapped": 0}
    grown, stuck = 0, []
    full = set()                                  # tiles without a free flop site
    for group, names in sorted(by_group.items(), key=lambda item: (-len(item[1]), item[0])):
        # A box whose free sites run out doubles its height, so its columns, and the gaps
        # between the copies of one register, stay as they were.
        for attempt in range(GROW_STEPS + 1):
            tiles = {k: box_tiles(v, sites) for k, v in table[group]["boxes"].items()}
            # A copy whose slice mate is a copy of another letter can swap once that mate has
            # left, so the copies of one box size are tried again while any of them moves.
            for _ in range(RETRIES):
                left = place_copies(ctx, names, cells, copy, register, table[group]["boxes"], tiles, sites,
                                    slices, full, counts)
                if len(left) in (0, len(names)):
                    break
                names = left
            if not left or attempt == GROW_STEPS:
                stuck += left
                break
            grown += 1
            boxes = table[group]["boxes"]
            x0, y0, x1, y1 = boxes["a"]
            if (y0, y1) == ROWS:
                # At the full height the three boxes widen by a column each about their centre.
                centre = ((boxes["a"][0] + boxes["c"][2]) / 2, (y0 + y1) / 2)
                table[group]["boxes"] = place_boxes(centre, x1 - x0 + 2, y1 - y0 + 1)
            else:
                grow = (y1 - y0 + 2) // 2
                for letter, (x0, y0, x1, y1) in list(boxes.items()):
                    boxes[letter] = (x0, max(ROWS[0], y0 - grow), x1, min(ROWS[1], y1 + grow))
            names = left
    for group, entry in sorted(table.items(), key=lambda item: -item[1]["copies"])[:10]:
        b = entry["boxes"]
        print(f"regions: {group}: {entry['copies']} flops a copy, "
              + " ".join(f"{k}=X{v[0]}-{v[2]}/Y{v[1]}-{v[3]}" for k, v in sorted(b.items())))
    print(f"regions: {len(table)} registers boxed, the largest ten above")
    print(f"regions: {counts['moved']} copies moved into their boxes after placement, {counts['paired']} with "
          f"their LUT, {counts['swapped']} by a swap with other logic, {grown} boxes grown")
    out = os.environ.get("HMD_REGIONS_OUT")
    if out:
        with open(out, "w") as handle:
            json.dump({"gap": GAP, "kept": kept, "registers": table}, handle, indent=1, sort_keys=True)
    # The placement as routing starts, for the picture of a run that does not finish routing.
    placed_out = os.environ.get("HMD_PLACEMENT_OUT")
    if placed_out:
        placement = {}
        for name, cell in ctx.cells:
            if cell.bel:
                placement[str(name)] = {"attributes": {"NEXTPNR_BEL": str(cell.bel)}}
        with open(placed_out, "w") as handle:
            json.dump({"modules": {"placed": {"cells": placement}}}, handle)
    # A copy left outside its box is routed where it is, and the region check reports it.
    if stuck:
        carry = sum(1 for name in stuck if (lut := di_lut(cells[name])) is not None and not plain(lut))
        print(f"regions: {len(stuck)} copies found no site in their box ({carry} fed by a carry chain), "
              f"first {stuck[0]}")


# The same script runs before placement, where it checks that the copies survived synthesis,
# and before routing, where it builds the boxes of every register around its placed copies and
# moves each copy outside its box to the nearest legal site inside, with the LUT that feeds
# its DI. The placer is not given the boxes: its strict legaliser searches around each cell's
# solved position, which for a cell held to a small box far from it took longer than 30
# minutes on the full design.
if "ctx" in globals():
    copies, registers = assign_copies(ctx)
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
    if placed:
        with open(os.environ["HMD_UNITS"]) as handle:
            box_copies(ctx, copies, registers, [line.strip() for line in handle if line.strip()])
    else:
        print("regions: " + ", ".join(f"copy {k} {v} flops" for k, v in sorted(counts.items())))
