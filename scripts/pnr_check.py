#!/usr/bin/env python3
# =============================================================================
# pnr_check.py : setup, hold and clock checks of nextpnr runs
# =============================================================================

import argparse
import json
import os
import re
import sys

FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
                  r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
TOTALS = re.compile(r"^(?P<warnings>\d+) warnings, (?P<errors>\d+) errors$")

# nextpnr ignores these without failing, so a run that shows them fails here
SILENT_FAULTS = ("ignoring unsupported LPF command", "is unconstrained in LPF",
                 "does not exist in design, ignoring clock constraint",
                 "Failed to find a route", "Timing analysis failed")


class CheckError(Exception):
    pass


# Takes a clock net (fmax keys) or a timing event ("posedge <net>"), so the
# global-buffer prefix may follow the edge word.
def clock_name(name):
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return re.sub(r"^((?:posedge|negedge) )?\$glbnet\$", r"\1", name)


def read_log(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")


def common_faults(path, lines):
    faults = []
    if not lines or lines[-1].strip() != "Info: Program finished normally.":
        faults.append(f"{path}: run did not finish normally")
    totals = [TOTALS.match(line) for line in lines if TOTALS.match(line)]
    if len(totals) > 1:
        faults.append(f"{path}: more than one warning and error total")
    elif totals and int(totals[0].group("errors")):
        faults.append(f"{path}: {totals[0].group('errors')} errors")
    for line in lines:
        if line.startswith("ERROR"):
            faults.append(f"{path}: {line}")
        if any(text in line for text in SILENT_FAULTS):
            faults.append(f"{path}: {line.strip()}")
    return faults


def read_fmax(path, line):
    """Clock, achieved MHz, target MHz and verdict of one 'Max frequency' line."""
    match = FMAX.match(line)
    if not match:
        raise CheckError(f"{path}: cannot parse '{line}'")
    return (match.group("clock"), float(match.group("achieved")), float(match.group("target")),
            match.group("verdict"))


def routed_results(path, lines):
    """Clock results printed after routing, and the hold violation count."""
    ends = [index for index, line in enumerate(lines) if line == "Info: Routing complete."]
    if len(ends) != 1:
        raise CheckError(f"{path}: expected one 'Routing complete.', found {len(ends)}")
    clocks, hold = {}, 0
    for line in lines[ends[0]:]:
        # a failing clock is printed as a warning or, without allow-fail, as an error
        if line.startswith(("Info: Max frequency", "Warning: Max frequency", "ERROR: Max frequency")):
            clock, achieved, target, verdict = read_fmax(path, line)
            clocks[clock] = (achieved, target, verdict)
        elif "Hold/min" in line:
            match = HOLD_COUNT.match(line)
            if match:
                hold = max(hold, int(match.group("count")))
            elif not line.startswith(("ERROR: Hold/min time violation", "Warning: Hold/min time violation")):
                raise CheckError(f"{path}: cannot parse '{line}'")
            else:
                hold = max(hold, 1)
    if not clocks:
        raise CheckError(f"{path}: no clock results after routing")
    return clocks, hold


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        raise CheckError(f"{path}: no fmax section")
    return {clock: (entry["achieved"], entry["constraint"]) for clock, entry in fmax.items()}


def read_clocks(path):
    """Kind and MHz of every clock of flow/clocks.txt."""
    clocks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or fields[0] not in ("PORT", "NET", "ROUTED"):
            raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
        try:
            clocks[fields[1]] = (fields[0], float(fields[2]))
        except ValueError:
            raise CheckError(f"{path}:{number}: frequency '{fields[2]}' is not a number")
    return clocks


# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

def check_pack(path):
    return common_faults(path, read_log(path))


def check_pnr(path, report_path, clocks_path, min_freq):
    lines = read_log(path)
    faults = common_faults(path, lines)
    clocks, hold = routed_results(path, lines)
    report = read_report(report_path)
    listed = read_clocks(clocks_path) if clocks_path else {}
    expected = {name: mhz for name, (kind, mhz) in listed.items() if kind in ("PORT", "ROUTED")}

    if set(clocks) != set(report):
        faults.append(f"log clocks {sorted(clocks)} differ from report clocks {sorted(report)}")
    for clock, (achieved, target, verdict) in sorted(clocks.items()):
        name = clock_name(clock)
        print(f"pnr_check: {name:<32} {achieved:9.2f} MHz  target {target:7.2f} MHz  {verdict}")
        if verdict != "PASS" or achieved < target:
            faults.append(f"{name}: setup fails, {achieved:.2f} MHz against {target:.2f} MHz")
        if min_freq is not None and achieved < min_freq:
            faults.append(f"{name}: {achieved:.2f} MHz below {min_freq:.2f} MHz")
        if expected:
            if name not in expected:
                faults.append(f"{name}: clock not listed in {clocks_path}")
            elif abs(expected[name] - target) > 0.05:
                faults.append(f"{name}: timed at {target:.2f} MHz, listed at {expected[name]:.2f} MHz")
    for name in sorted(set(expected) - {clock_name(clock) for clock in clocks}):
        if listed[name][0] == "ROUTED":
            faults.append(f"{name}: listed routed clock not timed")
        else:
            print(f"pnr_check: {name:<32} no register endpoints, not timed")
    print(f"pnr_check: hold violations {hold}")
    if hold:
        faults.append(f"{hold} hold violations")
    return faults


# Sign-off needs every check of the committed seed and of at least one other
# seed to pass in each image. The other failing seeds are reported, not faults.
def write_table(output, runs, committed):
    faults, rows, names = [], [], set()
    passed = {}
    for run in runs:
        name, rc_path = run.split(":", 1)
        image, seed = name[len("pnr-"):].rsplit("-", 1)
        code = open(rc_path).read().strip() if os.path.exists(rc_path) else "missing"
        report_path = os.path.join("build", image, f"report-{seed}.json")
        try:
            fmax = {clock_name(clock): value for clock, value in read_report(report_path).items()}
        except CheckError:
            fmax = {}
        names |= set(fmax)
        rows.append((image, seed, code, fmax))
        passed.setdefault(image, {})[seed] = code == "0"
        if code != "0":
            print(f"pnr_check: {name} failed, exit {code}")
    for image, seeds in sorted(passed.items()):
        if committed is None:
            faults += [f"{image} seed {seed} failed" for seed, good in sorted(seeds.items()) if not good]
            continue
        if committed not in seeds:
            faults.append(f"{image}: committed seed {committed} was not run")
        elif not seeds[committed]:
            faults.append(f"{image}: committed seed {committed} failed")
        if not any(good for seed, good in seeds.items() if seed != committed):
            faults.append(f"{image}: no other seed passed")
    names = sorted(names)
    with open(output, "w") as handle:
        handle.write("| Image | Seed | Result | " + " | ".join(names) + " |\n")
        handle.write("|---" * (3 + len(names)) + "|\n")
        for image, seed, code, fmax in rows:
            cells = [f"{fmax[name][0]:.1f} / {fmax[name][1]:.1f}" if name in fmax else "-" for name in names]
            result = "pass" if code == "0" else f"fail ({code})"
            handle.write(f"| {image} | {seed} | {result} | " + " | ".join(cells) + " |\n")
    print(open(output).read())
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pack", action="store_true")
    parser.add_argument("--report")
    parser.add_argument("--clocks")
    parser.add_argument("--min-freq", type=float)
    parser.add_argument("--table")
    parser.add_argument("--committed", help="seed that must pass, with at least one other")
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("log", nargs="?")
    args = parser.parse_args()

    try:
        if args.table:
            faults = write_table(args.table, args.run, args.committed)
        elif args.pack:
            faults = check_pack(args.log)
        else:
            if not args.log or not args.report:
                parser.error("a log and --report are needed")
            faults = check_pnr(args.log, args.report, args.clocks, args.min_freq)
    except CheckError as error:
        faults = [str(error)]

    for fault in faults:
        print(f"pnr_check: FAIL {fault}")
    if not faults:
        print("pnr_check: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
