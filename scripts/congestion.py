#!/usr/bin/env python3
# =============================================================================
# congestion.py : wire demand map of a placed image
# =============================================================================
"""Estimate routing demand per tile from a placed nextpnr-ecp5 netlist.

Each signal net spreads its half-perimeter over its bounding box (the RUDY
estimate). The report names the hottest windows and the nets and units that
load them most, and an optional PNG shows the map.
"""

import argparse
import collections
import json
import re
import sys

from placement_picture import COLUMNS, ROWS, write_png
from shell_cells import NetlistError, load_top

BEL = re.compile(r"X(\d+)/Y(\d+)/")
GLOBAL_DRIVERS = ("DCCA", "DCSC", "EHXPLLL", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF")
WINDOW = 8


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:3]) if parts[0] == "core" else ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--png")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("placed")
    args = parser.parse_args()

    try:
        top = load_top(args.placed)
    except NetlistError as error:
        print(f"congestion: {error}")
        return 1
    cells = top.get("cells", {})
    where = {}
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            where[name] = (int(match.group(1)), int(match.group(2)))
    if not where:
        print(f"congestion: {args.placed} holds no placed cell")
        return 1

    pins = collections.defaultdict(list)
    drivers = {}
    for name, cell in cells.items():
        if name not in where:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(where[name])
                    if directions.get(port) == "output":
                        drivers[bit] = name

    demand = [[0.0] * COLUMNS for _ in range(ROWS)]
    nets = []
    for bit, points in pins.items():
        driver = drivers.get(bit)
        if len(points) < 2 or driver is None or cells[driver]["type"] in GLOBAL_DRIVERS:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        width, height = x1 - x0 + 1, y1 - y0 + 1
        density = (width + height) / (width * height)
        for y in range(y0, min(y1 + 1, ROWS)):
            row = demand[y]
            for x in range(x0, min(x1 + 1, COLUMNS)):
                row[x] += density
        nets.append((driver, len(points) - 1, (x0, y0, x1, y1), density))

    windows = []
    for y in range(0, ROWS - WINDOW + 1, WINDOW // 2):
        for x in range(0, COLUMNS - WINDOW + 1, WINDOW // 2):
            total = sum(demand[yy][xx] for yy in range(y, y + WINDOW) for xx in range(x, x + WINDOW))
            windows.append((total / WINDOW ** 2, x, y))
    windows.sort(reverse=True)
    values = sorted(v for row in demand for v in row if v > 0)
    print(f"congestion: {len(nets)} nets, tile demand median {values[len(values) // 2]:.1f}, "
          f"99th percentile {values[int(len(values) * 0.99)]:.1f}, maximum {values[-1]:.1f} (wire spans per tile)")

    for mean, x, y in windows[:3]:
        print(f"\nwindow X{x}-{x + WINDOW - 1} Y{y}-{y + WINDOW - 1}: mean demand {mean:.1f}")
        by_unit = collections.Counter()
        heavy = []
        for driver, fanout, (x0, y0, x1, y1), density in nets:
            ox = max(0, min(x1, x + WINDOW - 1) - max(x0, x) + 1)
            oy = max(0, min(y1, y + WINDOW - 1) - max(y0, y) + 1)
            if ox and oy:
                share = density * ox * oy
                by_unit[unit_of(driver)] += share
                heavy.append((share, driver, fanout, x1 - x0 + y1 - y0))
        for unit, share in by_unit.most_common(args.top):
            print(f"  {share / WINDOW ** 2:6.2f}  {unit}")
        heavy.sort(reverse=True)
        for share, driver, fanout, span in heavy[:args.top]:
            print(f"    net of {driver}: fanout {fanout}, half-perimeter {span} tiles")

    if args.png:
        peak = values[int(len(values) * 0.995)] or 1.0
        pixels = []
        for y in range(ROWS):
            line = []
            for x in range(COLUMNS):
                level = min(1.0, demand[y][x] / peak)
                colour = (int(255 * level), int(255 * max(0.0, 1 - abs(level - 0.5) * 2)), int(255 * (1 - level)))
                line.extend([colour] * 4)
            pixels.extend([line] * 4)
        write_png(args.png, COLUMNS * 4, ROWS * 4, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
