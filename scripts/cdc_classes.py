#!/usr/bin/env python3
# =============================================================================
# cdc_classes.py : worst routed delay of every crossing row over several runs
# =============================================================================
"""Summarize the crossings of routed images by the row of cdc_allowed.txt
that bounds them.

Each row of flow/cdc_allowed.txt is one class of crossing. For every run
given as NAME:REPORT the table lists the endpoints the row matched and the
worst routed arrival among them, and the last columns give the worst
arrival over all runs and its margin to the row's bound. A crossing that no
row lists, or a report that cannot be read, fails the script, as in
cdc_report.py. A row that matches nothing in a run shows a dash there.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cdc_report import ReportError, crossings, read_allowed, rule_for  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME:REPORT, one per run")
    args = parser.parse_args()

    try:
        allowed = read_allowed(args.allowed)
        runs = []
        for entry in args.run:
            name, _, path = entry.partition(":")
            if not name or not path:
                raise ReportError(f"--run {entry}: expected NAME:REPORT")
            runs.append((name, crossings(path)))
    except ReportError as error:
        print(f"cdc_classes: FAIL {error}")
        return 1

    arrivals = collections.defaultdict(list)
    unlisted = 0
    for name, found in runs:
        for crossing in found:
            rule = rule_for(allowed, crossing)
            if rule is None:
                unlisted += 1
                print(f"cdc_classes: {name}: {crossing['net']} -> {crossing['sink']} "
                      f"({crossing['launch']} to {crossing['capture']}) matches no row")
                continue
            arrivals[(rule["line"], name)].append(crossing["max"])

    names = [name for name, _ in runs]
    print("| Row | Launch | Capture | Bound ns | " + " | ".join(names) + " | Worst ns | Margin ns |")
    print("|---|---|---|---|" + "---|" * len(names) + "---|---|")
    over = 0
    for rule in allowed:
        cells = []
        values = []
        for name in names:
            found = arrivals.get((rule["line"], name))
            if not found:
                cells.append("-")
            else:
                cells.append(f"{len(found)} / {max(found):.3f}")
                values.append(max(found))
        top = max(values) if values else None
        if top is not None and top > rule["bound"]:
            over += 1
        print(f"| {rule['line']} | `{rule['launch'].pattern}` | `{rule['capture'].pattern}` | {rule['bound']:.1f} | "
              + " | ".join(cells) + " | "
              + (f"{top:.3f} | {rule['bound'] - top:.3f} |" if top is not None else "- | - |"))
    print(f"cdc_classes: {len(allowed)} rows, {len(runs)} runs, cells give endpoints / worst arrival in ns; "
          f"{unlisted} crossings unlisted, {over} rows over their bound")
    if unlisted or over:
        print("cdc_classes: FAIL")
        return 1
    print("cdc_classes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
