#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Flat power table against sign-off or an earlier run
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
    """The last recorded power_mw of name, or None."""
    with open(path) as handle:
        values = [row["value"] for row in csv.DictReader(handle)
                  if row["name"] == name and row["figure"] == "power_mw"]
    return float(values[-1]) if values else None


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


def part_rows(cells, sram_mw, tile_count):
    """Rows of the part table, the SRAM allowance and the sums of the parts."""
    rows = []
    srams = total(select(cells, ("sram",)))
    allowance = srams["cells"] * sram_mw
    rows.append(("SRAMs, Liberty model", srams))
    rows.append((f"SRAMs, {srams['cells']} x {sram_mw:g} mW", {"cells": "", "total": allowance}))
    sram_total = srams["total"] + allowance
    rows.append((f"SRAMs, all {srams['cells']}", {"cells": "", "total": sram_total}))

    for kind in ("clock", "register", "combinational"):
        rows.append((f"Tiles, {CLASS_NAMES[kind].lower()}", total(select(cells, ("tile",), (kind,)))))
    tile_sum = total(select(cells, ("tile",)))
    rows.append((f"Tiles, all {tile_count}", tile_sum))

    for kind in ("clock", "register", "combinational"):
        rows.append((f"Top, {CLASS_NAMES[kind].lower()}", total(select(cells, ("top",), (kind,)))))
    rows.append(("Top, pass-through", total(select(cells, ("pass",)))))
    top_sum = total(select(cells, ("top", "pass")))
    rows.append(("Top logic, all", top_sum))

    parts_sum = sram_total + tile_sum["total"] + top_sum["total"]
    return rows, allowance, tile_sum, parts_sum


def check_against_timer(path, groups, allowance, parts_sum):
    timer_total = groups["Total"][3] + allowance
    if abs(parts_sum - timer_total) > 1e-6 * max(timer_total, 1.0):
        fail(f"{path}: the parts sum to {parts_sum:.4f} mW, "
             f"the timer's total with the SRAM figure is {timer_total:.4f} mW")


def check_tiles(path, tiles, tile_count, reference_tile):
    if len(tiles) != tile_count:
        fail(f"{path}: {len(tiles)} tiles in the results, not {tile_count}")
    if reference_tile not in tiles:
        fail(f"{path}: no tile {reference_tile} in the results")


def breakdown_table(arguments):
    cells, groups, tiles, activity = read_results(arguments.results)
    signoff_top = read_signoff(arguments.signoff_csv, arguments.top)
    signoff_tile = read_signoff(arguments.signoff_csv, arguments.tile)
    sram_mw = read_sram_mw(arguments.limits, arguments.sram)
    check_tiles(arguments.results, tiles, arguments.tile_count, arguments.reference_tile)

    rows, allowance, tile_sum, parts_sum = part_rows(cells, sram_mw, len(tiles))
    check_against_timer(arguments.results, groups, allowance, parts_sum)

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

    # Without a record there is nothing to hold the sum to.
    missing = [name for name, value in ((arguments.top, signoff_top), (arguments.tile, signoff_tile))
               if value is None]
    if missing:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("\n".join(text))
        fail(f"{arguments.signoff_csv} records no power_mw of {' and '.join(missing)}, "
             f"so the sum of {parts_sum:.3f} mW is not checked against sign-off")

    # Sign-off counts every tile at the figure of one tile's own run.
    reference = tiles[arguments.reference_tile]
    as_signoff = parts_sum - tile_sum["total"] + arguments.tile_count * reference
    residual = as_signoff - signoff_top
    residual_pct = 100.0 * residual / signoff_top
    tile_pct = 100.0 * (reference - signoff_tile) / signoff_tile
    limit = arguments.tolerance_pct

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


# -----------------------------------------------------------------------------
# Comparison of two runs
# -----------------------------------------------------------------------------

def read_goal(path):
    """The power_mw goal of a limits file, or None."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    return None


def read_run(path, limits, arguments):
    """One run's parts, tiles and totals, checked as the table checks them."""
    cells, groups, tiles, activity = read_results(path)
    sram_mw = read_sram_mw(limits, arguments.sram)
    check_tiles(path, tiles, arguments.tile_count, arguments.reference_tile)
    rows, allowance, tile_sum, parts_sum = part_rows(cells, sram_mw, len(tiles))
    check_against_timer(path, groups, allowance, parts_sum)
    reference = tiles[arguments.reference_tile]
    return {
        "cells": cells,
        "rows": dict(rows),
        "labels": [label for label, _ in rows],
        "all": total(cells.items()),
        "tiles": tiles,
        "parts_sum": parts_sum,
        "reference": reference,
        "as_signoff": parts_sum - tile_sum["total"] + arguments.tile_count * reference,
        "activity": activity,
    }


def change(before, after, digits=3):
    """Difference and percent, or a dash where there is nothing to compare."""
    difference = after - before
    percent = f"{100.0 * difference / before:+.1f}" if before else "-"
    return f"{difference:+.{digits}f}", percent


def aligned(rows, widths):
    """Text table: first column left, the others right, ruled as the part table."""
    rule = "  ".join("=" * width for width in widths)
    lines = []
    for values in rows:
        if values is None:
            lines.append(rule)
            continue
        lines.append("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(values, widths))))
    return [rule] + lines + [rule]


def compare_runs(arguments):
    names = (arguments.before_name, arguments.after_name)
    before = read_run(arguments.compare, arguments.before_limits or arguments.limits, arguments)
    after = read_run(arguments.results, arguments.limits, arguments)

    # A part or class that one run lacks would show as a saving of all of it.
    kinds_before = {key[:2] for key in before["cells"]}
    kinds_after = {key[:2] for key in after["cells"]}
    for path, missing in ((arguments.results, kinds_before - kinds_after),
                          (arguments.compare, kinds_after - kinds_before)):
        if missing:
            fail(f"{path} has no cells of {', '.join(' '.join(kind) for kind in sorted(missing))}, "
                 f"which the other run has")
    if sorted(before["tiles"]) != sorted(after["tiles"]):
        fail(f"{arguments.compare} and {arguments.results} name different tiles")
    if before["labels"] != after["labels"]:
        fail(f"the SRAM counts differ: {before['labels'][1]} against {after['labels'][1]}")

    labels = before["labels"] + ["Sum of the parts"]
    for run in (before, after):
        run["rows"]["Sum of the parts"] = {"cells": "", "total": run["parts_sum"]}
    text = [f"Power of {names[1]} against {names[0]} on the workload, TT, mW unless marked", ""]

    # Totals
    text += ["By part and class", ""]
    rows = [(
        "Part", f"Cells {names[0]}", f"Cells {names[1]}", f"{names[0]}", f"{names[1]}", "Change", "Change"),
        ("", "", "", "mW", "mW", "mW", "%"), None]
    for label in labels:
        first, second = before["rows"][label], after["rows"][label]
        counts = [f"{row['cells']:,}" if row["cells"] != "" else "" for row in (first, second)]
        rows.append((label, *counts, f"{first['total']:.3f}", f"{second['total']:.3f}",
                     *change(first["total"], second["total"])))
    text += aligned(rows, (28, 10, 10, 10, 10, 10, 8))

    # Components
    text += ["", "Switching, internal and leakage by part and class", ""]
    components = ("switching", "internal", "leakage")
    header = ["Part"]
    units = [""]
    for component in components:
        header += [f"{component.capitalize()} {names[0]}", names[1], "Change", "Change"]
        units += ["mW", "mW", "mW", "%"]
    rows = [tuple(header), tuple(units), None]
    for label in before["labels"] + ["All cells"]:
        first, second = ((run["all"] if label == "All cells" else run["rows"][label]) for run in (before, after))
        if "switching" not in first:
            continue
        values = [label]
        for component in components:
            values += [f"{first[component]:.3f}", f"{second[component]:.3f}",
                       *change(first[component], second[component])]
        rows.append(tuple(values))
    text += aligned(rows, (28, 14, 8, 8, 7, 13, 8, 8, 7, 12, 8, 8, 7))

    # Leakage by flavour
    text += ["", "Leakage by flavour, uW", ""]
    header = ["Part"]
    for flavour in FLAVOURS:
        header += [f"{flavour} {names[0]}", names[1], "Change", "Change"]
    rows = [tuple(header), ("", *(["uW", "uW", "uW", "%"] * len(FLAVOURS))), None]
    for label in before["labels"] + ["All cells"]:
        first, second = ((run["all"] if label == "All cells" else run["rows"][label]) for run in (before, after))
        if "switching" not in first:
            continue
        values = [label]
        for flavour in FLAVOURS:
            values += [f"{first[flavour] * 1e3:.1f}", f"{second[flavour] * 1e3:.1f}",
                       *change(first[flavour] * 1e3, second[flavour] * 1e3, 1)]
        rows.append(tuple(values))
    text += aligned(rows, (28, 10, 8, 8, 7, 10, 8, 8, 7, 10, 8, 8, 7))

    # Tiles
    text += ["", "Tiles, flat", ""]
    rows = [("Tile", names[0], names[1], "Change", "Change"), ("", "mW", "mW", "mW", "%"), None]
    for name in sorted(before["tiles"]):
        first, second = before["tiles"][name], after["tiles"][name]
        rows.append((name, f"{first:.4f}", f"{second:.4f}", *change(first, second, 4)))
    first, second = (sum(run["tiles"].values()) for run in (before, after))
    rows.append((f"All {len(before['tiles'])}", f"{first:.3f}", f"{second:.3f}", *change(first, second)))
    text += aligned(rows, (16, 10, 10, 10, 8))

    # Sums as the flat run and as sign-off count them
    reference = arguments.reference_tile
    text += ["", "Totals", ""]
    rows = [("Figure", names[0], names[1], "Change", "Change"), ("", "mW", "mW", "mW", "%"), None]
    for label, key, digits in (("Sum of the parts, flat tiles", "parts_sum", 3),
                               (f"Tile {reference}, flat", "reference", 4),
                               (f"Sum with every tile at {reference}", "as_signoff", 3)):
        first, second = before[key], after[key]
        rows.append((label, f"{first:.{digits}f}", f"{second:.{digits}f}", *change(first, second, digits)))
    text += aligned(rows, (42, 10, 10, 10, 8))

    goal = read_goal(arguments.limits)
    text.append("")
    if goal is not None:
        margin = after["as_signoff"] - goal
        text.append(f"Goal of {names[1]}, as sign-off counts: at most {goal:g} mW. The sum with every tile at "
                    f"{reference} is {abs(margin):.3f} mW {'over' if margin > 0 else 'under'} it.")
    for name, run in zip(names, (before, after)):
        text.append(f"Pins with activity from the run, {name}: {run['activity'][0]:,} of {run['activity'][1]:,}")
    text.append("The SRAM figures rest on the typical-only model, so every total is an estimate.")

    with open(arguments.table, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    flat = change(before["parts_sum"], after["parts_sum"])
    counted = change(before["as_signoff"], after["as_signoff"])
    print(f"POWER COMPARE: {names[1]} {after['parts_sum']:.3f} mW flat ({flat[0]} mW, {flat[1]}%), "
          f"{after['as_signoff']:.3f} mW as sign-off counts ({counted[0]} mW, {counted[1]}%) "
          f"against {names[0]} (estimates)")


def main():
    parser = argparse.ArgumentParser(description="Flat power table against sign-off or an earlier run")
    parser.add_argument("--results", required=True)
    parser.add_argument("--signoff-csv")
    parser.add_argument("--top", default="jdd_top_compact")
    parser.add_argument("--tile", default="jdd_tile_compact")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--reference-tile", default="u_tile_g0_l0")
    parser.add_argument("--tile-count", type=int, default=16)
    parser.add_argument("--tolerance-pct", type=float)
    parser.add_argument("--table", required=True, help="table file to write")
    parser.add_argument("--compare", metavar="RESULTS", help="results of the earlier run, to compare with --results")
    parser.add_argument("--before-limits", help="limits file of the earlier run, --limits by default")
    parser.add_argument("--before-name", default="2.0")
    parser.add_argument("--after-name", default="2.1")
    arguments = parser.parse_args()

    if arguments.compare:
        compare_runs(arguments)
        return
    if arguments.signoff_csv is None or arguments.tolerance_pct is None:
        parser.error("--signoff-csv and --tolerance-pct are needed without --compare")
    breakdown_table(arguments)


if __name__ == "__main__":
    main()
