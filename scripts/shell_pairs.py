#!/usr/bin/env python3
# =============================================================================
# shell_pairs.py : one LUT per flip-flop input in a shell netlist
# =============================================================================
#
# nextpnr's ECP5 packer places a flip-flop in the slot of the LUT that drives
# its DI, taking the flip-flops in the order of its cell table. Where one LUT,
# carry or RAM output drives several flip-flops, or a flip-flop takes a
# constant, the one that gets the slot depends on that order, which differs
# between images. A fabric flip-flop fed straight from a module input would
# share a slot with a LUT of the image. This pass gives each such flip-flop a LUT of
# its own, so that the packed clusters of the shell are the same in every
# image.

import json
import sys

LUT_PASS_A = "1010101010101010"
LUT_ZERO = "0" * 16
LUT_ONE = "1" * 16
SLOT_OUTPUTS = {"LUT4": ("Z",), "CCU2C": ("S0", "S1"),
                "TRELLIS_DPR16X4": ("DO0", "DO1", "DO2", "DO3")}


def lut_cell(init, a):
    return {
        "hide_name": 1,
        "type": "LUT4",
        "parameters": {"INIT": init},
        "attributes": {"keep": "00000000000000000000000000000001"},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [a], "B": ["0"], "C": ["0"], "D": ["0"], "Z": []},
    }


def uniquify(module):
    cells = module["cells"]
    nets = module.setdefault("netnames", {})
    next_bit = 1 + max([bit for cell in cells.values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)] + [1])

    slot_driver = {}
    for name, cell in cells.items():
        for port in SLOT_OUTPUTS.get(cell["type"], ()):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    slot_driver[bit] = name

    inputs = {bit for port in module.get("ports", {}).values() if port["direction"] == "input"
              for bit in port["bits"] if isinstance(bit, int)}
    loads = {}
    constants = []
    from_inputs = []
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] != "TRELLIS_FF":
            continue
        bit = cell["connections"]["DI"][0]
        if bit in ("0", "1"):
            constants.append(name)
        elif bit in inputs and "syn_useioff" not in cell.get("attributes", {}):
            from_inputs.append(name)
        elif bit in slot_driver:
            loads.setdefault(bit, []).append(name)

    added = 0

    def new_driver(ff_name, suffix, cell):
        nonlocal next_bit, added
        bit = next_bit
        next_bit += 1
        driver_name = f"{ff_name}_DI_{suffix}"
        cell["connections"]["Z"] = [bit]
        cells[driver_name] = cell
        nets[f"{driver_name}_Z"] = {"hide_name": 1, "bits": [bit], "attributes": {}}
        cells[ff_name]["connections"]["DI"] = [bit]
        added += 1

    for ff in constants:
        value = cells[ff]["connections"]["DI"][0]
        new_driver(ff, "tie", lut_cell(LUT_ONE if value == "1" else LUT_ZERO, "0"))

    for ff in from_inputs:
        new_driver(ff, "pass", lut_cell(LUT_PASS_A, cells[ff]["connections"]["DI"][0]))

    for bit, flops in loads.items():
        driver = cells[slot_driver[bit]]
        for ff in flops[1:]:
            if driver["type"] == "LUT4":
                copy = json.loads(json.dumps(driver))
                copy["attributes"] = dict(copy.get("attributes", {}), keep="00000000000000000000000000000001")
                new_driver(ff, "copy", copy)
            else:
                new_driver(ff, "pass", lut_cell(LUT_PASS_A, bit))
    return added


def main():
    if len(sys.argv) != 3:
        print("usage: shell_pairs.py INPUT.json OUTPUT.json")
        return 2
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    modules = {name: module for name, module in design.get("modules", {}).items()
               if module.get("cells") and not module.get("attributes", {}).get("blackbox")}
    if not modules:
        print(f"shell_pairs: {sys.argv[1]}: no module with cells")
        return 1
    for name, module in modules.items():
        print(f"shell_pairs: {name}: {uniquify(module)} flip-flops given a driver of their own")
    with open(sys.argv[2], "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
