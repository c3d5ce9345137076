#!/usr/bin/env python3
"""Summarise and compare the DRC markers that sign-off's DRC check leaves.

The DRC check writes one marker per line to drc/violations.txt in its run
folder: a rule name and a box (x0 y0 x1 y1, um). This script reads those
lists with the routed DEF they were drawn from.

  summary TOP_DEF TILE_DEF VIOLATIONS
      Markers per rule, and how many of them lie inside a tile instance
      (the marker's centre within the tile's outline, read from TILE_DEF's
      DIEAREA and the placement of every jdd_tile instance in TOP_DEF).

  diff DEF_A VIOLATIONS_A DEF_B VIOLATIONS_B [--nets FILE]
      Markers only in A and only in B. Each is given with the nets whose
      routing touches it: for a via rule (V<n>.*) the nets with a VIA<n><n+1>
      via within 0.03 um of the box, for a metal rule (M<n>.*) the nets with
      an M<n> wire or patch, or a via to or from M<n>, within 0.05 um. Other
      rules are given no net. With --nets (one net per line, or the ECO's
      report, whose nets_rerouted is read), each net is marked '*' if it is
      in the list.

  compare TOP_A TILE_A VIOLATIONS_A TOP_B TILE_B VIOLATIONS_B [--names A B]
      Markers per rule of two levels side by side: the count, the count per
      mm of routed wire, the change of that rate, the count per SRAM and the
      split between the tiles and the top's own area. The wire is the
      centre-line length of the NETS section's wires, the figure that
      sign-off reports as wire_length_um, of the top plus 16 times that of
      the tile. Special nets, patches and vias are not counted.

Every line of a marker list must parse, the top must hold 16 tiles, and for
compare a list must hold markers, each DEF routed wire and each top an
SRAM, or the script stops with an error.
"""
import argparse
import collections
import json
import re
import sys

TILE_MASTER = "jdd_tile"
TILE_COUNT = 16
SRAM_MASTER = "fakeram_256x128"
RATE_LIMIT = 10.0


def die(msg):
    sys.exit("drc_markers: " + msg)


def read_markers(path):
    markers = []
    with open(path) as f:
        for n, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5:
                die(f"{path}:{n}: not 'rule x0 y0 x1 y1': {line.rstrip()}")
            try:
                box = tuple(float(v) for v in fields[1:])
            except ValueError:
                die(f"{path}:{n}: bad coordinate: {line.rstrip()}")
            markers.append((fields[0],) + box)
    return markers


def def_units(path):
    with open(path) as f:
        for line in f:
            m = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if m:
                return int(m.group(1))
    die(f"{path}: no UNITS line")


def tile_size(tile_def):
    scale = def_units(tile_def)
    with open(tile_def) as f:
        for line in f:
            m = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if m:
                x0, y0, x1, y1 = (int(v) / scale for v in m.groups())
                return x1 - x0, y1 - y0
    die(f"{tile_def}: no rectangular DIEAREA")


def tile_origins(top_def):
    scale = def_units(top_def)
    origins = []
    pat = re.compile(r"- (\S+) " + TILE_MASTER +
                     r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(top_def) as f:
        for line in f:
            m = pat.search(line)
            if m:
                orient = m.group(4)
                if orient not in ("N", "S", "FN", "FS"):
                    die(f"{top_def}: tile {m.group(1)} turned {orient}")
                origins.append((int(m.group(2)) / scale, int(m.group(3)) / scale))
            if line.startswith("END COMPONENTS"):
                break
    if len(origins) != TILE_COUNT:
        die(f"{top_def}: {len(origins)} tiles, expected {TILE_COUNT}")
    return origins


def summary(args):
    width, height = tile_size(args.tile_def)
    origins = tile_origins(args.top_def)
    total = collections.Counter()
    inside = collections.Counter()
    for rule, x0, y0, x1, y1 in read_markers(args.violations):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        total[rule] += 1
        if any(tx <= cx <= tx + width and ty <= cy <= ty + height
               for tx, ty in origins):
            inside[rule] += 1
    print(f"{'Rule':16s} {'Markers':>8s} {'In tiles':>8s}")
    for rule, count in total.most_common():
        print(f"{rule:16s} {count:8d} {inside[rule]:8d}")
    print(f"{'Total':16s} {sum(total.values()):8d} {sum(inside.values()):8d}")


ROUTE = re.compile(
    r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
    r"(?: \( (\S+) (\S+)(?: -?\d+)? \))?"
    r"(?: (VIA\w+))?"
    r"(?: RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?")


def touching_nets(def_path, markers):
    """For each marker, the nets whose routing touches it (see module doc)."""
    scale = def_units(def_path)
    wanted = []
    for rule, x0, y0, x1, y1 in markers:
        m = re.match(r"([VM])(\d+)\.", rule)
        if m and m.group(1) == "V":
            n = int(m.group(2))
            wanted.append(("via", f"VIA{n}{n + 1}", 0.03))
        elif m:
            n = int(m.group(2))
            wanted.append(("wire", f"M{n}", 0.05))
        else:
            wanted.append((None, None, 0.0))
    hits = [set() for _ in markers]
    if not markers:
        return hits
    lo_x = min(mk[1] for mk in markers) - 1
    hi_x = max(mk[3] for mk in markers) + 1
    lo_y = min(mk[2] for mk in markers) - 1
    hi_y = max(mk[4] for mk in markers) + 1
    in_nets = False
    net = None
    with open(def_path) as f:
        for line in f:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            s = line.strip()
            if s.startswith("- "):
                net = s.split()[1]
            m = ROUTE.search(s)
            if not m:
                continue
            layer = m.group(1)
            x = int(m.group(2)) / scale
            y = int(m.group(3)) / scale
            if m.group(4) is not None:
                x2 = x if m.group(4) == "*" else int(m.group(4)) / scale
                y2 = y if m.group(5) == "*" else int(m.group(5)) / scale
            else:
                x2, y2 = x, y
            via = m.group(6)
            if m.group(7) is not None:
                rx0, ry0, rx1, ry1 = (int(v) / scale for v in m.group(7, 8, 9, 10))
                bx0, by0, bx1, by1 = x + rx0, y + ry0, x + rx1, y + ry1
            else:
                bx0, by0 = min(x, x2), min(y, y2)
                bx1, by1 = max(x, x2), max(y, y2)
            if bx1 < lo_x or bx0 > hi_x or by1 < lo_y or by0 > hi_y:
                continue
            for i, (rule, x0, y0, x1, y1) in enumerate(markers):
                kind, name, tol = wanted[i]
                if kind == "via":
                    if via and via.startswith(name) and \
                            x0 - tol <= x <= x1 + tol and y0 - tol <= y <= y1 + tol:
                        hits[i].add(net)
                elif kind == "wire" and via:
                    n = int(name[1:])
                    if via.startswith((f"VIA{n - 1}{n}", f"VIA{n}{n + 1}")) and \
                            x0 - tol <= x <= x1 + tol and y0 - tol <= y <= y1 + tol:
                        hits[i].add(net)
                elif kind == "wire" and layer == name:
                    if bx0 - tol <= x1 and bx1 + tol >= x0 and \
                            by0 - tol <= y1 and by1 + tol >= y0:
                        hits[i].add(net)
    return hits


def diff(args):
    a = read_markers(args.violations_a)
    b = read_markers(args.violations_b)
    only_a = sorted(set(a) - set(b))
    only_b = sorted(set(b) - set(a))
    listed = set()
    if args.nets and args.nets.endswith(".json"):
        with open(args.nets) as f:
            report = json.load(f)
        if "nets_rerouted" not in report:
            die(f"{args.nets}: no nets_rerouted")
        listed = set(report["nets_rerouted"])
    elif args.nets:
        with open(args.nets) as f:
            listed = {line.strip() for line in f if line.strip()}
    for title, def_path, markers in (("only in A", args.def_a, only_a),
                                      ("only in B", args.def_b, only_b)):
        print(f"{title}: {len(markers)}")
        for marker, nets in zip(markers, touching_nets(def_path, markers)):
            names = " ".join(n + ("*" if n in listed else "")
                             for n in sorted(nets)) or "(no net found)"
            print(f"  {marker[0]:14s} {marker[1]:9.3f} {marker[2]:9.3f} "
                  f"{marker[3]:9.3f} {marker[4]:9.3f}  {names}")
    count_a = collections.Counter(m[0] for m in a)
    count_b = collections.Counter(m[0] for m in b)
    print("rule            A        B        B-A")
    for rule in sorted(set(count_a) | set(count_b)):
        if count_a[rule] != count_b[rule]:
            print(f"{rule:14s} {count_a[rule]:8d} {count_b[rule]:8d} "
                  f"{count_b[rule] - count_a[rule]:+8d}")
    print(f"{'Total':14s} {len(a):8d} {len(b):8d} {len(b) - len(a):+8d}")


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def wire_length(def_path):
    scale = def_units(def_path)
    total = 0
    in_nets = False
    with open(def_path) as f:
        for line in f:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            m = re.search(r"(?:ROUTED|NEW) M\d+ (.*)", line)
            if not m:
                continue
            x = y = None
            for px, py in POINT.findall(m.group(1)):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    total += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    if total == 0:
        die(f"{def_path}: no routed wire in NETS")
    return total / scale


def sram_count(top_def):
    count = 0
    with open(top_def) as f:
        for line in f:
            if re.match(r"\s*- \S+ " + SRAM_MASTER + r" ", line):
                count += 1
            if line.startswith("END COMPONENTS"):
                break
    if count == 0:
        die(f"{top_def}: no {SRAM_MASTER}")
    return count


class Level:
    def __init__(self, name, top_def, tile_def, violations):
        self.name = name
        self.markers = read_markers(violations)
        if not self.markers:
            die(f"{violations}: no markers")
        width, height = tile_size(tile_def)
        origins = tile_origins(top_def)
        self.top_wire = wire_length(top_def)
        self.tile_wire = wire_length(tile_def)
        self.wire = self.top_wire + TILE_COUNT * self.tile_wire
        self.srams = sram_count(top_def)
        self.total = collections.Counter()
        self.inside = collections.Counter()
        for rule, x0, y0, x1, y1 in self.markers:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            self.total[rule] += 1
            if any(tx <= cx <= tx + width and ty <= cy <= ty + height
                   for tx, ty in origins):
                self.inside[rule] += 1

    def rate(self, rule=None):
        count = self.total[rule] if rule else sum(self.total.values())
        return count / (self.wire / 1000)

    def row(self, rule=None):
        count = self.total[rule] if rule else sum(self.total.values())
        inside = self.inside[rule] if rule else sum(self.inside.values())
        return count, self.rate(rule), count / self.srams, inside, count - inside


def change(a, b, rule=None):
    if rule and a.total[rule] == 0:
        return None
    return 100 * (b.rate(rule) / a.rate(rule) - 1)


def compare(args):
    a = Level(args.names[0], args.top_a, args.tile_a, args.violations_a)
    b = Level(args.names[1], args.top_b, args.tile_b, args.violations_b)

    # wire and SRAMs
    print(f"{'Level':24s} {a.name:>12s} {b.name:>12s}")
    print(f"{'Wire, top (um)':24s} {a.top_wire:12.1f} {b.top_wire:12.1f}")
    print(f"{'Wire, tile (um)':24s} {a.tile_wire:12.1f} {b.tile_wire:12.1f}")
    print(f"{'Wire, top + 16 tiles':24s} {a.wire:12.1f} {b.wire:12.1f}")
    print(f"{'SRAMs':24s} {a.srams:12d} {b.srams:12d}")
    print()

    # per rule
    pair = f"{a.name:>9s} {b.name:>9s}"
    print(f"{'':16s} {'Markers':>19s} {'Per mm':>19s} {'Change':>8s} "
          f"{'Per SRAM':>19s} {'In tiles':>19s} {'Top area':>19s}")
    print(f"{'Rule':16s} {pair} {pair} {'%':>8s} {pair} {pair} {pair}")
    rules = sorted(set(a.total) | set(b.total),
                   key=lambda r: (-a.total[r], -b.total[r], r))
    risen = []
    for rule in rules + [None]:
        ca, ra, sa, ia, ta = a.row(rule)
        cb, rb, sb, ib, tb = b.row(rule)
        delta = change(a, b, rule)
        text = "new" if delta is None else f"{delta:+.1f}"
        # Judge the change as printed, so that a rise of exactly 10.0% is
        # not flagged by a rounding error.
        if rule and (delta is None or round(delta, 1) > RATE_LIMIT):
            risen.append(rule)
        print(f"{rule or 'Total':16s} {ca:9d} {cb:9d} {ra:9.4f} {rb:9.4f} {text:>8s} "
              f"{sa:9.2f} {sb:9.2f} {ia:9d} {ib:9d} {ta:9d} {tb:9d}")
    print()
    print(f"Rate up by more than {RATE_LIMIT:.0f}%: {' '.join(risen) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    s = sub.add_parser("summary")
    s.add_argument("top_def")
    s.add_argument("tile_def")
    s.add_argument("violations")
    s.set_defaults(func=summary)
    d = sub.add_parser("diff")
    d.add_argument("def_a")
    d.add_argument("violations_a")
    d.add_argument("def_b")
    d.add_argument("violations_b")
    d.add_argument("--nets")
    d.set_defaults(func=diff)
    c = sub.add_parser("compare")
    for level in ("a", "b"):
        c.add_argument("top_" + level)
        c.add_argument("tile_" + level)
        c.add_argument("violations_" + level)
    c.add_argument("--names", nargs=2, default=["A", "B"])
    c.set_defaults(func=compare)
    args = parser.parse_args()

    # A missing or unreadable input stops every mode with its name.
    try:
        args.func(args)
    except OSError as error:
        die(f"{error.filename}: {error.strerror}")


if __name__ == "__main__":
    main()
