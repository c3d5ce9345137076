#!/usr/bin/env python3
# =============================================================================
# scan_lengths.py
# Chain lengths of a scan run against the order report
# =============================================================================

"""Check the length and polarity that a scan bench learned for each chain
against the chain order report, and the report's flops against the scan
flops counted in the netlists.

usage: scan_lengths.py LOG ORDER NETLIST --module MODULE [--block MASTER=ORDER=NETLIST ...]
"""

import argparse
import re
import sys

from scan_order import OrderError, netlist_instances, read_order

CHAIN = re.compile(r"^SCAN chain\s+(\d+)\s+length\s+(\d+|none)\b(?:\s+output\s+(true|inverted))?", re.M)


def scan_flop_count(path, module):
    return sum(1 for _, pins in netlist_instances(path, module).values() if {"SI", "SE"} <= pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("order")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=ORDER=NETLIST")
    args = parser.parse_args()

    errors = []
    try:
        chains = read_order(args.order)
        module = args.module
        expected_total = scan_flop_count(args.netlist, module)
        for entry in args.block:
            master, order, netlist = entry.split("=")
            block_chains = read_order(order)
            instances = netlist_instances(args.netlist, module)
            blocks = sum(1 for master_name, _ in instances.values() if master_name == master)
            block_flops = scan_flop_count(netlist, master)
            if block_flops != sum(chain["length"] for chain in block_chains.values()):
                errors.append(f"{netlist} holds {block_flops} scan flops, {order} another number")
            expected_total += blocks * block_flops
        with open(args.log) as log:
            found = CHAIN.findall(log.read())
    except (OrderError, OSError, ValueError) as error:
        print(f"SCAN LENGTH ERROR {error}")
        print("SCAN LENGTH FAIL")
        return 1

    learned = {}
    for chain, length, polarity in found:
        learned.setdefault(int(chain), []).append((length, polarity))

    if sorted(learned) != sorted(chains):
        errors.append(f"chains {sorted(learned)} reported, {sorted(chains)} in the order report")
    for index, chain in sorted(chains.items()):
        reports = learned.get(index, [])
        if len(reports) != 1:
            errors.append(f"chain {index} reported {len(reports)} times")
            continue
        length, polarity = reports[0]
        wanted = "inverted" if chain["inverted"] else "true"
        if length != str(chain["length"]) or polarity != wanted:
            errors.append(f"chain {index} is {length} long, output {polarity or 'unknown'}; "
                          f"the order report gives {chain['length']}, output {wanted}")

    total = sum(chain["length"] for chain in chains.values())
    print(f"SCAN LENGTH {len(chains)} chains of {total} flops in {args.order}, "
          f"{expected_total} scan flops in the netlists")
    if total != expected_total:
        errors.append(f"the order report holds {total} flops, the netlists {expected_total}")

    for error in errors:
        print(f"SCAN LENGTH ERROR {error}")
    print("SCAN LENGTH FAIL" if errors else "SCAN LENGTH PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
