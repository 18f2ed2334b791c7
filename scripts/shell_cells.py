# =============================================================================
# shell_cells.py : shell cell keys of a packed or routed netlist
# =============================================================================

import json
import sys

CARRY_IN = "FCI"
CARRY_OUT = "FCO"
PACKER_PREFIX = "$nextpnr_"


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Routed JSON
# -----------------------------------------------------------------------------

def load_top(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"{path}: cannot read: {error}")
    modules = design.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise NetlistError(f"{path}: no modules")
    tops = [module for module in modules.values()
            if module.get("attributes", {}).get("top") not in (None, "0", 0,
                                                                "00000000000000000000000000000000")]
    if len(tops) != 1:
        tops = [module for module in modules.values() if module.get("cells")]
    if len(tops) != 1:
        raise NetlistError(f"{path}: cannot identify the top module")
    return tops[0]


def chain_links(cells):
    """Map each cell to its carry neighbours, from the FCI/FCO nets."""
    driver_of = {}
    for name, cell in cells.items():
        for bit in cell["connections"].get(CARRY_OUT, []):
            driver_of[bit] = name
    links = {name: {} for name in cells}
    for name, cell in cells.items():
        for bit in cell["connections"].get(CARRY_IN, []):
            upstream = driver_of.get(bit)
            if upstream is not None:
                links[name]["up"] = upstream
                links[upstream]["down"] = name
    return links


def packer_key(name, links, is_shell):
    """Key a packer-made carry cell by its distance from the nearest shell cell.

    Packer cells are numbered across the whole design, so their names differ
    between images even where the shell is identical.
    """
    for direction, back in (("up", "down"), ("down", "up")):
        cursor, hops = name, 0
        while cursor is not None and hops < 64:
            cursor = links[cursor].get(direction)
            hops += 1
            if cursor is not None and is_shell(cursor):
                return f"{cursor}~{back}{hops}"
    return None


def shell_cells(path, prefixes):
    top = load_top(path)
    cells = top.get("cells", {})
    links = chain_links(cells)
    is_shell = lambda name: name.startswith(tuple(prefixes))
    result = {}
    for name, cell in cells.items():
        if is_shell(name):
            key = name
        elif name.startswith(PACKER_PREFIX):
            key = packer_key(name, links, is_shell)
            if key is None:
                continue
        else:
            continue
        if key in result:
            raise NetlistError(f"{path}: shell key {key} is not unique")
        attributes = cell.get("attributes", {})
        result[key] = {
            "name": name,
            "type": cell.get("type"),
            "parameters": cell.get("parameters", {}),
            "bel": attributes.get("NEXTPNR_BEL"),
        }
    return result


def main():
    arguments = sys.argv[1:]
    count_only = arguments[:1] == ["--count"]
    if count_only:
        arguments = arguments[1:]
    if len(arguments) < 2:
        print("usage: shell_cells.py [--count] NETLIST PREFIX...")
        return 2
    netlist, prefixes = arguments[0], arguments[1:]
    try:
        cells = shell_cells(netlist, prefixes)
    except NetlistError as error:
        print(f"shell_cells: {error}")
        return 1
    if not cells:
        print(f"shell_cells: no cells under {' '.join(prefixes)} in {netlist}")
        return 1
    if count_only:
        print(f"shell_cells: {len(cells)} cells under {' '.join(prefixes)}")
        return 0
    for key, cell in sorted(cells.items()):
        print(key, cell["type"], cell["bel"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
