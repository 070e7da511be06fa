#!/usr/bin/env python3
"""Draws the placed cells of a nextpnr JSON as a small PNG, one color per top-level unit, with the
TMR boxes of the larger registers of flow/regions.py outlined in black when their table is given.

Usage: placement_png.py ROUTED.json OUT.png [BOXES.json]
"""
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
           (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128)]
OTHER = (120, 120, 120)
SCALE = 4
LARGE = 32


def unit_of(name):
    name = name.lstrip('\\')
    if name.startswith('$') or '.' not in name:
        return None
    return name.split('.')[0]


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(c for px in row for c in px) for row in pixels)
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))
    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n')
        f.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        f.write(chunk(b'IEND', b''))


def main():
    design = json.load(open(sys.argv[1]))
    out = sys.argv[2]
    top = next(iter(design['modules'].values()))
    cells = []
    for name, cell in top['cells'].items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
        m = re.match(r'X(\d+)/Y(\d+)/', bel)
        if m:
            cells.append((int(m.group(1)), int(m.group(2)), unit_of(name)))
    if not cells:
        sys.exit("placement: no placed cells")
    counts = {}
    for _, _, u in cells:
        counts[u] = counts.get(u, 0) + 1
    # Units with few cells share the grey of the top-level glue, so the palette stays readable.
    units = sorted((u for u in counts if u and counts[u] >= 200), key=lambda u: -counts[u])
    colors = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}
    width = (max(x for x, _, _ in cells) + 1) * SCALE
    height = (max(y for _, y, _ in cells) + 1) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, u in cells:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colors.get(u, OTHER)
    if len(sys.argv) > 3:
        # Only the boxes of registers of LARGE copies or more are drawn, so the picture stays legible.
        boxes = json.load(open(sys.argv[3]))['registers']
        for entry in boxes.values():
            if entry['copies'] < LARGE:
                continue
            for x0, y0, x1, y1 in entry['boxes'].values():
                for x in range(x0 * SCALE, min((x1 + 1) * SCALE, width)):
                    for y in (y0 * SCALE, min((y1 + 1) * SCALE, height) - 1):
                        pixels[y][x] = (0, 0, 0)
                for y in range(y0 * SCALE, min((y1 + 1) * SCALE, height)):
                    for x in (x0 * SCALE, min((x1 + 1) * SCALE, width) - 1):
                        pixels[y][x] = (0, 0, 0)
    write_png(out, width, height, pixels)
    for u in units:
        print(f"placement: {u} rgb{colors[u]} {counts[u]} cells")
    print(f"placement: other units and top-level logic rgb{OTHER}")


main()
