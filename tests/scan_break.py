#!/usr/bin/env python3
# =============================================================================
# scan_break.py
# Netlist copy with a broken scan chain
# =============================================================================

"""Write a copy of a stitched netlist with one fault in its scan chains,
made by moving scan inputs only:

  skip  one flop takes its scan input from the flop two stages before it,
        so that its chain loses a flop
  swap  two flops of one chain change places, so that the chain keeps its
        length and its output stream
  move  one flop leaves its chain for a place in another chain

With an order report, the failures that the scan bench must then show are
written to an expectation file for scan_order.py.

usage: scan_break.py NETLIST OUTPUT [--index N]
       scan_break.py NETLIST OUTPUT --order ORDER --expect FILE
                     [--swap CHAIN:POSITION:POSITION | --move CHAIN:POSITION:CHAIN:POSITION]
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"scan_break: {message}")


def read_chains(path):
    """Chain index -> (length, names by position), None for block flops."""
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                chains[int(fields[1])] = (int(fields[4]), {})
            elif fields[0] == "flop":
                chains[int(fields[1])][1][int(fields[2])] = fields[3]
    return chains


class Netlist:

    def __init__(self, path):
        self.text = open(path).read()
        self.flops = {}
        for match in INSTANCE.finditer(self.text):
            pins = {name: net for name, net in PIN.findall(match.group(3))}
            self.flops[match.group(2).lstrip("\\")] = (match, pins)
        if not self.flops:
            fail(f"no scan flops in {path}")
        self.scan_inputs = {}

    def scan_input(self, name):
        if name not in self.flops:
            fail(f"no scan flop {name}")
        return self.flops[name][1]["SI"]

    def connect(self, name, net):
        self.scan_inputs[name] = net

    def write(self, path):
        # Edits from the end, so that earlier offsets stay valid
        edits = sorted(((self.flops[name][0], net) for name, net in self.scan_inputs.items()),
                       key=lambda edit: edit[0].start(), reverse=True)
        text = self.text
        for match, net in edits:
            old = f".SI({match.group(0).split('.SI(')[1].split(')')[0]})"
            body = match.group(0).replace(old, f".SI({net})")
            text = text[:match.start()] + body + text[match.end():]
        open(path, "w").write(text)


def chain_flops(chains, chain, *positions):
    """Names at the positions of a chain, each a flop of this netlist."""
    if chain not in chains:
        fail(f"no chain {chain} in the order")
    length, names = chains[chain]
    found = []
    for position in positions:
        if position not in names:
            fail(f"chain {chain} has no flop of this level at position {position}")
        found.append(names[position])
    return length, found


def fail_line(chain, position, name):
    return f"present ^SCAN FAIL chain {chain} position {position} {re.escape(name)} holds"


def length_line(chain, learned, length):
    return f"present ^SCAN FAIL chain {chain} length {learned} learned, {length} in the order report$"


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

def skip(netlist, index, chains):
    """The index-th flop whose scan input comes straight from another flop
    takes that flop's scan input."""
    by_output = {pins["QN"].strip(): name for name, (_, pins) in netlist.flops.items() if "QN" in pins}
    suitable = [name for name, (_, pins) in netlist.flops.items()
                if pins.get("SI", "").strip() in by_output]
    if len(suitable) <= index:
        fail(f"only {len(suitable)} flops can be moved")
    name = suitable[index]
    skipped = by_output[netlist.scan_input(name).strip()]
    netlist.connect(name, netlist.scan_input(skipped))
    print(f"scan_break: {name} takes SI from {netlist.scan_input(skipped).strip()} "
          f"in place of {netlist.scan_input(name).strip()}, skipping {skipped}")

    expected = []
    for chain, (length, names) in chains.items():
        if skipped in names.values():
            expected.append(length_line(chain, length - 1, length))
    return expected


def swap(netlist, chain, first, second, chains):
    """The flops at two positions of a chain change places. Each flop that
    follows a changed one takes the scan input that carries the new one's
    output, which is the scan input of the old one's successor."""
    first, second = sorted((first, second))
    length, names = chain_flops(chains, chain, *range(first, second + 2))
    by_position = dict(zip(range(first, second + 2), names))
    order = list(range(first, second + 2))
    order[0], order[second - first] = second, first

    carries = {position: netlist.scan_input(by_position[position + 1]) for position in order[:-1]}
    netlist.connect(by_position[order[0]], netlist.scan_input(by_position[first]))
    for previous, position in zip(order, order[1:]):
        netlist.connect(by_position[position], carries[previous])
    print(f"scan_break: chain {chain} has {by_position[second]} at position {first} "
          f"and {by_position[first]} at position {second}")

    return [fail_line(chain, first, by_position[first]),
            fail_line(chain, second, by_position[second]),
            f"present ^SCAN FAIL chain {chain} held: 2 of {length} flops differ",
            r"absent ^SCAN FAIL chain \d+ length",
            r"absent ^SCAN FAIL chain \d+ output",
            r"absent ^SCAN FAIL chain \d+ shift out"]


def move(netlist, source, position, target, after, chains):
    """The flop at a position of one chain leaves it for the place after a
    position of another chain."""
    if source == target:
        fail("a flop is moved to another chain")
    source_length, (moved, successor) = chain_flops(chains, source, position, position + 1)
    target_length, (before, follower) = chain_flops(chains, target, after, after + 1)

    netlist.connect(successor, netlist.scan_input(moved))
    netlist.connect(moved, netlist.scan_input(follower))
    netlist.connect(follower, netlist.scan_input(successor))
    print(f"scan_break: {moved} leaves chain {source} at position {position} "
          f"for chain {target} after {before}")

    return [length_line(source, source_length - 1, source_length),
            length_line(target, target_length + 1, target_length),
            rf"absent ^SCAN FAIL chain (?!({source}|{target}) )\d+ "]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=100,
                        help="which suitable flop to skip, in netlist order")
    parser.add_argument("--swap", help="CHAIN:POSITION:POSITION")
    parser.add_argument("--move", help="CHAIN:POSITION:CHAIN:POSITION")
    parser.add_argument("--order", help="order report of the netlist's level")
    parser.add_argument("--expect", help="expected failures, written for scan_order.py")
    args = parser.parse_args()

    if (args.swap or args.move) and not (args.order and args.expect):
        fail("--swap and --move need --order and --expect")
    chains = read_chains(args.order) if args.order else {}
    netlist = Netlist(args.netlist)
    try:
        if args.swap:
            expected = swap(netlist, *map(int, args.swap.split(":")), chains)
        elif args.move:
            expected = move(netlist, *map(int, args.move.split(":")), chains)
        else:
            expected = skip(netlist, args.index, chains)
    except (TypeError, ValueError):
        fail(f"unparsed fault {args.swap or args.move}")
    netlist.write(args.output)

    if args.expect:
        if not expected:
            fail("the fault is on no chain of the order")
        with open(args.expect, "w") as expectations:
            expectations.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
