#!/usr/bin/env python3
# =============================================================================
# gated_group_power.py
# Register group power of the gated top against 2.0
# =============================================================================

import argparse
import functools
import sys

import load_share

# Gated rows: label, power groups and the gates that clock them
GATED = (
    ("broadcast, 4 slices", tuple(f"broadcast_g{group}" for group in range(4)), 4),
    ("held_word, 2 halves", ("held_word",), 2),
    ("result_data, 4 quarters", tuple(f"result_data_q{quarter}" for quarter in range(4)), 16),
    ("entry, 4 entries", tuple(f"entry_{index}" for index in range(4)), 4),
    ("Fill registers", ("fill",), 1),
    ("returned, 4 groups", tuple(f"returned_g{group}" for group in range(4)), 4),
    ("staging, 8 parts", tuple(f"staging_{part}" for part in range(8)), 8),
    ("Control registers", ("control",), 1),
    ("tile_count", ("tile_count",), 1),
    ("Response", ("response",), 1),
)

# Groups kept as in 2.0
KEPT = (
    ("rgb_data", ("rgb_data",)),
    ("taken_data", ("taken_data",)),
    ("Result path, stages 6 to 9", tuple(f"stage_{stage}" for stage in range(6, 10))),
    ("Command registers", ("command",)),
)

# Groups of the top, the sample tile's left out
TOP_GROUPS = tuple(name for name, _, _, kept in load_share.GROUPS if kept != load_share.GATED)


def fail(message):
    print(f"GROUP POWER FAIL: {message}")
    sys.exit(1)


def read_branches(path):
    """Each top clock gate's groups, flops and branch power, in uW."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no gated branches: {error}")
    branches = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] != "branch" or len(fields) != 13:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            groups = {} if fields[3] == "none" else {
                group: int(count) for group, count in (item.rsplit(":", 1) for item in fields[3].split(","))}
            flops, memories, buffers = (int(value) for value in fields[4:7])
            internal, switching, leakage, wire = (float(value) * 1e6 for value in fields[7:11])
            clock_rate, gated_rate = (float(value) for value in fields[11:13])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        if clock_rate <= 0.0:
            fail(f"{path}:{number}: clock gate {fields[1]} has no clock")
        branches.append({"gate": fields[1], "cell": fields[2], "groups": groups, "flops": flops,
                         "memories": memories, "buffers": buffers,
                         "power": internal + switching + leakage, "wire": wire,
                         "open": gated_rate / clock_rate})
    if not branches:
        fail(f"{path} has no clock gate")
    return branches


def aligned(values, widths):
    """One table line: first column left, the others right."""
    return "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                     for index, (value, width) in enumerate(zip(values, widths)))


def group_power(groups, names):
    """Flops and power of groups in uW: internal, switching, leakage, clock wire."""
    flops = sum(groups[name][0] for name in names)
    values = [sum(groups[name][index] for name in names) * 1e6 for index in range(1, 5)]
    return flops, values


def estimate(counts, groups, names):
    """R-63's saving over the whole run: (internal + clock wire) x (1 - needed share)."""
    needed = {name: needed for name, _, needed, _ in load_share.GROUPS}
    saving = 0.0
    for name in names:
        _, internal, _, _, wire = groups[name]
        saving += (internal + wire) * 1e6 * (1.0 - load_share.share(counts, load_share.SETS[0], needed[name]))
    return saving


def main():
    parser = argparse.ArgumentParser(description="Register group power of the gated top against 2.0")
    parser.add_argument("--counts", required=True, help="load share counts of R-63")
    parser.add_argument("--before", required=True, help="group power of 2.0 (R-63)")
    parser.add_argument("--after", required=True, help="group power of 2.1")
    parser.add_argument("--branches", required=True, help="gated branches of 2.1")
    parser.add_argument("--table", required=True, help="table file to write")
    arguments = parser.parse_args()

    counts = load_share.read_counts(arguments.counts)
    before, _, _ = load_share.read_power(arguments.before)
    after, _, _ = load_share.read_power(arguments.after)
    branches = read_branches(arguments.branches)

    for name in TOP_GROUPS + ("top_flops",):
        if before[name][0] != after[name][0]:
            fail(f"group {name} has {before[name][0]} flops in {arguments.before} "
                 f"and {after[name][0]} in {arguments.after}")

    # Each new gate clocks one gated group alone, and a row's gates clock
    # every one of its flops.
    owner = {name: label for label, names, _ in GATED for name in names}
    costs = {label: [0, 0, 0.0] for label, _, _ in GATED}
    opening = {label: [] for label, _, _ in GATED}
    kept_gates = []
    new_gates = []
    for branch in branches:
        labels = {owner.get(group) for group in branch["groups"]}
        if labels == set() or labels == {None}:
            kept_gates.append(branch)
            continue
        if len(labels) != 1 or None in labels:
            fail(f"clock gate {branch['gate']} clocks {', '.join(sorted(branch['groups']))}, "
                 f"not the flops of one gated row")
        if branch["flops"] != sum(branch["groups"].values()):
            fail(f"clock gate {branch['gate']} clocks flops outside the groups")
        label = labels.pop()
        cost = costs[label]
        cost[0] += 1
        cost[1] += branch["flops"]
        cost[2] += branch["power"] - branch["wire"]
        opening[label].append(branch["open"])
        new_gates.append(branch)
    for label, names, gates in GATED:
        flops = sum(after[name][0] for name in names)
        if costs[label][0] != gates or costs[label][1] != flops:
            fail(f"{label}: {costs[label][0]} of {gates} clock gates found, "
                 f"clocking {costs[label][1]} of {flops} flops")

    # Rows: flops, 2.0 power, 2.1 flop power, gates, branch cost, estimate
    def row(label, names, gates, cost):
        flops, first = group_power(before, names)
        _, second = group_power(after, names)
        return {"label": label, "flops": flops, "gates": gates, "before": first, "after": second,
                "cost": cost, "estimate": estimate(counts, before, names) if gates else None}

    gated = [row(label, names, gates, costs[label][2]) for label, names, gates in GATED]
    kept = [row(label, names, 0, 0.0) for label, names in KEPT]

    # Flops in no group: the pass-through, the requantizer's parameters and
    # the like
    flops_all, first_all = before["top_flops"][0], [value * 1e6 for value in before["top_flops"][1:]]
    second_all = [value * 1e6 for value in after["top_flops"][1:]]
    flops_groups, first_groups = group_power(before, TOP_GROUPS)
    _, second_groups = group_power(after, TOP_GROUPS)
    rest = {"label": "Other top flops", "flops": flops_all - flops_groups, "gates": 0, "cost": 0.0,
            "before": [a - b for a, b in zip(first_all, first_groups)],
            "after": [a - b for a, b in zip(second_all, second_groups)], "estimate": None}

    def sum_rows(label, rows):
        return {"label": label, "flops": sum(item["flops"] for item in rows),
                "gates": sum(item["gates"] for item in rows),
                "before": [sum(values) for values in zip(*(item["before"] for item in rows))],
                "after": [sum(values) for values in zip(*(item["after"] for item in rows))],
                "cost": sum(item["cost"] for item in rows),
                "estimate": sum(item["estimate"] or 0.0 for item in rows) if any(
                    item["estimate"] is not None for item in rows) else None}

    gated_sum = sum_rows("Gated groups", gated)
    kept_sum = sum_rows("Groups kept", kept)
    kept_gate_power = sum(branch["power"] - branch["wire"] for branch in kept_gates)

    # Saving table
    widths = (28, 6, 5, 10, 10, 10, 10, 10, 10)
    rule = "  ".join("=" * width for width in widths)

    line = functools.partial(aligned, widths=widths)

    text = ["Register groups of the top, 2.1 against 2.0, uW over the whole workload run", "",
            "Saving by group", "", rule,
            line(("Group", "Flops", "Gates", "2.0", "2.1 flops", "Gates and", "Saving", "Estimate", "Measured")),
            line(("", "", "", "flops", "", "branches", "measured", "R-63", "- est.")),
            rule]

    def saving_line(item):
        first, second = sum(item["before"]), sum(item["after"])
        saving = first - second - item["cost"]
        estimate_text = f"{item['estimate']:,.2f}" if item["estimate"] is not None else "-"
        against = f"{saving - item['estimate']:+.2f}" if item["estimate"] is not None else "-"
        return line((item["label"], f"{item['flops']:,}", item["gates"] or "-", f"{first:,.2f}", f"{second:,.2f}",
                     f"{item['cost']:,.2f}" if item["gates"] else "-", f"{saving:,.2f}", estimate_text, against))

    for item in gated + [gated_sum] + kept + [kept_sum, rest]:
        text.append(saving_line(item))
        if item is gated[-1] or item is kept[-1]:
            text.append(rule)
    text.append(rule)

    # Components
    widths_parts = (28, 10, 10, 10, 10, 10)
    rule_parts = "  ".join("=" * width for width in widths_parts)

    line_parts = functools.partial(aligned, widths=widths_parts)

    text += ["", "Change by component, 2.1 less 2.0", "", rule_parts,
             line_parts(("Group", "Internal", "Switching", "Leakage", "Clock wire", "Gates and")),
             line_parts(("", "", "", "", "", "branches")), rule_parts]
    for item in gated + [gated_sum] + kept + [kept_sum, rest]:
        changes = [b - a for a, b in zip(item["before"], item["after"])]
        text.append(line_parts((item["label"], *(f"{value:+,.2f}" for value in changes[:2]),
                                f"{changes[2]:+.3f}", f"{changes[3]:+.2f}",
                                f"+{item['cost']:.2f}" if item["gates"] else "-")))
        if item is gated[-1] or item is kept[-1]:
            text.append(rule_parts)
    text.append(rule_parts)

    # Opening against the needed share
    needed = {name: needed for name, _, needed, _ in load_share.GROUPS}
    widths_open = (28, 5, 12, 12)
    rule_open = "  ".join("=" * width for width in widths_open)

    line_open = functools.partial(aligned, widths=widths_open)

    def span(values):
        low, high = min(values), max(values)
        return f"{low:.2f}" if f"{low:.2f}" == f"{high:.2f}" else f"{low:.2f}-{high:.2f}"

    text += ["", "Edges on which the gates opened, % of the run", "", rule_open,
             line_open(("Group", "Gates", "Opened", "Needed, R-63")), rule_open]
    for label, names, gates in GATED:
        shares = [100.0 * load_share.share(counts, load_share.SETS[0], needed[name]) for name in names]
        text.append(line_open((label, gates, span([100.0 * value for value in opening[label]]), span(shares))))
    text.append(rule_open)

    first_total, second_total = sum(first_all), sum(second_all)
    text += ["",
             f"All {flops_all:,} top flops with their clock wire: {first_total:,.2f} uW in 2.0, "
             f"{second_total:,.2f} uW in 2.1",
             f"The {len(new_gates)} new clock gates with their branches: "
             f"{sum(branch['power'] for branch in new_gates):.2f} uW, of which "
             f"{sum(branch['wire'] for branch in new_gates):.2f} uW is their flops' clock wire",
             f"The {len(kept_gates)} clock gates of 2.0 with their branches, less the flops' clock wire: "
             f"{kept_gate_power:.2f} uW in 2.1",
             "Gates and branches: each new gate with the clock cells behind it, less the clock wire",
             "share of its flops, which the flop columns hold. Estimate: R-63's saving over the run,",
             "(internal + clock wire) x (1 - needed share), without gate cost. All figures are estimates."]

    with open(arguments.table, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    measured = sum(gated_sum["before"]) - sum(gated_sum["after"]) - gated_sum["cost"]
    print(f"GROUP POWER PASS: {gated_sum['gates']} gates on {gated_sum['flops']:,} flops save "
          f"{measured / 1000.0:.3f} mW measured against {gated_sum['estimate'] / 1000.0:.3f} mW estimated "
          f"(estimates)")


if __name__ == "__main__":
    main()
