#!/usr/bin/env python3
# =============================================================================
# liberty_break.py
# Liberty copy with one timing table entry changed
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True, help="pin whose first timing table is edited")
    parser.add_argument("--add", type=float, required=True, help="amount added to the table's first entry")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # The pin's group, then the first values() of a timing group inside it,
    # before the next pin begins.
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        print(f"liberty break: no pin {arguments.pin} in {arguments.source}")
        return 1
    timing = re.search(r"\btiming\s*\(\s*\)\s*\{", text[pin.end():])
    following = re.search(r"\b(pin|bus|bundle)\s*\(", text[pin.end():])
    if not timing or (following and following.start() < timing.start()):
        print(f"liberty break: pin {arguments.pin} has no timing group")
        return 1
    start = pin.end() + timing.end()
    entry = re.compile(r'values\s*\(\s*"\s*([-+0-9.eE]+)').search(text, start)
    if not entry:
        print(f"liberty break: pin {arguments.pin} has no timing table")
        return 1

    old = float(entry.group(1))
    new = old + arguments.add
    text = text[:entry.start(1)] + f"{new:g}" + text[entry.end(1):]
    with open(arguments.copy, "w") as handle:
        handle.write(text)

    line = text.count("\n", 0, entry.start(1)) + 1
    print(f"liberty break: {arguments.copy} line {line}, pin {arguments.pin}, {old:g} -> {new:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
