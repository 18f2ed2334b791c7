#!/usr/bin/env python3
# =============================================================================
# cdc_report.py : clock-domain crossings of a routed image, per path
# =============================================================================
"""Find every register input that a register of another clock domain
reaches, through any combinational logic, and bound its routed arrival.

The launching registers of each endpoint come from the routed netlist that
nextpnr writes with --write. The arrival from each launching domain is the
longest path of clock-to-output, cell and routed net delays of the SDF
file that nextpnr writes with --sdf, plus the setup time of the endpoint.
Both are checked against the nextpnr timing report: every endpoint of its
detailed_net_timings must carry exactly the arrivals computed here, and
the worst path of each clock pair in critical_paths must be the worst
crossing found here for that pair.
"""

import argparse
import collections
import json
import re
import sys

import pnr_check

EVENT = re.compile(r"^(?P<edge>posedge|negedge) (?P<clock>\S+)$")
ASYNC = "<async>"
SLACK_PS = 2


class ReportError(Exception):
    pass


def clock_name(net):
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", net))


def clock_of(event, where):
    if event == ASYNC:
        return ASYNC
    match = EVENT.match(event or "")
    if not match:
        raise ReportError(f"{where}: cannot parse clock event '{event}'")
    return clock_name(match.group("clock"))


# =============================================================================
# Clocks and allowed crossings
# =============================================================================

def read_clocks(path):
    """Period in ns of every routed clock of flow/clocks.txt."""
    try:
        clocks = pnr_check.read_clocks(path)
    except pnr_check.CheckError as error:
        raise ReportError(str(error))
    periods = {name: 1000.0 / mhz for name, (kind, mhz) in clocks.items() if kind == "ROUTED"}
    if not periods:
        raise ReportError(f"{path}: no ROUTED clock")
    return periods


def read_minimum(text, image, where):
    """Minimum capture-register count of a row, one figure or image=count pairs."""
    if "=" not in text:
        counts = {None: text}
    else:
        counts = {}
        for item in text.split(","):
            name, _, value = item.partition("=")
            counts[name] = value
    key = None if None in counts else image
    if key not in counts:
        raise ReportError(f"{where}: no minimum for image '{image}' in '{text}'")
    try:
        minimum = int(counts[key])
    except ValueError:
        raise ReportError(f"{where}: minimum '{counts[key]}' is not a number")
    if minimum < 1:
        raise ReportError(f"{where}: minimum {minimum} below 1")
    return minimum


def read_allowed(path, periods, image=None):
    """Rows of cdc_allowed.txt with the bound of each in ns where it is fixed."""
    skew = None
    allowed = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        where = f"{path}:{number}"
        if not fields:
            continue
        if fields[0] == "skew":
            if len(fields) != 2:
                raise ReportError(f"{where}: expected 'skew <ns>'")
            try:
                skew = float(fields[1])
            except ValueError:
                raise ReportError(f"{where}: skew '{fields[1]}' is not a number")
            continue
        if len(fields) != 6:
            raise ReportError(f"{where}: expected launch, capture, net, bound, unit and minimum registers")
        if skew is None:
            raise ReportError(f"{where}: row before the skew line")
        try:
            rule = {"launch": re.compile(fields[0]), "capture": re.compile(fields[1]), "net": re.compile(fields[2]),
                    "count": float(fields[3]), "unit": fields[4], "line": number, "skew": skew,
                    "minimum": read_minimum(fields[5], image, where), "endpoints": [], "registers": set()}
        except re.error as error:
            raise ReportError(f"{where}: {error}")
        except ValueError:
            raise ReportError(f"{where}: bound '{fields[3]}' is not a number")
        if rule["count"] <= 0:
            raise ReportError(f"{where}: bound {fields[3]} is not positive")
        unit = rule["unit"]
        if unit == "ns":
            rule["fixed"] = rule["count"]
        elif unit in ("launch", "capture"):
            rule["fixed"] = None
        elif unit in periods:
            rule["fixed"] = rule["count"] * periods[unit] - skew
        else:
            raise ReportError(f"{where}: unknown clock '{unit}', not a ROUTED clock of the clock list")
        allowed.append(rule)
    return allowed


def bound_of(rule, crossing, periods):
    """Bound in ns of a row for one crossing, or raise on an unknown clock."""
    if rule["fixed"] is not None:
        return rule["fixed"]
    clock = crossing[rule["unit"]]
    if clock not in periods:
        raise ReportError(f"line {rule['line']}: {rule['unit']} clock '{clock}' "
                          "is not a ROUTED clock of the clock list")
    return rule["count"] * periods[clock] - rule["skew"]


def bound_text(rule):
    if rule["unit"] == "ns":
        return f"{rule['count']:g} ns"
    return f"{rule['count']:g} {rule['unit']}"


def names_of(crossing):
    return [crossing["net"], crossing["sink"], *crossing["launch_nets"]]


def rule_for(allowed, crossing):
    """First row of the allowed list that matches the crossing, or None."""
    return next((rule for rule in allowed
                 if rule["launch"].fullmatch(crossing["launch"]) and rule["capture"].fullmatch(crossing["capture"])
                 and any(rule["net"].fullmatch(name) for name in names_of(crossing))),
                None)


# =============================================================================
# Routed netlist
# =============================================================================

CLOCK, COMB_IN, COMB_OUT, REG_IN, REG_OUT, START, END, IGNORE = range(8)
CLOCK_NETWORK = ("DCCA", "DCSC", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS")
ASYNC_CELLS = ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG")


def ram_clock(cell, port):
    """Clock pin of a DP16KD port, as nextpnr times it."""
    letters = port.rstrip("0123456789")
    if cell["parameters"].get("DATA_WIDTH_A", "").strip() in ("36", bin(36)[2:].zfill(32)):
        if cell["directions"][port] == "output" or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port):
            return "CLKB"
        return "CLKA"
    if letters.endswith("A"):
        return "CLKA"
    if letters.endswith("B"):
        return "CLKB"
    raise ReportError(f"{cell['name']}: no clock for block RAM port {port}")


def port_class(cell, port):
    """Timing class of a cell port and its clock pin, after nextpnr-ecp5."""
    kind = cell["type"]
    output = cell["directions"][port] == "output"
    if kind == "TRELLIS_COMB":
        if port == "WCK":
            return CLOCK, None
        if port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"):
            return COMB_IN, None
        if port in ("F", "FCO", "OFX"):
            return COMB_OUT, None
        if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return REG_IN, "WCK"
        return IGNORE, None
    if kind == "TRELLIS_FF":
        if port == "CLK":
            return CLOCK, None
        if port in ("DI", "M", "CE", "LSR"):
            return REG_IN, "CLK"
        if port == "Q":
            return REG_OUT, "CLK"
        return IGNORE, None
    if kind == "TRELLIS_RAMW":
        return (COMB_OUT if output else COMB_IN), None
    if kind == "TRELLIS_IO":
        if port in ("T", "I"):
            return END, None
        if port == "O":
            return START, None
        return IGNORE, None
    if kind in CLOCK_NETWORK:
        if port in ("STOP", "SEL"):
            return END, None
        return IGNORE, None
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return CLOCK, None
        return (REG_OUT if output else REG_IN), ram_clock(cell, port)
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("CLK", "ECLK"):
            return CLOCK, None
        if port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
            return IGNORE, None
        return (REG_OUT if output else REG_IN), "CLK"
    if kind in ASYNC_CELLS:
        return (START if output else END), None
    if kind in ("EHXPLLL", "OSCG"):
        return IGNORE, None
    if kind == "CLKDIVF":
        if port in ("RST", "ALIGNWD"):
            return END, None
        return IGNORE, None
    if kind == "DDRDLL":
        if port == "CLK":
            return CLOCK, None
        return (START if output else END), None
    raise ReportError(f"cell type {kind} of {cell['name']} is not modelled")


def read_netlist(path):
    """Cells, drivers, users and net names of a nextpnr json netlist."""
    try:
        design = json.load(open(path))
        modules = design["modules"]
        top = next(module for module in modules.values()
                   if str(module.get("attributes", {}).get("top", "0")).strip("0") or len(modules) == 1)
        raw_cells, raw_nets = top["cells"], top["netnames"]
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    except (KeyError, StopIteration, AttributeError):
        raise ReportError(f"{path}: no top module with cells and nets")

    names = {}
    for name, net in raw_nets.items():
        for bit in net.get("bits", []):
            if isinstance(bit, int) and (bit not in names or (names[bit][1] and not net.get("hide_name"))):
                names[bit] = (name, bool(net.get("hide_name")))
    cells = {}
    driver = {}
    users = collections.defaultdict(list)
    for name, raw in raw_cells.items():
        try:
            cell = {"name": name, "type": raw["type"], "parameters": raw.get("parameters", {}),
                    "directions": raw["port_directions"], "bits": {}}
            for port, bits in raw["connections"].items():
                if len(bits) > 1:
                    raise ReportError(f"{path}: {name}.{port} has {len(bits)} bits, expected a packed netlist")
                if bits and isinstance(bits[0], int):
                    cell["bits"][port] = bits[0]
                    if cell["directions"][port] == "output":
                        driver[bits[0]] = (name, port)
                    else:
                        users[bits[0]].append((name, port))
        except (KeyError, TypeError, AttributeError):
            raise ReportError(f"{path}: cannot parse cell {name}")
        cells[name] = cell
    return {"cells": cells, "driver": driver, "users": users,
            "names": {bit: name for bit, (name, _) in names.items()}}


def domain_of(netlist, cell, clock_port):
    bit = cell["bits"].get(clock_port)
    if bit is None:
        return None
    mux = {"CLK": "CLKMUX", "WCK": "WCKMUX", "CLKA": "CLKAMUX", "CLKB": "CLKBMUX"}.get(clock_port, "")
    edge = "negedge" if cell["parameters"].get(mux, "") == "INV" else "posedge"
    return edge, clock_name(netlist["names"].get(bit, f"bit{bit}"))


# =============================================================================
# SDF of the routed image
# =============================================================================

SDF_TOKEN = re.compile(r'\(|\)|"(?:[^"]|"")*"|(?:\\.|[^\s()"])+')


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """instance/port of an INTERCONNECT, split at the last unescaped slash."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if not match:
        raise ReportError(f"cannot split SDF pin '{text}'")
    return unescape(match.group(1)), unescape(match.group(2))


def delay_max(text):
    values = text.strip("()").split(":")
    return round(float(values[-1]))


def read_sdf(path):
    """Maximum cell arcs, routed net delays and setup times in ps."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    if not re.search(r"\(TIMESCALE\s+1\s*ps\s*\)", text):
        raise ReportError(f"{path}: SDF time scale is not 1ps")
    tokens = SDF_TOKEN.findall(text)
    iopath, wire, setup = {}, {}, {}
    instance = None
    position = 0
    stack = []
    count = len(tokens)
    try:
        while position < count:
            token = tokens[position]
            if token == "(":
                keyword = tokens[position + 1]
                stack.append(keyword)
                position += 2
                if keyword == "INSTANCE":
                    instance = unescape(tokens[position]) if tokens[position] != ")" else ""
                elif keyword == "IOPATH":
                    source, target = unescape(tokens[position]), unescape(tokens[position + 1])
                    if source == "(":
                        raise ReportError(f"{path}: conditional IOPATH in {instance}")
                    rise = delay_max("".join(tokens[position + 2:position + 5]))
                    fall = delay_max("".join(tokens[position + 5:position + 8]))
                    iopath[(instance, source, target)] = max(rise, fall)
                elif keyword == "INTERCONNECT":
                    source, target = split_pin(tokens[position]), split_pin(tokens[position + 1])
                    rise = delay_max("".join(tokens[position + 2:position + 5]))
                    fall = delay_max("".join(tokens[position + 5:position + 8]))
                    wire[(source, target)] = max(rise, fall)
                elif keyword == "SETUPHOLD":
                    data = unescape(tokens[position + 2])
                    clock = unescape(tokens[position + 6])
                    value = delay_max("".join(tokens[position + 8:position + 11]))
                    key = (instance, data, clock)
                    setup[key] = max(setup.get(key, value), value)
            elif token == ")":
                stack.pop()
                position += 1
            else:
                position += 1
    except (IndexError, ValueError):
        raise ReportError(f"{path}: cannot parse SDF near token {position}")
    if stack:
        raise ReportError(f"{path}: SDF ends inside a group")
    if not iopath or not wire:
        raise ReportError(f"{path}: SDF holds no IOPATH or no INTERCONNECT")
    return {"iopath": iopath, "wire": wire, "setup": setup}


# =============================================================================
# Arrivals per launching domain
# =============================================================================

def comb_arcs(sdf):
    """Cell input ports of every combinational output, from the SDF."""
    arcs = collections.defaultdict(list)
    for (instance, source, target), delay in sdf["iopath"].items():
        arcs[(instance, target)].append((source, delay))
    return arcs


class Timer:
    """Longest arrival at a cell port from every domain that reaches it."""

    def __init__(self, netlist, sdf):
        self.netlist = netlist
        self.sdf = sdf
        self.arcs = comb_arcs(sdf)
        self.memo = {}

    def output(self, cell_name, port):
        """{domain: (ps, previous pin)} at a cell output."""
        key = (cell_name, port)
        if key in self.memo:
            if self.memo[key] is None:
                raise ReportError(f"combinational loop through {cell_name}.{port}")
            return self.memo[key]
        self.memo[key] = None
        cell = self.netlist["cells"][cell_name]
        kind, clock_port = port_class(cell, port)
        arrivals = {}
        if kind == REG_OUT:
            domain = domain_of(self.netlist, cell, clock_port)
            delay = self.sdf["iopath"].get((cell_name, clock_port, port))
            if domain is not None:
                if delay is None:
                    raise ReportError(f"no clock-to-output delay for {cell_name}.{port} in the SDF")
                arrivals[domain] = (delay, None)
        elif kind == START:
            arrivals[ASYNC] = (0, None)
        elif kind == COMB_OUT:
            for source, delay in self.arcs.get(key, []):
                if port_class(cell, source)[0] != COMB_IN or source not in cell["bits"]:
                    continue
                for domain, (value, _) in self.input(cell_name, source).items():
                    if domain not in arrivals or value + delay > arrivals[domain][0]:
                        arrivals[domain] = (value + delay, (cell_name, source))
            if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port == "F":
                domain = domain_of(self.netlist, cell, "WCK")
                if domain is not None:
                    arrivals[("memory",) + domain] = (None, None)
        self.memo[key] = arrivals
        return arrivals

    def input(self, cell_name, port):
        """{domain: (ps, previous pin)} at a cell input."""
        bit = self.netlist["cells"][cell_name]["bits"].get(port)
        source = self.netlist["driver"].get(bit)
        if source is None:
            return {}
        delay = self.sdf["wire"].get((source, (cell_name, port)))
        upstream = self.output(*source)
        if upstream and delay is None:
            raise ReportError(f"no routed delay from {source[0]}.{source[1]} to {cell_name}.{port} in the SDF")
        return {domain: (None if value is None else value + delay, source)
                for domain, (value, _) in upstream.items()}

    def launches(self, cell_name, port, domain):
        """Registers of one domain in the cone of an input, with their output nets."""
        found = set()
        seen = set()
        pending = [(cell_name, port)]
        while pending:
            pin = pending.pop()
            bit = self.netlist["cells"][pin[0]]["bits"].get(pin[1])
            source = self.netlist["driver"].get(bit)
            if source is None or source in seen:
                continue
            seen.add(source)
            arrivals = self.output(*source)
            if domain not in arrivals:
                continue
            cell = self.netlist["cells"][source[0]]
            kind = port_class(cell, source[1])[0]
            if kind == REG_OUT or (domain[0] == "memory" and cell["type"] == "TRELLIS_COMB"
                                   and cell["parameters"].get("MODE") == "DPRAM" and source[1] == "F"):
                found.add(self.netlist["names"].get(bit, f"{source[0]}.{source[1]}"))
            for input_port, _ in self.arcs.get(source, []):
                if port_class(cell, input_port)[0] == COMB_IN and input_port in cell["bits"]:
                    pending.append((source[0], input_port))
        return sorted(found)

    def path(self, cell_name, port, domain):
        """Pins of the longest path from a domain to an input, launch first."""
        pins = []
        pin = (cell_name, port, "in")
        while pin is not None:
            pins.append(f"{pin[0]}.{pin[1]}")
            if pin[2] == "in":
                entry = self.input(pin[0], pin[1]).get(domain)
                pin = None if entry is None or entry[1] is None else (*entry[1], "out")
            else:
                entry = self.output(pin[0], pin[1]).get(domain)
                pin = None if entry is None or entry[1] is None else (*entry[1], "in")
        return list(reversed(pins))


def endpoints(netlist):
    """Every timed input: (cell, port, clock pin, capture domain), pins as asynchronous."""
    found = []
    for name, cell in netlist["cells"].items():
        for port in cell["bits"]:
            if cell["directions"].get(port) == "output":
                continue
            kind, clock_port = port_class(cell, port)
            if kind == END:
                found.append((name, port, None, ("", ASYNC)))
                continue
            if kind != REG_IN:
                continue
            domain = domain_of(netlist, cell, clock_port)
            if domain is None:
                continue
            found.append((name, port, clock_port, domain))
    return found


def crossings(netlist, sdf):
    """Crossings per endpoint and launching domain, and the arrivals of every endpoint."""
    timer = Timer(netlist, sdf)
    found = []
    arrivals_of = {}
    for cell_name, port, clock_port, capture in endpoints(netlist):
        arrivals = timer.input(cell_name, port)
        if not arrivals:
            continue
        setup = sdf["setup"].get((cell_name, port, clock_port))
        arrivals_of[(cell_name, port)] = (capture, arrivals)
        if capture[1] == ASYNC:
            continue
        for domain, (value, _) in arrivals.items():
            if domain == ASYNC:
                continue
            memory = domain[0] == "memory"
            launch = domain[-1]
            if launch == capture[1]:
                continue
            bit = netlist["cells"][cell_name]["bits"][port]
            crossing = {"launch": launch, "capture": capture[1], "net": netlist["names"].get(bit, f"bit{bit}"),
                        "sink": f"{cell_name}.{port}", "register": cell_name, "memory": memory,
                        "launch_nets": timer.launches(cell_name, port, domain), "arrival": None, "setup": setup,
                        "path": timer.path(cell_name, port, domain) if not memory else []}
            if value is not None and setup is not None:
                crossing["arrival"] = (value + setup) / 1000.0
            found.append(crossing)
    return found, arrivals_of


# =============================================================================
# Checks against the nextpnr timing report
# =============================================================================

def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        raise ReportError(f"{path}: no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    paths = report.get("critical_paths")
    if not isinstance(paths, list) or not paths:
        raise ReportError(f"{path}: no critical_paths")
    return report


def check_net_timings(report, arrivals_of, where):
    """Every endpoint of the report must carry exactly the computed arrivals."""
    listed = {}
    for net in report["detailed_net_timings"]:
        try:
            name = net["net"]
            clock_of(net["event"], name)
            for endpoint in net["endpoints"]:
                capture = clock_of(endpoint["event"], name)
                minimum, maximum = (float(value) for value in endpoint["delay"])
                key = (endpoint["cell"], endpoint["port"])
                listed.setdefault(key, (capture, []))[1].append(round(maximum * 1000))
        except (KeyError, TypeError, ValueError):
            raise ReportError(f"{where}: cannot parse net entry {str(net)[:120]}")
    faults = []
    for key, (capture, arrivals) in arrivals_of.items():
        computed = sorted(value for domain, (value, _) in arrivals.items() if domain[0] != "memory")
        if not computed:
            continue
        entry = listed.pop(key, None)
        if entry is None:
            faults.append(f"{key[0]}.{key[1]}: arrivals {computed} ps, endpoint missing from the report")
            continue
        reported = sorted(entry[1])
        if entry[0] != capture[1] or len(reported) != len(computed) or \
                any(abs(a - b) > SLACK_PS for a, b in zip(reported, computed)):
            faults.append(f"{key[0]}.{key[1]}: report {entry[0]} {reported} ps, computed {capture[1]} {computed} ps")
    for key, (capture, reported) in listed.items():
        faults.append(f"{key[0]}.{key[1]}: report {capture} {sorted(reported)} ps, no arrival computed")
    return faults


def check_critical_paths(report, found, where):
    """The worst path nextpnr gives for each clock pair must be the worst crossing found."""
    faults = []
    pairs = collections.defaultdict(list)
    for crossing in found:
        if crossing["arrival"] is not None:
            pairs[(crossing["launch"], crossing["capture"])].append(crossing)
    reported = set()
    for entry in report["critical_paths"]:
        try:
            launch = clock_of(entry["from"], "critical path")
            capture = clock_of(entry["to"], "critical path")
            segments = entry["path"]
            total = round(sum(float(segment["delay"]) for segment in segments) * 1000)
            last = segments[-1]["to"]
            sink = f"{last['cell']}.{last['port']}"
        except (KeyError, TypeError, ValueError, IndexError):
            raise ReportError(f"{where}: cannot parse critical path {str(entry)[:120]}")
        if ASYNC in (launch, capture) or launch == capture:
            continue
        reported.add((launch, capture))
        candidates = pairs.get((launch, capture), [])
        worst = max((round(crossing["arrival"] * 1000) for crossing in candidates), default=None)
        if worst is None:
            faults.append(f"critical path {launch} -> {capture} ends at {sink}, {total} ps, no crossing found")
        elif abs(worst - total) > SLACK_PS:
            faults.append(f"critical path {launch} -> {capture} ends at {sink}, {total} ps, worst crossing {worst} ps")
    for pair in sorted(set(pairs) - reported):
        faults.append(f"crossings {pair[0]} -> {pair[1]} found, no critical path in the report")
    return faults


def analyse(report_path, routed_path, sdf_path):
    """Crossings of one routed image and the faults of the cross-checks."""
    # the cone walk recurses once per pin of the longest combinational path
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))
    report = read_report(report_path)
    netlist = read_netlist(routed_path)
    sdf = read_sdf(sdf_path)
    found, arrivals_of = crossings(netlist, sdf)
    faults = check_net_timings(report, arrivals_of, report_path) + check_critical_paths(report, found, report_path)
    return found, faults


def judge(allowed, found, periods):
    """Row and bound of every crossing, with a verdict."""
    for rule in allowed:
        rule["endpoints"] = []
        rule["registers"] = set()
    for crossing in found:
        rule = rule_for(allowed, crossing)
        crossing["rule"] = rule
        crossing["bound"] = None
        if rule is None:
            crossing["verdict"] = "NOT LISTED"
            continue
        rule["endpoints"].append(crossing)
        rule["registers"].add(crossing["register"])
        crossing["bound"] = bound_of(rule, crossing, periods)
        if crossing["arrival"] is None:
            crossing["verdict"] = "NO ARRIVAL"
        elif crossing["arrival"] > crossing["bound"]:
            crossing["verdict"] = f"OVER {crossing['bound']:.3f}"
        else:
            crossing["verdict"] = "ok"
    return [rule for rule in allowed if len(rule["registers"]) < rule["minimum"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--image", help="image name for per-image minimum register counts")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        periods = read_clocks(args.clocks)
        allowed = read_allowed(args.allowed, periods, args.image)
        found, faults = analyse(args.report, args.routed, args.sdf)
        short = judge(allowed, found, periods)
    except ReportError as error:
        print(f"cdc_report: FAIL {error}")
        return 1

    for fault in faults:
        print(f"cdc_report: report mismatch, {fault}")
    failing = 0
    print(f"{'launch':<14} {'capture':<14} {'arrival':>8} {'bound':>8}  row  sink <- launching nets")
    for crossing in sorted(found, key=lambda entry: (entry["launch"], entry["capture"], entry["sink"])):
        if crossing["verdict"] != "ok":
            failing += 1
        arrival = "memory" if crossing["memory"] else \
            ("-" if crossing["arrival"] is None else f"{crossing['arrival']:.3f}")
        bound = "-" if crossing["bound"] is None else f"{crossing['bound']:.3f}"
        row = crossing["rule"]["line"] if crossing["rule"] else "-"
        launches = crossing["launch_nets"]
        shown = " ".join(launches[:3]) + (f" and {len(launches) - 3} more" if len(launches) > 3 else "")
        print(f"{crossing['launch']:<14} {crossing['capture']:<14} {arrival:>8} {bound:>8}  {row!s:>4} "
              f"{crossing['sink']} <- {shown}  {crossing['verdict']}")

    # A row must keep the capture registers that the RTL gives it, so that a
    # renamed cell cannot move them to a looser row or out of the check.
    print()
    print(f"{'row':>4} {'bound':>12} {'ns':>7} {'registers':>9} {'minimum':>7} {'worst ns':>8}  launch -> capture")
    for rule in allowed:
        arrivals = [crossing["arrival"] for crossing in rule["endpoints"] if crossing["arrival"] is not None]
        bounds = [crossing["bound"] for crossing in rule["endpoints"]]
        worst = f"{max(arrivals):8.3f}" if arrivals else f"{'-':>8}"
        limit = rule["fixed"] if rule["fixed"] is not None else (min(bounds) if bounds else None)
        limit = f"{limit:7.3f}" if limit is not None else f"{'-':>7}"
        mark = "  SHORT" if rule in short else ""
        print(f"{rule['line']:>4} {bound_text(rule):>12} {limit} {len(rule['registers']):>9} {rule['minimum']:>7} "
              f"{worst}  {rule['launch'].pattern} -> {rule['capture'].pattern}{mark}")
    memory = sum(1 for crossing in found if crossing["memory"])
    print(f"cdc_report: {len(found)} crossing endpoints ({memory} from distributed RAM contents), "
          f"{failing} failing, {len(short)} rows short, {len(faults)} report mismatches")
    if failing or short or faults:
        print("cdc_report: FAIL")
        return 1
    print("cdc_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
