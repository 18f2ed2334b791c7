#!/usr/bin/env python3
# =============================================================================
# test_region_checks.py : region fill and placement checks on small netlists
# =============================================================================

import copy
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
USER, WEAK = "00000000000000000000000000000110", "00000000000000000000000000000001"

PLACEMENT = """# prefixes shell.
shell.a    X10/Y10/SLICEA.K0
shell.b    X10/Y10/SLICEA.FF0
"""

FLOORPLAN = """# blocks                 row  from
core.ram[0..0].memory      Y22  X12
core.spare[0..0].memory    Y22  X14  stereo
"""

REGIONS = """area alpha    10 10 11 10
area alpha    12 22 12 22
area rest     remainder
cells core.a.                                   alpha
cells core.ram                                  alpha
cells core.segment_array.engine_gen[0..29].     alpha
cells core.segment_array.weight_gen[0].         alpha
cells core.segment_array.calibration_gen[0].    alpha
cells *                                         rest
"""


def bels():
    lines = []
    for x, y in ((10, 10), (11, 10), (20, 20), (21, 20)):
        for slice_name in "AB":
            for index in "01":
                lines.append(f"X{x}/Y{y}/SLICE{slice_name}.K{index} TRELLIS_COMB")
                lines.append(f"X{x}/Y{y}/SLICE{slice_name}.FF{index} TRELLIS_FF")
    lines += ["X12/Y22/EBR0 DP16KD", "X14/Y22/EBR1 DP16KD"]
    return "\n".join(lines) + "\n"


def cell(kind, bel=None, strength=WEAK, connections=None, directions=None):
    attributes = {"NEXTPNR_BEL": bel, "BEL_STRENGTH": strength} if bel else {}
    return {"type": kind, "parameters": {}, "attributes": attributes,
            "port_directions": directions or {}, "connections": connections or {}}


def comb(bel, inputs, output, strength=WEAK):
    return cell("TRELLIS_COMB", bel, strength, {"A": inputs, "F": [output]}, {"A": "input", "F": "output"})


def flop(bel, data, output, strength=WEAK):
    return cell("TRELLIS_FF", bel, strength, {"DI": [data], "Q": [output]}, {"DI": "input", "Q": "output"})


def netlist(cells):
    return {"modules": {"tsf_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                    "cells": cells, "netnames": {}}}}


def main():
    faults = []
    checked = []

    def expect(label, result, wanted, reason=""):
        checked.append(label)
        code, output = result
        state = "ok" if (code == 0) == wanted and reason in output else "WRONG"
        print(f"{label:<58} {'pass' if code == 0 else 'fail'} ({state})")
        if state != "ok":
            faults.append(label)

    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text if isinstance(text, str) else json.dumps(text))
            return path

        placement = write("placement.txt", PLACEMENT)
        floorplan = write("floorplan.txt", FLOORPLAN)
        regions = write("regions.txt", REGIONS)
        device = write("bels.txt", bels())

        def run(script, *arguments):
            result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments],
                                    capture_output=True, text=True)
            return result.returncode, result.stdout

        def placed(name, design, with_regions=True):
            options = ["--placement", placement, "--floorplan", floorplan, "--bels", device]
            options += ["--regions", regions] if with_regions else []
            return run("placement_check.py", *options, write(name, netlist(design)))

        def fill(name, design, image="axial"):
            return run("region_fill.py", "--regions", regions, "--placement", placement, "--floorplan",
                       floorplan, "--limit", "0.70", "--bels", device, f"{image}={write(name, netlist(design))}")

        # placed image: shell, floorplanned block RAM, core cells in and out of regions
        base = {
            "shell.a": comb("X10/Y10/SLICEA.K0", [2], 3, USER),
            "shell.b": flop("X10/Y10/SLICEA.FF0", 3, 4, USER),
            "core.a.x": comb("X10/Y10/SLICEA.K1", [4], 5),
            "core.a.y": flop("X11/Y10/SLICEA.FF0", 5, 6),
            "core.ram[0].memory": cell("DP16KD", "X12/Y22/EBR0", USER),
            "core.z": comb("X20/Y20/SLICEA.K0", [50], 51),
            "core.segment_array.engine_gen[0].engine.r": flop("X11/Y10/SLICEB.FF0", 9, 10),
            "core.segment_array.weight_gen[0].tables.w": comb("X11/Y10/SLICEB.K0", [10], 11),
            "core.segment_array.calibration_gen[0].tables.c": comb("X11/Y10/SLICEB.K1", [10], 12),
        }
        expect("placement: every cell in place", placed("base.json", base), True)

        # the remainder region shares the LUT BELs of the other regions, not their flip-flops
        shared = copy.deepcopy(base)
        shared["core.z"]["attributes"]["NEXTPNR_BEL"] = "X11/Y10/SLICEA.K0"
        expect("placement: fallback LUT on a LUT BEL of another region", placed("shared.json", shared), True)

        planted = copy.deepcopy(base)
        planted["core.z2"] = flop("X11/Y10/SLICEA.FF1", 51, 52)
        expect("placement: fallback flop on a flop BEL of another region", placed("flop.json", planted), False,
               "core cell core.z2")

        planted = copy.deepcopy(base)
        planted["core.a.x"]["attributes"]["NEXTPNR_BEL"] = "X20/Y20/SLICEA.K1"
        expect("placement: region cell planted outside its region", placed("out.json", planted), False,
               "core cell core.a.x")
        expect("placement: same, regions not checked", placed("out.json", planted, False), True)
        held = ["--placement", placement, "--floorplan", floorplan, "--bels", device, "--regions", regions,
                "--held", "rest"]
        expect("placement: same, only the remainder region held",
               run("placement_check.py", *held, write("out.json", netlist(planted))), True)

        planted = copy.deepcopy(base)
        planted["core.spare[0].memory"] = cell("DP16KD", "X12/Y22/EBR0")
        planted["core.ram[0].memory"]["attributes"]["NEXTPNR_BEL"] = "X14/Y22/EBR1"
        expect("placement: fallback block RAM on another region's site", placed("site.json", planted), False,
               "core cell core.spare[0].memory")

        planted = copy.deepcopy(base)
        planted["core.a.y"]["attributes"]["NEXTPNR_BEL"] = "X10/Y10/SLICEA.FF1"
        expect("placement: core flop in a tile with a shell flop", placed("tile.json", planted), False, "core cell core.a.y")

        planted = copy.deepcopy(base)
        planted["shell.a"]["attributes"]["NEXTPNR_BEL"] = "X10/Y10/SLICEB.K0"
        expect("placement: shell LUT moved", placed("moved.json", planted, False), False, "shell cell shell.a on")

        planted = copy.deepcopy(base)
        planted["shell.b"]["attributes"]["BEL_STRENGTH"] = WEAK
        expect("placement: shell flop at weak strength", placed("weak.json", planted, False), False, "at strength 1")

        planted = copy.deepcopy(base)
        planted["core.ram[0].memory"]["attributes"]["NEXTPNR_BEL"] = "X14/Y22/EBR1"
        expect("placement: block RAM off its floorplan site", placed("ram.json", planted, False), False, "block RAM core.ram[0].memory")

        planted = copy.deepcopy(base)
        del planted["shell.b"]
        expect("placement: committed shell cell missing", placed("missing.json", planted, False), False, "shell.b not in the design")

        # fill before placement
        packed = {name: {**value, "attributes": {}} for name, value in base.items()}
        expect("fill: base netlist", fill("packed.json", packed), True)
        expect("fill: stereo block RAM range absent", fill("packed.json", packed, "stereo"), False, "core.spare[0].memory not in")

        crowded = copy.deepcopy(packed)
        for index in range(2):
            crowded[f"core.a.extra{index}"] = flop(None, 20 + index, 30 + index)
        expect("fill: region above the limit", fill("crowded.json", crowded), False, "region alpha at")

        other_side = copy.deepcopy(packed)
        other_side["core.segment_array.engine_gen[30].engine.r"] = flop(None, 40, 41)
        expect("fill: engine away from its calibration copy", fill("side.json", other_side), False, "engine 30 in rest")

        overlap = write("overlap.txt", REGIONS.replace("area rest     remainder",
                                                       "area rest     remainder\narea beta 11 10 11 10"))
        code = run("region_fill.py", "--regions", overlap, "--placement", placement, "--floorplan", floorplan,
                   "--limit", "0.70", "--bels", device, f"axial={write('packed.json', netlist(packed))}")
        expect("fill: overlapping regions", code, False, "in both alpha and beta")
        renamed = write("renamed.txt", REGIONS.replace("cells *", "cells core.a.first_stage.  alpha\ncells *"))
        code = run("region_fill.py", "--regions", renamed, "--placement", placement, "--floorplan", floorplan,
                   "--limit", "0.70", "--bels", device, f"axial={write('packed.json', netlist(packed))}")
        expect("fill: cell line that matches no cell", code, False, "matches no core cell")
        code = run("region_fill.py", "--regions", regions, "--placement", placement, "--floorplan", floorplan,
                   "--limit", "0.70", "--bels", device, f"axial={os.path.join(folder, 'none.json')}")
        expect("fill: netlist missing", code, False, "cannot read")

    total = len(checked)
    print(f"region checks: {total - len(faults)} of {total} as expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
