#!/usr/bin/env python3
# =============================================================================
# coverage_report.py : RTL line coverage from Verilator coverage files
# =============================================================================
"""Merge Verilator line-coverage files and report the share of RTL lines hit.

Only files under rtl/ count. A line is hit when any coverage point on it has a
non-zero count. Exits non-zero when no data is found or the share is below the
target.
"""

import argparse
import collections
import os
import subprocess
import sys


def parse_info(path, root):
    lines = collections.defaultdict(dict)
    current = None
    with open(path, encoding="utf-8") as handle:
        for text in handle:
            text = text.strip()
            if text.startswith("SF:"):
                name = os.path.relpath(os.path.realpath(text[3:]), root)
                current = name if name.startswith("rtl" + os.sep) else None
            elif text.startswith("DA:") and current:
                number, count = text[3:].split(",")[:2]
                number = int(number)
                lines[current][number] = max(lines[current].get(number, 0), int(count))
            elif text == "end_of_record":
                current = None
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("data", nargs="*")
    args = parser.parse_args(argv)

    data = [path for path in args.data if os.path.isfile(path)]
    if not data:
        print("coverage: no coverage data files", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    info = os.path.join(args.out, "merged.info")
    done = subprocess.run(["verilator_coverage", "--write-info", info] + data,
                          capture_output=True, text=True)
    if done.returncode != 0 or not os.path.isfile(info):
        print(f"coverage: verilator_coverage failed: {done.stderr.strip()}", file=sys.stderr)
        return 1
    annotate = os.path.join(args.out, "annotated")
    subprocess.run(["verilator_coverage", "--annotate", annotate, "--annotate-min", "1"] + data,
                   capture_output=True, text=True)

    lines = parse_info(info, os.path.realpath(args.root))
    if not lines:
        print("coverage: no RTL lines in the coverage data", file=sys.stderr)
        return 1

    total = hit = 0
    rows = []
    for name in sorted(lines):
        found = len(lines[name])
        covered = sum(1 for count in lines[name].values() if count > 0)
        total += found
        hit += covered
        rows.append((name, covered, found))

    with open(os.path.join(args.out, "summary.txt"), "w", encoding="utf-8") as report:
        for name, covered, found in rows:
            line = f"{name:48s} {covered:6d} / {found:6d}  {100.0 * covered / found:6.1f} %"
            print(line)
            report.write(line + "\n")
        folders = collections.OrderedDict()
        for name, covered, found in rows:
            folder = os.path.dirname(name)
            total_hit, total_found = folders.get(folder, (0, 0))
            folders[folder] = (total_hit + covered, total_found + found)
        for folder, (covered, found) in folders.items():
            line = f"{folder + '/':48s} {covered:6d} / {found:6d}  {100.0 * covered / found:6.1f} %"
            print(line)
            report.write(line + "\n")
        share = 100.0 * hit / total
        line = f"{'RTL total':48s} {hit:6d} / {total:6d}  {share:6.1f} %  (target {args.target:.0f} %)"
        print(line)
        report.write(line + "\n")
    print(f"coverage: {len(data)} data files, annotated sources in {annotate}")
    if share < args.target:
        print(f"coverage: {share:.1f} % of RTL lines hit, below the {args.target:.0f} % target")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
