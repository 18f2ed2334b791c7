#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst path of every clock in nextpnr timing reports
# =============================================================================
# A clock can have several same-clock critical paths in one report, and the
# longest of them is the one tabled. A report that lacks a key, a section or
# a same-clock path of a timed clock stops the script with exit 2, and the
# table is printed only when every run could be read.

import argparse
import json
import re
import sys

from pnr_check import clock_name


class ReportError(Exception):
    pass


def field(container, key, where):
    if not isinstance(container, dict):
        raise ReportError(f"{where} is not an object")
    if key not in container:
        raise ReportError(f"{where} has no '{key}'")
    return container[key]


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError(f"{where} is not a number: {value!r}")
    return float(value)


def path_clock(edge, where):
    if not isinstance(edge, str):
        raise ReportError(f"{where}: clock edge is not a string: {edge!r}")
    match = re.fullmatch(r"(?:posedge|negedge) (?P<clock>.+)", edge)
    if not match:
        raise ReportError(f"{where}: unparsed clock edge '{edge}'")
    return match.group("clock")


def summary(steps, where):
    if not isinstance(steps, list):
        raise ReportError(f"{where}: 'path' is not a list")
    if not steps:
        raise ReportError(f"{where} has no steps")
    total = routing = 0.0
    levels = 0
    for position, step in enumerate(steps, 1):
        place = f"{where}, step {position}"
        kind = field(step, "type", place)
        delay = number(field(step, "delay", place), f"{place} delay")
        total += delay
        if kind == "routing":
            routing += delay
        elif kind == "logic":
            levels += 1
    start = field(field(steps[0], "from", f"{where}, step 1"), "cell", f"{where}, step 1 'from'")
    end = field(field(steps[-1], "to", f"{where}, step {len(steps)}"), "cell", f"{where}, step {len(steps)} 'to'")
    return {"start": start, "end": end, "levels": levels, "routing": routing, "total": total}


def worst_paths(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if not isinstance(report, dict):
        raise ReportError(f"{path}: report is not an object")
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")
    fmax, critical = report["fmax"], report["critical_paths"]
    if not isinstance(fmax, dict) or not isinstance(critical, list):
        raise ReportError(f"{path}: 'fmax' must be an object and 'critical_paths' a list")
    if not fmax:
        raise ReportError(f"{path}: 'fmax' section is empty")
    if not critical:
        raise ReportError(f"{path}: 'critical_paths' section is empty")

    # longest same-clock path of each clock
    worst = {}
    for index, entry in enumerate(critical, 1):
        where = f"{path}: critical path {index}"
        source, sink = field(entry, "from", where), field(entry, "to", where)
        figures = summary(field(entry, "path", where), where)
        if "<async>" in (source, sink):
            continue
        start, end = path_clock(source, where), path_clock(sink, where)
        if start == end and (start not in worst or figures["total"] > worst[start]["total"]):
            worst[start] = figures

    rows = []
    for clock, entry in sorted(fmax.items()):
        where = f"{path}: fmax of {clock}"
        achieved = number(field(entry, "achieved", where), f"{where} 'achieved'")
        target = number(field(entry, "constraint", where), f"{where} 'constraint'")
        if target <= 0:
            raise ReportError(f"{where}: constraint {target} is not a frequency")
        if clock not in worst:
            raise ReportError(f"{path}: clock {clock} has no same-clock critical path")
        rows.append({"clock": clock_name(clock), "achieved": achieved, "target": target, **worst[clock]})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME:REPORT",
                        help="run name and its nextpnr report JSON")
    parser.add_argument("--limiting", action="store_true",
                        help="print only the clock with the smallest margin of each run")
    args = parser.parse_args()

    lines = ["| Run | Clock | MHz | Target | Levels | Routing / path ns | Start | End |",
             "|---|---|---|---|---|---|---|---|"]
    try:
        for run in args.run:
            name, _, report = run.partition(":")
            if not report:
                raise ReportError(f"--run {run}: expected NAME:REPORT")
            rows = worst_paths(report)
            if args.limiting:
                rows = [min(rows, key=lambda row: row["achieved"] / row["target"])]
            for row in rows:
                lines.append(f"| {name} | {row['clock']} | {row['achieved']:.2f} | {row['target']:.2f} "
                             f"| {row['levels']} | {row['routing']:.2f} / {row['total']:.2f} "
                             f"| {row['start']} | {row['end']} |")
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 2

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
