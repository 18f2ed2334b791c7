#!/usr/bin/env python3
# =============================================================================
# link_depth.py : logic levels into each register of a netlist
# =============================================================================
# Counts LUT4 and CCU2C cells between registers (TRELLIS_FF, DP16KD, ports)
# and prints the deepest input of every register group whose name matches a
# pattern. A netlist without the top module or a pattern that matches no
# register stops the script with an error.

import argparse
import json
import re
import sys

LOGIC = {"LUT4", "CCU2C"}
REGISTER = re.compile(r"^(?P<group>.+?)_TRELLIS_FF_Q(_\d+)?$")


class NetlistError(Exception):
    pass


def levels(module):
    drivers, cells = {}, module["cells"]
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, port)
    memo = {}

    def depth(bit, trail):
        """Levels up to a net bit and the register or port that starts it."""
        if isinstance(bit, str) or bit not in drivers:
            return 0, "constant or port"
        if bit in memo:
            return memo[bit]
        name, port = drivers[bit]
        cell = cells[name]
        if cell["type"] not in LOGIC:
            result = (0, name)
        else:
            if bit in trail:
                raise NetlistError(f"combinational loop through {name}")
            trail.add(bit)
            inputs = [input_bit for input_port, bits in cell["connections"].items()
                      if cell["port_directions"].get(input_port) == "input" for input_bit in bits]
            level, start = max((depth(input_bit, trail) for input_bit in inputs), key=lambda found: (found[0], found[1] != "constant or port"),
                               default=(0, "constant or port"))
            trail.discard(bit)
            result = (level + 1, start)
        memo[bit] = result
        return result

    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--match", action="append", required=True, help="regular expression on register groups")
    parser.add_argument("netlist")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        modules = json.load(open(args.netlist)).get("modules", {})
        if args.top not in modules:
            raise NetlistError(f"{args.netlist}: no module {args.top}")
        module = modules[args.top]
        depth = levels(module)
        groups = {}
        for name, cell in module["cells"].items():
            match = REGISTER.match(name)
            if cell["type"] != "TRELLIS_FF" or not match:
                continue
            for port in ("DI", "CE", "LSR"):
                for bit in cell["connections"].get(port, []):
                    level, start = depth(bit, set())
                    best = groups.get(match.group("group"))
                    if best is None or level > best[0]:
                        groups[match.group("group")] = (level, port, start)
        print(f"{'register':<56} {'levels':>6}  pin  from")
        for pattern in args.match:
            found = sorted(group for group in groups if re.search(pattern, group))
            if not found:
                raise NetlistError(f"pattern '{pattern}' matches no register")
            for group in found:
                level, port, start = groups[group]
                print(f"{group:<56} {level:>6}  {port:<4} {start}")
    except (OSError, ValueError, NetlistError) as error:
        print(f"link_depth: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
