# =============================================================================
# pre_route.py : nextpnr pre-route hook, shell lock and core region check
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
import core_regions
import placement_check

# The static legaliser can move a locked shell cell, and the shell
# comparison would only see it after a route of an hour or more, so the run
# stops here on any difference.
placement_path = os.environ.get("SHELL_PLACEMENT", "")
floorplan_path = os.environ["FLOORPLAN"]
regions_path = os.environ.get("REGIONS", "")
held = os.environ.get("HELD_REGIONS", "").split()
if not placement_path:
    raise RuntimeError("pre_route: SHELL_PLACEMENT not set, the shell lock cannot be checked")
prefixes, placement = core_regions.read_placement(placement_path)

# placed netlist
cells = core_regions.ctx_cells(ctx)
placed = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        placed[name] = (str(cell.bel), int(cell.belStrength))
ebr = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        ebr.append(str(bel))
sites, _ = core_regions.block_sites(floorplan_path, ebr)
sites = {name: bel for name, bel in sites.items() if name in cells}

# check
floorplan = core_regions.Floorplan(regions_path, held) if regions_path else None
faults, summary = placement_check.check(cells, placed, prefixes, placement, sites, floorplan)
if placement_check.report(faults, summary, "pre_route"):
    raise RuntimeError(f"pre_route: {len(faults)} placement faults, run stopped before routing")
