#!/usr/bin/env python3
# =============================================================================
# compare_liberty.py
# Arc-by-arc comparison of two Liberty views of one block
# =============================================================================

import argparse
import fnmatch
import itertools
import re
import sys

TIME_UNITS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
CAPACITANCE_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance",
                          "min_capacitance", "max_capacitance",
                          "rise_capacitance_range", "fall_capacitance_range")
ARC_KEYS = ("related_pin", "related_bus_pins", "timing_type", "timing_sense", "sdf_cond", "when")
PIN_GROUPS = ("pin", "bus", "bundle")
INTERFACE_ATTRIBUTES = ("direction", "bus_type", "clock", "function", "three_state")


class LibertyError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def unquoted(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    stream.append(("", 0))
    top, index = parse_statement(stream, 0, path)
    if stream[index][0] != "":
        raise LibertyError(f"{path}:{stream[index][1]}: text after the library group")
    if top is None or top.kind != "library":
        raise LibertyError(f"{path}: no library group")
    return top


def parse_statement(stream, index, path):
    word, line = stream[index]
    if word in ("", "(", ")", "{", "}", ":", ";", ","):
        raise LibertyError(f"{path}:{line}: expected a name, found {word!r}")
    following = stream[index + 1][0]

    # Simple attribute
    if following == ":":
        value = []
        index += 2
        while stream[index][0] not in (";", "}", ""):
            if stream[index][1] != line and value:
                break
            value.append(unquoted(stream[index][0]))
            index += 1
        if stream[index][0] == ";":
            index += 1
        return ("attribute", word, " ".join(value)), index

    # Group or complex attribute
    if following != "(":
        raise LibertyError(f"{path}:{line}: {word} is followed by {following!r}")
    index += 2
    arguments = []
    while stream[index][0] != ")":
        if stream[index][0] in ("", "{", "}", ";"):
            raise LibertyError(f"{path}:{stream[index][1]}: unclosed argument list of {word}")
        if stream[index][0] != ",":
            arguments.append(unquoted(stream[index][0]))
        index += 1
    index += 1
    if stream[index][0] != "{":
        if stream[index][0] == ";":
            index += 1
        return ("attribute", word, arguments), index

    group = Group(word, arguments)
    index += 1
    while stream[index][0] != "}":
        if stream[index][0] == "":
            raise LibertyError(f"{path}: group {word}({', '.join(arguments)}) is not closed")
        item, index = parse_statement(stream, index, path)
        if isinstance(item, Group):
            group.groups.append(item)
        else:
            group.attributes.append((item[1], item[2]))
    return group, index + 1


# -----------------------------------------------------------------------------
# Views of a library
# -----------------------------------------------------------------------------

def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    result = []
    for word in re.split(r"[\s,]+", value.strip()):
        if word:
            try:
                result.append(float(word))
            except ValueError:
                raise LibertyError(f"{word!r} is not a number")
    return result


def unit_scale(text, units, what):
    match = re.fullmatch(r"\s*([0-9.eE+-]*)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f"unknown {what} unit {text!r}")
    return float(match.group(1) or 1.0) * units[match.group(2).lower()]


class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse(path)
        self.time_scale = unit_scale(self.root.attribute("time_unit", "1ns"), TIME_UNITS, "time")
        capacitance = self.root.attribute("capacitive_load_unit", ["1", "pf"])
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            raise LibertyError(f"{path}: unreadable capacitive_load_unit")
        self.capacitance_scale = float(capacitance[0]) * unit_scale(capacitance[1], CAPACITANCE_UNITS, "capacitance")
        self.templates = {}
        self.variables = {}
        for group in self.root.groups:
            if group.kind.endswith("_template"):
                self.templates[group.name] = {key: numbers(value) for key, value in group.attributes
                                              if key.startswith("index_")}
                self.variables[group.name] = sorted((key, value) for key, value in group.attributes
                                                    if key.startswith("variable_"))
        self.cells = {group.name: group for group in self.root.groups if group.kind == "cell"}

    def table(self, group, where):
        indices = dict(self.templates.get(group.name, {}))
        if group.name and group.name not in self.templates and group.name != "scalar":
            raise LibertyError(f"{self.path}: {where} uses unknown template {group.name}")
        values = []
        for key, value in group.attributes:
            if key.startswith("index_"):
                indices[key] = numbers(value)
            elif key == "values":
                values = numbers(value)
        return indices, [value * self.time_scale for value in values]


def pins_of(group):
    found = []
    for child in group.groups:
        if child.kind in PIN_GROUPS:
            for name in child.arguments:
                found.append((name, child))
            found.extend(pins_of(child))
    return found


def arcs_of(pin):
    arcs = {}
    seen = {}
    for group in pin.groups:
        if group.kind != "timing":
            continue
        key = tuple(str(group.attribute(name, "")) for name in ARC_KEYS)
        seen[key] = seen.get(key, 0) + 1
        arcs[key + (seen[key],)] = group
    return arcs


def arc_label(key):
    related, bus_pins, timing_type, sense, sdf_cond, when, occurrence = key
    words = [related or bus_pins or "-", timing_type or "combinational"]
    if sense:
        words.append(sense)
    if sdf_cond:
        words.append(f"sdf_cond {sdf_cond}")
    if when:
        words.append(f"when {when}")
    words.append(f"#{occurrence}")
    return " ".join(words)


# Values of a table at other index points, linear in each index. A point
# is read by extension up to REACH of an index's span beyond its end points,
# and is None farther out, where the table says nothing (an output whose
# load range shrank).
REACH = 0.05


def resampled(indices, values, points, where):
    keys = sorted(indices)
    axes = [indices[key] for key in keys]
    size = 1
    for axis in axes:
        size *= len(axis)
    if size != len(values):
        raise LibertyError(f"{where}: {len(values)} values do not fill the table")
    strides = [1] * len(axes)
    for dimension in range(len(axes) - 2, -1, -1):
        strides[dimension] = strides[dimension + 1] * len(axes[dimension + 1])

    def weights(axis, x):
        if len(axis) == 1:
            return [(0, 1.0)]
        reach = REACH * (axis[-1] - axis[0])
        if x < axis[0] - reach or x > axis[-1] + reach:
            return None
        segment = 0
        while segment < len(axis) - 2 and x > axis[segment + 1]:
            segment += 1
        low, high = axis[segment], axis[segment + 1]
        if high == low:
            return [(segment, 1.0)]
        fraction = (x - low) / (high - low)
        return [(segment, 1.0 - fraction), (segment + 1, fraction)]

    result = []
    for point in itertools.product(*[points[key] for key in keys]):
        parts = [weights(axis, x) for axis, x in zip(axes, point)]
        if None in parts:
            result.append(None)
            continue
        value = 0.0
        for corner in itertools.product(*parts):
            offset = sum(index * stride for (index, _), stride in zip(corner, strides))
            weight = 1.0
            for _, part in corner:
                weight *= part
            value += weight * values[offset]
        result.append(value)
    return result


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Kinds of change for the summary of the largest, with their units
SIZE_KINDS = (("delay", "ps"), ("constraint", "ps"), ("transition", "ps"),
              ("pin capacitance", "fF"), ("load limit", "fF"))


def size_kind(place, unit):
    if unit == "fF":
        return "load limit" if place.endswith(("max_capacitance", "min_capacitance")) else "pin capacitance"
    if place.endswith("_constraint"):
        return "constraint"
    if place.endswith("_transition"):
        return "transition"
    return "delay"


class Report:
    def __init__(self, allowed, tolerance_ps, tolerance_ff, other_tolerance_ps=0.0, cell_attributes=(),
                 other_tolerance_ff=0.0, other_index_shift=0.0, report_only=False):
        self.allowed = allowed
        self.tolerance_ps = tolerance_ps
        self.tolerance_ff = tolerance_ff
        self.other_tolerance_ps = other_tolerance_ps
        self.cell_attributes = cell_attributes
        self.other_tolerance_ff = other_tolerance_ff
        self.other_index_shift = other_index_shift
        self.report_only = report_only
        self.counts = {"allowed": 0, "not allowed": 0, "over budget": 0, "within tolerance": 0}
        if report_only:
            self.counts = {"reported": 0, "different shape": 0}
        self.largest_other = 0.0
        self.changes = []

    def side(self, released):
        if released:
            return "released"
        return "new" if self.report_only else "ECO"

    def is_allowed(self, pin):
        return pin is not None and any(fnmatch.fnmatchcase(pin, pattern) for pattern in self.allowed)

    # A shape change has no size, so it is judged as a value beyond budget.
    # Other pins' timing may move by a small tolerance, since the new wires
    # couple to their nets; a larger change is not allowed.
    def difference(self, pin, what, text, size=None, tolerance=None, other_tolerance=0.0, shape=False,
                   change=None, unit=None):
        if self.report_only:
            self.reported(pin, what, text, shape, change, unit)
            return
        if pin is None and any(what.endswith(f" {name}") for name in self.cell_attributes):
            verdict = "allowed"
        elif not self.is_allowed(pin) and size is not None and size <= other_tolerance:
            verdict = "within tolerance"
            self.largest_other = max(self.largest_other, size)
        elif not self.is_allowed(pin):
            verdict = "not allowed"
        elif size is None or size > tolerance:
            verdict = "over budget"
        else:
            verdict = "allowed"
        self.counts[verdict] += 1
        place = " ".join(word for word in ("pin" if pin is not None else "", pin or "", what) if word)
        print(f"DIFF {place}: {text} ({verdict})")

    # Without bounds, only a difference of shape fails. That is a cell, pin,
    # arc or table that one view lacks, a table over other variables, or an
    # interface attribute that differs.
    def reported(self, pin, what, text, shape, change, unit):
        verdict = "different shape" if shape else "reported"
        self.counts[verdict] += 1
        place = " ".join(word for word in ("pin" if pin is not None else "", pin or "", what) if word)
        print(f"DIFF {place}: {text} ({verdict})")
        if change is not None and unit is not None:
            self.changes.append((change, unit, place, text))

    def largest(self, count):
        for kind, unit in SIZE_KINDS:
            changes = [item for item in self.changes if size_kind(item[2], item[1]) == kind]
            if not changes:
                continue
            low = min(item[0] for item in changes)
            high = max(item[0] for item in changes)
            print(f"RANGE {kind}: {len(changes)} changed, from {low:+.3f} to {high:+.3f} {unit}")
            for change, _, place, text in sorted(changes, key=lambda item: -abs(item[0]))[:count]:
                print(f"LARGEST {kind}: {place}: {text}")

    @property
    def failed(self):
        if self.report_only:
            return self.counts["different shape"]
        return self.counts["not allowed"] + self.counts["over budget"]


def compare_values(report, pin, what, released, eco, scale, unit, tolerance, other_tolerance=None, note=""):
    if len(released) != len(eco):
        report.difference(pin, what, f"{len(released)} values against {len(eco)}", shape=True)
        return
    changed = [(index, a * scale, b * scale) for index, (a, b) in enumerate(zip(released, eco))
               if b is not None and a != b]
    left_out = sum(1 for value in eco if value is None)
    if left_out:
        note += f", {left_out} beyond the new table left out"
    if not changed:
        if left_out:
            report.difference(pin, what, f"none of {len(released)} differ{note}")
        return
    index, a, b = max(changed, key=lambda item: abs(item[2] - item[1]))
    report.difference(pin, what,
                      f"{len(changed)} of {len(released)} differ, largest {b - a:+.3f} {unit} "
                      f"at entry {index} ({a:.3f} -> {b:.3f}){note}", abs(b - a), tolerance,
                      report.other_tolerance_ps if other_tolerance is None else other_tolerance,
                      change=b - a, unit=unit)


def compare_attributes(report, pin, what, released, eco, released_scale, eco_scale):
    released_values = dict(released.attributes)
    eco_values = dict(eco.attributes)
    for name in sorted(set(released_values) | set(eco_values)):
        if name in ("values",) or name.startswith("index_"):
            continue
        interface = name in INTERFACE_ATTRIBUTES
        if name not in eco_values or name not in released_values:
            side = report.side(name in released_values)
            report.difference(pin, f"{what} {name}", f"only in the {side} view", shape=interface)
            continue
        a, b = released_values[name], eco_values[name]
        if name in CAPACITANCE_ATTRIBUTES:
            compare_values(report, pin, f"{what} {name}", [value * released_scale for value in numbers(a)],
                           [value * eco_scale for value in numbers(b)], 1.0, "fF", report.tolerance_ff,
                           report.other_tolerance_ff)
        elif a != b:
            report.difference(pin, f"{what} {name}", f"{a!r} -> {b!r}", shape=interface)


def index_shift(released, eco):
    """Largest relative move of a table index, or None if the shapes differ."""
    if set(released) != set(eco):
        return None
    shift = 0.0
    for key in released:
        if len(released[key]) != len(eco[key]):
            return None
        for a, b in zip(released[key], eco[key]):
            shift = max(shift, abs(b - a) / max(abs(a), abs(b), 1e-12))
    return shift


def table_axes(variables, indices):
    return ", ".join(value for _, value in variables) or ", ".join(sorted(indices)) or "no index"


def compare_arc(report, pin, label, released_library, eco_library, released, eco):
    compare_attributes(report, pin, f"arc {label}", released, eco, 1.0, 1.0)
    released_tables = {group.kind: group for group in released.groups}
    eco_tables = {group.kind: group for group in eco.groups}
    for kind in sorted(set(released_tables) | set(eco_tables)):
        what = f"arc {label} {kind}"
        if kind not in eco_tables or kind not in released_tables:
            side = report.side(kind in released_tables)
            report.difference(pin, what, f"only in the {side} view", shape=True)
            continue
        released_indices, released_values = released_library.table(released_tables[kind], what)
        eco_indices, eco_values = eco_library.table(eco_tables[kind], what)
        if report.report_only:
            released_variables = released_library.variables.get(released_tables[kind].name, [])
            eco_variables = eco_library.variables.get(eco_tables[kind].name, [])
            if released_variables != eco_variables or set(released_indices) != set(eco_indices):
                report.difference(pin, what, f"table over {table_axes(released_variables, released_indices)} "
                                  f"against {table_axes(eco_variables, eco_indices)}", shape=True)
                continue
            note = ""
            if released_indices != eco_indices:
                changed = [key for key in sorted(released_indices) if released_indices[key] != eco_indices[key]]
                eco_values = resampled(eco_indices, eco_values, released_indices, what)
                note = f", new {', '.join(changed)} read at the released points"
            compare_values(report, pin, what, released_values, eco_values, 1.0, "ps", report.tolerance_ps, note=note)
            continue
        if released_indices != eco_indices:
            changed = [key for key in sorted(set(released_indices) | set(eco_indices))
                       if released_indices.get(key) != eco_indices.get(key)]
            shift = index_shift(released_indices, eco_indices)
            if shift is None or shift > report.other_index_shift:
                report.difference(pin, what, f"table {', '.join(changed)} differ")
                continue
            report.difference(pin, what, f"table {', '.join(changed)} moved by {100 * shift:.3f}%",
                              0.0, 0.0, 0.0)
        compare_values(report, pin, what, released_values, eco_values, 1.0, "ps", report.tolerance_ps)


def compare_pin(report, name, released_library, eco_library, released, eco):
    compare_attributes(report, name, "attribute", released, eco,
                       released_library.capacitance_scale, eco_library.capacitance_scale)
    released_arcs = arcs_of(released)
    eco_arcs = arcs_of(eco)
    for key in sorted(set(released_arcs) | set(eco_arcs)):
        label = arc_label(key)
        if key not in eco_arcs or key not in released_arcs:
            side = report.side(key in released_arcs)
            report.difference(name, f"arc {label}", f"only in the {side} view", shape=True)
            continue
        compare_arc(report, name, label, released_library, eco_library, released_arcs[key], eco_arcs[key])
    others = [(group.kind, group.name) for group in released.groups if group.kind not in ("timing",) + PIN_GROUPS]
    eco_others = [(group.kind, group.name) for group in eco.groups if group.kind not in ("timing",) + PIN_GROUPS]
    if others != eco_others:
        report.difference(name, "groups", f"{others} -> {eco_others}", shape=True)


def compare(released_library, eco_library, report):
    arcs = 0
    pins = 0
    for cell in sorted(set(released_library.cells) | set(eco_library.cells)):
        if cell not in eco_library.cells or cell not in released_library.cells:
            side = report.side(cell in released_library.cells)
            report.difference(None, f"cell {cell}", f"only in the {side} view", shape=True)
            continue
        released_cell = released_library.cells[cell]
        eco_cell = eco_library.cells[cell]
        compare_attributes(report, None, f"cell {cell}", released_cell, eco_cell, 1.0, 1.0)
        released_pins = dict(pins_of(released_cell))
        eco_pins = dict(pins_of(eco_cell))
        for name in sorted(set(released_pins) | set(eco_pins)):
            if name not in eco_pins or name not in released_pins:
                side = report.side(name in released_pins)
                report.difference(name, "", f"only in the {side} view", shape=True)
                continue
            pins += 1
            arcs += len(arcs_of(released_pins[name]))
            compare_pin(report, name, released_library, eco_library, released_pins[name], eco_pins[name])
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="Liberty view of the released block")
    parser.add_argument("eco", help="Liberty view of the changed block")
    parser.add_argument("--allow", action="append", default=[], metavar="PIN",
                        help="pin whose arcs may differ, wildcards allowed (repeatable)")
    parser.add_argument("--tolerance-ps", type=float,
                        help="largest change of any table entry on an allowed pin (required without --report)")
    parser.add_argument("--tolerance-ff", type=float, default=0.0,
                        help="largest change of any capacitance on an allowed pin")
    parser.add_argument("--other-tolerance-ps", type=float, default=0.0,
                        help="largest change of any table entry on another pin")
    parser.add_argument("--other-tolerance-ff", type=float, default=0.0,
                        help="largest change of any capacitance on another pin")
    parser.add_argument("--other-index-shift", type=float, default=0.0,
                        help="largest relative move of a table index on another pin")
    parser.add_argument("--cell-attribute", action="append", default=[], metavar="NAME",
                        help="attribute of the cell that may change, such as area (repeatable)")
    parser.add_argument("--report", action="store_true",
                        help="list every change without bounds, failing only on a difference of shape")
    parser.add_argument("--largest", type=int, default=0, metavar="COUNT",
                        help="with --report, the COUNT largest table and capacitance changes")
    arguments = parser.parse_args()
    if arguments.tolerance_ps is None and not arguments.report:
        parser.error("--tolerance-ps is required without --report")
    if arguments.report and (arguments.allow or arguments.tolerance_ps is not None or arguments.cell_attribute):
        parser.error("--report takes no bounds and no allowed pins")

    try:
        released = Library(arguments.released)
        eco = Library(arguments.eco)
    except (OSError, LibertyError) as error:
        print(f"FAIL liberty compare: {error}")
        return 2
    if not released.cells:
        print(f"FAIL liberty compare: {arguments.released} has no cell")
        return 2

    report = Report(arguments.allow, arguments.tolerance_ps, arguments.tolerance_ff,
                    arguments.other_tolerance_ps, arguments.cell_attribute,
                    arguments.other_tolerance_ff, arguments.other_index_shift, arguments.report)
    try:
        pins, arcs = compare(released, eco, report)
    except LibertyError as error:
        print(f"FAIL liberty compare: {error}")
        return 2

    counts = ", ".join(f"{count} {verdict}" for verdict, count in report.counts.items())
    if arguments.report:
        report.largest(arguments.largest)
        summary = (f"{pins} pins and {arcs} arcs of {arguments.released} against {arguments.eco}, "
                   f"every change reported without bounds: {counts}")
        print(f"{'FAIL' if report.failed else 'PASS'} liberty compare: {summary}")
        return 1 if report.failed else 0
    summary = (f"{pins} pins and {arcs} arcs of {arguments.released} against {arguments.eco}, "
               f"allowed {' '.join(arguments.allow) or 'none'} within {arguments.tolerance_ps:g} ps "
               f"and {arguments.tolerance_ff:g} fF, other pins within {arguments.other_tolerance_ps:g} ps, "
               f"{arguments.other_tolerance_ff:g} fF and {100 * arguments.other_index_shift:g}% of an index "
               f"(largest {report.largest_other:.3f}): {counts}")
    if report.failed:
        print(f"FAIL liberty compare: {summary}")
        return 1
    print(f"PASS liberty compare: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
