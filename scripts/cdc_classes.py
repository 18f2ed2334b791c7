#!/usr/bin/env python3
# =============================================================================
# cdc_classes.py : worst routed arrival of every crossing row over several runs
# =============================================================================
"""Summarize the crossings of routed images by the row of cdc_allowed.txt
that bounds them.

Each run is given as NAME:REPORT:ROUTED:SDF, the nextpnr timing report, the
routed netlist and the SDF of one place-and-route run, and is analysed per
path as in cdc_report.py. For every row the table gives, in each run, the
capture registers it matched, the worst arrival among them and how many of
its endpoints are reached through logic, and then the worst arrival over all
runs and its margin to the row's bound. A crossing that no row lists, an
arrival that cannot be computed, a row short of its minimum, a mismatch with
the timing report or a run that cannot be read fails the script.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cdc_report import ReportError, analyse, bound_text, judge, read_allowed, read_clocks  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME:REPORT:ROUTED:SDF, one per run")
    args = parser.parse_args()

    try:
        periods = read_clocks(args.clocks)
        runs = []
        for entry in args.run:
            fields = entry.split(":")
            if len(fields) != 4 or not all(fields):
                raise ReportError(f"--run {entry}: expected NAME:REPORT:ROUTED:SDF")
            name, report, routed, sdf = fields
            image = name.rsplit("-", 1)[0]
            allowed = read_allowed(args.allowed, periods, image)
            found, faults = analyse(report, routed, sdf)
            short = judge(allowed, found, periods)
            runs.append((name, allowed, found, faults, short))
    except ReportError as error:
        print(f"cdc_classes: FAIL {error}")
        return 1

    failing = 0
    mismatches = 0
    short_rows = 0
    for name, _, found, faults, short in runs:
        for fault in faults:
            print(f"cdc_classes: {name}: report mismatch, {fault}")
        for crossing in found:
            if crossing["verdict"] != "ok":
                print(f"cdc_classes: {name}: {crossing['sink']} ({crossing['launch']} to {crossing['capture']}) "
                      f"{crossing['verdict']}")
        for rule in short:
            print(f"cdc_classes: {name}: row {rule['line']} matched {len(rule['registers'])} registers, "
                  f"at least {rule['minimum']} required")
        failing += sum(1 for crossing in found if crossing["verdict"] != "ok")
        mismatches += len(faults)
        short_rows += len(short)

    names = [name for name, *_ in runs]
    print("| Row | Launch | Capture | Bound | Bound ns | Minimum | " + " | ".join(names) + " | Worst ns | Margin ns |")
    print("|---|---|---|---|---|---|" + "---|" * len(names) + "---|---|")
    over = 0
    for index, rule in enumerate(runs[0][1]):
        cells = []
        worst = None
        margin = None
        bounds = []
        minimums = set()
        for _, allowed, *_ in runs:
            row = allowed[index]
            minimums.add(row["minimum"])
            endpoints = row["endpoints"]
            timed = [crossing for crossing in endpoints if crossing["arrival"] is not None]
            bounds += [crossing["bound"] for crossing in endpoints]
            if not endpoints:
                cells.append("-")
                continue
            top = max((crossing["arrival"] for crossing in timed), default=None)
            logic = sum(1 for crossing in endpoints if len(crossing["path"]) != 2)
            cells.append(f"{len(row['registers'])} / " + (f"{top:.3f}" if top is not None else "-")
                         + (f" ({logic} via logic)" if logic else ""))
            for crossing in timed:
                worst = crossing["arrival"] if worst is None else max(worst, crossing["arrival"])
                slack = crossing["bound"] - crossing["arrival"]
                margin = slack if margin is None else min(margin, slack)
        if margin is not None and margin < 0:
            over += 1
        bound_ns = f"{min(bounds):.3f}" if bounds else (f"{rule['fixed']:.3f}" if rule["fixed"] is not None else "-")
        print(f"| {rule['line']} | `{rule['launch'].pattern}` | `{rule['capture'].pattern}` | {bound_text(rule)} | "
              f"{bound_ns} | {'/'.join(str(value) for value in sorted(minimums))} | " + " | ".join(cells) + " | "
              + (f"{worst:.3f} | {margin:.3f} |" if worst is not None else "- | - |"))
    print(f"cdc_classes: {len(runs[0][1])} rows, {len(runs)} runs, cells give capture registers / worst arrival "
          f"in ns; {failing} failing endpoints, {over} rows over their bound, {short_rows} rows short, "
          f"{mismatches} report mismatches")
    if failing or over or short_rows or mismatches:
        print("cdc_classes: FAIL")
        return 1
    print("cdc_classes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
