# =============================================================================
# band_count.py
# East-west nets across the SRAM row, by class
# =============================================================================

# Runs in OpenROAD's Python: openroad -python -exit scripts/band_count.py
# --lef FILES --def PLACED.def --json OUT.json. A net counts once at a cut
# when it has pins on both sides of it.

import argparse
import json
import re
import sys

import odb

CLASSES = ["pass_through", "broadcast", "returning_sums", "read_data",
           "write_data", "address_control", "other"]

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
REPEATER = ("BUF", "INV", "HB")


# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------

def kind_of(master, sram, tile):
    name = master.getName()
    if name == sram:
        return "sram"
    if name == tile:
        return "tile"
    if name.startswith(SEQUENTIAL):
        return "sequential"
    if name.startswith(REPEATER):
        return "repeater"
    return "logic"


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


# Nets reached from the start nets through cells of the given kinds, forward
# to their outputs or backward to their inputs.
def spread(start, kinds, kind, forward):
    reached = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        key = net.getId()
        if key in reached:
            continue
        reached.add(key)
        terms = net.getITerms()
        for iterm in terms:
            if forward and not iterm.isInputSignal():
                continue
            if not forward and not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if kind[inst.getId()] not in kinds:
                continue
            stack.extend(output_nets(inst) if forward else input_nets(inst))
    return reached


# -----------------------------------------------------------------------------
# Routed wires
# -----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# Horizontal segments of the signal wiring of a routed DEF, by layer, as
# (y, x low, x high) in database units
def routed_segments(def_file, layers):
    segments = {layer: [] for layer in layers}
    in_nets = False
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not in_nets:
                continue
            for keyword in ("ROUTED", "NEW", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    layer = words[at + 1] if at + 1 < len(words) else ""
                    if layer not in segments:
                        break
                    previous = None
                    for x, y in POINT.findall(line):
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous is not None and y == previous[1] and x != previous[0]:
                            segments[layer].append((y, min(x, previous[0]), max(x, previous[0])))
                        previous = (x, y)
                    break
    return segments


def pin_x(term):
    box = term.getBBox()
    return (box.xMin() + box.xMax()) / 2


# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram", default="fakeram_256x128")
    parser.add_argument("--tile", default="jdd_tile")
    parser.add_argument("--json", required=True)
    parser.add_argument("--routed-def", help="routed DEF of the same layout, for the wires over each cut")
    parser.add_argument("--pitch", nargs="+", default=["M2:0.036", "M4:0.048", "M6:0.064"], metavar="LAYER:PITCH")
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in options.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), options.def_file)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    kind = {inst.getId(): kind_of(inst.getMaster(), options.sram, options.tile)
            for inst in block.getInsts()}
    nets = [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")]

    def driven_by(test):
        return [net for net in nets
                if any(iterm.isOutputSignal() and test(iterm) for iterm in net.getITerms())
                or any(bterm.getIoType() == "INPUT" and test(bterm) for bterm in net.getBTerms())]

    def loads_on(test):
        return [net for net in nets
                if any(iterm.isInputSignal() and test(iterm) for iterm in net.getITerms())
                or any(bterm.getIoType() == "OUTPUT" and test(bterm) for bterm in net.getBTerms())]

    def sram_pin(prefixes):
        return lambda term: (isinstance(term, odb.dbITerm) and kind[term.getInst().getId()] == "sram"
                             and term.getMTerm().getName().startswith(prefixes))

    def tile_pin(prefix):
        return lambda term: (isinstance(term, odb.dbITerm) and kind[term.getInst().getId()] == "tile"
                             and term.getMTerm().getName().startswith(prefix))

    def port(prefix):
        return lambda term: isinstance(term, odb.dbBTerm) and term.getName().startswith(prefix)

    def register_of(unit, word):
        return lambda term: (isinstance(term, odb.dbITerm) and kind[term.getInst().getId()] == "sequential"
                             and term.getInst().getName().startswith(unit) and word in term.getInst().getName())

    combinational = {"logic", "repeater"}
    repeaters = {"repeater"}

    # Pass-through: from its input pins and stage registers through repeaters,
    # and back from its output pins
    pass_nets = spread(driven_by(port("pass_in")) + driven_by(register_of("u_pass_through", "")),
                       repeaters, kind, True)
    pass_nets |= spread(loads_on(port("pass_out")), repeaters, kind, False)

    # Broadcast: from the shuffle's broadcast register to the tiles
    broadcast_nets = spread(driven_by(register_of("u_window_shuffle", "broadcast")), repeaters, kind, True)
    broadcast_nets |= spread(loads_on(tile_pin("window_data")), repeaters, kind, False)

    # Returning sums: from the tiles' sum pins to the first register
    sum_nets = spread(driven_by(tile_pin("partial_sum")), combinational, kind, True)

    # SRAM traffic: read data forward to the first register, write data,
    # addresses and controls back to the last one
    read_nets = spread(driven_by(sram_pin(("rd_out",))), combinational, kind, True)
    write_nets = spread(loads_on(sram_pin(("wd_in",))), combinational, kind, False)
    control_nets = spread(loads_on(sram_pin(("addr_in", "ce_in", "we_in"))), combinational, kind, False)

    marks = [("pass_through", pass_nets), ("broadcast", broadcast_nets),
             ("returning_sums", sum_nets), ("read_data", read_nets),
             ("write_data", write_nets), ("address_control", control_nets)]

    spans = []
    for net in nets:
        xs = [pin_x(iterm) for iterm in net.getITerms()] + [pin_x(bterm) for bterm in net.getBTerms()]
        if len(xs) < 2:
            continue
        net_class = "other"
        for name, members in marks:
            if net.getId() in members:
                net_class = name
                break
        spans.append((min(xs), max(xs), net_class))

    # Cuts at each SRAM's west edge, middle and east edge
    srams = sorted((inst for inst in block.getInsts() if kind[inst.getId()] == "sram"),
                   key=lambda inst: inst.getBBox().xMin())
    if not srams:
        sys.exit("band_count: no SRAM in the layout")
    cuts = []
    for inst in srams:
        box = inst.getBBox()
        for place, x in (("west", box.xMin()), ("middle", (box.xMin() + box.xMax()) / 2), ("east", box.xMax())):
            counts = dict.fromkeys(CLASSES, 0)
            for low, high, net_class in spans:
                if low < x < high:
                    counts[net_class] += 1
            cuts.append({"sram": inst.getName(), "place": place, "x_um": round(x / units, 3),
                         "total": sum(counts.values()), **counts})

    # Routed wires across each cut over the SRAM and beside it, against
    # the layer's tracks there
    if options.routed_def:
        pitches = {item.split(":")[0]: float(item.split(":")[1]) for item in options.pitch}
        segments = routed_segments(options.routed_def, pitches)
        row = srams[0].getBBox()
        row_low, row_high = row.yMin(), row.yMax()
        tiles = [inst.getBBox() for inst in block.getInsts() if kind[inst.getId()] == "tile"]
        band_low = max((box.yMax() for box in tiles if box.yMax() <= row_low), default=block.getDieArea().yMin())
        band_high = min((box.yMin() for box in tiles if box.yMin() >= row_high), default=block.getDieArea().yMax())
        for cut in cuts:
            x = round(cut["x_um"] * units)
            over = {layer: sum(1 for y, low, high in wires if low < x < high and row_low <= y <= row_high)
                    for layer, wires in segments.items()}
            beside = {layer: sum(1 for y, low, high in wires if low < x < high and band_low <= y <= band_high
                                 and not row_low <= y <= row_high)
                      for layer, wires in segments.items()}
            cut["routed_over_tiles_m6"] = sum(1 for y, low, high in segments["M6"]
                                              if low < x < high and not band_low <= y <= band_high)
            tracks = (row_high - row_low) / units / pitches["M6"]
            cut["routed_over_sram"] = over
            cut["routed_beside_sram"] = beside
            cut["m6_use_over_sram_pct"] = round(100 * over["M6"] / tracks, 1)

    busiest = max(cuts, key=lambda cut: cut["total"])
    result = {"def": options.def_file, "classes": CLASSES, "cuts": cuts, "busiest": busiest}
    with open(options.json, "w") as out:
        json.dump(result, out, indent=1)
        out.write("\n")

    header = f"{'x (um)':>9} {'SRAM':<44} {'cut':<6} " + " ".join(f"{name[:9]:>9}" for name in CLASSES) + f" {'total':>6}"
    print(header)
    for cut in cuts:
        print(f"{cut['x_um']:9.2f} {cut['sram']:<44} {cut['place']:<6} "
              + " ".join(f"{cut[name]:9d}" for name in CLASSES) + f" {cut['total']:6d}")
    if options.routed_def:
        print(f"{'x (um)':>9} {'SRAM':<44} {'cut':<6} {'M6 over SRAM':>13} {'use %':>6} "
              + " ".join(f"{layer + ' strips':>10}" for layer in pitches) + f" {'M6 tiles':>9}")
        for cut in cuts:
            print(f"{cut['x_um']:9.2f} {cut['sram']:<44} {cut['place']:<6} {cut['routed_over_sram']['M6']:13d} "
                  f"{cut['m6_use_over_sram_pct']:6.1f} " + " ".join(f"{cut['routed_beside_sram'][layer]:10d}" for layer in pitches)
                  + f" {cut['routed_over_tiles_m6']:9d}")
        tightest = max(cuts, key=lambda cut: cut["m6_use_over_sram_pct"])
        print(f"Tightest cut over the SRAM row: {tightest['m6_use_over_sram_pct']}% of the M6 tracks at x {tightest['x_um']} um "
              f"({tightest['place']} of {tightest['sram']})")
    print(f"Busiest cut: {busiest['total']} nets at x {busiest['x_um']} um ({busiest['place']} of {busiest['sram']})")


if __name__ == "__main__":
    main()
