#!/usr/bin/env python3
# =============================================================================
# wrap.py : registered port wrapper for an out-of-context unit
# =============================================================================
"""Write a Verilog wrapper that registers every port of a unit.

Reads the port list that yosys `portlist` prints for the elaborated unit and
registers each input on its way in and each output on its way out, so that
nextpnr times the logic behind every port. A port belongs to the first clock
unless --domain assigns it to another. Clock ports pass through.
"""

import argparse
import re
import sys

PORT = re.compile(r"^(?P<direction>input|output|inout) (?:\[(?P<msb>\d+):(?P<lsb>\d+)\] )?(?P<name>\S+)$")


def read_ports(path):
    ports = []
    for line in open(path):
        line = line.strip()
        match = PORT.match(line)
        if not match:
            continue
        if match.group("direction") == "inout":
            raise SystemExit(f"wrap.py: inout port {match.group('name')} cannot be registered")
        width = 1
        if match.group("msb") is not None:
            width = abs(int(match.group("msb")) - int(match.group("lsb"))) + 1
        ports.append((match.group("direction"), match.group("name"), width))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--unit", required=True)
    parser.add_argument("--clock", action="append", required=True,
                        help="clock port, the first one takes every port without a domain")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK:PORT,PORT",
                        help="ports registered on another clock")
    parser.add_argument("portlist")
    parser.add_argument("output")
    args = parser.parse_args()

    ports = read_ports(args.portlist)
    names = {name for _, name, _ in ports}
    if not ports:
        raise SystemExit(f"wrap.py: no ports in {args.portlist}")
    for clock in args.clock:
        if clock not in names:
            raise SystemExit(f"wrap.py: clock {clock} is not a port of {args.unit}")

    domain = {}
    for entry in args.domain:
        clock, _, members = entry.partition(":")
        if clock not in args.clock or not members:
            raise SystemExit(f"wrap.py: bad --domain {entry}")
        for member in members.split(","):
            if member not in names:
                raise SystemExit(f"wrap.py: {member} is not a port of {args.unit}")
            domain[member] = clock

    header, body, connections = [], [], []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        header.append(f"  {direction} wire {vector}\\{name} ")
        if name in args.clock:
            connections.append(f"    .\\{name} (\\{name} )")
            continue
        clock = domain.get(name, args.clock[0])
        body.append(f"  reg {vector}\\{name}_q ;")
        if direction == "input":
            body.append(f"  always @(posedge \\{clock} ) \\{name}_q <= \\{name} ;")
            connections.append(f"    .\\{name} (\\{name}_q )")
        else:
            body.append(f"  wire {vector}\\{name}_d ;")
            body.append(f"  always @(posedge \\{clock} ) \\{name}_q <= \\{name}_d ;")
            body.append(f"  assign \\{name} = \\{name}_q ;")
            connections.append(f"    .\\{name} (\\{name}_d )")

    with open(args.output, "w") as handle:
        handle.write(f"// {args.unit}_ooc, written by flow/ooc/wrap.py\n")
        handle.write(f"module {args.unit}_ooc (\n" + ",\n".join(header) + "\n);\n\n")
        handle.write("\n".join(body) + "\n\n")
        handle.write(f"  {args.unit} unit (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
