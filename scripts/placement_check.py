#!/usr/bin/env python3
# =============================================================================
# placement_check.py : shell lock and core regions of a placed image
# =============================================================================

import argparse
import sys

import core_regions
from core_regions import RegionError
from shell_cells import NetlistError, load_top

USER = 6
SHOWN = 20


def check(cells, placed, prefixes, placement, sites, floorplan):
    """Faults of one placement.

    cells is the table of core_regions.assign(), placed maps a cell name to
    its BEL and strength. Every committed shell cell and floorplanned block
    RAM must sit on its BEL at user strength, and every core cell inside its
    region.
    """
    faults = []
    keys = core_regions.shell_keys(cells, prefixes)
    for key in sorted(set(placement) | set(keys)):
        name = keys.get(key)
        if name is None:
            faults.append(f"shell cell {key} not in the design")
        elif key not in placement:
            faults.append(f"shell cell {name} ({key}) has no committed BEL")
        else:
            bel, strength = placed.get(name, (None, None))
            if bel != placement[key]:
                faults.append(f"shell cell {key} on {bel}, committed {placement[key]}")
            elif strength != USER:
                faults.append(f"shell cell {key} at strength {strength}, not user ({USER})")
    for name, site in sorted(sites.items()):
        bel, strength = placed.get(name, (None, None))
        if bel != site or strength != USER:
            faults.append(f"block RAM {name} on {bel} at strength {strength}, floorplan {site}")
    shell_faults = len(faults)

    outside = 0
    if floorplan is not None:
        assignment, _ = core_regions.assign(floorplan, cells, set(keys.values()))
        block_region = {name: assignment[name] for name in sites if name in assignment}
        membership = core_regions.Membership(floorplan, placement.values(), sites, block_region)
        for name, region in sorted(assignment.items()):
            bel, _ = placed.get(name, (None, None))
            where = membership.region(bel, cells[name][0]) if bel else None
            if not bel or region not in membership.regions(bel, cells[name][0]):
                outside += 1
                faults.append(f"core cell {name} on {bel} ({where or 'no region'}), region {region}")
        regions = f", {len(assignment) - outside} of {len(assignment)} core cells inside their regions"
    else:
        regions = ", core regions not checked"
    summary = (f"{len(keys)} shell cells and {len(sites)} block RAMs, {shell_faults} off their BEL or unlocked"
               + regions)
    return faults, summary


def report(faults, summary, tool):
    for fault in faults[:SHOWN]:
        print(f"{tool}: {fault}")
    if len(faults) > SHOWN:
        print(f"{tool}: ... {len(faults) - SHOWN} more")
    print(f"{tool}: {'FAIL' if faults else 'PASS'}, {summary}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--regions", help="core region file; without it only the shell is checked")
    parser.add_argument("--held", default="", help="regions held, all when empty")
    parser.add_argument("--bels", required=True, help="device BEL list, one 'name type' a line")
    parser.add_argument("placed", help="nextpnr --write output after placement")
    args = parser.parse_args()
    try:
        prefixes, placement = core_regions.read_placement(args.placement)
        ebr = [line.split()[0] for line in open(args.bels) if line.split()[1:] == ["DP16KD"]]
        top = load_top(args.placed)
        cells = core_regions.json_cells(top)
        sites, _ = core_regions.block_sites(args.floorplan, ebr)
        sites = {name: bel for name, bel in sites.items() if name in cells}
        floorplan = core_regions.Floorplan(args.regions, args.held.split()) if args.regions else None
        placed = {}
        for name, cell in top.get("cells", {}).items():
            attributes = cell.get("attributes", {})
            if "NEXTPNR_BEL" in attributes:
                strength = attributes.get("BEL_STRENGTH", 0)
                placed[name] = (attributes["NEXTPNR_BEL"], strength if isinstance(strength, int) else int(strength, 2))
        if not placed:
            raise RegionError(f"{args.placed}: no placed cell")
        faults, summary = check(cells, placed, prefixes, placement, sites, floorplan)
    except (RegionError, NetlistError, OSError, ValueError, IndexError) as error:
        print(f"placement_check: {error}")
        return 1
    return report(faults, summary, "placement_check")


if __name__ == "__main__":
    sys.exit(main())
