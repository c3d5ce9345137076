#!/usr/bin/env python3
# =============================================================================
# liberty_break.py
# Liberty copy with one table entry changed or pin dropped
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True, help="pin whose first timing table is edited or which is dropped")
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--add", type=float, help="amount added to the table's first entry")
    edit.add_argument("--drop", action="store_true", help="leave the pin's whole group out instead")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # The pin's group, then the first values() of a timing group inside it,
    # before the next pin begins.
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(arguments.pin), text)
    if not pin:
        print(f"liberty break: no pin {arguments.pin} in {arguments.source}")
        return 1
    if arguments.drop:
        return drop(text, pin, arguments)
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


# The pin's group goes from the start of its line to its closing brace.
# Braces are counted plainly, as the views hold none in strings or comments.
def drop(text, pin, arguments):
    start = text.rfind("\n", 0, pin.start()) + 1
    depth = 1
    end = pin.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    if depth:
        print(f"liberty break: the group of pin {arguments.pin} is not closed")
        return 1
    if text.startswith("\n", end):
        end += 1
    with open(arguments.copy, "w") as handle:
        handle.write(text[:start] + text[end:])

    first = text.count("\n", 0, start) + 1
    last = text.count("\n", 0, end)
    print(f"liberty break: {arguments.copy} without pin {arguments.pin}, lines {first} to {last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
