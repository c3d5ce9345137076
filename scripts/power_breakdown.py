#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Power table of the flat top against sign-off
# =============================================================================

import argparse
import csv
import sys
import tomllib

PARTS = ("sram", "tile", "top", "pass")
CLASSES = ("clock", "register", "combinational", "macro")
FLAVOURS = ("RVT", "LVT", "SLVT")
CLASS_NAMES = {"clock": "Clock network", "register": "Registers", "combinational": "Combinational"}


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_results(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no results: {error}")
    cells = {}
    groups = {}
    tiles = {}
    activity = None
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "cells" and len(fields) == 8:
                    part, kind, flavour = fields[1:4]
                    count = int(fields[4])
                    internal, switching, leakage = (float(value) * 1e3 for value in fields[5:8])
                    cells[(part, kind, flavour)] = (count, switching, internal, leakage)
                elif fields[0] == "group" and len(fields) == 6:
                    groups[fields[1]] = [float(value) * 1e3 for value in fields[2:6]]
                elif fields[0] == "tile" and len(fields) == 3:
                    tiles[fields[1]] = float(fields[2]) * 1e3
                elif fields[0] == "activity" and len(fields) == 3:
                    activity = (int(fields[1]), int(fields[2]))
                else:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
            except ValueError:
                fail(f"{path}:{number}: a value is not a number: {line.strip()}")
    for part in PARTS:
        if not any(key[0] == part for key in cells):
            fail(f"{path} has no cells of part {part}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups:
            fail(f"{path} has no {group} group")
    if activity is None:
        fail(f"{path} has no activity line")
    return cells, groups, tiles, activity


def read_signoff(path, name):
    with open(path) as handle:
        values = [row["value"] for row in csv.DictReader(handle)
                  if row["name"] == name and row["figure"] == "power_mw"]
    if not values:
        fail(f"{path} records no power_mw of {name}")
    return float(values[-1])


def read_sram_mw(path, macro):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["power"]["macro_mw"][macro])
    except KeyError:
        fail(f"{path} gives no power.macro_mw of {macro}")


def total(rows):
    """Cells, switching, internal, leakage and leakage by flavour of rows."""
    result = {"cells": 0, "switching": 0.0, "internal": 0.0, "leakage": 0.0}
    result.update({flavour: 0.0 for flavour in FLAVOURS})
    for (part, kind, flavour), (count, switching, internal, leakage) in rows:
        result["cells"] += count
        result["switching"] += switching
        result["internal"] += internal
        result["leakage"] += leakage
        if flavour in FLAVOURS:
            result[flavour] += leakage
    result["total"] = result["switching"] + result["internal"] + result["leakage"]
    return result


def select(cells, parts, kinds=None):
    return [(key, value) for key, value in cells.items()
            if key[0] in parts and (kinds is None or key[1] in kinds)]


def main():
    parser = argparse.ArgumentParser(description="Power table of the flat top against sign-off")
    parser.add_argument("--results", required=True)
    parser.add_argument("--signoff-csv", required=True)
    parser.add_argument("--top", default="jdd_top_compact")
    parser.add_argument("--tile", default="jdd_tile_compact")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--reference-tile", default="u_tile_g0_l0")
    parser.add_argument("--tile-count", type=int, default=16)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--table", required=True, help="table file to write")
    arguments = parser.parse_args()

    cells, groups, tiles, activity = read_results(arguments.results)
    signoff_top = read_signoff(arguments.signoff_csv, arguments.top)
    signoff_tile = read_signoff(arguments.signoff_csv, arguments.tile)
    sram_mw = read_sram_mw(arguments.limits, arguments.sram)

    if len(tiles) != arguments.tile_count:
        fail(f"{len(tiles)} tiles in the results, not {arguments.tile_count}")
    if arguments.reference_tile not in tiles:
        fail(f"no tile {arguments.reference_tile} in the results")

    # Table rows: label, figures, kept for the sums
    rows = []
    srams = total(select(cells, ("sram",)))
    allowance = srams["cells"] * sram_mw
    rows.append(("SRAMs, Liberty model", srams))
    rows.append((f"SRAMs, {srams['cells']} x {sram_mw:g} mW", {"cells": "", "total": allowance}))
    sram_total = srams["total"] + allowance
    rows.append((f"SRAMs, all {srams['cells']}", {"cells": "", "total": sram_total}))

    tile_rows = []
    for kind in ("clock", "register", "combinational"):
        tile_rows.append((f"Tiles, {CLASS_NAMES[kind].lower()}", total(select(cells, ("tile",), (kind,)))))
    tile_sum = total(select(cells, ("tile",)))
    rows += tile_rows
    rows.append((f"Tiles, all {len(tiles)}", tile_sum))

    for kind in ("clock", "register", "combinational"):
        rows.append((f"Top, {CLASS_NAMES[kind].lower()}", total(select(cells, ("top",), (kind,)))))
    passing = total(select(cells, ("pass",)))
    rows.append(("Top, pass-through", passing))
    top_sum = total(select(cells, ("top", "pass")))
    rows.append(("Top logic, all", top_sum))

    parts_sum = sram_total + tile_sum["total"] + top_sum["total"]

    # Cross-check against the timer's own groups
    timer_total = groups["Total"][3] + allowance
    if abs(parts_sum - timer_total) > 1e-6 * max(timer_total, 1.0):
        fail(f"the parts sum to {parts_sum:.4f} mW, the timer's total with the SRAM figure is {timer_total:.4f} mW")

    # Sign-off counts every tile at the figure of one tile's own run.
    reference = tiles[arguments.reference_tile]
    as_signoff = parts_sum - tile_sum["total"] + arguments.tile_count * reference
    residual = as_signoff - signoff_top
    residual_pct = 100.0 * residual / signoff_top
    tile_pct = 100.0 * (reference - signoff_tile) / signoff_tile
    limit = arguments.tolerance_pct

    header = ("Part", "Cells", "Switching", "Internal", "Leakage", "Total",
              "Leak. RVT", "Leak. LVT", "Leak. SLVT")
    widths = (28, 7, 10, 10, 10, 10, 10, 10, 10)

    def line(values):
        return "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                         for index, (value, width) in enumerate(zip(values, widths)))

    rule = "  ".join("=" * width for width in widths)
    text = [rule, line(header), line(("", "", "mW", "mW", "mW", "mW", "uW", "uW", "uW")), rule]
    for label, figures in rows:
        if "switching" not in figures:
            text.append(line((label, figures["cells"], "", "", "", f"{figures['total']:.3f}", "", "", "")))
            continue
        flavours = [f"{figures[flavour] * 1e3:.1f}" if figures[flavour] else "-" for flavour in FLAVOURS]
        text.append(line((label, f"{figures['cells']:,}", f"{figures['switching']:.3f}", f"{figures['internal']:.3f}",
                          f"{figures['leakage']:.3f}", f"{figures['total']:.3f}", *flavours)))
    text.append(line(("Sum of the parts", "", "", "", "", f"{parts_sum:.3f}", "", "", "")))
    text.append(rule)

    comparison = [
        ("Sum of the parts, flat tiles", f"{parts_sum:.3f} mW"),
        (f"Tile {arguments.reference_tile}, flat", f"{reference:.4f} mW"),
        ("Tile's own sign-off run", f"{signoff_tile:.4f} mW ({tile_pct:+.2f}%)"),
        ("Tiles, flat, lowest to highest", f"{min(tiles.values()):.4f} to {max(tiles.values()):.4f} mW"),
        (f"Sum with every tile at {arguments.reference_tile}", f"{as_signoff:.3f} mW"),
        ("Sign-off", f"{signoff_top:.4f} mW"),
        ("Difference from sign-off, same counting", f"{residual:+.3f} mW ({residual_pct:+.2f}%, at most {limit:g}%)"),
        ("Difference from sign-off, flat tiles", f"{parts_sum - signoff_top:+.3f} mW"),
        ("Pins with activity from the run", f"{activity[0]:,} of {activity[1]:,}"),
    ]
    text.append("")
    for label, value in comparison:
        text.append(f"{label:<42} {value}")

    with open(arguments.table, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))

    misses = []
    if abs(residual_pct) > limit:
        misses.append(f"the sum with sign-off's tile counting is {residual_pct:+.2f}% from sign-off, over {limit:g}%")
    if abs(tile_pct) > limit:
        misses.append(f"tile {arguments.reference_tile} is {tile_pct:+.2f}% from its own run, over {limit:g}%")
    if misses:
        fail("; ".join(misses))
    print(f"POWER PASS: {parts_sum:.3f} mW flat, {as_signoff:.3f} mW as sign-off counts, "
          f"{residual_pct:+.2f}% from sign-off's {signoff_top:.4f} mW")


if __name__ == "__main__":
    main()
