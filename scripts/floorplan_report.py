#!/usr/bin/env python3
# =============================================================================
# floorplan_report.py : unit regions and EBR rows of a placed image
# =============================================================================

import argparse
import collections
import re
import sys

from shell_cells import NetlistError, load_top

BEL = re.compile(r"X(\d+)/Y(\d+)/")
UNITS = [
    (r"^shell\.host\.", "shell: host port"),
    (r"^shell\.", "shell: resets, tick, output links"),
    (r"^io\.", "shell: I/O ring"),
    (r"^clocks\.", "shell: clocks"),
    (r"^core\.hit_path\.formatter\.", "core: formatter"),
    (r"^core\.hit_path\.g_link\[(\d)\]\.", "core: link receiver {0}"),
    (r"^core\.segment_array\.weight_gen\[(\d+)\]\.", "core: weight copy {0}"),
    (r"^core\.segment_array\.calibration_gen\[(\d+)\]\.", "core: calibration copy {0}"),
    (r"^core\.segment_array\.", "core: segment engines"),
    (r"^core\.reducer_array\.", "core: reducers"),
    (r"^core\.daq\.", "core: DAQ"),
    (r"^core\.sram\.", "core: SRAM"),
    (r"^core\.", "core: other"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def spread(values, share=0.9):
    values = sorted(values)
    cut = int(len(values) * (1 - share) / 2)
    return values[cut], values[len(values) - 1 - cut]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    args = parser.parse_args()
    try:
        cells = load_top(args.placed).get("cells", {})
    except NetlistError as error:
        print(f"floorplan_report: {error}")
        return 1

    points = collections.defaultdict(list)
    ebr = collections.defaultdict(list)
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        unit = unit_of(name)
        if not match or unit is None:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        points[unit].append((x, y))
        if cell["type"] == "DP16KD":
            ebr[unit].append((x, y))
    if not points:
        print(f"floorplan_report: {args.placed} holds no placed unit cell")
        return 1

    print(f"{'unit':<36} {'cells':>6} {'X (90%)':>9} {'Y (90%)':>9}  EBR rows (Y: count)")
    for unit in sorted(points, key=lambda u: (not u.startswith("shell"), u)):
        xs, ys = zip(*points[unit])
        x0, x1 = spread(xs)
        y0, y1 = spread(ys)
        rows = collections.Counter(y for _, y in ebr[unit])
        row_text = ", ".join(f"{y}: {count}" for y, count in sorted(rows.items()))
        print(f"{unit:<36} {len(xs):>6} {x0:>4}-{x1:<4} {y0:>4}-{y1:<4}  {row_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
