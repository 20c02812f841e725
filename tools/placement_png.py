#!/usr/bin/env python3
"""Picture of a placed design: each device tile coloured by the unit that owns most of its cells.

  tools/placement_png.py ROUTED_JSON OUT_PNG [--scale N]
  tools/placement_png.py PLACED_SVG OUT_PNG [--width N]

Units are found from the cell names' hierarchy (the first instance names below the top level and the core).
From nextpnr's placement SVG, which has no cell names, the picture shows the density of occupied sites.
"""
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")

# unit name -> RGB, first matching name prefix wins
UNITS = [
    ("core.histogram", (214, 39, 40)),
    ("core.cluster", (31, 119, 180)),
    ("core.lanes", (44, 160, 44)),
    ("core", (148, 103, 189)),
    ("rx", (255, 127, 14)),
    ("framer", (140, 86, 75)),
    ("output_slots", (140, 86, 75)),
    ("input_slots", (188, 189, 34)),
    ("clocks", (23, 190, 207)),
    ("timing", (23, 190, 207)),
    ("spy", (227, 119, 194)),
]
OTHER = (127, 127, 127)
EMPTY = (245, 245, 245)


def unit_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "[") or name == prefix:
            return prefix, colour
    return "other", OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="#[0-9A-Fa-f]+" fill="(#[0-9A-Fa-f]+)"')
VIEW = re.compile(r'viewBox="0 0 ([\d.]+) ([\d.]+)"')


def svg_density(path, out_png, width):
    text = open(path).read()
    view = VIEW.search(text)
    if not view:
        print("placement_png: no viewBox in the SVG")
        return 1
    scale = width / float(view.group(1))
    height = int(float(view.group(2)) * scale) + 1
    counts = [[0] * width for _ in range(height)]
    placed = 0
    for match in RECT.finditer(text):
        if match.group(3).lower() == "#fff":
            continue
        placed += 1
        column = min(width - 1, int(float(match.group(1)) * scale))
        row = min(height - 1, int(float(match.group(2)) * scale))
        counts[row][column] += 1
    if not placed:
        print("placement_png: no placed cells in the SVG")
        return 1
    peak = max(max(row) for row in counts)
    pixels = []
    for row in counts:
        line = []
        for count in row:
            level = count / peak if peak else 0.0
            line.append(EMPTY if count == 0 else (255, int(200 * (1 - level)), int(200 * (1 - level))))
        pixels.append(line)
    write_png(out_png, width, height, pixels)
    print(f"placement_png: {placed} occupied sites, {out_png} ({width} x {height})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("out_png")
    parser.add_argument("--scale", type=int, default=6)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()
    if args.routed_json.endswith(".svg"):
        return svg_density(args.routed_json, args.out_png, args.width)

    design = json.load(open(args.routed_json))
    modules = design.get("modules", {})
    if not modules:
        print("placement_png: no modules in the netlist")
        return 1
    cells = next(iter(modules.values())).get("cells", {})
    tiles = defaultdict(Counter)
    colours = {}
    placed = 0
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        placed += 1
        unit, colour = unit_of(name)
        colours[unit] = colour
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
    if not placed:
        print("placement_png: no placed cells (was the design routed?)")
        return 1

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    scale = args.scale
    pixels = [[EMPTY] * (columns * scale) for _ in range(rows * scale)]
    for (x, y), counts in tiles.items():
        colour = colours[counts.most_common(1)[0][0]]
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[row][column] = colour
    write_png(args.out_png, columns * scale, rows * scale, pixels)
    summary = Counter()
    for counts in tiles.values():
        summary[counts.most_common(1)[0][0]] += 1
    print(f"placement_png: {placed} placed cells in {len(tiles)} tiles, {args.out_png}")
    for unit, count in summary.most_common():
        print(f"  {unit:14s} {count:5d} tiles, colour {colours[unit]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
