# =============================================================================
# shell_lock.py : nextpnr pre-place hook, shell BELs and core region
# =============================================================================

import os

placement_path = os.environ["SHELL_PLACEMENT"]
core_region = [int(value) for value in os.environ.get("CORE_REGION", "").split()]
logic_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

# committed placement
prefixes = None
placement = {}
for line in open(placement_path):
    fields = line.split()
    if line.startswith("# prefixes"):
        prefixes = tuple(fields[2:])
    if not fields or line.startswith("#"):
        continue
    placement[fields[0]] = fields[1]
if not prefixes or not placement:
    raise RuntimeError(f"{placement_path}: no prefixes line or no cells")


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


# lock shell, fence core if a region is set
if core_region:
    ctx.createRectangularRegion("core", *core_region)
locked = set()
for name, cell in ctx.cells:
    key = name if name.startswith(prefixes) else packer_key(name) if name.startswith("$nextpnr_") else None
    if key is not None:
        if key not in placement:
            raise RuntimeError(f"shell cell {name} ({key}) has no committed BEL")
        cell.setAttr("BEL", placement[key])
        locked.add(key)
    elif core_region and cell.type in logic_types:
        ctx.constrainCellToRegion(name, "core")

missing = sorted(set(placement) - locked)
if missing:
    raise RuntimeError(f"{len(missing)} committed shell cells not in the design, first {missing[0]}")
print(f"shell_lock: {len(locked)} shell cells locked, core region {core_region or 'none'}")
