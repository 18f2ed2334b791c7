# =============================================================================
# shell_lock.py : nextpnr pre-place hook, shell BELs and block RAM sites
# =============================================================================

import os
import re

placement_path = os.environ.get("SHELL_PLACEMENT", "")
floorplan_path = os.environ["FLOORPLAN"]
core_region = [int(value) for value in os.environ.get("CORE_REGION", "").split()]
logic_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# committed placement, absent while a new one is made
prefixes = ()
placement = {}
if placement_path and os.path.exists(placement_path):
    for line in open(placement_path):
        fields = line.split()
        if line.startswith("# prefixes"):
            prefixes = tuple(fields[2:])
        if not fields or line.startswith("#"):
            continue
        placement[fields[0]] = fields[1]
    if not prefixes or not placement:
        raise RuntimeError(f"{placement_path}: no prefixes line or no cells")

# block RAM sites by row, in column order
site = re.compile(r"X(\d+)/Y(\d+)/")
rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y = map(int, site.match(str(bel)).groups())
        rows.setdefault(y, []).append((x, str(bel)))
for row in rows.values():
    row.sort()

# floorplanned block RAMs, each range on consecutive sites of one row
block_sites = {}
ranges = re.compile(r"(.*)\[(\d+)\.\.(\d+)\](.*)")
for line in open(floorplan_path):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    match = ranges.fullmatch(fields[0]) if len(fields) in (3, 4) else None
    if not match or not re.fullmatch(r"Y\d+", fields[1]) or not re.fullmatch(r"X\d+", fields[2]) \
            or int(fields[1][1:]) not in rows or (len(fields) == 4 and not fields[3].isdigit()):
        raise RuntimeError(f"{floorplan_path}: cannot read '{line.strip()}'")
    head, low, high, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    step = int(fields[3]) if len(fields) == 4 else 1
    sites = [bel for x, bel in rows[int(fields[1][1:])] if x >= int(fields[2][1:])][::step]
    if len(sites) < high - low + 1:
        raise RuntimeError(f"{floorplan_path}: {fields[0]} runs past the end of row {fields[1]}")
    for index in range(low, high + 1):
        block_sites[f"{head}[{index}]{tail}"] = sites[index - low]
taken = {}
for name, bel in block_sites.items():
    if bel in taken:
        raise RuntimeError(f"{floorplan_path}: {name} and {taken[bel]} share {bel}")
    taken[bel] = name


# carry neighbours
upstream = {}
downstream = {}
for name, cell in ctx.cells:
    if "FCI" in cell.ports and cell.ports["FCI"].net is not None:
        driver = cell.ports["FCI"].net.driver.cell
        if driver is not None:
            upstream[name] = driver.name
            downstream[driver.name] = name


def packer_key(name):
    for links, back in ((upstream, "down"), (downstream, "up")):
        cursor, hops = name, 0
        while cursor is not None and hops < 64:
            cursor = links.get(cursor)
            hops += 1
            if cursor is not None and cursor.startswith(prefixes):
                return f"{cursor}~{back}{hops}"
    return None


# lock shell and floorplanned block RAMs, fence core if a region is set
if core_region:
    ctx.createRectangularRegion("core", *core_region)
locked = set()
floorplanned = 0
for name, cell in ctx.cells:
    key = None
    if prefixes:
        key = name if name.startswith(prefixes) else packer_key(name) if name.startswith("$nextpnr_") else None
    if key is not None:
        if key not in placement:
            raise RuntimeError(f"shell cell {name} ({key}) has no committed BEL")
        cell.setAttr("BEL", placement[key])
        locked.add(key)
    elif name in block_sites:
        if cell.type != "DP16KD":
            raise RuntimeError(f"{floorplan_path}: {name} is a {cell.type}, not a block RAM")
        cell.setAttr("BEL", block_sites[name])
        floorplanned += 1
    elif core_region and cell.type in logic_types:
        ctx.constrainCellToRegion(name, "core")

if floorplanned != len(block_sites):
    raise RuntimeError(f"{floorplan_path}: {len(block_sites) - floorplanned} block RAMs not in the design")
missing = sorted(set(placement) - locked)
if missing:
    raise RuntimeError(f"{len(missing)} committed shell cells not in the design, first {missing[0]}")
clashes = sorted(key for key in locked if placement[key] in taken)
if clashes:
    raise RuntimeError(f"shell cell {clashes[0]} sits on floorplanned site {placement[clashes[0]]}")
print(f"shell_lock: {len(locked)} shell cells locked, {floorplanned} of {len(block_sites)} "
      f"block RAMs on floorplan sites, core region {core_region or 'none'}")
