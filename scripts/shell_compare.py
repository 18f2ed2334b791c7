#!/usr/bin/env python3
# =============================================================================
# shell_compare.py : compare shell cells of two routed images
# =============================================================================

import argparse
import sys

from shell_cells import NetlistError, shell_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", action="append", required=True)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    try:
        first = shell_cells(args.first, args.prefix)
        second = shell_cells(args.second, args.prefix)
    except NetlistError as error:
        print(f"shell_compare: {error}")
        return 1

    faults = []
    if not first or not second:
        faults.append(f"no cells under {' '.join(args.prefix)}")
    for key in sorted(set(first) - set(second)):
        faults.append(f"{key}: only in {args.first}")
    for key in sorted(set(second) - set(first)):
        faults.append(f"{key}: only in {args.second}")
    for key in sorted(set(first) & set(second)):
        a, b = first[key], second[key]
        if a["bel"] is None or b["bel"] is None:
            faults.append(f"{key}: not placed")
        for field in ("type", "bel"):
            if a[field] != b[field]:
                faults.append(f"{key}: {field} {a[field]} != {b[field]}")
        for name in sorted(set(a["parameters"]) | set(b["parameters"])):
            if a["parameters"].get(name) != b["parameters"].get(name):
                faults.append(f"{key}: parameter {name} "
                              f"{a['parameters'].get(name)} != {b['parameters'].get(name)}")

    for fault in faults[:50]:
        print(f"shell_compare: {fault}")
    if faults:
        print(f"shell_compare: FAIL, {len(faults)} differences over {len(first)} / {len(second)} shell cells")
        return 1
    print(f"shell_compare: PASS, {len(first)} shell cells identical in type, parameters and BEL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
