#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst path of every clock in nextpnr timing reports
# =============================================================================
# Reads the report JSON that nextpnr writes with --report and prints, for
# each clock of each run, its achieved and target frequency and the worst
# register-to-register path: start and end cell, logic levels, and the part of
# the path delay spent in routing. A report without the sections it needs, or
# a clock without a same-clock critical path, stops the script with an error.

import argparse
import json
import re
import sys

from pnr_check import clock_name


class ReportError(Exception):
    pass


def path_clock(edge):
    match = re.fullmatch(r"(?:posedge|negedge) (?P<clock>.+)", edge)
    if not match:
        raise ReportError(f"unparsed clock edge '{edge}'")
    return match.group("clock")


def worst_paths(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")
    paths = {}
    for entry in report["critical_paths"]:
        if "<async>" in (entry["from"], entry["to"]):
            continue                    # paths to or from unclocked ports
        start, end = path_clock(entry["from"]), path_clock(entry["to"])
        if start == end:
            paths[start] = entry["path"]
    rows = []
    for clock, figures in sorted(report["fmax"].items()):
        if clock not in paths:
            raise ReportError(f"{path}: clock {clock} has no same-clock critical path")
        steps = paths[clock]
        if not steps:
            raise ReportError(f"{path}: clock {clock} has an empty critical path")
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        levels = sum(1 for step in steps if step["type"] == "logic")
        rows.append({
            "clock": clock_name(clock),
            "achieved": figures["achieved"],
            "target": figures["constraint"],
            "start": steps[0]["from"]["cell"],
            "end": steps[-1]["to"]["cell"],
            "levels": levels,
            "routing": routing,
            "total": total,
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME:REPORT",
                        help="run name and its nextpnr report JSON")
    parser.add_argument("--limiting", action="store_true",
                        help="print only the clock with the smallest margin of each run")
    args = parser.parse_args()

    print("| Run | Clock | MHz | Target | Levels | Routing / path ns | Start | End |")
    print("|---|---|---|---|---|---|---|---|")
    try:
        for run in args.run:
            name, _, report = run.partition(":")
            if not report:
                raise ReportError(f"--run {run}: expected NAME:REPORT")
            rows = worst_paths(report)
            if args.limiting:
                rows = [min(rows, key=lambda row: row["achieved"] / row["target"])]
            for row in rows:
                print(f"| {name} | {row['clock']} | {row['achieved']:.2f} | {row['target']:.2f} "
                      f"| {row['levels']} | {row['routing']:.2f} / {row['total']:.2f} "
                      f"| {row['start']} | {row['end']} |")
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
