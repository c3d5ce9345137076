# =============================================================================
# eco.py
# Functional ECO on the released routed top
# =============================================================================

import bisect
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402

started = time.time()


def log(message):
    print(f"eco [{time.time() - started:6.0f} s] {message}", flush=True)


def fail(message):
    print(f"eco: error: {message}", flush=True)
    sys.exit(1)


def setting(name):
    if name not in os.environ:
        fail(f"{name} is not set")
    return os.environ[name]


def words(name):
    return setting(name).split()


def tcl(command):
    """Run one OpenROAD command and stop on its error."""
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set eco_message')}")
    return design.evalTclString("set eco_message")


# -----------------------------------------------------------------------------
# Patch from the new synthesis
# -----------------------------------------------------------------------------

registers = []
for line in open(setting("ECO_REGISTERS")):
    line = line.split("#")[0].strip()
    if line:
        registers.append(line)

library = eco_netlist.Library(words("LIB_FILES_slow"), words("MACRO_LEF"))
layout_netlist = eco_netlist.Design(setting("INPUT_NETLIST"), library)
synthesis_netlist = eco_netlist.Design(setting("SYNTH_NETLIST"), library)

listed = []
for pattern in registers:
    matches = [name for name in synthesis_netlist.instances
               if library.is_leaf(synthesis_netlist.instances[name][0])
               and re.fullmatch(pattern, eco_netlist.register_key(name))]
    if not matches:
        fail(f"no register of the new synthesis matches {pattern}")
    listed += matches

patch, targets, unchanged = eco_netlist.compute_patch(layout_netlist, synthesis_netlist, listed)
changed = [layout_netlist.register(name) for name in listed if name not in unchanged]
log(f"{len(listed)} registers listed, {len(changed)} changed, {len(patch)} gates from the new synthesis")
for (name, pin), (kind, net) in targets.items():
    if pin != "D":
        log(f"released gate {name} kept, new terms join its input {pin}")
for register in unchanged:
    log(f"next state proved unchanged: {register}")
if not targets:
    fail("the new synthesis changes none of the listed registers")

# -----------------------------------------------------------------------------
# Released database
# -----------------------------------------------------------------------------

tech = Tech()
for lef in words("TECH_LEF") + words("SC_LEF") + words("MACRO_LEF"):
    tech.readLef(lef)
design = Design(tech)
design.readDef(setting("INPUT_DEF"))
block = design.getBlock()
db = tech.getDB()
log(f"read {setting('INPUT_DEF')}: {len(block.getInsts())} cells, {len(block.getNets())} nets")

released_cells = {inst.getName() for inst in block.getInsts()}
released_nets = {net.getName() for net in block.getNets()}
power_net = block.findNet("VDD")
ground_net = block.findNet("VSS")

changed_nets = set()
added_cells = {}
removed_cells = {}


# The database keeps the DEF's escapes of bus brackets in names
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_net(name):
    net = block.findNet(name) or block.findNet(escaped(name))
    if net is None:
        fail(f"net {name} of the released netlist is not in the database")
    return net


def find_register(name):
    inst = block.findInst(name) or block.findInst(escaped(name))
    if inst is None:
        fail(f"register {name} is not in the database")
    return inst


def connect_supplies(inst):
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind == "POWER":
            iterm.connect(power_net)
        elif kind == "GROUND":
            iterm.connect(ground_net)


def add_cell(master_name, name, reason):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create {name}")
    connect_supplies(inst)
    added_cells[name] = {"master": master_name, "reason": reason}
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    net.setSigType("SIGNAL")
    changed_nets.add(name)
    return net


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {pin}")
    if iterm.getNet() is not None:
        changed_nets.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    changed_nets.add(net.getName())


# -----------------------------------------------------------------------------
# New gates and register inputs
# -----------------------------------------------------------------------------

def eco_name(name):
    return "eco_" + name.strip("_").replace("$", "_")


nets = {}
for gate, (master, pins) in patch.items():
    for pin, (kind, net) in pins.items():
        if kind == "new" and net not in nets:
            nets[net] = new_net(eco_name("net" + net))

gates = {}
for gate, (master, pins) in patch.items():
    inst = add_cell(master, eco_name(gate), "gate of the new next-state logic")
    gates[gate] = inst
    for pin, (kind, net) in pins.items():
        connect(inst, pin, nets[net] if kind == "new" else find_net(net))

old_inputs = []
for (name, pin), (kind, net) in targets.items():
    inst = find_register(name)
    old_inputs.append(inst.findITerm(pin).getNet())
    connect(inst, pin, nets[net])
    log(f"{name}/{pin} now from {nets[net].getName()}")

# -----------------------------------------------------------------------------
# Logic left without loads
# -----------------------------------------------------------------------------

def sinks(net):
    count = len(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isInputSignal() or (iterm.getIoType() == "INOUT"):
            count += 1
    return count


holes = []
queue = [net for net in old_inputs if net is not None]
while queue:
    net = queue.pop()
    if net.getName() not in released_nets or sinks(net) > 0:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for iterm in drivers:
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or master.isSequential() or inst.getName() not in released_cells:
            continue
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        if any(sinks(output) > 0 for output in outputs):
            continue
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
        removed_cells[inst.getName()] = {"master": master.getName(), "reason": "logic of the replaced next state"}
        holes.append((*inst.getLocation(), master.getWidth(), inst.getOrient()))
        odb.dbInst_destroy(inst)
        for input_net in inputs:
            changed_nets.add(input_net.getName())
            queue.append(input_net)
    if not net.getITerms() and not net.getBTerms():
        changed_nets.discard(net.getName())
        odb.dbNet_destroy(net)
log(f"{len(removed_cells)} cells left without loads are removed")

# -----------------------------------------------------------------------------
# Targets near the loads
# -----------------------------------------------------------------------------

def pin_point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


target = {}
order = list(gates.items())
for _ in range(len(order) + 1):
    for gate, inst in order:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            for load in net.getITerms():
                if load.isInputSignal() and load.getInst().getName() in released_cells:
                    points.append(pin_point(load))
                elif load.isInputSignal() and load.getInst().getName() in target:
                    points.append(target[load.getInst().getName()])
        if points:
            target[inst.getName()] = (sum(x for x, _ in points) // len(points),
                                      sum(y for _, y in points) // len(points))
for gate, inst in gates.items():
    if inst.getName() not in target:
        fail(f"{inst.getName()} has no load")
    inst.setLocation(*target[inst.getName()])
    inst.setPlacementStatus("PLACED")

# An old net that now reaches a far new gate gets a buffer at its driver, so
# that its released loads keep their timing and the new wire can be repaired.
isolation_distance = int(float(setting("ISOLATION_DISTANCE_UM")) * block.getDbUnitsPerMicron())
isolation_master = setting("ISOLATION_BUFFER")
for net_name in sorted(changed_nets):
    net = block.findNet(net_name)
    if net is None or net_name not in released_nets:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        continue
    origin = pin_point(drivers[0])
    far = [iterm for iterm in net.getITerms()
           if iterm.isInputSignal() and iterm.getInst().getName() in added_cells
           and abs(pin_point(iterm)[0] - origin[0]) + abs(pin_point(iterm)[1] - origin[1]) > isolation_distance]
    if not far:
        continue
    buffer = add_cell(isolation_master, eco_name("isolate_" + net_name), "isolates a released net from a far new load")
    buffer.setLocation(*origin)
    buffer.setPlacementStatus("PLACED")
    branch = new_net(eco_name("branch_" + net_name))
    for iterm in far:
        connect(iterm.getInst(), iterm.getMTerm().getName(), branch)
    connect(buffer, "A", net)
    connect(buffer, "Y", branch)
    log(f"{net_name}: {len(far)} far loads behind {buffer.getName()}")

# -----------------------------------------------------------------------------
# Timing repair of the new logic
# -----------------------------------------------------------------------------

# Only new cells and nets may change: every released cell and net is held.
new_cells = set(added_cells)
for inst in block.getInsts():
    if inst.getName() not in new_cells and not inst.getMaster().isFiller():
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName() in released_nets and not net.isSpecial():
        net.setDoNotTouch(True)

corners = setting("CORNERS").split(",")
timing_setup = [f"define_corners {' '.join(corners)}"]
for corner in corners:
    for lib in words(f"LIB_FILES_{corner}"):
        timing_setup.append(f"read_liberty -corner {corner} {lib}")
timing_setup += [
    "set ::clock_tree_built 1",
    f"read_sdc {setting('SDC_FILE')}",
    f"source {setting('SET_RC_TCL')}",
    "set_propagated_clock [all_clocks]",
    f"set_dont_use {{{setting('LAYOUT_DONT_USE')}}}",
    "estimate_parasitics -placement",
]
for command in timing_setup:
    tcl(command)

# Every new path ends at a changed register. Other endpoints are left out of
# this session's repair, which could not change their paths anyway.
kept = " ".join("{" + find_register(register).getName().replace("\\", "") + "/D}" for register in changed)
macros = " ".join("{" + inst.getName() + "}" for inst in block.getInsts() if inst.getMaster().isBlock())
if design.evalTclString(f"""
set kept [list {kept}]
set endpoints [all_registers -data_pins]
set blocks [get_cells [list {macros}]]
set endpoints [concat $endpoints [get_pins -of_objects $blocks -filter "direction == input"]]
set excluded {{}}
set kept_pins {{}}
foreach pin $endpoints {{
  if {{[lsearch -exact $kept [regsub -all {{\\\\}} [get_full_name $pin] {{}}]] < 0}} {{
    lappend excluded $pin
  }} else {{
    lappend kept_pins $pin
  }}
}}
set_false_path -to $excluded
set_false_path -to [all_outputs]
set done ok
""") != "ok":
    fail("the endpoints of the repair could not be set")
excluded_count = design.evalTclString("llength $excluded")
log(f"{excluded_count} endpoints left out of the repair")


before = {inst.getName() for inst in block.getInsts()}
tcl(f"repair_design -max_wire_length {setting('MAX_WIRE_UM')}")
tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')}")
tcl(f"repair_timing -hold -hold_margin {setting('HOLD_MARGIN')} -setup_margin {setting('SETUP_MARGIN')}")

for corner, check in (("slow", "max"), ("fast", "min")):
    tcl(f"report_checks -path_delay {check} -corner {corner} -to $kept_pins -group_path_count 8 "
        f"-endpoint_path_count 1 -fields {{input_pins slew cap}} -digits 1 "
        f"> {setting('STAGE_DIR')}/eco_repair_{check}.rpt")

repair_count = 0
for inst in block.getInsts():
    if inst.getName() not in before:
        repair_count += 1
        name = eco_name(f"repair_{repair_count}")
        inst.rename(name)
        connect_supplies(inst)
        added_cells[name] = {"master": inst.getMaster().getName(), "reason": "buffer of timing repair"}
for name, entry in added_cells.items():
    entry["master"] = block.findInst(name).getMaster().getName()
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() not in released_nets:
        changed_nets.add(net.getName())
    for iterm in net.getITerms():
        if iterm.getInst().getName() in added_cells:
            changed_nets.add(net.getName())
            break
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in block.getNets():
    net.setDoNotTouch(False)
log(f"repair added {repair_count} cells")

# -----------------------------------------------------------------------------
# Legal sites in the fill
# -----------------------------------------------------------------------------

# A new cell goes where only filler cells stand, in the row nearest its
# target. The fillers under it are removed and the rest of their span
# filled again, so no released logic cell moves.
fill_patterns = [re.compile(pattern.replace("*", ".*")) for pattern in setting("FILL_CELLS").split(",")]
fill_masters = sorted((db.findMaster(master.getName()) for lib in db.getLibs() for master in lib.getMasters()
                       if any(pattern.fullmatch(master.getName()) for pattern in fill_patterns)),
                      key=lambda master: -master.getWidth())
site_width = fill_masters[-1].getWidth()

rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows[box.yMin()] = {"row": row, "orient": row.getOrient(), "cells": []}
row_height = block.getRows()[0].getBBox().dy()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getHeight() != row_height or inst.getName() in added_cells:
        continue
    x, y = inst.getLocation()
    if y in rows:
        rows[y]["cells"].append((x, x + master.getWidth(), master.isFiller(), inst))
for entry in rows.values():
    entry["cells"].sort(key=lambda cell: cell[0])
    entry["blocked"] = []

# Wires on the lowest layers pass over fillers. A new cell goes where none
# does, so that the router can reach its pins without moving them.
access_layers = set(setting("PIN_ACCESS_LAYERS").split(","))
access_margin = 2 * site_width
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getBottomLayer().getName()
            else:
                layer = shape.getTechLayer().getName()
            if layer not in access_layers:
                continue
            for y in range(shape.yMin() - shape.yMin() % row_height, shape.yMax(), row_height):
                if y in rows:
                    rows[y]["blocked"].append((shape.xMin() - access_margin, shape.xMax() + access_margin))
for entry in rows.values():
    merged = []
    for blocked_min, blocked_max in sorted(entry["blocked"]):
        if merged and blocked_min <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], blocked_max)
        else:
            merged.append([blocked_min, blocked_max])
    entry["blocked"] = merged
    entry["blocked_starts"] = [interval[0] for interval in merged]


def free_spans(entry):
    spans = []
    start = None
    end = None
    for x_min, x_max, filler, _ in entry["cells"]:
        if filler and start is not None and x_min == end:
            end = x_max
        elif filler:
            if start is not None:
                spans.append((start, end))
            start, end = x_min, x_max
        else:
            if start is not None:
                spans.append((start, end))
            start = None
    if start is not None:
        spans.append((start, end))
    return spans


fill_count = 0


def refill(entry, x_min, x_max, orient):
    global fill_count
    x = x_min
    while x < x_max:
        for master in fill_masters:
            if x + master.getWidth() <= x_max:
                fill_count += 1
                name = f"eco_fill_{fill_count}"
                inst = odb.dbInst_create(block, master, name)
                connect_supplies(inst)
                inst.setOrient(orient)
                inst.setLocation(x, entry["row"].getBBox().yMin())
                inst.setPlacementStatus("PLACED")
                added_cells[name] = {"master": master.getName(), "reason": "filler beside a new cell"}
                entry["cells"].append((x, x + master.getWidth(), True, inst))
                x += master.getWidth()
                break
        else:
            fail(f"no filler fits {x_max - x} units")
    entry["cells"].sort(key=lambda cell: cell[0])


def open_spans(entry, x_min, x_max):
    """Filler spans between x_min and x_max that no low wire crosses."""
    spans = []
    blocked = entry["blocked"]
    for start, end in free_spans(entry):
        if end < x_min or start > x_max:
            continue
        piece_min = start
        first = max(bisect.bisect_right(entry["blocked_starts"], start) - 1, 0)
        for blocked_min, blocked_max in blocked[first:]:
            if blocked_min >= end:
                break
            if blocked_max <= piece_min:
                continue
            if blocked_min > piece_min:
                spans.append((piece_min, start + (blocked_min - start) // site_width * site_width))
            piece_min = start - (start - blocked_max) // site_width * site_width
        if piece_min < end:
            spans.append((piece_min, end))
    return [(span_min, span_max) for span_min, span_max in spans if span_max > span_min]


def place(inst, x_target, y_target):
    width = inst.getMaster().getWidth()
    best = None
    window = int(float(setting("PLACE_WINDOW_UM")) * block.getDbUnitsPerMicron())
    for y in sorted(rows, key=lambda row_y: abs(row_y - y_target)):
        if abs(y - y_target) > window or (best is not None and abs(y - y_target) > best[0]):
            break
        entry = rows[y]
        for start, end in open_spans(entry, x_target - window, x_target + window):
            if end - start < width:
                continue
            x = min(max(x_target - width // 2, start), end - width)
            x = start + ((x - start) // site_width) * site_width
            cost = abs(x + width // 2 - x_target) + abs(y - y_target)
            if best is None or cost < best[0]:
                best = (cost, y, x)
    if best is None:
        fail(f"no free sites for {inst.getName()}")
    _, y, x = best
    entry = rows[y]
    covered = [cell for cell in entry["cells"] if cell[2] and cell[0] < x + width and cell[1] > x]
    span_min = min(cell[0] for cell in covered)
    span_max = max(cell[1] for cell in covered)
    for cell in covered:
        name = cell[3].getName()
        if name in added_cells:
            del added_cells[name]
        else:
            removed_cells[name] = {"master": cell[3].getMaster().getName(), "reason": "filler under a new cell"}
        odb.dbInst_destroy(cell[3])
        entry["cells"].remove(cell)
    inst.setOrient(entry["orient"])
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    entry["cells"].append((x, x + width, False, inst))
    entry["cells"].sort(key=lambda cell: cell[0])
    refill(entry, span_min, x, entry["orient"])
    refill(entry, x + width, span_max, entry["orient"])
    return math.hypot(x - x_target, y - y_target) / block.getDbUnitsPerMicron()


# Sites of removed cells are filled first, and count as filler after.
for x, y, width, orient in holes:
    refill(rows[y], x, x + width, orient)

logic = [name for name in added_cells if not name.startswith("eco_fill_")]
for name in sorted(logic):
    inst = block.findInst(name)
    x, y = inst.getLocation()
    moved = place(inst, x, y)
    log(f"placed {name} ({inst.getMaster().getName()}) {moved:.1f} um from its target")

# -----------------------------------------------------------------------------
# Routing of the changed nets alone
# -----------------------------------------------------------------------------

changed_nets = {name for name in changed_nets if block.findNet(name) is not None}
for name in changed_nets:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
unrouted_def = setting("STAGE_DIR") + "/eco_unrouted.def"
odb.write_def(block, unrouted_def)
log(f"{len(changed_nets)} nets to route, written {unrouted_def}")

# Every other net is held as special wiring, which the router keeps as it
# is. Its wiring is spliced back into the DEF afterwards. The path iterator
# leaves out a wire's patches (RECT in the DEF), and the router must see them
# to keep line-end and corner spacing, so they are read from the DEF itself.
patch_pattern = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                           r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
with open(unrouted_def) as text:
    inside = False
    current = None
    for line in text:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            current = line.split()[1]
        elif " RECT " in line:
            match = patch_pattern.match(line)
            if match is None:
                fail(f"unparsed patch in {unrouted_def}: {line.strip()}")
            layer_name, x, y, dx_min, dy_min, dx_max, dy_max = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(current, []).append(
                (layer_name, x + int(dx_min), y + int(dy_min), x + int(dx_max), y + int(dy_max)))
log(f"{sum(len(entry) for entry in patches.values())} wire patches read from {unrouted_def}")

# A new wire beside a port's net would change the pin's load in the block's
# views, which must stay as released for every port except quad_ready. The
# wires of the held port nets are therefore kept clear on their own layers.
held = 0
held_patches = 0
keep_out = []
port_margin = int(float(setting("PORT_KEEPOUT_UM")) * block.getDbUnitsPerMicron())
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in changed_nets or wire is None or net.isSpecial():
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    boxes = []
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes.append((via, (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2))
            else:
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer_name, *box in patches.get(net.getName(), []):
        layer = db.getTech().findLayer(layer_name)
        if layer is None:
            fail(f"unknown layer {layer_name} in a patch of {net.getName()}")
        boxes.append((layer, *box))
        held_patches += 1
    if net.getBTerms():
        for box in boxes:
            if len(box) == 5:
                keep_out.append((box[0], box[1] - port_margin, box[2] - port_margin,
                                 box[3] + port_margin, box[4] + port_margin))
    special = odb.dbSWire_create(net, "ROUTED")
    for box in boxes:
        if len(box) == 3:
            odb.dbSBox_create(special, box[0], box[1], box[2], "NONE")
        else:
            odb.dbSBox_create(special, *box, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
die = block.getDieArea()
for layer, x_min, y_min, x_max, y_max in keep_out:
    odb.dbObstruction_create(block, layer, max(x_min, die.xMin()), max(y_min, die.yMin()),
                             min(x_max, die.xMax()), min(y_max, die.yMax()))
log(f"{len(keep_out)} blockages keep the changed nets {setting('PORT_KEEPOUT_UM')} um clear of port nets")
if held_patches + sum(len(patches.get(name, [])) for name in changed_nets) != sum(len(entry) for entry in patches.values()):
    fail("some wire patches belong to no held or changed net")
log(f"{held} nets held, with {held_patches} patches")

# The held design goes to the layout tool's router, which reads the DEF in
# a session of its own (flow/eco_route.tcl) and keeps special wiring as it
# is. OpenROAD's own router left corner-to-corner spacing faults on M2 and
# M3 against held wires, which the deck finds and its check does not.
#
# The router also reports the held wires among themselves, cut into special
# pieces (minimum area, corners), which the splice gives back unchanged.
# Only a violation that involves a changed net counts.
def violations_in(report, nets):
    found = []
    entry = None
    for line in open(report):
        text = line.strip()
        if text.startswith("violation type:"):
            entry = {"type": text.split(":", 1)[1].strip(), "nets": set()}
        elif text.startswith("srcs:") and entry is not None:
            entry["nets"] = {source[4:] for source in text.split()[1:] if source.startswith("net:")}
        elif text.startswith("bbox") and entry is not None:
            numbers = [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*", text.split("on Layer")[0])]
            entry["box"] = tuple(numbers[:4])
            entry["layer"] = text.split("on Layer")[1].strip()
            found.append(entry)
            entry = None
    ours = [entry for entry in found if entry["nets"] & nets or not entry["nets"]]
    return ours, len(found) - len(ours)


def net_entries(path):
    entries = {}
    inside = False
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                entries[current] = [line]
            elif current is not None:
                entries[current].append(line)
    return entries


def splice(routed_def, output_def):
    routed = net_entries(routed_def)
    missing = set()
    count = 0
    with open(unrouted_def) as source, open(output_def, "w") as output:
        inside = False
        skipping = False
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and line.lstrip().startswith("- "):
                name = line.split()[1]
                skipping = False
                if name.replace("\\", "") in changed_nets or name in changed_nets:
                    if name not in routed or not any("ROUTED" in piece for piece in routed[name]):
                        missing.add(name)
                    else:
                        output.writelines(routed[name])
                        count += 1
                        skipping = True
                        continue
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            output.write(line)
    return count, missing


# The router does not hold a new wire to corner and end-of-line spacing
# against special wiring. Each round therefore checks the spliced layout,
# where the held nets are ordinary wires again, around every changed net.
# A fault found there becomes a routing blockage over its gap on that layer,
# and the changed nets are routed again from scratch.
dbu = block.getDbUnitsPerMicron()
blockage_margin = int(float(setting("ROUTE_BLOCKAGE_MARGIN_UM")) * dbu)
rounds = int(setting("ROUTE_ROUNDS"))
check_nets = setting("STAGE_DIR") + "/eco_check_nets.txt"
with open(check_nets, "w") as output:
    output.write("\n".join(sorted(changed_nets)) + "\n")
blockages = []
for route_round in range(1, rounds + 1):
    scratch_def = setting("STAGE_DIR") + f"/eco_scratch_{route_round}.def"
    routed_def = setting("STAGE_DIR") + f"/eco_routed_scratch_{route_round}.def"
    drc_report = setting("STAGE_DIR") + f"/eco_route_drc_{route_round}.rpt"
    check_report = setting("STAGE_DIR") + f"/eco_check_{route_round}.rpt"
    candidate_def = setting("STAGE_DIR") + f"/eco_candidate_{route_round}.def"
    odb.write_def(block, scratch_def)

    route_env = dict(os.environ, INPUT_DEF=scratch_def, OUTPUT_DEF=routed_def, DRC_REPORT=drc_report)
    with open(setting("STAGE_DIR") + f"/eco_route_{route_round}.log", "w") as route_log:
        status = subprocess.run(shlex.split(setting("ROUTE_RUN")) + [setting("ROUTE_SCRIPT")], env=route_env,
                                stdout=route_log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(routed_def):
        fail(f"routing of the changed nets failed, see {setting('STAGE_DIR')}/eco_route_{route_round}.log")
    routed_faults, held_only = violations_in(drc_report, changed_nets)
    log(f"round {route_round}: router reports {len(routed_faults)} violations on the changed nets, "
        f"{held_only} among held wires alone")
    if routed_faults:
        fail(f"{len(routed_faults)} routing violations on the changed nets, see {drc_report}")

    spliced, unrouted_names = splice(routed_def, candidate_def)
    log(f"round {route_round}: spliced the wiring of {spliced} nets into {candidate_def}")

    check_env = dict(os.environ, INPUT_DEF=candidate_def, CHECK_NETS=check_nets, CHECK_REPORT=check_report)
    with open(setting("STAGE_DIR") + f"/eco_check_{route_round}.log", "w") as check_log:
        status = subprocess.run(shlex.split(setting("ROUTE_RUN")) + [setting("CHECK_SCRIPT")], env=check_env,
                                stdout=check_log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(check_report):
        fail(f"check of the spliced wiring failed, see {setting('STAGE_DIR')}/eco_check_{route_round}.log")
    faults, held_only = violations_in(check_report, changed_nets)
    faults = list({(fault["type"], fault["layer"], fault["box"]): fault for fault in faults}.values())
    log(f"round {route_round}: {len(faults)} violations on the changed nets in the spliced layout, "
        f"{held_only} among held wires alone near them")
    for fault in faults:
        log(f"  {fault['type']} on {fault['layer']} at {fault['box']}: {' '.join(sorted(fault['nets']))}")
    if not faults:
        break
    if route_round == rounds:
        fail(f"{len(faults)} violations on the changed nets remain after {rounds} rounds, see {check_report}")

    for fault in faults:
        layer = db.getTech().findLayer(fault["layer"])
        if layer is None:
            fail(f"unknown layer {fault['layer']} in {check_report}")
        x_min, y_min, x_max, y_max = (int(round(value * dbu)) for value in fault["box"])
        blockages.append(odb.dbObstruction_create(block, layer, x_min - blockage_margin, y_min - blockage_margin,
                                                  x_max + blockage_margin, y_max + blockage_margin))
    for name in changed_nets:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

os.replace(candidate_def, setting("OUTPUT_DEF"))
log(f"routing blockages used: {len(blockages)}")

# Nets that need no wire join pins of one cell or a single pin.
unrouted_names = {name for name in unrouted_names
                  if len({iterm.getInst().getName() for iterm in block.findNet(name.replace("\\", "")).getITerms()})
                  + len(block.findNet(name.replace("\\", "")).getBTerms()) > 1}
if unrouted_names:
    fail(f"{len(unrouted_names)} changed nets have no wiring: {sorted(unrouted_names)[:10]}")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

report = {
    "registers_changed": sorted(changed),
    "pins_reconnected": sorted(f"{name}/{pin}" for name, pin in targets),
    "registers_unchanged": unchanged,
    "cells_added": dict(sorted(added_cells.items())),
    "cells_removed": dict(sorted(removed_cells.items())),
    "nets_rerouted": sorted(changed_nets),
    "logic_cells_added": len([name for name in added_cells if not name.startswith("eco_fill_")]),
    "fill_cells_added": len([name for name in added_cells if name.startswith("eco_fill_")]),
    "logic_cells_removed": len([name for name, entry in removed_cells.items()
                                if not entry["reason"].startswith("filler")]),
    "fill_cells_removed": len([name for name, entry in removed_cells.items()
                               if entry["reason"].startswith("filler")]),
}
with open(setting("ECO_REPORT"), "w") as output:
    json.dump(report, output, indent=2)
log(f"cells added {report['logic_cells_added']} (+{report['fill_cells_added']} fill), "
    f"removed {report['logic_cells_removed']} (+{report['fill_cells_removed']} fill), "
    f"nets rerouted {len(changed_nets)}")
