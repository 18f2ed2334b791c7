#!/usr/bin/env python3
# =============================================================================
# cdc_report.py : clock-domain crossings of a routed image
# =============================================================================

import argparse
import json
import re
import sys

EVENT = re.compile(r"^(?P<edge>posedge|negedge) (?P<clock>\S+)$")
ASYNC = "<async>"


class ReportError(Exception):
    pass


def clock_of(event, where):
    if event == ASYNC:
        return None
    match = EVENT.match(event or "")
    if not match:
        raise ReportError(f"{where}: cannot parse clock event '{event}'")
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", match.group("clock")))


def read_allowed(path):
    allowed = []
    for number, line in enumerate(open(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) not in (4, 5):
            raise ReportError(f"{path}:{number}: expected launch, capture, net, max_ns and optional min_endpoints")
        try:
            minimum = int(fields[4]) if len(fields) == 5 else 0
            if len(fields) == 5 and minimum < 1:
                raise ValueError(f"min_endpoints {fields[4]} below 1")
            allowed.append({"launch": re.compile(fields[0]), "capture": re.compile(fields[1]), "net": re.compile(fields[2]),
                            "bound": float(fields[3]), "minimum": minimum, "line": number, "used": 0})
        except (re.error, ValueError) as error:
            raise ReportError(f"{path}:{number}: {error}")
    return allowed


def crossings(report_path):
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        raise ReportError(f"{report_path}: {error}")
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        raise ReportError(f"{report_path}: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    found = []
    for net in nets:
        try:
            name = net["net"]
            launch = clock_of(net["event"], name)
            endpoints = net["endpoints"]
        except (KeyError, TypeError):
            raise ReportError(f"{report_path}: cannot parse net entry {str(net)[:120]}")
        for endpoint in endpoints:
            try:
                capture = clock_of(endpoint["event"], name)
                minimum, maximum = (float(value) for value in endpoint["delay"])
                sink = f"{endpoint['cell']}.{endpoint['port']}"
            except (KeyError, TypeError, ValueError):
                raise ReportError(f"{report_path}: cannot parse endpoint of {name}")
            if launch is None or capture is None or launch == capture:
                continue
            found.append({"net": name, "launch": launch, "capture": capture, "sink": sink,
                          "min": minimum, "max": maximum})
    return found


def rule_for(allowed, crossing):
    """First row of the allowed list that matches the crossing, or None."""
    return next((rule for rule in allowed
                 if rule["launch"].fullmatch(crossing["launch"]) and rule["capture"].fullmatch(crossing["capture"])
                 and (rule["net"].fullmatch(crossing["net"]) or rule["net"].fullmatch(crossing["sink"]))),
                None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowed", required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        allowed = read_allowed(args.allowed)
        found = crossings(args.report)
    except ReportError as error:
        print(f"cdc_report: FAIL {error}")
        return 1

    faults = []
    print(f"{'launch':<24} {'capture':<24} {'max ns':>7}  net -> sink")
    for crossing in sorted(found, key=lambda entry: (entry["launch"], entry["capture"], entry["net"])):
        rule = rule_for(allowed, crossing)
        verdict = "ok"
        if rule is None:
            verdict = "NOT LISTED"
            faults.append(crossing)
        else:
            rule["used"] += 1
            if crossing["max"] > rule["bound"]:
                verdict = f"OVER {rule['bound']:.2f}"
                faults.append(crossing)
        print(f"{crossing['launch']:<24} {crossing['capture']:<24} {crossing['max']:7.3f}  "
              f"{crossing['net']} -> {crossing['sink']}  {verdict}")

    # A row with a minimum endpoint count must keep its crossings, so that a
    # renamed cell cannot move them to a looser row unseen.
    short = []
    for rule in allowed:
        if rule["used"] < rule["minimum"]:
            print(f"cdc_report: {args.allowed}:{rule['line']} matched {rule['used']} crossing endpoints, "
                  f"at least {rule['minimum']} required  SHORT")
            short.append(rule)
        elif not rule["used"]:
            print(f"cdc_report: note, {args.allowed}:{rule['line']} matched no crossing")
    print(f"cdc_report: {len(found)} crossing endpoints, {len(faults)} failing, {len(short)} rows short")
    if faults or short:
        print("cdc_report: FAIL")
        return 1
    print("cdc_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
