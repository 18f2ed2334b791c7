# =============================================================================
# core_regions.py : core region file, cell assignment and region tiles
# =============================================================================

import collections
import re

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
FALLBACK = "*"
NEIGHBOUR_FANOUT = 32

# Ports through which the ECP5 packer ties a cell to the cell that drives
# them (see scripts/shell_clusters.py), with the driver types that form a
# cluster. A cluster must lie in one region, or the legaliser cannot place it.
CLUSTER_INPUTS = {
    "TRELLIS_FF": {"DI": ("TRELLIS_COMB",)},
    "TRELLIS_COMB": {port: ("TRELLIS_COMB", "TRELLIS_RAMW")
                     for port in ("F1", "FXA", "FXB", "FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WD")},
}


class RegionError(Exception):
    pass


# -----------------------------------------------------------------------------
# Region file
# -----------------------------------------------------------------------------

def pattern_regex(text):
    """Prefix pattern with [a..b] index ranges and * for any characters."""
    parts = []
    for token in re.split(r"(\[\d+\.\.\d+\]|\*)", text):
        if token == "*":
            parts.append(".*")
        elif re.fullmatch(r"\[\d+\.\.\d+\]", token):
            low, high = map(int, token[1:-1].split(".."))
            if low > high:
                raise RegionError(f"empty range {token}")
            parts.append(r"\[(?:" + "|".join(str(i) for i in range(low, high + 1)) + r")\]")
        else:
            parts.append(re.escape(token))
    return re.compile("".join(parts))


class Floorplan:
    """Regions of the file; with held names, the other regions give their
    tiles to the remainder region and their cells to the fallback line."""

    def __init__(self, path, held=()):
        self.path = path
        self.regions = []
        self.areas = collections.defaultdict(list)
        self.rules = []
        self.fallback = None
        self.remainder = None
        for number, line in enumerate(open(path), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if fields[0] == "area" and fields[2:] == ["remainder"]:
                if self.remainder is not None:
                    raise RegionError(f"{where}: second remainder region")
                if fields[1] not in self.regions:
                    self.regions.append(fields[1])
                self.remainder = fields[1]
            elif fields[0] == "area" and len(fields) == 6 and all(f.isdigit() for f in fields[2:]):
                x0, y0, x1, y1 = map(int, fields[2:])
                if x0 > x1 or y0 > y1:
                    raise RegionError(f"{where}: corners out of order")
                if fields[1] not in self.regions:
                    self.regions.append(fields[1])
                self.areas[fields[1]].append((x0, y0, x1, y1))
            elif fields[0] == "cells" and len(fields) == 3:
                if fields[2] not in self.regions:
                    raise RegionError(f"{where}: region {fields[2]} has no area line above")
                if fields[1] == FALLBACK:
                    if self.fallback is not None:
                        raise RegionError(f"{where}: second fallback line")
                    self.fallback = fields[2]
                else:
                    try:
                        self.rules.append((pattern_regex(fields[1]), fields[2], fields[1]))
                    except RegionError as error:
                        raise RegionError(f"{where}: {error}")
            else:
                raise RegionError(f"{where}: cannot read '{line.strip()}'")
        if not self.regions or not self.rules:
            raise RegionError(f"{path}: no regions or no cell lines")
        if self.fallback is None:
            raise RegionError(f"{path}: no fallback line (cells * <region>)")
        if held:
            unknown = sorted(set(held) - set(self.regions))
            if unknown:
                raise RegionError(f"{path}: no region {unknown[0]} to hold")
            if self.remainder is None:
                raise RegionError(f"{path}: regions can be dropped only into a remainder region")
            kept = set(held) | {self.remainder, self.fallback}
            self.regions = [region for region in self.regions if region in kept]
            self.rules = [(regex, region if region in kept else self.fallback, text)
                          for regex, region, text in self.rules]
            for region in list(self.areas):
                if region not in kept:
                    del self.areas[region]
        self.tile_region = {}
        for region in self.regions:
            for x0, y0, x1, y1 in self.areas[region]:
                for x in range(x0, x1 + 1):
                    for y in range(y0, y1 + 1):
                        other = self.tile_region.get((x, y))
                        if other is not None and other != region:
                            raise RegionError(f"{path}: tile X{x}/Y{y} in both {other} and {region}")
                        self.tile_region[(x, y)] = region

    def rule_region(self, name):
        rule = self.rule_of(name)
        return None if rule is None else self.rules[rule][1]

    def rule_of(self, name):
        for index, (regex, _, _) in enumerate(self.rules):
            if regex.match(name):
                return index
        return None

    def region_of_tile(self, x, y):
        return self.tile_region.get((x, y), self.remainder)


# -----------------------------------------------------------------------------
# Cell assignment
# -----------------------------------------------------------------------------

# Yosys names a cell after a net it drives or, failing that, one it reads
# (<net>_LUT4_Z drives the net, <net>_LUT4_D reads it on input D), and
# derived names chain these steps. A cell whose name takes a step through an
# input may sit in any unit that reads a net of another, so it follows its
# cluster or its neighbours instead of its name.
CELL_STEP = re.compile(r"_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DPR16X4|DP16KD|L6MUX21|PFUMX)_([A-Z]+[0-9]*)")
OUTPUT_PORTS = {"Z", "Q", "F", "F0", "F1", "S0", "S1", "COUT", "OFX", "DO"}


def own_name(name, kind):
    return all(port in OUTPUT_PORTS or port.startswith("DO") for port in CELL_STEP.findall(name))


def assign(floorplan, cells, locked):
    """Give every core logic cell its region.

    cells maps a name to (type, [(port, net, is_output)]); locked holds the
    shell cells, which get no region. Cells matched by a cell line keep it,
    a packer cluster takes the region of most of its matched members, and
    the rest follow the cells they share nets with, or the fallback.
    Returns the assignment and a count of how each cell got its region.
    """
    driver = {}
    users = collections.defaultdict(list)
    for name, (kind, ports) in cells.items():
        for port, net, is_output in ports:
            if net is None:
                continue
            if is_output:
                driver[net] = name
            else:
                users[net].append(name)

    core = [name for name, (kind, _) in cells.items() if kind in LOGIC_TYPES and name not in locked]
    parent = {name: name for name in core}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in core:
        kind, ports = cells[name]
        joins = CLUSTER_INPUTS.get(kind, {})
        for port, net, is_output in ports:
            if is_output or net is None or port not in joins:
                continue
            source = driver.get(net)
            if source in parent and cells[source][0] in joins[port]:
                parent[find(name)] = find(source)

    groups = collections.defaultdict(list)
    for name in core:
        groups[find(name)].append(name)

    result = {}
    how = collections.Counter()
    open_groups = []
    for members in groups.values():
        votes = collections.Counter()
        named = 0
        for name in members:
            region = floorplan.rule_region(name) if own_name(name, cells[name][0]) else None
            if region is not None:
                # a flip-flop carries the name of its own register, a LUT
                # often that of a net it reads, so the flip-flop decides
                votes[region] += 2 if cells[name][0] == "TRELLIS_FF" else 1
                named += 1
        if votes:
            region = max(votes, key=lambda r: (votes[r], -floorplan.regions.index(r)))
            for name in members:
                result[name] = region
            how["by name"] += named
            how["by cluster"] += len(members) - named
            if len(votes) > 1:
                how["clusters split by name"] += 1
        else:
            open_groups.append(members)

    # unnamed cells follow their neighbours, a few passes outward
    for _ in range(4):
        still_open = []
        for members in open_groups:
            votes = collections.Counter()
            for name in members:
                for port, net, is_output in cells[name][1]:
                    if net is None:
                        continue
                    fanout = users.get(net, [])
                    if len(fanout) > NEIGHBOUR_FANOUT:
                        continue
                    for other in fanout + [driver.get(net)]:
                        region = result.get(other)
                        if region is not None:
                            votes[region] += 1
            if votes:
                region = max(votes, key=lambda r: (votes[r], -floorplan.regions.index(r)))
                for name in members:
                    result[name] = region
                how["by neighbours"] += len(members)
            else:
                still_open.append(members)
        if len(still_open) == len(open_groups):
            break
        open_groups = still_open
    for members in open_groups:
        for name in members:
            result[name] = floorplan.fallback
        how["by fallback"] += len(members)
    return result, how


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def json_cells(top):
    """Cell table of assign() from the top module of a nextpnr JSON netlist."""
    cells = {}
    for name, cell in top.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        ports = []
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    ports.append((port, bit, directions.get(port) == "output"))
        cells[name] = (cell["type"], ports)
    return cells


def shell_keys(cells, prefixes):
    """Shell cell of each committed key.

    Packer carry cells are numbered across the whole design, so one that
    continues a shell carry chain is keyed by its distance from the nearest
    shell cell (<shell cell>~up1), as scripts/shell_cells.py does.
    """
    is_shell = lambda name: name.startswith(tuple(prefixes))
    carry_driver = {}
    for name, (kind, ports) in cells.items():
        for port, net, is_output in ports:
            if is_output and port == "FCO":
                carry_driver[net] = name
    upstream, downstream = {}, {}
    for name, (kind, ports) in cells.items():
        for port, net, is_output in ports:
            if not is_output and port == "FCI" and net in carry_driver:
                upstream[name] = carry_driver[net]
                downstream[carry_driver[net]] = name
    keys = {}
    for name in cells:
        key = name if is_shell(name) else None
        if key is None and name.startswith("$nextpnr_"):
            for links, back in ((upstream, "down"), (downstream, "up")):
                cursor, hops = name, 0
                while cursor is not None and hops < 64 and key is None:
                    cursor = links.get(cursor)
                    hops += 1
                    if cursor is not None and is_shell(cursor):
                        key = f"{cursor}~{back}{hops}"
                if key is not None:
                    break
        if key is not None:
            if key in keys:
                raise RegionError(f"shell key {key} is not unique")
            keys[key] = name
    return keys


def ctx_cells(ctx):
    """Cell table of assign() from a nextpnr context."""
    cells = {}
    for name, cell in ctx.cells:
        ports = []
        for port, info in cell.ports:
            if info.net is not None:
                ports.append((port, info.net.name, str(info.type).endswith("PORT_OUT")))
        cells[name] = (cell.type, ports)
    return cells


def read_placement(path):
    """Committed shell placement: prefixes and key to BEL."""
    prefixes = ()
    placement = {}
    for line in open(path):
        fields = line.split()
        if line.startswith("# prefixes"):
            prefixes = tuple(fields[2:])
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 2:
            raise RegionError(f"{path}: cannot read '{line.strip()}'")
        placement[fields[0]] = fields[1]
    if not prefixes or not placement:
        raise RegionError(f"{path}: no prefixes line or no cells")
    return prefixes, placement


# -----------------------------------------------------------------------------
# Block RAM floorplan
# -----------------------------------------------------------------------------

def block_sites(path, ebr_bels):
    """Sites of flow/floorplan.txt.

    ebr_bels lists the DP16KD BEL names of the device. Returns the site of
    every block and, for ranges that only one image holds, the image name of
    each such block.
    """
    rows = collections.defaultdict(list)
    for bel in ebr_bels:
        x, y = map(int, BEL.match(bel).groups()[:2])
        rows[y].append((x, bel))
    for row in rows.values():
        row.sort()
    sites = {}
    image_of = {}
    ranges = re.compile(r"(.*)\[(\d+)\.\.(\d+)\](.*)")
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        image = fields.pop() if len(fields) in (4, 5) and not fields[-1].isdigit() else None
        match = ranges.fullmatch(fields[0]) if len(fields) in (3, 4) else None
        if not match or not re.fullmatch(r"Y\d+", fields[1]) or not re.fullmatch(r"X\d+", fields[2]) \
                or int(fields[1][1:]) not in rows or (len(fields) == 4 and not fields[3].isdigit()):
            raise RegionError(f"{path}: cannot read '{line.strip()}'")
        head, low, high, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        step = int(fields[3]) if len(fields) == 4 else 1
        row = [bel for x, bel in rows[int(fields[1][1:])] if x >= int(fields[2][1:])][::step]
        if len(row) < high - low + 1:
            raise RegionError(f"{path}: {fields[0]} runs past the end of row {fields[1]}")
        for index in range(low, high + 1):
            name = f"{head}[{index}]{tail}"
            sites[name] = row[index - low]
            if image is not None:
                image_of[name] = image
    taken = {}
    for name, bel in sites.items():
        if bel in taken:
            raise RegionError(f"{path}: {name} and {taken[bel]} share {bel}")
        taken[bel] = name
    return sites, image_of


# -----------------------------------------------------------------------------
# Region BELs
# -----------------------------------------------------------------------------

BEL = re.compile(r"X(\d+)/Y(\d+)/(.+)")


class Membership:
    """Which BELs a region holds.

    A region takes the logic BELs of its tiles except those of locked shell
    cells. The flip-flops of a tile share one clock and one LSR net, so a
    tile that holds a shell flip-flop gives none of its flip-flops to the
    core, and one that holds any shell cell gives no distributed RAM. A
    floorplanned block RAM site belongs only to the region of its block.
    """

    def __init__(self, floorplan, shell_bels, sites, block_region):
        self.floorplan = floorplan
        self.shell_bels = set(shell_bels)
        self.shell_tiles = set()
        self.shell_ff_tiles = set()
        for bel in self.shell_bels:
            match = BEL.match(bel)
            if match:
                tile = (int(match.group(1)), int(match.group(2)))
                self.shell_tiles.add(tile)
                if re.fullmatch(r"SLICE[A-D]\.FF[01]", match.group(3)):
                    self.shell_ff_tiles.add(tile)
        self.site_region = {bel: block_region[block] for block, bel in sites.items() if block in block_region}

    def region(self, bel, kind):
        """Region that holds the BEL, or None."""
        match = BEL.match(bel)
        if not match or kind not in LOGIC_TYPES or bel in self.shell_bels:
            return None
        tile = (int(match.group(1)), int(match.group(2)))
        if kind == "TRELLIS_FF" and tile in self.shell_ff_tiles:
            return None
        if kind == "TRELLIS_RAMW" and tile in self.shell_tiles:
            return None
        if kind == "DP16KD" and bel in self.site_region:
            return self.site_region[bel]
        return self.floorplan.region_of_tile(*tile)

    def regions(self, bel, kind):
        """Regions that may take a cell on the BEL.

        A region fences its own cells and shares its LUT BELs with the
        remainder region, so the LUTs that its cells leave free stay open to
        the rest of the core. Its flip-flops, distributed RAM and block RAM
        sites stay its own: the flip-flops of a tile share one clock and LSR
        net, and with shared flip-flop BELs the legaliser left first-stage
        synchronizer flip-flops outside their region.
        """
        own = self.region(bel, kind)
        if own is None:
            return ()
        remainder = self.floorplan.remainder
        if own == remainder or remainder is None or kind != "TRELLIS_COMB":
            return (own,)
        return (own, remainder)

    def region_bels(self, bels):
        """Region to type to BEL names, from (name, type) pairs of the device."""
        result = collections.defaultdict(lambda: collections.defaultdict(list))
        for bel, kind in bels:
            for region in self.regions(bel, kind):
                result[region][kind].append(bel)
        return result
