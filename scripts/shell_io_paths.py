#!/usr/bin/env python3
# =============================================================================
# shell_io_paths.py : routed I/O cell net delays of two images
# =============================================================================

import argparse
import json
import sys

from shell_cells import NetlistError, load_top

IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC")


def io_paths(routed, report):
    types = {name: cell["type"] for name, cell in load_top(routed).get("cells", {}).items()}
    try:
        with open(report) as handle:
            nets = json.load(handle)["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        raise NetlistError(f"{report}: no detailed net timings: {error}")
    paths = {}
    for net in nets:
        driver = net["driver"]
        for endpoint in net["endpoints"]:
            if types.get(driver) in IO_TYPES or types.get(endpoint["cell"]) in IO_TYPES:
                key = f"{driver}.{net['port']} -> {endpoint['cell']}.{endpoint['port']}"
                paths[key] = max(endpoint["delay"])
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--output", required=True)
    parser.add_argument("first_routed")
    parser.add_argument("first_report")
    parser.add_argument("second_routed")
    parser.add_argument("second_report")
    args = parser.parse_args()

    try:
        first = io_paths(args.first_routed, args.first_report)
        second = io_paths(args.second_routed, args.second_report)
    except NetlistError as error:
        print(f"shell_io_paths: {error}")
        return 1
    if not first or not second:
        print("shell_io_paths: FAIL, no I/O cell nets in a report")
        return 1

    keys = sorted(set(first) | set(second))
    both = [key for key in keys if key in first and key in second]
    worst = max((abs(first[key] - second[key]), key) for key in both) if both else (0.0, "none")
    with open(args.output, "w") as handle:
        handle.write(f"{'path':<100} {args.names[0]:>9} {args.names[1]:>9} {'diff':>7}\n")
        for key in keys:
            a, b = first.get(key), second.get(key)
            cell = lambda value: f"{value:9.3f}" if value is not None else f"{'-':>9}"
            diff = f"{b - a:7.3f}" if a is not None and b is not None else f"{'':>7}"
            handle.write(f"{key:<100} {cell(a)} {cell(b)} {diff}\n")
    print(f"shell_io_paths: {len(keys)} I/O cell net endpoints, {len(both)} in both images, "
          f"largest difference {worst[0]:.3f} ns ({worst[1]}), table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
