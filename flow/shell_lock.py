# =============================================================================
# shell_lock.py : nextpnr pre-place hook, shell BELs, block RAMs, core regions
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import core_regions

placement_path = os.environ.get("SHELL_PLACEMENT", "")
floorplan_path = os.environ["FLOORPLAN"]
regions_path = os.environ.get("REGIONS", "")
held = os.environ.get("HELD_REGIONS", "").split()

# committed placement, absent while a new one is made
prefixes = ()
placement = {}
if placement_path and os.path.exists(placement_path):
    prefixes, placement = core_regions.read_placement(placement_path)

# device and netlist
bel_ids = {}
bel_types = {}
for bel in ctx.getBels():
    bel_ids[str(bel)] = bel
    bel_types[str(bel)] = ctx.getBelType(bel)
cells = core_regions.ctx_cells(ctx)
keys = core_regions.shell_keys(cells, prefixes) if prefixes else {}

# floorplanned block RAMs; a range marked for one image is absent in the other
block_sites, image_of = core_regions.block_sites(
    floorplan_path, [bel for bel, kind in bel_types.items() if kind == "DP16KD"])
absent = sorted(name for name in block_sites if name not in cells)
unmarked = [name for name in absent if name not in image_of]
if unmarked:
    raise RuntimeError(f"{floorplan_path}: {len(unmarked)} block RAMs not in the design, first {unmarked[0]}")
images = sorted({image_of[name] for name in absent})
partial = [name for name in block_sites if name in cells and image_of.get(name) in images]
if partial:
    raise RuntimeError(f"{floorplan_path}: {partial[0]} present, other blocks of its image range absent")
block_sites = {name: bel for name, bel in block_sites.items() if name in cells}
taken = {bel: name for name, bel in block_sites.items()}

# lock shell and floorplanned block RAMs
missing = sorted(set(placement) - set(keys))
if missing:
    raise RuntimeError(f"{len(missing)} committed shell cells not in the design, first {missing[0]}")
for key, name in keys.items():
    if key not in placement:
        raise RuntimeError(f"shell cell {name} ({key}) has no committed BEL")
    if placement[key] in taken:
        raise RuntimeError(f"shell cell {key} sits on floorplanned site {placement[key]}")
    ctx.cells[name].setAttr("BEL", placement[key])
for name, bel in block_sites.items():
    if cells[name][0] != "DP16KD":
        raise RuntimeError(f"{floorplan_path}: {name} is a {cells[name][0]}, not a block RAM")
    ctx.cells[name].setAttr("BEL", bel)
print(f"shell_lock: {len(keys)} shell cells locked, {len(block_sites)} block RAMs on floorplan sites"
      + (f", ranges of {', '.join(images)} absent" if images else ""))

# core regions
# Every core logic cell is fenced, the fallback region included, because
# the static legaliser rips up any cell outside a cluster whatever its
# strength, and a region never holds a shell BEL. The fallback (remainder)
# region also holds the LUT BELs of the other regions, which fence their own
# cells: kept to themselves, the link regions' unused BELs raised the
# legaliser's move by half and the wire by 5% (scripts/core_regions.py gives
# why the flip-flops stay with their region). The regions are cut around
# the committed shell, so a run that makes a new shell placement goes
# without them.
if regions_path and not placement:
    print("shell_lock: no committed shell placement, core regions not applied")
elif regions_path:
    floorplan = core_regions.Floorplan(regions_path, held)
    assignment, how = core_regions.assign(floorplan, cells, set(keys.values()))
    block_region = {name: assignment[name] for name in block_sites}
    membership = core_regions.Membership(floorplan, placement.values(), block_sites, block_region)
    sizes = {}
    for region in floorplan.regions:
        ctx.createRectangularRegion(region, 1, 1, 0, 0)
        sizes[region] = 0
    for name, kind in bel_types.items():
        for region in membership.regions(name, kind):
            ctx.addBelToRegion(region, bel_ids[name])
            sizes[region] += 1
    for name, region in assignment.items():
        ctx.constrainCellToRegion(name, region)
    for name, bel in block_sites.items():
        if membership.region(bel, "DP16KD") != assignment[name]:
            raise RuntimeError(f"{name} of region {assignment[name]} has its floorplan site {bel} outside it")
    counts = {region: 0 for region in floorplan.regions}
    for region in assignment.values():
        counts[region] += 1
    print(f"shell_lock: {len(assignment)} core cells in {len(floorplan.regions)} regions of {regions_path} ("
          + ", ".join(f"{count} {way}" for way, count in sorted(how.items())) + ")")
    for region in floorplan.regions:
        print(f"shell_lock:   {region:<12} {counts[region]:>6} cells {sizes[region]:>6} BELs")
