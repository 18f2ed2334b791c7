#!/usr/bin/env python3
# =============================================================================
# shell_clusters.py : packed clusters of shell cells, per image
# =============================================================================

import argparse
import sys

from shell_cells import NetlistError, chain_links, load_top, packer_key

# Ports through which nextpnr's ECP5 packer ties cells into one cluster: an FF
# whose DI stays connected sits in the slot of the LUT that drives it, LUT5 to
# LUT7 muxes join combs over F1 and FXA/FXB, carries join over FCI, and a
# distributed RAM comb joins its RAMW cell over WAD and WD.
CLUSTER_INPUTS = {
    "TRELLIS_FF": ("DI",),
    "TRELLIS_COMB": ("F1", "FXA", "FXB", "FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WD"),
}


def clusters(path, prefixes):
    top = load_top(path)
    cells = top.get("cells", {})
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    parent = {name: name for name in cells}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in cells.items():
        for port in CLUSTER_INPUTS.get(cell["type"], ()):
            for bit in cell["connections"].get(port, []):
                source = driver.get(bit) if isinstance(bit, int) else None
                if source is not None:
                    parent[find(name)] = find(source)

    links = chain_links(cells)
    is_shell = lambda name: name.startswith(tuple(prefixes))

    def key(name):
        if is_shell(name):
            return name
        if name.startswith("$nextpnr_"):
            carry = packer_key(name, links, is_shell)
            if carry is not None:
                return carry
        return "<core>"

    members = {}
    for name in cells:
        members.setdefault(find(name), []).append(name)
    result = {}
    for group in members.values():
        keys = sorted(key(name) for name in group)
        if any(k != "<core>" for k in keys):
            for name in group:
                if key(name) != "<core>":
                    result[key(name)] = tuple(keys)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", action="append", required=True)
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    args = parser.parse_args()

    try:
        images = [clusters(path, args.prefix) for path in [args.first, args.second] if path]
    except NetlistError as error:
        print(f"shell_clusters: {error}")
        return 1

    faults = 0
    for path, image in zip([args.first, args.second], images):
        mixed = sorted({members for members in image.values() if "<core>" in members})
        print(f"shell_clusters: {path}: {len(image)} shell cells, {len(mixed)} clusters shared with core cells")
        for members in mixed[:40]:
            print("  shared: " + " + ".join(members))
        faults += len(mixed)
    if len(images) == 2:
        first, second = images
        differ = sorted(k for k in set(first) | set(second) if first.get(k) != second.get(k))
        print(f"shell_clusters: {len(differ)} shell cells in different clusters between the images")
        for name in differ[:40]:
            print(f"  {name}: {' + '.join(first.get(name, ('absent',)))}  |  "
                  f"{' + '.join(second.get(name, ('absent',)))}")
        faults += len(differ)
    print(f"shell_clusters: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
