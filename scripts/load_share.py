#!/usr/bin/env python3
# =============================================================================
# load_share.py
# Register load shares and group power of the top
# =============================================================================

import argparse
import re
import sys

PROBE_LINE = re.compile(r"^(LOAD_SHARE|LOAD_SHARE_ACTIVE) (\S+) (\d+) (\d+)$")

# The whole run, and the active window from the first quad taken to the
# last RGB word taken
SETS = ("LOAD_SHARE", "LOAD_SHARE_ACTIVE")

# Probe counts: name and the condition counted on each edge
SHARES = (
    ("broadcast_read_g0", "(column_read | gear_valid) & group_active[0]"),
    ("broadcast_read_g1", "(column_read | gear_valid) & group_active[1]"),
    ("broadcast_read_g2", "(column_read | gear_valid) & group_active[2]"),
    ("broadcast_read_g3", "(column_read | gear_valid) & group_active[3]"),
    ("held_word_gear_valid", "u_layer_sequencer.command_gear_valid"),
    ("held_word_read", "gear_valid & ~(layer_one & gear_phase == 0), next edge"),
    ("result_lane_enable", "lane_enable"),
    ("result_quarter_q0", "lane_enable & (lane_layer_four | lane_slot == 0)"),
    ("result_quarter_q1", "lane_enable & (lane_layer_four | lane_slot == 1)"),
    ("result_quarter_q2", "lane_enable & (lane_layer_four | lane_slot == 2)"),
    ("result_quarter_q3", "lane_enable & (lane_layer_four | lane_slot == 3)"),
    ("result_layer_four", "lane_enable & lane_layer_four"),
    ("entry_0", "data_valid & (write_pointer == 0)"),
    ("entry_1", "data_valid & (write_pointer == 1)"),
    ("entry_2", "data_valid & (write_pointer == 2)"),
    ("entry_3", "data_valid & (write_pointer == 3)"),
    ("rgb_take", "take = ~rgb_valid | rgb_ready"),
    ("rgb_pop", "pop = take & (filled != 0)"),
    ("taken_accept", "accept"),
    ("fill_quad_taken", "quad_taken"),
    ("returned_g0", "pipeline_enable[0], one edge before"),
    ("returned_g1", "pipeline_enable[1], one edge before"),
    ("returned_g2", "pipeline_enable[2], one edge before"),
    ("returned_g3", "pipeline_enable[3], one edge before"),
    ("tag_valid_6", "tag_valid[6]"),
    ("tag_valid_7", "tag_valid[7]"),
    ("tag_valid_8", "tag_valid[8]"),
    ("tag_valid_9", "tag_valid[9]"),
    ("tag_valid_10", "tag_valid[10] (= lane_enable)"),
    ("tile_window_shift", "u_tile_g0_l0.window_shift"),
    ("tile_pipeline_enable", "u_tile_g0_l0.pipeline_enable"),
) + tuple((f"tile_piece_{index}", f"weight_load && weight_index == {index}") for index in range(12))

# Register file
SHARES += tuple(
    (f"staging_part_{part}",
     f"core_reset | fetch_done | register_write & select_weight_data & weight_data_index == {part}")
    for part in range(8)
) + (
    ("control_write", "core_reset | register_write"),
    ("tile_count_drained", "core_reset | tile_drained"),
    ("response_respond", "respond = state == STATE_EXECUTE"),
    ("command_accept", "u_register_file.accept"),
)

EVERY_EDGE = None

GATED = "gated in 2.0"
CROSSING = "not gated: crossing destination"

# Power groups of scripts/load_share_power.tcl: name, the probe count of
# their 2.0 load, the count of the load they need, and why they stay out
# of the saving (None for a group that a gate could take)
GROUPS = (
    tuple((f"broadcast_g{group}", EVERY_EDGE, f"broadcast_read_g{group}", None) for group in range(4))
    + (("held_word", EVERY_EDGE, "held_word_gear_valid", None),)
    + tuple((f"result_data_q{quarter}", "result_lane_enable", f"result_quarter_q{quarter}", None)
            for quarter in range(4))
    + tuple((f"entry_{index}", f"entry_{index}", f"entry_{index}", None) for index in range(4))
    + (("rgb_data", "rgb_take", "rgb_pop", None),
       ("taken_data", EVERY_EDGE, "taken_accept", None),
       ("fill", "fill_quad_taken", "fill_quad_taken", None))
    + tuple((f"returned_g{group}", EVERY_EDGE, f"returned_g{group}", None) for group in range(4))
    + tuple((f"stage_{stage}", EVERY_EDGE, f"tag_valid_{stage}", None) for stage in range(6, 10))
    + (("tile_window", "tile_window_shift", "tile_window_shift", GATED),
       ("tile_pipeline", "tile_pipeline_enable", "tile_pipeline_enable", GATED),
       ("tile_pieces", "tile_pieces", "tile_pieces", GATED))
    + tuple((f"staging_{part}", f"staging_part_{part}", f"staging_part_{part}", None) for part in range(8))
    + (("control", "control_write", "control_write", None),
       ("tile_count", "tile_count_drained", "tile_count_drained", None),
       ("response", "response_respond", "response_respond", None),
       ("command", "command_accept", "command_accept", CROSSING))
)

GATE_CELL = "ICGx1_ASAP7_75t_L"


def fail(message):
    print(f"LOAD SHARE FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_counts(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no simulation log: {error}")
    counts = {kind: {} for kind in SETS}
    totals = {kind: set() for kind in SETS}
    for number, line in enumerate(lines, 1):
        if not line.startswith("LOAD_SHARE"):
            continue
        match = PROBE_LINE.match(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        kind, name, count, edges = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if name in counts[kind]:
            fail(f"{path}:{number}: a second {kind} line for {name}")
        if count > edges:
            fail(f"{path}:{number}: {name} counts {count} of {edges} edges")
        counts[kind][name] = count
        totals[kind].add(edges)
    known = {name for name, _ in SHARES} | {"edges"}
    for kind in SETS:
        found = counts[kind]
        for name in ["edges"] + [name for name, _ in SHARES]:
            if name not in found:
                fail(f"{path}: {kind} has no line for {name}")
        if found["edges"] == 0:
            fail(f"{path}: {kind} counted no edge")
        if totals[kind] != {found["edges"]}:
            fail(f"{path}: the {kind} lines give different edge totals {sorted(totals[kind])}")
        if set(found) - known:
            fail(f"{path}: {kind} has unexpected groups {', '.join(sorted(set(found) - known))}")
        pieces = [found[f"tile_piece_{index}"] for index in range(12)]
        found["tile_pieces"] = sum(pieces) / len(pieces)
    return counts


def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no group power: {error}")
    groups = {}
    clock = None
    gates = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "group" and len(fields) == 7:
                groups[fields[1]] = (int(fields[2]), *map(float, fields[3:7]))
            elif fields[0] == "clock" and len(fields) == 6:
                clock = (fields[1], int(fields[2]), *map(float, fields[3:6]))
            elif fields[0] == "gate" and len(fields) == 6:
                gates.append((fields[1], fields[2], *map(float, fields[3:6])))
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    for name, *_ in GROUPS:
        if name not in groups:
            fail(f"{path}: no power for group {name}")
        if groups[name][0] == 0:
            fail(f"{path}: group {name} has no flop")
    if "top_flops" not in groups:
        fail(f"{path}: no total of the top flops")
    if clock is None:
        fail(f"{path}: no clock network of the sample tile")
    if not any(cell == GATE_CELL for _, cell, *_ in gates):
        fail(f"{path}: no {GATE_CELL} among the clock gates")
    return groups, clock, gates


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def share(counts, kind, name):
    if name is EVERY_EDGE:
        return 1.0
    return counts[kind][name] / counts[kind]["edges"]


def share_table(counts):
    run, active = (counts[kind]["edges"] for kind in SETS)
    rows = [f"Edges counted after the first core reset: {run:,}, "
            f"of which {active:,} in the active window", ""]
    width = max(len(condition) for _, condition in SHARES)
    rows.append(f"{'Count':<22}  {'Condition':<{width}}  {'Edges':>9}  {'Share':>8}  {'Active':>9}  {'Share':>8}")
    rows.append(f"{'-' * 22}  {'-' * width}  {'-' * 9}  {'-' * 8}  {'-' * 9}  {'-' * 8}")
    for name, condition in SHARES:
        whole, window = (counts[kind][name] for kind in SETS)
        rows.append(f"{name:<22}  {condition:<{width}}  {whole:>9,}  {100.0 * whole / run:>7.2f}%  "
                    f"{window:>9,}  {100.0 * window / active:>7.2f}%")
    return rows


def power_table(counts, groups, clock, gates):
    gate_cost = max(internal for _, cell, internal, _, _ in gates if cell == GATE_CELL) * 1e6
    header = (f"{'Group':<15}  {'Flops':>6}  {'Internal':>9}  {'Switching':>9}  {'Leakage':>8}  "
              f"{'Clock wire':>10}  {'2.0 load':>8}  {'Needed':>8}  {'Saving':>8}  {'Needed':>8}  {'Saving':>8}  Note")
    units = (f"{'':<15}  {'':>6}  {'uW':>9}  {'uW':>9}  {'uW':>8}  {'uW':>10}  {'':>8}  {'run':>8}  "
             f"{'run, uW':>8}  {'active':>8}  {'act., uW':>8}")
    rule = "-" * (len(header) + max(len(kept) for *_, kept in GROUPS if kept) - len("Note"))
    rows = [header, units, rule]
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]
    gated_groups = 0
    for name, load, needed, kept in GROUPS:
        flops, internal, switching, leakage, wire = groups[name]
        internal, switching, leakage, wire = (value * 1e6 for value in (internal, switching, leakage, wire))
        needed_run, needed_active = (share(counts, kind, needed) for kind in SETS)
        if kept:
            saving_run = saving_active = "-"
        else:
            saving_run = (internal + wire) * (1.0 - needed_run)
            saving_active = (internal + wire) * (1.0 - needed_active)
            totals = [total + value for total, value in
                      zip(totals, (flops, internal, switching, leakage, wire, saving_run, saving_active))]
            gated_groups += 1
            saving_run, saving_active = f"{saving_run:.2f}", f"{saving_active:.2f}"
        rows.append(f"{name:<15}  {flops:>6,}  {internal:>9.2f}  {switching:>9.2f}  {leakage:>8.3f}  "
                    f"{wire:>10.2f}  {100.0 * share(counts, SETS[0], load):>7.2f}%  "
                    f"{100.0 * needed_run:>7.2f}%  {saving_run:>8}  {100.0 * needed_active:>7.2f}%  "
                    f"{saving_active:>8}  {kept or ''}".rstrip())
    rows.append(rule)
    flops, internal, switching, leakage, wire, saving_run, saving_active = totals
    rows.append(f"{'top groups':<15}  {flops:>6,}  {internal:>9.2f}  {switching:>9.2f}  {leakage:>8.3f}  "
                f"{wire:>10.2f}  {'':>8}  {'':>8}  {saving_run:>8.2f}  {'':>8}  {saving_active:>8.2f}")
    flops, internal, switching, leakage, wire = groups["top_flops"]
    rows.append(f"{'all top flops':<15}  {flops:>6,}  {internal * 1e6:>9.2f}  {switching * 1e6:>9.2f}  "
                f"{leakage * 1e6:>8.3f}  {wire * 1e6:>10.2f}")
    _, cells, internal, switching, leakage = clock
    rows.append(f"{'tile clock':<15}  {cells:>6,}  {internal * 1e6:>9.2f}  {switching * 1e6:>9.2f}  "
                f"{leakage * 1e6:>8.3f}")
    rows.append("")
    rows.append("Saving (estimate) = (internal + clock wire) x (1 - needed share), of the whole run")
    rows.append("or of the active window. tile clock is the clock network of u_tile_g0_l0.")
    rows.append("The groups with a note stay out of the sums.")
    rows.append(f"Cost (estimate): one {GATE_CELL} clocked on every edge takes {gate_cost:.3f} uW, "
                f"{gated_groups} of them {gated_groups * gate_cost:.2f} uW.")
    return rows, totals


def gate_table(gates):
    width = max(len(name) for name, *_ in gates)
    rows = [f"{'Clock gate':<{width}}  {'Cell':<18}  {'Internal':>9}  {'Switching':>9}  {'Leakage':>8}",
            f"{'':<{width}}  {'':<18}  {'uW':>9}  {'uW':>9}  {'uW':>8}"]
    rows.append("-" * len(rows[0]))
    for name, cell, internal, switching, leakage in sorted(gates):
        rows.append(f"{name:<{width}}  {cell:<18}  {internal * 1e6:>9.3f}  {switching * 1e6:>9.3f}  "
                    f"{leakage * 1e6:>8.4f}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Load shares and group power of the top")
    parser.add_argument("--log", required=True, help="simulation log with the probe's lines")
    parser.add_argument("--power", help="group power from scripts/load_share_power.tcl")
    parser.add_argument("--table", help="table file to write")
    args = parser.parse_args()

    counts = read_counts(args.log)
    rows = ["Load shares", "===========", ""] + share_table(counts)
    summary = f"{len(SHARES)} counts over {counts[SETS[0]]['edges']:,} edges"
    if args.power:
        groups, clock, gates = read_power(args.power)
        power_rows, totals = power_table(counts, groups, clock, gates)
        rows += ["", "Group power and saving", "======================", ""] + power_rows
        rows += ["", "Clock gates", "===========", ""] + gate_table(gates)
        summary += (f", saving {totals[5] / 1000.0:.3f} mW over the run and {totals[6] / 1000.0:.3f} mW"
                    f" in the active window (estimates)")
    text = "\n".join(rows) + "\n"
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    print(text, end="")
    print(f"LOAD SHARE PASS: {summary}")


if __name__ == "__main__":
    main()
