#!/usr/bin/env python3
# =============================================================================
# scan_lengths.py
# Chain lengths of a scan run against flop counts
# =============================================================================

"""Check the chain lengths that the top's scan bench learned against the scan
flops counted in the two netlists.

usage: scan_lengths.py LOG TOP_NETLIST TILE_NETLIST
"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s", re.M)
TILE = re.compile(r"^\s*jdd_tile\s+\S+\s*\(", re.M)
CHAIN = re.compile(r"^SCAN chain\s+(\d+)\s+length\s+(\d+)\s", re.M)


def count(pattern, path):
    with open(path) as netlist:
        return len(pattern.findall(netlist.read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("top_netlist")
    parser.add_argument("tile_netlist")
    args = parser.parse_args()

    tiles = count(TILE, args.top_netlist)
    tile_flops = count(SCAN_FLOP, args.tile_netlist)
    top_flops = count(SCAN_FLOP, args.top_netlist)
    expected_total = tiles * tile_flops + top_flops
    print(f"SCAN LENGTH netlists: {tiles} tiles of {tile_flops} scan flops, "
          f"{top_flops} in the top, {expected_total} in all")

    with open(args.log) as log:
        lengths = {}
        for chain, length in CHAIN.findall(log.read()):
            lengths.setdefault(int(chain), []).append(int(length))

    # Chain k passes through tile k, the last chain through no tile
    errors = []
    if tiles == 0 or tile_flops == 0 or top_flops == 0:
        errors.append("a netlist holds no tiles or no scan flops")
    if sorted(lengths) != list(range(tiles + 1)):
        errors.append(f"chains {sorted(lengths)} reported, expected 0 to {tiles}")
    errors += [f"chain {chain} reported {len(found)} times"
               for chain, found in sorted(lengths.items()) if len(found) != 1]
    errors += [f"chain {chain} is {found[0]} long, not longer than one tile"
               for chain, found in sorted(lengths.items()) if chain < tiles and found[0] <= tile_flops]

    total = sum(found[0] for found in lengths.values())
    print(f"SCAN LENGTH chains: {len(lengths)}, {total} flops in all")
    if total != expected_total:
        errors.append(f"chains hold {total} flops, the netlists {expected_total}")

    for error in errors:
        print(f"SCAN LENGTH ERROR {error}")
    print("SCAN LENGTH FAIL" if errors else "SCAN LENGTH PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
