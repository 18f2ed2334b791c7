#!/usr/bin/env python3
# =============================================================================
# region_fill.py : core region fill of packed images
# =============================================================================

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile

import core_regions
from core_regions import RegionError
from shell_cells import NetlistError, load_top

ENGINE = re.compile(r"core\.segment_array\.engine_gen\[(\d+)\]\.")
CALIBRATION = re.compile(r"core\.segment_array\.calibration_gen\[(\d+)\]\.")
WEIGHT = re.compile(r"core\.segment_array\.weight_gen\[(\d+)\]\.")
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

DUMP = """import os
with open(os.environ["BEL_DUMP"], "w") as out:
    for bel in ctx.getBels():
        out.write(f"{bel} {ctx.getBelType(bel)}\\n")
"""
EMPTY = {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                             "ports": {}, "cells": {}, "netnames": {}}}}


def device_bels(command):
    """Every BEL of the device, from nextpnr run on an empty netlist."""
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "empty.json")
        script = os.path.join(folder, "dump.py")
        listing = os.path.join(folder, "bels.txt")
        json.dump(EMPTY, open(netlist, "w"))
        open(script, "w").write(DUMP)
        result = subprocess.run(shlex.split(command) + ["--json", netlist, "--pre-pack", script, "--pack-only", "-q"],
                                env=dict(os.environ, BEL_DUMP=listing), capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(listing):
            raise RegionError(f"device BEL list: nextpnr failed: {result.stderr.strip()[-300:]}")
        return read_bels(listing)


def read_bels(path):
    bels = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            raise RegionError(f"{path}: cannot read '{line.strip()}'")
        bels.append((fields[0], fields[1]))
    if not bels:
        raise RegionError(f"{path}: no BELs")
    return bels


def majority(counter):
    return max(counter, key=counter.get) if counter else None


def image_report(name, path, floorplan, prefixes, shell_bels, bels, floorplan_path, limit):
    faults = []
    top = load_top(path)
    netlist = top.get("cells", {})
    if not netlist:
        raise NetlistError(f"{path}: no cells")
    cells = core_regions.json_cells(top)
    locked = set(core_regions.shell_keys(cells, prefixes).values())
    assignment, how = core_regions.assign(floorplan, cells, locked)

    # floorplanned block RAMs of this image
    sites, image_of = core_regions.block_sites(floorplan_path, [bel for bel, kind in bels if kind == "DP16KD"])
    for block in sites:
        wanted = image_of.get(block, name) == name
        if wanted and block not in netlist:
            faults.append(f"{name}: floorplan block {block} not in the netlist")
        if not wanted and block in netlist:
            faults.append(f"{name}: floorplan block {block} is marked for {image_of[block]} only")
    block_region = {block: assignment[block] for block in sites if block in assignment}
    membership = core_regions.Membership(floorplan, shell_bels, sites, block_region)
    capacity = membership.region_bels(bels)
    for block, bel in sites.items():
        if block in block_region and membership.region(bel, "DP16KD") != block_region[block]:
            faults.append(f"{name}: {block} of region {block_region[block]} sits outside it on {bel}")

    demand = collections.defaultdict(collections.Counter)
    used_rules = set()
    for cell, region in assignment.items():
        demand[region][cells[cell][0]] += 1
        used_rules.add(floorplan.rule_of(cell))

    # engines, their tables and their side
    engine_votes = collections.defaultdict(collections.Counter)
    table_votes = collections.defaultdict(collections.Counter)
    for cell, region in assignment.items():
        match = ENGINE.match(cell)
        if match and cells[cell][0] == "TRELLIS_FF":
            engine_votes[int(match.group(1))][region] += 1
        for kind, pattern in (("calibration", CALIBRATION), ("weight", WEIGHT)):
            match = pattern.match(cell)
            if match:
                table_votes[(kind, int(match.group(1)))][region] += 1
    engines = {engine: majority(votes) for engine, votes in engine_votes.items()}
    for engine, votes in sorted(engine_votes.items()):
        if len(votes) > 1:
            faults.append(f"{name}: engine {engine} spread over {', '.join(sorted(votes))}")
        copy = (engine % 60) // 30
        calibration_region = majority(table_votes.get(("calibration", copy), {}))
        weight_region = majority(table_votes.get(("weight", engine // 30), {}))
        if engines[engine] != calibration_region:
            faults.append(f"{name}: engine {engine} in {engines[engine]}, its calibration copy {copy} "
                          f"in {calibration_region}")
        if engines[engine] != weight_region:
            faults.append(f"{name}: engine {engine} in {engines[engine]}, its weight copy {engine // 30} "
                          f"in {weight_region}")
    if not engines:
        faults.append(f"{name}: no segment engine cells")

    print(f"\n{name} ({path}): {len(assignment)} core cells, "
          + ", ".join(f"{count} {way}" for way, count in sorted(how.items())))
    print(f"{'region':<12} {'LUT':>6} {'free':>6} {'FF':>6} {'free':>6} {'RAMW':>5} {'free':>5} "
          f"{'EBR':>4} {'free':>4} {'fill':>6}  engines")
    fills = {}
    for region in floorplan.regions:
        need, have = demand[region], capacity.get(region, {})
        free = {kind: len(have.get(kind, [])) for kind in KINDS}
        ratios = [need[kind] / free[kind] if free[kind] else (float("inf") if need[kind] else 0.0)
                  for kind in ("TRELLIS_COMB", "TRELLIS_FF")]
        fill = max(ratios)
        fills[region] = fill
        side = sorted(e for e, r in engines.items() if r == region)
        print(f"{region:<12} {need['TRELLIS_COMB']:>6} {free['TRELLIS_COMB']:>6} {need['TRELLIS_FF']:>6} "
              f"{free['TRELLIS_FF']:>6} {need['TRELLIS_RAMW']:>5} {free['TRELLIS_RAMW']:>5} "
              f"{need['DP16KD']:>4} {free['DP16KD']:>4} {100 * fill:>5.1f}%  {len(side) if side else ''}")
        if fill > limit:
            faults.append(f"{name}: region {region} at {100 * fill:.1f}%, above {100 * limit:.0f}%")
        for kind in ("TRELLIS_RAMW", "DP16KD"):
            if need[kind] > free[kind]:
                faults.append(f"{name}: region {region} needs {need[kind]} {kind} on {free[kind]} sites")
    return faults, fills, engines, used_rules


def region_map(floorplan, shell_bels, bels, step=2):
    """Tile map of the regions, step by step tiles a character; lower case
    where the shell holds most BELs of the tiles."""
    letters = {}
    for region in floorplan.regions:
        choices = [c for c in region.upper() + "ABCDEFGHIJKLMNOPQRSTUVWXYZ" if c.isalnum()]
        choices = [c for c in choices if c.lower() not in {v.lower() for v in letters.values()}]
        letters[region] = region[-1] if region[-1].isdigit() else choices[0]
    logic = collections.Counter()
    shell = collections.Counter()
    for bel, kind in bels:
        match = core_regions.BEL.match(bel)
        if match and kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            tile = (int(match.group(1)), int(match.group(2)))
            logic[tile] += 1
            shell[tile] += bel in shell_bels
    xs = sorted({x for x, _ in logic})
    ys = sorted({y for _, y in logic})
    lines = []
    for y in range(ys[0], ys[-1] + 1, step):
        row = ""
        for x in range(xs[0], xs[-1] + 1, step):
            tiles = [(x + i, y + j) for i in range(step) for j in range(step) if (x + i, y + j) in logic]
            if not tiles:
                row += " "
                continue
            votes = collections.Counter(floorplan.tile_region.get(tile) for tile in tiles)
            region = votes.most_common(1)[0][0]
            used = sum(shell[tile] for tile in tiles) / sum(logic[tile] for tile in tiles)
            if region is None:
                row += ":" if used > 0.5 else "."
            else:
                row += letters[region].lower() if used > 0.5 else letters[region]
        lines.append(f"{y:>3} {row}")
    legend = ", ".join(f"{char} {region}" for region, char in letters.items())
    return lines, legend


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--regions", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--held", default="", help="regions held, all when empty")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--nextpnr", help="nextpnr command with device options, to list the BELs")
    source.add_argument("--bels", help="BEL list, one 'name type' a line")
    parser.add_argument("--map", action="store_true", help="print the region map only")
    parser.add_argument("images", nargs="*", help="NAME=packed.json")
    args = parser.parse_args()

    faults = []
    try:
        floorplan = core_regions.Floorplan(args.regions, args.held.split())
        prefixes, placement = core_regions.read_placement(args.placement)
        bels = device_bels(args.nextpnr) if args.nextpnr else read_bels(args.bels)
        shell_bels = set(placement.values())
        if args.map:
            lines, legend = region_map(floorplan, shell_bels, bels)
            print("\n".join(lines))
            print(f"{legend}, . remainder ({floorplan.remainder}); two by two tiles a character, "
                  f"lower case and : where the shell holds most BELs")
            return 0
        if not args.images:
            raise RegionError("no image given")
        results = {}
        for image in args.images:
            name, _, path = image.partition("=")
            if not path:
                raise RegionError(f"image '{image}' is not NAME=PATH")
            results[name] = image_report(name, path, floorplan, prefixes, shell_bels, bels, args.floorplan,
                                         args.limit)
            faults += results[name][0]
        used = set().union(*(result[3] for result in results.values()))
        for index, (_, _, text) in enumerate(floorplan.rules):
            if index not in used:
                faults.append(f"cell line {text} matches no core cell in any image")
    except (RegionError, NetlistError, OSError, ValueError) as error:
        print(f"region_fill: {error}")
        return 1

    print(f"\n{'region':<12} " + " ".join(f"{name:>8}" for name in results) + "   engines per side")
    for region in floorplan.regions:
        sides = " / ".join(str(sum(1 for r in engines.values() if r == region)) for _, _, engines, _ in results.values())
        print(f"{region:<12} " + " ".join(f"{100 * fills[region]:>7.1f}%" for _, fills, _, _ in results.values())
              + f"   {sides}")
    for fault in faults[:40]:
        print(f"region_fill: {fault}")
    print(f"region_fill: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}, "
          f"limit {100 * args.limit:.0f}% of the free LUT and flip-flop BELs")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
