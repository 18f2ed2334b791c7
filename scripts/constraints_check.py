#!/usr/bin/env python3
# =============================================================================
# constraints_check.py : pins, I/O standards, clocks and flow settings
# =============================================================================

import argparse
import json
import re
import sys

STATEMENT = {
    "LOCATE": re.compile(r'^LOCATE\s+COMP\s+"(?P<name>[^"]+)"\s+SITE\s+"(?P<site>[A-Z]+[0-9]+)"$'),
    "IOBUF": re.compile(r'^IOBUF\s+PORT\s+"(?P<name>[^"]+)"(?P<attributes>(\s+[A-Z_0-9]+=[A-Za-z_0-9.]+)+)$'),
    "FREQUENCY": re.compile(r'^FREQUENCY\s+(?P<kind>PORT|NET)\s+"(?P<name>[^"]+)"\s+'
                            r'(?P<value>[0-9]+(\.[0-9]+)?)\s*(?P<unit>MHZ|MHz)$'),
    "SYSCONFIG": re.compile(r"^SYSCONFIG(\s+[A-Z_]+=[A-Z_0-9]+)+$"),
}
VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
IO_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# fixed by the board: device, speed grade, package and an honest flow
SETTINGS = {"DEVICE": "--85k", "SPEED": "8", "PACKAGE": "CABGA554", "PLACER": "static",
            "LPF": "constraints/tsf.lpf", "SYNTH_OPTS": "-nowidelut", "TOP": "tsf_top"}
FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk",
             "--no-tmdriv", "--force", "-f ")


def lpf_statements(path, faults):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r"//[^\n]*", "", text)
    body, _, tail = text.rpartition(";")
    if tail.strip():
        faults.append(f"{path}: text after the last statement: {tail.strip()[:60]}")
    statements = []
    for raw in body.split(";"):
        statement = " ".join(raw.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        pattern = STATEMENT.get(keyword)
        match = pattern.match(statement) if pattern else None
        if not match:
            faults.append(f"{path}: cannot parse '{statement}'")
            continue
        statements.append((keyword, match))
    return statements


def is_set(value):
    text = str(value)
    return int(text, 2 if set(text) <= {"0", "1"} else 10) != 0


def port_bits(path, faults):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        faults.append(f"{path}: {error}")
        return {}
    tops = [module for module in design["modules"].values()
            if is_set(module.get("attributes", {}).get("top", "0"))]
    if len(tops) != 1:
        faults.append(f"{path}: cannot identify the top module")
        return {}
    bits = {}
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and not port.get("upto") and "offset" not in port and name not in bits:
            bits[name] = port["direction"]
        else:
            for index in range(width):
                bits[f"{name}[{offset + index}]"] = port["direction"]
    return bits


def read_settings(path, faults):
    values = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*)$", line)
        if not match:
            faults.append(f"{path}:{number}: cannot parse '{line}'")
            continue
        values[match.group(1)] = match.group(2).strip()
        if any(option.strip() in match.group(2).split() for option in FORBIDDEN):
            faults.append(f"{path}:{number}: forbidden option in '{line}'")
    for name, value in SETTINGS.items():
        if values.get(name) != value:
            faults.append(f"{path}: {name} is '{values.get(name)}', must be '{value}'")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--ports", action="append", required=True)
    args = parser.parse_args()
    faults = []

    # ports of every image
    ports = {}
    for path in args.ports:
        image_ports = port_bits(path, faults)
        if ports and image_ports and image_ports != ports:
            faults.append(f"{path}: ports differ between images")
        ports = ports or image_ports
    if not ports:
        faults.append("no top-level ports found")

    # LPF
    locate, iobuf, frequency, sites = {}, {}, {}, {}
    for keyword, match in lpf_statements(args.lpf, faults):
        if keyword == "LOCATE":
            name, site = match.group("name"), match.group("site")
            if name in locate:
                faults.append(f"{name}: located twice")
            if site in sites:
                faults.append(f"{name}: site {site} already taken by {sites[site]}")
            locate[name], sites[site] = site, name
        elif keyword == "IOBUF":
            attributes = dict(item.split("=") for item in match.group("attributes").split())
            if match.group("name") in iobuf:
                faults.append(f"{match.group('name')}: IOBUF given twice")
            iobuf[match.group("name")] = attributes
            if attributes.get("IO_TYPE") not in VCCIO:
                faults.append(f"{match.group('name')}: IO_TYPE {attributes.get('IO_TYPE')} not allowed")
        elif keyword == "FREQUENCY":
            name = match.group("name")
            if name in frequency:
                faults.append(f"{name}: FREQUENCY given twice")
            frequency[name] = (match.group("kind"), float(match.group("value")))

    for name in sorted(ports):
        if name not in locate:
            faults.append(f"{name}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(name, {}):
            faults.append(f"{name}: no IO_TYPE")
    for name in sorted(set(locate) | set(iobuf)):
        if ports and name not in ports:
            faults.append(f"{name}: constrained but not a port of the top level")
    for name, (kind, _) in frequency.items():
        if kind == "PORT" and ports and name not in ports:
            faults.append(f"{name}: FREQUENCY PORT on a name that is not a port")

    # one VCCIO per bank
    try:
        database = json.load(open(IO_DATABASE))
        pads = database["packages"]["CABGA554"]
        banks = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in database["pio_metadata"]}
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"{IO_DATABASE}: {error}")
        pads, banks = {}, {}
    supplies = {}
    for name, site in sorted(locate.items()):
        pad = pads.get(site)
        if pad is None:
            if pads:
                faults.append(f"{name}: site {site} is not a CABGA554 pad")
            continue
        bank = banks.get((pad["row"], pad["col"], pad["pio"]))
        voltage = VCCIO.get(iobuf.get(name, {}).get("IO_TYPE"))
        if bank is None or voltage is None:
            continue
        supplies.setdefault(bank, {}).setdefault(voltage, []).append(name)
    for bank, voltages in sorted(supplies.items()):
        if len(voltages) > 1:
            summary = ", ".join(f"{voltage} V ({names[0]}, {len(names)} pins)" for voltage, names in sorted(voltages.items()))
            faults.append(f"bank {bank}: mixed VCCIO {summary}")

    # clocks
    listed = {}
    for number, line in enumerate(open(args.clocks), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or fields[0] not in ("PORT", "NET", "ROUTED"):
            faults.append(f"{args.clocks}:{number}: cannot parse '{line.strip()}'")
            continue
        # routed names are checked against the routed report, not the LPF
        if fields[0] != "ROUTED":
            listed[fields[1]] = (fields[0], float(fields[2]))
    for name in sorted(set(listed) | set(frequency)):
        if name not in frequency:
            faults.append(f"{name}: listed clock has no FREQUENCY")
        elif name not in listed:
            faults.append(f"{name}: FREQUENCY not in {args.clocks}")
        elif listed[name][0] != frequency[name][0] or abs(listed[name][1] - frequency[name][1]) > 1e-6:
            faults.append(f"{name}: FREQUENCY {frequency[name][0]} {frequency[name][1]} MHz, "
                          f"listed {listed[name][0]} {listed[name][1]} MHz")

    read_settings(args.settings, faults)

    for fault in faults:
        print(f"constraints_check: {fault}")
    print(f"constraints_check: {len(ports)} port bits, {len(locate)} LOCATE, {len(iobuf)} IOBUF, "
          f"{len(frequency)} FREQUENCY")
    if faults:
        print(f"constraints_check: FAIL, {len(faults)} faults")
        return 1
    print("constraints_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
