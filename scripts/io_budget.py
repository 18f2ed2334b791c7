#!/usr/bin/env python3
# =============================================================================
# io_budget.py : routed FPGA figures of the board interfaces
# =============================================================================

import argparse
import datetime
import json
import os
import re
import sys

from pnr_check import clock_name
from shell_cells import NetlistError, load_top

INTERFACES = (
    ("links_rx",  r"link_(lane|clk)\["),
    ("reference", r"ref_in$"),
    ("links_tx",  r"(linker|momentum)_(lane|clk)"),
    ("sram",      r"sram_"),
    ("rgmii",     r"(rgmii_|osc_125$)"),
    ("mdio_qspi", r"(mdc|mdio|phy_reset_n|qspi_|board_reset_n)"),
)

PAD = "TRELLIS_IO"
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
REGISTERS = ("TRELLIS_FF", "DP16KD", "TRELLIS_RAMW")
CLOCK_SINKS = ("DCCA", "ECLKSYNCB", "EHXPLLL", "CLKDIVF")
LOGIC_DEPTH = 4
TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# nextpnr I/O logic modes and their entries in the timing data
IO_LOGIC_TIMING = {
    "IDDRXN":        "IOLOGIC:MODE=IDDRX2F",
    "IDDRX1_ODDRX1": "IOLOGIC:MODE=IDDRX1F",
    "IREG_OREG":     "IOLOGIC:MODE=IREG",
}


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def port_of_pads(top):
    """Board port bit of every pad cell, from the net on its B pin."""
    names = {}
    for port, info in top.get("ports", {}).items():
        bits = info.get("bits", [])
        for index, bit in enumerate(bits):
            names[bit] = f"{port}[{index}]" if len(bits) > 1 else port
    pads = {}
    for name, cell in top["cells"].items():
        if cell["type"] == PAD:
            bits = cell["connections"].get("B", [])
            if not bits or bits[0] not in names:
                raise NetlistError(f"pad {name} reaches no top-level port")
            pads[name] = names[bits[0]]
    return pads


def sinks_of_nets(cells):
    sinks = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    sinks.setdefault(bit, []).append((name, pin))
    return sinks


def drivers_of_nets(cells):
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = name
    return drivers


def constant(cell):
    """A LUT without inputs or a packer tie cell."""
    if cell["type"] != "TRELLIS_COMB":
        return False
    directions = cell.get("port_directions", {})
    return not any(bits for pin, bits in cell["connections"].items()
                   if directions.get(pin) == "input")


def registers_behind(cells, sinks, start_bits):
    """First registers reached through at most a few LUTs, with the cells that feed them."""
    found, frontier, seen = {}, [(bit, None) for bit in start_bits], set()
    for _ in range(LOGIC_DEPTH):
        following = []
        for bit, feeder in frontier:
            for name, pin in sinks.get(bit, []):
                cell = cells[name]
                if cell["type"] in REGISTERS:
                    found.setdefault(name, set()).add(feeder)
                elif cell["type"] not in (PAD,) + IO_LOGIC + CLOCK_SINKS and name not in seen:
                    seen.add(name)
                    directions = cell.get("port_directions", {})
                    for out_pin, bits in cell["connections"].items():
                        if directions.get(out_pin) == "output":
                            following.extend((out_bit, name) for out_bit in bits)
        frontier = following
    return found


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def io_logic(cell, pin):
    mode = cell.get("parameters", {}).get("MODE", "?")
    if pin in ("LOADN", "MOVE", "DIRECTION"):
        return f"IOLOGIC {mode}, DELAYF control"
    return f"IOLOGIC {mode}, {re.sub(r'[0-9]+$', '', pin)}"


def load_timing(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"{path}: no cell timing: {error}")


def clock_to_output(timing, key, pin=None):
    """Fastest and slowest clock-to-output of a cell, in ns."""
    arcs = [arc for arc in timing.get(key, [])
            if arc.get("type") == "IOPath" and arc.get("from_pin") == "CLK"
            and (pin is None or arc.get("to_pin") == pin)]
    if not arcs:
        raise NetlistError(f"no clock-to-output of {key} {pin or ''} in the timing data")
    return (min(arc["rising"][0] for arc in arcs) / 1000.0,
            max(arc["rising"][-1] for arc in arcs) / 1000.0)


def launch_delay(timing, cell, pin):
    """Delay inside the launching cell, so that the arrival leaves the net delay."""
    if cell["type"] == PAD:
        return 0.0, 0.0
    if cell["type"] == "TRELLIS_FF":
        return clock_to_output(timing, "SLOGICB")
    if cell["type"] in IO_LOGIC:
        mode = cell.get("parameters", {}).get("MODE", "")
        if mode in IO_LOGIC_TIMING:
            return clock_to_output(timing, IO_LOGIC_TIMING[mode], pin)
    return None


def net_delay(low, high, inside):
    """Arrival less the launching cell; the two slice outputs differ by a picosecond."""
    first, second = low - inside[0], high - inside[1]
    return min(first, second), max(first, second)


def load_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)["detailed_net_timings"]
    except (OSError, ValueError, KeyError) as error:
        raise NetlistError(f"{path}: no detailed net timings: {error}")


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return None


def collect(routed, report, timing):
    top = load_top(routed)
    cells = top.get("cells", {})
    types = {name: cell["type"] for name, cell in cells.items()}
    pads = port_of_pads(top)
    owner = dict(pads)
    for name, kind in types.items():
        if kind in IO_LOGIC:
            pad = name[:-len("$IOL")] if name.endswith("$IOL") else None
            if pad not in pads:
                raise NetlistError(f"I/O logic {name} has no pad of its own name")
            owner[name] = pads[pad]
    nets = load_report(report)

    # paths that touch an I/O cell
    rows = []
    entering = {}
    for net in nets:
        driver = net["driver"]
        for endpoint in net["endpoints"]:
            sink = endpoint["cell"]
            low, high = min(endpoint["delay"]), max(endpoint["delay"])
            launch, capture = clock_name(net["event"]), clock_name(endpoint["event"])
            entering.setdefault(sink, []).append((driver, low, high, launch, capture))
            if (driver in owner) == (sink in owner) or driver not in cells:
                continue

            # net delay where the launching cell is known, arrival otherwise
            inside = launch_delay(timing, cells[driver], net["port"])
            if inside is not None:
                low, high = net_delay(low, high, inside)
            if driver in owner:
                where = io_logic(cells[driver], net["port"]) if types[driver] in IO_LOGIC else "pad O"
                rows.append((owner[driver], "in", where, sink, low, high, launch, capture))
            else:
                if types[sink] in IO_LOGIC:
                    where = io_logic(cells[sink], endpoint["port"])
                else:
                    where = f"pad {endpoint['port']}"
                if inside is None:
                    where += ", arrival"
                rows.append((owner[sink], "out", where, driver, low, high, launch, capture))

    # pad inputs that reach their first register through logic
    sinks = sinks_of_nets(cells)
    reached = {row[0] for row in rows if row[1] == "in"}
    for pad, port in pads.items():
        if port in reached:
            continue
        start = cells[pad]["connections"].get("O", [])
        if any(cells[name]["type"] in CLOCK_SINKS or pin in ("CLK", "ECLKI", "CLKI")
               for bit in start for name, pin in sinks.get(bit, [])):
            rows.append((port, "clock", "clock network", "", None, None, "", ""))
            continue
        for register in sorted(registers_behind(cells, sinks, start)):
            for driver, low, high, launch, capture in entering.get(register, []):
                if launch == "<async>":
                    rows.append((port, "in", "pad O, arrival", register, low, high, launch, capture))

    # input registers in I/O logic that reach the fabric through a LUT
    reached = {row[0] for row in rows if row[1] in ("in", "clock")}
    for name, kind in sorted(types.items()):
        if kind not in IO_LOGIC or owner[name] in reached:
            continue
        directions = cells[name].get("port_directions", {})
        start = [bit for pin, bits in cells[name]["connections"].items()
                 if directions.get(pin) == "output" and pin.startswith(("RXDATA", "INFF")) for bit in bits]
        where = f"{io_logic(cells[name], 'RXDATA')} through logic, arrival"
        for register, feeders in sorted(registers_behind(cells, sinks, start).items()):
            for driver, low, high, launch, capture in entering.get(register, []):
                if driver in feeders and launch != "<async>":
                    rows.append((owner[name], "in", where, register, low, high, launch, capture))

    # pads whose output side is held at a constant level
    driven = {row[0] for row in rows if row[1] == "out"}
    drivers = drivers_of_nets(cells)
    for pad, port in pads.items():
        connections = cells[pad]["connections"]
        if port in driven:
            continue
        driving = [drivers.get(bit) for pin in ("I", "T") for bit in connections.get(pin, [])]
        if driving and all(name is not None and constant(cells[name]) for name in driving):
            rows.append((port, "out", "pad I and T, constant level", "", None, None, "", ""))

    # I/O logic whose fabric side is constant, such as forwarded clocks
    reached = {row[0] for row in rows}
    for name, kind in types.items():
        if kind in IO_LOGIC and owner[name] not in reached:
            mode = cells[name].get("parameters", {}).get("MODE", "?")
            rows.append((owner[name], "out", f"IOLOGIC {mode}, constant data", "", None, None, "", ""))

    # the register after an input register, where it changes clock or edge
    driven_by = {}
    for net in nets:
        driven_by.setdefault(net["driver"], []).append(net)
    following = []
    for port, direction, where, register, low, high, launch, capture in rows:
        if direction != "in":
            continue
        for net in driven_by.get(register, []):
            inside = launch_delay(timing, cells[register], net["port"]) or (0.0, 0.0)
            for endpoint in net["endpoints"]:
                if clock_name(endpoint["event"]) != capture:
                    low, high = net_delay(min(endpoint["delay"]), max(endpoint["delay"]), inside)
                    following.append((port, "next", "register to next register", endpoint["cell"],
                                      low, high, capture, clock_name(endpoint["event"])))

    # directions that each pad uses, so that a lost path cannot hide
    needed = {}
    for pad, port in pads.items():
        connections = cells[pad]["connections"]
        needed[port] = set()
        if any(sinks.get(bit) for bit in connections.get("O", [])):
            needed[port].add("in")
        if any(connections.get(pin) for pin in ("I", "T", "IOLDO", "IOLTO")):
            needed[port].add("out")
    return rows + following, needed


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

def port_group(ports):
    bases = {}
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        bases.setdefault(base, []).append(index)
    parts = []
    for base, indices in sorted(bases.items()):
        numbers = sorted(i for i in indices if i is not None)
        parts.append(f"{base}[{numbers[0]}..{numbers[-1]}]" if len(numbers) > 1
                     else f"{base}[{numbers[0]}]" if numbers else base)
    return ",".join(parts)


def problems_of(rows, needed):
    problems = []
    ports = sorted(needed, key=lambda port: [int(part) if part.isdigit() else part
                                             for part in re.split(r"(\d+)", port)])
    missing = [port for port in ports if interface_of(port) is None]
    if missing:
        problems.append(f"ports in no interface: {', '.join(missing)}")
    found = {(row[0], "in" if row[1] == "clock" else row[1]) for row in rows}
    for direction in ("in", "out"):
        silent = [port for port in ports if port not in missing
                  and direction in needed[port] and (port, direction) not in found]
        if silent:
            problems.append(f"no routed {direction}put path and no I/O logic for: {', '.join(silent)}")
    unused = [port for port in ports if not needed[port]]
    if unused:
        problems.append(f"pads connected to nothing: {', '.join(unused)}")
    for name, _ in INTERFACES:
        if not any(interface_of(port) == name for port in ports):
            problems.append(f"no port of interface {name}")
    return problems


def summarize(rows):
    groups = {}
    for port, direction, where, register, low, high, launch, capture in rows:
        base = re.sub(r"\[\d+\]$", "", port)
        key = (interface_of(port), direction, base, where, f"{launch} -> {capture}" if launch else "")
        groups.setdefault(key, []).append((port, low, high))

    lines = []
    order = [name for name, _ in INTERFACES]
    for key in sorted((k for k in groups if k[0] is not None),
                      key=lambda k: (order.index(k[0]), k[1], k[2], k[3])):
        interface, direction, base, where, clocks = key
        entries = groups[key]
        timed = [entry for entry in entries if entry[1] is not None]
        names = port_group({entry[0] for entry in entries})
        if timed:
            low = min(entry[1] for entry in timed)
            worst = max(timed, key=lambda entry: entry[2])
            figures = f"{low:6.3f} {worst[2]:6.3f}  worst {worst[0]}"
        else:
            figures = f"{'-':>6} {'-':>6}"
        lines.append(f"{interface:<10} {direction:<5} {names:<22} {where:<32} {len(entries):>3} "
                     f"{figures}  {clocks}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--timing", default=TIMING)
    args = parser.parse_args()

    try:
        rows, needed = collect(args.routed, args.report, load_timing(args.timing))
    except NetlistError as error:
        print(f"io_budget: FAIL, {error}")
        return 1

    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(args.report), datetime.timezone.utc)
    print(f"io_budget: {args.report} ({stamp:%Y-%m-%d %H:%M} UTC), {len(needed)} ports")
    print(f"{'interface':<10} {'dir':<5} {'ports':<22} {'register or path':<32} {'n':>3} "
          f"{'min':>6} {'max':>6}  clocks")
    for line in summarize(rows):
        print(line)
    print("io_budget: min and max are net delays in ns; rows marked arrival run through logic and give "
          "the arrival from the launching edge; clock networks count as zero delay")

    problems = problems_of(rows, needed)
    for problem in problems:
        print(f"io_budget: FAIL, {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
