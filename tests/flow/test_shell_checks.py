#!/usr/bin/env python3
# =============================================================================
# test_shell_checks.py : shell lock checks on small netlists
# =============================================================================

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")


def cell(kind, bel=None, connections=None, directions=None, parameters=None):
    attributes = {"NEXTPNR_BEL": bel} if bel else {}
    return {"type": kind, "parameters": parameters or {}, "attributes": attributes,
            "port_directions": directions or {}, "connections": connections or {}}


def comb(bel, inputs, output):
    return cell("TRELLIS_COMB", bel, {"A": inputs, "F": [output]}, {"A": "input", "F": "output"})


def flop(bel, data, output, port="DI"):
    return cell("TRELLIS_FF", bel, {port: [data], "Q": [output]}, {port: "input", "Q": "output"})


def netlist(cells):
    return {"modules": {"tsf_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                    "cells": cells, "netnames": {}}}}


def write(folder, name, design):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump(design, handle)
    return path


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    faults = []

    def expect(label, code, wanted):
        state = "ok" if (code == 0) == wanted else "WRONG"
        print(f"{label:<58} {'pass' if code == 0 else 'fail'} ({state})")
        if state != "ok":
            faults.append(label)

    with tempfile.TemporaryDirectory() as folder:
        # shell comparison of routed images
        base = {
            "shell.a": comb("X10/Y10/SLICEA.K0", [2], 3),
            "shell.b": flop("X10/Y10/SLICEA.FF0", 3, 4),
            "io.c": flop("X11/Y10/SLICEB.FF0", 4, 5, "M"),
            "core.d": comb("X50/Y50/SLICEA.K0", [5], 6),
        }
        first = write(folder, "first.json", netlist(base))
        moved = json.loads(json.dumps(base))
        moved["shell.b"]["attributes"]["NEXTPNR_BEL"] = "X10/Y11/SLICEA.FF0"
        other_core = json.loads(json.dumps(base))
        other_core["core.d"]["attributes"]["NEXTPNR_BEL"] = "X60/Y50/SLICEA.K0"
        prefixes = ["--prefix", "shell.", "--prefix", "io."]
        expect("compare: identical shell", run("shell_compare.py", *prefixes, first,
               write(folder, "same.json", netlist(other_core)))[0], True)
        expect("compare: one shell cell moved", run("shell_compare.py", *prefixes, first,
               write(folder, "moved.json", netlist(moved)))[0], False)

        # packed clusters
        shared = dict(base)
        shared["io.c"] = flop(None, 6, 5)
        shared["core.d"] = comb(None, [2], 6)
        other_pair = json.loads(json.dumps(base))
        other_pair["io.c"] = flop(None, 3, 5)
        other_pair["shell.b"] = flop(None, 3, 4, "M")
        expect("clusters: both images alike", run("shell_clusters.py", *prefixes, first, first)[0], True)
        expect("clusters: shell flop in a core cluster", run("shell_clusters.py", *prefixes,
               write(folder, "shared.json", netlist(shared)))[0], False)
        expect("clusters: shell LUT paired with another flop", run("shell_clusters.py", *prefixes, first,
               write(folder, "other.json", netlist(other_pair)))[0], False)

        # one driver per flip-flop
        lut = {"type": "LUT4", "parameters": {"INIT": "0110100110010110"}, "attributes": {},
               "connections": {"A": [2], "B": [3], "C": ["0"], "D": ["0"], "Z": [4]}}
        ff = lambda data: {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                           "connections": {"CLK": [9], "DI": [data], "Q": [10 + data if data != "1" else 20]}}
        mapped = {"modules": {"tsf_shell": {
            "ports": {"data": {"direction": "input", "bits": [30]}},
            "cells": {"lut": lut, "ff_a": ff(4), "ff_b": ff(4), "ff_c": ff("1"), "ff_d": ff(30)},
            "netnames": {}}}}
        source = write(folder, "mapped.json", mapped)
        paired = os.path.join(folder, "paired.json")
        code, _ = run("shell_pairs.py", source, paired)
        cells = json.load(open(paired))["modules"]["tsf_shell"]["cells"] if code == 0 else {}
        data = [cells[name]["connections"]["DI"][0] for name in ("ff_a", "ff_b", "ff_c", "ff_d")] if cells else []
        unique = len(set(map(str, data))) == 4 and all(isinstance(bit, int) and bit != 30 for bit in data)
        copies = [c for c in cells.values() if c["type"] == "LUT4" and c["parameters"]["INIT"] == lut["parameters"]["INIT"]]
        same_inputs = all(c["connections"]["A"] == [2] and c["connections"]["B"] == [3] for c in copies)
        expect("pairs: every flop gets its own driver", 0 if unique and len(copies) == 2 and same_inputs else 1, True)

        # shell placement screen on the placer's estimate
        def placement_log(name, osc_mhz, finished=True):
            lines = [f"Info: Max frequency for clock '$glbnet$tx_clk': 124.33 MHz (PASS at 122.41 MHz)",
                     f"Info: Max frequency for clock   '$glbnet$osc_125$TRELLIS_IO_IN': {osc_mhz:.2f} MHz "
                     f"({'PASS' if osc_mhz >= 125 else 'FAIL'} at 125.00 MHz)"]
            if finished:
                lines.append("Info: Program finished normally.")
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            return path

        placed = write(folder, "placed.json", netlist(base))
        clocks = ["--clock", "osc_125", "--clock", "tx_clk"]
        output = os.path.join(folder, "shell_placement.txt")
        expect("placement: shell clocks above seven eighths", run("shell_placement.py", *prefixes, *clocks,
               "--log", placement_log("near.log", 112.73), placed, output)[0], True)
        expect("placement: stray cluster, osc_125 at 79 MHz", run("shell_placement.py", *prefixes, *clocks,
               "--log", placement_log("stray.log", 79.15), placed, output)[0], False)
        expect("placement: shell clock missing from the log", run("shell_placement.py", *prefixes, *clocks,
               "--clock", "rgmii_rxc", "--log", placement_log("short.log", 112.73), placed, output)[0], False)
        expect("placement: run did not finish", run("shell_placement.py", *prefixes, *clocks,
               "--log", placement_log("cut.log", 112.73, finished=False), placed, output)[0], False)

    print(f"shell checks: {10 - len(faults)} of 10 as expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
