#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed layout held to the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

FINAL_UTILIZATION = (57.0, 62.0)

# The clock tree, hold buffers and setup repair still add cell area after
# placement. A placed tile must therefore sit below the final window by that
# growth, so the placement window is the final one divided by 1.02 to 1.10.
POST_PLACE_GROWTH = (1.02, 1.10)

MAX_LAYER       = {"tile": "M5", "top": "M7"}
SUPPLY_LAYER    = {"tile": "M5", "top": "M7"}
MAX_CHANNEL_UM  = 10.0
TILE_ROWS       = 2
TILES_PER_ROW   = 8
SRAM_COUNT      = 14
SRAM_PAIRS      = 7

# Macros that the level above routes over block every layer they route on.
MACRO_BLOCKED_LAYERS = {
    "jdd_tile":        ["M1", "M2", "M3", "M4", "M5"],
    "fakeram_256x128": ["M1", "M2", "M3", "M4"],
}

# Tile pins in broadcast bit order along the band edge, west to east. The
# clock stands apart, on the same edge.
TILE_PIN_ORDER = [
    "window_data",
    "window_shift", "output_select", "weight_load", "weight_index", "pipeline_enable",
    "partial_sum",
    "scan_en", "scan_in", "scan_out",
]
TILE_PIN_LOOSE = ["clk"]

# Top pins by edge, and where on it
TOP_PIN_PLAN = [
    ("west",  "band",   ["quad_valid", "quad_ready", "quad_data"]),
    ("east",  "band",   ["rgb_valid", "rgb_ready", "rgb_data"]),
    ("west",  "middle", ["pass_in_valid", "pass_in_data"]),
    ("east",  "middle", ["pass_out_valid", "pass_out_data"]),
    ("north", "edge",   ["clk", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite",
                         "paddr", "pwdata", "prdata", "pready", "pslverr",
                         "scan_en", "scan_in", "scan_out"]),
]

TOP_CHAINS      = 17
TILE_CHAINS     = 16

ITEMS = {
    "tile": ["utilization", "keep-outs", "pin-sides", "chains", "routing-layers"],
    "top":  ["keep-outs", "pin-sides", "macro-orientation", "chains", "routing-layers"],
}

# Levels and the rules that each is held to. The compact derivative's levels
# follow the released ones, and their settings files take most values from
# the released files by reference. The low-power levels take the compact
# levels' settings in turn.
RULES = {
    "tile":           "tile",
    "top":            "top",
    "tile_compact":   "tile",
    "top_compact":    "top",
    "tile_low_power": "tile",
    "top_low_power":  "top",
}

# Settings files that a level's own file refers to, read before it
SETTINGS_BASES = {
    "tile_compact":   ["tile"],
    "top_compact":    ["top"],
    "tile_low_power": ["tile", "tile_compact"],
    "top_low_power":  ["top", "top_compact"],
}

SHOWN_PER_ITEM = 12

# -----------------------------------------------------------------------------
# Cell roles
# -----------------------------------------------------------------------------

SCAN_FLOP   = re.compile(r"^SDFH")
ANY_FLOP    = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")
LATCH       = re.compile(r"^D[HL]Lx")
CLOCK_GATE  = re.compile(r"^ICGx")
TIE_LOW     = re.compile(r"^TIELO")
BUFFER      = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER    = re.compile(r"^(INVx|CKINV)")


def bus_name(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[();]|[^\s();]+')


def tokens_of(path):
    with open(path) as source:
        lines = []
        for line in source:
            # Comments run from a '#' outside a string to the end of the line
            if "#" in line:
                quoted = False
                for position, character in enumerate(line):
                    if character == '"':
                        quoted = not quoted
                    elif character == "#" and not quoted:
                        line = line[:position]
                        break
            lines.append(line)
    return TOKEN.findall("".join(lines))


def statements(tokens, start, end_word):
    """Statements of a DEF section up to END end_word, and the index after it."""
    current = []
    found = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == end_word and not current:
            return found, index + 2
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
        index += 1
    raise ValueError(f"no END {end_word}")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = defaultdict(list)

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_fill(self):
        return self.kind.startswith("CORE SPACER")

    def is_standard(self):
        return self.kind.startswith("CORE") or self.kind.startswith("ENDCAP")

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT"]


class Library:
    def __init__(self):
        self.routing_layers = []
        self.stack = []
        self.vias = {}
        self.sites = {}
        self.masters = {}

    def layer_rank(self, layer):
        return self.stack.index(layer) if layer in self.stack else None

    def read(self, path):
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                index = self.read_layer(tokens, index + 1)
            elif token == "VIA":
                index = self.read_via(tokens, index + 1)
            elif token == "MACRO":
                index = self.read_macro(tokens, index + 1)
            elif token == "SITE":
                index = self.read_site(tokens, index + 1)
            elif token in ("VIARULE", "NONDEFAULTRULE"):
                index = skip_named_block(tokens, index + 1)
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = skip_to(tokens, index + 1, ["END", token]) + 2
            elif token == "END":
                index += 2
            else:
                index = skip_to(tokens, index, [";"]) + 1

    def read_layer(self, tokens, index):
        name = tokens[index]
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "TYPE":
                kind = tokens[index + 1]
                if kind in ("ROUTING", "CUT") and name not in self.stack:
                    self.stack.append(name)
                if kind == "ROUTING" and name not in self.routing_layers:
                    self.routing_layers.append(name)
            index += 1
        return index + 2

    def read_via(self, tokens, index):
        name = tokens[index]
        layers = []
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "LAYER":
                layers.append(tokens[index + 1])
            index += 1
        self.vias[name] = layers
        return index + 2

    def read_site(self, tokens, index):
        name = tokens[index]
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "SIZE":
                self.sites[name] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 1
        return index + 2

    def read_macro(self, tokens, index):
        master = Master(tokens[index])
        self.masters[master.name] = master
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == master.name):
            token = tokens[index]
            if token == "CLASS":
                end = skip_to(tokens, index, [";"])
                master.kind = " ".join(tokens[index + 1:end])
                index = end + 1
            elif token == "SIZE":
                master.width = float(tokens[index + 1])
                master.height = float(tokens[index + 3])
                index = skip_to(tokens, index, [";"]) + 1
            elif token == "ORIGIN":
                master.origin = (float(tokens[index + 1]), float(tokens[index + 2]))
                index = skip_to(tokens, index, [";"]) + 1
            elif token == "PIN":
                index = self.read_pin(master, tokens, index + 1)
            elif token == "OBS":
                index = read_shapes(tokens, index + 1, master.obstructions)
            else:
                index = skip_to(tokens, index, [";"]) + 1
        return index + 2

    def read_pin(self, master, tokens, index):
        name = tokens[index]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": defaultdict(list)}
        master.pins[name] = pin
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
                index = skip_to(tokens, index, [";"]) + 1
            elif token == "USE":
                pin["use"] = tokens[index + 1]
                index = skip_to(tokens, index, [";"]) + 1
            elif token == "PORT":
                index = read_shapes(tokens, index + 1, pin["shapes"])
            else:
                index = skip_to(tokens, index, [";"]) + 1
        return index + 2


def skip_to(tokens, index, words):
    """Index of the next occurrence of the word sequence."""
    while index < len(tokens):
        if tokens[index:index + len(words)] == words:
            return index
        index += 1
    raise ValueError(f"expected {' '.join(words)}")


def skip_named_block(tokens, index):
    name = tokens[index]
    return skip_to(tokens, index + 1, ["END", name]) + 2


def read_shapes(tokens, index, shapes):
    """LAYER and RECT statements of a PORT or OBS, up to its END."""
    layer = None
    while tokens[index] != "END":
        token = tokens[index]
        end = skip_to(tokens, index, [";"])
        if token == "LAYER":
            layer = tokens[index + 1]
        elif token in ("RECT", "POLYGON") and layer:
            numbers = [float(word) for word in tokens[index + 1:end] if is_number(word)]
            xs, ys = numbers[0::2], numbers[1::2]
            if token == "RECT" and len(numbers) > 4:
                xs, ys = numbers[-4::2], numbers[-3::2]
            shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
        index = end + 1
    return index + 1


def is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.halo = None


class Design:
    def __init__(self, path):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.routed_layers = defaultdict(set)
        self.blockages = []
        self.vias = {}
        self.read(path)

    def um(self, word):
        return float(word) / self.units

    def read(self, path):
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "DESIGN":
                self.name = tokens[index + 1]
                index += 3
            elif token == "UNITS":
                self.units = float(tokens[index + 3])
                index += 5
            elif token == "DIEAREA":
                end = skip_to(tokens, index, [";"])
                numbers = [self.um(word) for word in tokens[index + 1:end] if is_number(word)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
                index = end + 1
            elif token == "ROW":
                end = skip_to(tokens, index, [";"])
                self.read_row(tokens[index + 1:end])
                index = end + 1
            elif token in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                start = skip_to(tokens, index, [";"]) + 1
                found, index = statements(tokens, start, token)
                reader = getattr(self, "read_" + token.lower())
                for statement in found:
                    if statement and statement[0] == "-":
                        reader(statement[1:])
            elif token in ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "STYLES",
                           "NONDEFAULTRULES", "SCANCHAINS"):
                start = skip_to(tokens, index, [";"]) + 1 if token != "PROPERTYDEFINITIONS" else index + 1
                index = skip_to(tokens, start, ["END", token]) + 2
            elif token == "END":
                index += 2
            else:
                index = skip_to(tokens, index, [";"]) + 1
        if self.die is None:
            raise ValueError(f"{path}: no DIEAREA")

    def read_row(self, words):
        x, y = self.um(words[2]), self.um(words[3])
        count_x, count_y = int(words[6]), int(words[8])
        step_x, step_y = (self.um(words[10]), self.um(words[11])) if len(words) > 11 else (0.0, 0.0)
        self.rows.append({"name": words[0], "site": words[1], "x": x, "y": y,
                          "count_x": count_x, "count_y": count_y,
                          "step_x": step_x, "step_y": step_y})

    def read_vias(self, words):
        layers = []
        for position, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[position + 1:position + 4])
            elif word in ("RECT", "POLYGON") and position + 1 < len(words):
                layers.append(words[position + 1])
        self.vias[words[0]] = layers

    def read_components(self, words):
        component = Component(words[0], words[1])
        position = 2
        while position < len(words):
            if words[position] == "+":
                key = words[position + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    component.status = key
                    component.x = self.um(words[position + 3])
                    component.y = self.um(words[position + 4])
                    component.orient = words[position + 6]
                    position += 7
                    continue
                if key == "HALO":
                    values = [word for word in words[position + 2:position + 7] if word != "SOFT"]
                    component.halo = tuple(self.um(word) for word in values[:4])
            position += 1
        self.components[component.name] = component

    def read_pins(self, words):
        pin = {"name": words[0], "net": words[0], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        pending = []
        position = 1
        while position < len(words):
            word = words[position]
            following = words[position + 1] if position + 1 < len(words) else ""
            if word == "+" and following == "NET":
                pin["net"] = words[position + 2]
            elif word == "+" and following == "DIRECTION":
                pin["direction"] = words[position + 2]
            elif word == "+" and following == "USE":
                pin["use"] = words[position + 2]
            elif word == "+" and following == "LAYER":
                numbers = []
                scan = position + 3
                while scan < len(words) and words[scan] != "+":
                    if is_number(words[scan]):
                        numbers.append(self.um(words[scan]))
                    scan += 1
                xs, ys = numbers[-4::2], numbers[-3::2]
                pending.append((words[position + 2], min(xs), min(ys), max(xs), max(ys)))
                position = scan
                continue
            elif word == "+" and following == "POLYGON":
                numbers = []
                scan = position + 3
                while scan < len(words) and words[scan] != "+":
                    if is_number(words[scan]):
                        numbers.append(self.um(words[scan]))
                    scan += 1
                xs, ys = numbers[0::2], numbers[1::2]
                pending.append((words[position + 2], min(xs), min(ys), max(xs), max(ys)))
                position = scan
                continue
            elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
                origin = (self.um(words[position + 3]), self.um(words[position + 4]))
                orient = words[position + 6]
                for layer, x0, y0, x1, y1 in pending:
                    a = rotate(orient, x0, y0)
                    b = rotate(orient, x1, y1)
                    pin["shapes"].append((layer,
                                          origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
                                          origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1])))
                pending = []
                position += 7
                continue
            position += 1
        self.pins[pin["name"]] = pin

    def connections_of(self, words):
        """The ( owner pin ) list at the head of a net, and where it ends."""
        connections = []
        position = 1
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            connections.append((words[position + 1], words[position + 2]))
            position = close + 1
        return connections, position

    def read_nets(self, words):
        name = words[0]
        connections, position = self.connections_of(words)
        use = "SIGNAL"
        for index in range(position, len(words) - 2):
            if words[index] == "+" and words[index + 1] == "USE":
                use = words[index + 2]
        self.nets[name] = {"connections": connections, "use": use}
        self.routed_layers[name] |= self.wiring_layers(words[position:])

    def read_specialnets(self, words):
        name = words[0]
        _, position = self.connections_of(words)
        self.special_layers[name] |= self.wiring_layers(words[position:])

    def wiring_layers(self, words):
        """Layers and vias of a net's routing statements."""
        layers = set()
        keywords = {"(", ")", "NEW", "+", "RECT", "VIRTUAL", "MASK", "*"}
        for position, word in enumerate(words):
            following = words[position + 1] if position + 1 < len(words) else "("
            previous = words[position - 1] if position > 0 else ""
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and following not in ("(", "+"):
                layers.add(following)
            elif word in ("RECT", "POLYGON") and previous == "+" and following != "(":
                layers.add(following)
            elif word == "VIA" and previous == "+":
                layers.add(("via", following))
            elif previous == ")" and word not in keywords and not is_number(word):
                layers.add(("via", word))
            elif position > 1 and words[position - 2] == "MASK" and word not in keywords and not is_number(word):
                layers.add(("via", word))
        return layers

    def read_blockages(self, words):
        kind = words[0]
        layer = words[1] if kind == "LAYER" else None
        for position, word in enumerate(words):
            if word == "RECT":
                values = [self.um(value) for value in words[position + 1:position + 9] if is_number(value)][:4]
                self.blockages.append({"kind": kind, "layer": layer,
                                       "soft": "SOFT" in words or "PARTIAL" in words,
                                       "box": (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))})


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def rotate(orient, x, y):
    return {
        "N":  (x, y),
        "S":  (-x, -y),
        "W":  (-y, x),
        "E":  (y, -x),
        "FN": (-x, y),
        "FS": (x, -y),
        "FW": (y, x),
        "FE": (-y, -x),
    }[orient]


def placed_box(component, master):
    width, height = master.width, master.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def place_point(component, master, x, y):
    """A point of the master's own view in the design's coordinates."""
    x += master.origin[0]
    y += master.origin[1]
    width, height = master.width, master.height
    local = {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "W":  (height - y, x),
        "E":  (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[component.orient]
    return (component.x + local[0], component.y + local[1])


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


def clip(box, region):
    clipped = (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def edge_of(box, die):
    """Die edges that a pin shape touches."""
    edges = []
    if box[1] <= die[1] + 1e-6:
        edges.append("south")
    if box[3] >= die[3] - 1e-6:
        edges.append("north")
    if box[0] <= die[0] + 1e-6:
        edges.append("west")
    if box[2] >= die[2] - 1e-6:
        edges.append("east")
    return edges


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

def read_settings(flow_dir, level):
    """Stage settings of one level, as {stage: {NAME: value}}."""
    path = os.path.join(flow_dir, f"{level}.mk")
    if RULES[level] != level:
        return path, evaluated_settings(flow_dir, level, SETTINGS_BASES[level])
    settings = {}
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(rf"^{re.escape(level)}\.(\w+)\s*[:?]?=\s*(.*)$", line)
        if not match:
            continue
        stage, value = match.group(1), match.group(2).split("#")[0]
        settings[stage] = stage_values(value)
    return path, settings


def stage_values(value):
    """The NAME=value words of one stage's settings."""
    values = {}
    for word in value.split():
        if "=" in word:
            key, setting = word.split("=", 1)
            values[key] = setting
    return values


def evaluated_settings(flow_dir, level, bases):
    """Settings of a level that takes its base levels' by reference, as make
    reads them from all their files."""
    files = [os.path.join(flow_dir, f"{name}.mk") for name in bases + [level]]
    for path in files:
        with open(path):
            pass
    # make reads --eval before the files, so the values are shown by the
    # recipe, which it expands after them.
    show = f".settings: ; @: $(foreach name,$(filter {level}.%,$(.VARIABLES)),$(info SETTING $(name)=$($(name))))"
    command = ["make", "-s", "-r", "-R", "--no-print-directory",
               *[word for path in files for word in ("-f", path)],
               "--eval", show, f"PYTHON={sys.executable}", ".settings"]
    # The settings files name paths from the repository root, above flow/.
    root = os.path.dirname(os.path.abspath(flow_dir))
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise ValueError(f"make could not read {' and '.join(files)}: {message}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(rf"^SETTING {re.escape(level)}\.(\w+)=(.*)$", line)
        if match:
            settings[match.group(1)] = stage_values(match.group(2))
    return settings


def top_layer(layer_range):
    return layer_range.split("-")[-1]


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

class Result:
    def __init__(self, item):
        self.item = item
        self.problems = []
        self.figures = []

    def fail(self, message):
        self.problems.append(message)

    def note(self, message):
        self.figures.append(message)


class Checker:
    def __init__(self, options, library, design):
        self.options = options
        self.library = library
        self.design = design
        self.level = options.level
        self.rules = RULES[options.level]
        self.connections = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.index_nets()

    def master(self, component):
        return self.library.masters.get(component.master)

    def index_nets(self):
        for net_name, net in self.design.nets.items():
            for owner, pin in net["connections"]:
                if owner == "PIN":
                    port = self.design.pins.get(pin, {"direction": "INPUT"})
                    if port["direction"] == "OUTPUT":
                        self.loads[net_name].append(("PIN", pin))
                    else:
                        self.drivers[net_name].append(("PIN", pin))
                    continue
                component = self.design.components.get(owner)
                master = self.master(component) if component else None
                if not master or pin not in master.pins:
                    continue
                self.connections[owner][pin] = net_name
                if master.pins[pin]["direction"] == "OUTPUT":
                    self.drivers[net_name].append((owner, pin))
                else:
                    self.loads[net_name].append((owner, pin))

    def cells(self):
        for component in self.design.components.values():
            master = self.master(component)
            if master:
                yield component, master

    def placed(self):
        for component in self.design.components.values():
            master = self.master(component)
            if master and component.status != "UNPLACED":
                yield component, master

    # ---- Utilization --------------------------------------------------------

    def check_utilization(self, result):
        rows = self.design.rows
        if not rows:
            result.fail("the layout has no rows, so it has no core area")
            return
        core = self.core_box()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = fill_area = tie_area = 0.0
        for component, master in self.placed():
            if not master.is_standard():
                continue
            area = master.width * master.height
            if master.is_fill():
                fill_area += area
                continue
            cell_area += area
            if self.is_scan_tie(component, master):
                tie_area += area
        with_ties = 100.0 * cell_area / core_area
        without_ties = 100.0 * (cell_area - tie_area) / core_area

        if self.options.utilization_window:
            low, high = self.options.utilization_window
            reason = "given"
        elif self.options.stage == "final":
            low, high = FINAL_UTILIZATION
            reason = "final layout"
        else:
            low = FINAL_UTILIZATION[0] / POST_PLACE_GROWTH[1]
            high = FINAL_UTILIZATION[1] / POST_PLACE_GROWTH[0]
            reason = (f"placement: final {FINAL_UTILIZATION[0]:.0f} to {FINAL_UTILIZATION[1]:.0f}% "
                      f"less {100 * (POST_PLACE_GROWTH[0] - 1):.0f} to "
                      f"{100 * (POST_PLACE_GROWTH[1] - 1):.0f}% growth still to come")

        # Scan-in ties leave when the chains are stitched, so the placed figure
        # is taken without them.
        figure = with_ties if self.options.stage == "final" else without_ties
        result.note(f"{figure:.1f}% of {core_area:.1f} um2 core "
                    f"(cells and taps {cell_area:.1f} um2, scan-in ties {tie_area:.1f} um2, "
                    f"{with_ties:.1f}% with ties, fill {fill_area:.1f} um2 left out); "
                    f"window {low:.1f} to {high:.1f}% ({reason})")
        if not low <= figure <= high:
            result.fail(f"utilization {figure:.1f}% is outside {low:.1f} to {high:.1f}%")

    def row_box(self, row):
        site_width, site_height = self.library.sites.get(row["site"], (row["step_x"], 0.0))
        width = (row["count_x"] - 1) * row["step_x"] + site_width
        height = (row["count_y"] - 1) * row["step_y"] + site_height
        return (row["x"], row["y"], row["x"] + width, row["y"] + height)

    def core_box(self):
        boxes = [self.row_box(row) for row in self.design.rows]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def is_scan_tie(self, component, master):
        if not TIE_LOW.match(master.name):
            return False
        for pin in master.outputs():
            net = self.connections[component.name].get(pin)
            if not net:
                return False
            loads = self.loads[net]
            return bool(loads) and all(load[0] != "PIN" and load[1] == "SI" for load in loads)
        return False

    # ---- Keep-outs ----------------------------------------------------------

    def check_keep_outs(self, result, settings):
        core = self.core_box() if self.design.rows else None
        macros = [(component, master) for component, master in self.placed() if master.is_block()]
        halo_setting = settings.get("pdn", {})
        default_halo = (float(halo_setting.get("MACRO_ROWS_HALO_X", 0.0)),
                        float(halo_setting.get("MACRO_ROWS_HALO_Y", 0.0)))
        keep_outs = []
        from_def = 0
        for component, master in macros:
            box = placed_box(component, master)
            if component.halo:
                left, bottom, right, top = component.halo
                from_def += 1
            else:
                left = right = default_halo[0]
                bottom = top = default_halo[1]
            keep_outs.append((component.name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
        if macros:
            result.note(f"{len(macros)} macros, {from_def} with a halo in the layout and "
                        f"{len(macros) - from_def} with the flow's row halo of "
                        f"{default_halo[0]:.1f} x {default_halo[1]:.1f} um")

        hard_blockages = [blockage for blockage in self.design.blockages
                          if blockage["kind"] == "PLACEMENT" and not blockage["soft"]]
        routing_blockages = [blockage for blockage in self.design.blockages if blockage["kind"] == "LAYER"]
        result.note(f"{len(hard_blockages)} placement and {len(routing_blockages)} routing blockages in the layout")

        # Cells against the core, the macros and the blockages, on a coarse
        # grid of buckets so that a top with many cells stays quick.
        bucket = 10.0
        buckets = defaultdict(list)
        for name, box in keep_outs + [(f"placement blockage {fmt_box(blockage['box'])}", blockage["box"])
                                      for index, blockage in enumerate(hard_blockages)]:
            for bx in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for by in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    buckets[(bx, by)].append((name, box))
        unplaced = sorted(c.name for c, m in self.cells() if not m.is_block() and c.status == "UNPLACED")
        if unplaced:
            result.fail(f"{len(unplaced)} standard cells are not placed ({', '.join(unplaced[:3])})")
        checked = 0
        for component, master in self.placed():
            if master.is_block():
                continue
            checked += 1
            box = placed_box(component, master)
            if core and not inside(box, core):
                result.fail(f"cell {component.name} ({master.name}) at {fmt_box(box)} leaves the core {fmt_box(core)}")
            hits = set()
            for bx in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for by in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    for name, keep_out in buckets.get((bx, by), []):
                        if name not in hits and overlaps(box, keep_out):
                            hits.add(name)
                            result.fail(f"cell {component.name} ({master.name}) at {fmt_box(box)} "
                                        f"overlaps the keep-out of {name}")
        result.note(f"{checked} standard cells checked")

        # Tile channels and the gaps between SRAM pairs take no cells
        planned = self.planned_keep_outs()
        covered_count = 0
        for name, region in planned:
            area = (region[2] - region[0]) * (region[3] - region[1])
            pieces = [clip(blockage["box"], region) for blockage in hard_blockages]
            covered = union_area([piece for piece in pieces if piece]) / area
            if covered >= 0.99:
                covered_count += 1
                continue
            rows = [row["name"] for row in self.design.rows if overlaps(self.row_box(row), region)]
            if rows:
                result.fail(f"{name} {fmt_box(region)} is {100 * covered:.0f}% blocked, "
                            f"and rows run through it ({', '.join(rows[:3])})")
        if planned:
            result.note(f"{len(planned)} tile channels and SRAM pair gaps, {covered_count} of them "
                        f"under placement blockages")

        # Rows must stop at the macro halos, or cells can be placed there
        for row in self.design.rows:
            box = self.row_box(row)
            for name, keep_out in keep_outs:
                if overlaps(box, keep_out):
                    result.fail(f"row {row['name']} runs into the keep-out of {name}")

        # Macros that the level routes over must block what they route on
        for master_name in sorted({master.name for _, master in macros}):
            master = self.library.masters[master_name]
            area = master.width * master.height
            for layer in MACRO_BLOCKED_LAYERS.get(master_name, []):
                shapes = list(master.obstructions.get(layer, []))
                for pin in master.pins.values():
                    shapes.extend(pin["shapes"].get(layer, []))
                covered = union_area(shapes) / area if area else 0.0
                if covered < 0.98:
                    result.fail(f"{master_name} blocks only {100 * covered:.0f}% of {layer}, "
                                f"so the level above can route through it")

    def planned_keep_outs(self):
        regions = []
        for row in self.tile_rows():
            for (a, am), (b, bm) in zip(row, row[1:]):
                west, east = placed_box(a, am), placed_box(b, bm)
                if east[0] > west[2]:
                    regions.append((f"channel between tiles {a.name} and {b.name}",
                                    (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))))
        srams = sorted(((c, m) for c, m in self.placed() if m.name == self.options.sram_master),
                       key=lambda item: item[0].x)
        for pair in range(1, len(srams) // 2):
            (a, am), (b, bm) = srams[2 * pair - 1], srams[2 * pair]
            west, east = placed_box(a, am), placed_box(b, bm)
            if east[0] > west[2]:
                regions.append((f"gap between SRAM pairs {pair} and {pair + 1}",
                                (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))))
        return regions

    # ---- Pin sides ----------------------------------------------------------

    def signal_pins(self):
        return {name: pin for name, pin in self.design.pins.items()
                if pin["use"] not in ("POWER", "GROUND")}

    def pin_box(self, pin):
        shapes = pin["shapes"]
        if not shapes:
            return None
        return (min(s[1] for s in shapes), min(s[2] for s in shapes),
                max(s[3] for s in shapes), max(s[4] for s in shapes))

    def check_tile_pins(self, result):
        die = self.design.die
        pins = self.signal_pins()
        positions = {}
        for name, pin in sorted(pins.items()):
            box = self.pin_box(pin)
            if box is None:
                result.fail(f"pin {name} is not placed")
                continue
            edges = edge_of(box, die)
            if edges != ["south"]:
                result.fail(f"pin {name} is on the {' and '.join(edges) or 'inside of the die, on no'} edge, "
                            f"not the south (band) edge")
                continue
            positions[name] = (box[0] + box[2]) / 2

        by_bus = defaultdict(list)
        for name in pins:
            bus, bit = bus_name(name)
            by_bus[bus].append((bit, name))
        for bus in TILE_PIN_ORDER:
            if bus not in by_bus:
                result.fail(f"no port {bus}")
        for bus in sorted(by_bus):
            if bus not in TILE_PIN_ORDER and bus not in TILE_PIN_LOOSE:
                result.fail(f"port {bus} has no place in the broadcast order")

        ordered = [name for bus in TILE_PIN_ORDER for _, name in sorted(by_bus.get(bus, []))]
        ordered = [name for name in ordered if name in positions]
        wrong = [(a, b) for a, b in zip(ordered, ordered[1:]) if positions[b] <= positions[a]]
        for a, b in wrong:
            result.fail(f"pin {b} at x {positions[b]:.3f} does not follow {a} at x {positions[a]:.3f}")
        if ordered:
            result.note(f"{len(positions)} of {len(pins)} signal pins on the south edge; "
                        f"{len(ordered)} in broadcast order from x {positions[ordered[0]]:.3f} "
                        f"to {positions[ordered[-1]]:.3f} um")
        for name in TILE_PIN_LOOSE:
            if name in positions:
                result.note(f"{name} at x {positions[name]:.3f} um")

    def band(self):
        rows = self.tile_rows()
        if len(rows) != 2:
            return None
        south, north = rows
        return (max(placed_box(c, m)[3] for c, m in south), min(placed_box(c, m)[1] for c, m in north))

    def check_top_pins(self, result):
        die = self.design.die
        pins = self.signal_pins()
        band = self.band()
        if band is None:
            result.fail("no band: the tiles do not stand in two rows")
        else:
            result.note(f"band from y {band[0]:.3f} to {band[1]:.3f} um")
        planned = {}
        for edge, place, buses in TOP_PIN_PLAN:
            for bus in buses:
                planned[bus] = (edge, place)
        groups = defaultdict(list)
        for name, pin in sorted(pins.items()):
            bus, _ = bus_name(name)
            if bus not in planned:
                result.fail(f"port {name} has no planned edge")
                continue
            edge, place = planned[bus]
            box = self.pin_box(pin)
            if box is None:
                result.fail(f"pin {name} is not placed")
                continue
            edges = edge_of(box, die)
            if edges != [edge]:
                result.fail(f"pin {name} is on the {' and '.join(edges) or 'inside of the die, on no'} edge, "
                            f"not the {edge} edge")
                continue
            groups[(edge, place)].append(box)
            if place in ("band", "middle") and band and not (box[1] >= band[0] - 1e-6 and box[3] <= band[1] + 1e-6):
                result.fail(f"pin {name} at y {box[1]:.3f} to {box[3]:.3f} is outside the band")
        for edge, place, buses in TOP_PIN_PLAN:
            present = [bus for bus in buses if any(bus_name(name)[0] == bus for name in pins)]
            if not present:
                result.fail(f"no ports {', '.join(buses)}")
            boxes = groups.get((edge, place), [])
            if not boxes:
                continue
            low, high = min(b[1] for b in boxes), max(b[3] for b in boxes)
            if edge in ("north", "south"):
                low, high = min(b[0] for b in boxes), max(b[2] for b in boxes)
            result.note(f"{'/'.join(buses[:2])}: {len(boxes)} pins on the {edge} edge, "
                        f"{'x' if edge in ('north', 'south') else 'y'} {low:.3f} to {high:.3f} um")
            if place == "middle" and band:
                centre = (band[0] + band[1]) / 2
                offset = (low + high) / 2 - centre
                if abs(offset) > self.options.mid_tolerance:
                    result.fail(f"{'/'.join(buses)} span is centred {offset:+.3f} um from the band centre "
                                f"at y {centre:.3f}, more than {self.options.mid_tolerance:.1f} um")

    # ---- Macro orientation --------------------------------------------------

    def tile_rows(self):
        tiles = [(c, m) for c, m in self.placed() if m.name == self.options.tile_master]
        by_y = defaultdict(list)
        for component, master in tiles:
            by_y[round(component.y, 3)].append((component, master))
        return [sorted(by_y[y], key=lambda item: item[0].x) for y in sorted(by_y)]

    def pin_edge(self, component, master):
        """The macro edge that its signal pins lie on, in the design."""
        points = []
        for pin in master.pins.values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for shapes in pin["shapes"].values():
                for x0, y0, x1, y1 in shapes:
                    points.append(place_point(component, master, (x0 + x1) / 2, (y0 + y1) / 2))
        if not points:
            return None
        box = placed_box(component, master)
        distance = {
            "west":  max(p[0] - box[0] for p in points),
            "east":  max(box[2] - p[0] for p in points),
            "south": max(p[1] - box[1] for p in points),
            "north": max(box[3] - p[1] for p in points),
        }
        edge = min(distance, key=distance.get)
        return edge if distance[edge] < 1.0 else None

    def check_macros(self, result):
        rows = self.tile_rows()
        tile_count = sum(len(row) for row in rows)
        result.note(f"{tile_count} tiles in {len(rows)} rows of {', '.join(str(len(row)) for row in rows) or 'none'}")
        if len(rows) != TILE_ROWS or any(len(row) != TILES_PER_ROW for row in rows):
            result.fail(f"tiles must stand in {TILE_ROWS} rows of {TILES_PER_ROW}, "
                        f"found {tile_count} in {len(rows)} rows")
        if len(rows) == TILE_ROWS:
            for row, orient, facing, label in ((rows[1], "N", "south", "north"), (rows[0], "FS", "north", "south")):
                widest = 0.0
                for component, master in row:
                    if component.orient != orient:
                        result.fail(f"tile {component.name} in the {label} row is {component.orient}, "
                                    f"not {'R0' if orient == 'N' else 'MX'} ({orient})")
                    edge = self.pin_edge(component, master)
                    if edge != facing:
                        result.fail(f"tile {component.name} has its pins on the {edge} side, "
                                    f"away from the band")
                for (a, am), (b, bm) in zip(row, row[1:]):
                    channel = placed_box(b, bm)[0] - placed_box(a, am)[2]
                    widest = max(widest, channel)
                    if channel < -1e-6 or channel > MAX_CHANNEL_UM + 1e-6:
                        result.fail(f"channel between tiles {a.name} and {b.name} is {channel:.3f} um, "
                                    f"not 0 to {MAX_CHANNEL_UM:.0f} um")
                result.note(f"{label} row {'R0' if orient == 'N' else 'MX'}, widest channel {widest:.3f} um")

        srams = sorted(((c, m) for c, m in self.placed() if m.name == self.options.sram_master),
                       key=lambda item: item[0].x)
        result.note(f"{len(srams)} SRAMs")
        if len(srams) != SRAM_COUNT:
            result.fail(f"{len(srams)} SRAMs, not {SRAM_COUNT}")
            return
        band = self.band()
        channels = []
        for pair in range(SRAM_PAIRS):
            (west, west_master), (east, east_master) = srams[2 * pair], srams[2 * pair + 1]
            if west.orient != "FN" or east.orient != "N":
                result.fail(f"SRAM pair {pair + 1} ({west.name}, {east.name}) is "
                            f"{west.orient}/{east.orient}, not MY/R0 (FN/N)")
            west_edge = self.pin_edge(west, west_master)
            east_edge = self.pin_edge(east, east_master)
            if west_edge != "east" or east_edge != "west":
                result.fail(f"SRAM pair {pair + 1} has pin edges {west_edge} and {east_edge}, "
                            f"which do not face a shared channel")
            west_box, east_box = placed_box(west, west_master), placed_box(east, east_master)
            if abs(west_box[1] - east_box[1]) > 1e-6:
                result.fail(f"SRAM pair {pair + 1} is not in one row")
            channels.append(east_box[0] - west_box[2])
            if channels[-1] <= 0:
                result.fail(f"SRAM pair {pair + 1} leaves no channel between its pin edges")
            for component, box in ((west, west_box), (east, east_box)):
                if band and not (box[1] >= band[0] - 1e-6 and box[3] <= band[1] + 1e-6):
                    result.fail(f"SRAM {component.name} is outside the band")
        result.note(f"SRAM pair channels {min(channels):.3f} to {max(channels):.3f} um")

    # ---- Chains -------------------------------------------------------------

    def follow(self, net, parity=0, limit=64):
        """Loads of a net through buffers and inverters, with their inversion."""
        found = []
        queue = deque([(net, parity, 0)])
        seen = set()
        while queue:
            current, inverted, depth = queue.popleft()
            if current in seen or depth > limit:
                continue
            seen.add(current)
            for owner, pin in self.loads[current]:
                if owner == "PIN":
                    found.append((owner, pin, inverted))
                    continue
                master = self.master(self.design.components[owner])
                if BUFFER.match(master.name) or INVERTER.match(master.name):
                    flip = 1 if INVERTER.match(master.name) else 0
                    for output in master.outputs():
                        next_net = self.connections[owner].get(output)
                        if next_net:
                            queue.append((next_net, inverted ^ flip, depth + 1))
                else:
                    found.append((owner, pin, inverted))
        return found

    def port_net(self, port):
        pin = self.design.pins.get(port)
        return pin["net"] if pin else None

    def check_chains(self, result):
        tile_level = self.rules == "tile"
        flops, latches, wrong = [], [], []
        gates = []
        for component, master in self.cells():
            name = master.name
            if ANY_FLOP.match(name):
                flops.append(component)
                if not SCAN_FLOP.match(name):
                    wrong.append(component)
            elif LATCH.match(name):
                latches.append(component)
            elif CLOCK_GATE.match(name):
                gates.append(component)
        result.note(f"flip-flops {len(flops)}, SDFH {len(flops) - len(wrong)}, clock gates {len(gates)}")
        for component in wrong:
            result.fail(f"flip-flop {component.name} is {component.master}, not a scan flip-flop (SDFH)")
        for component in latches:
            result.fail(f"latch {component.name} ({component.master}) has no place in a chain")

        # Scan enable to every scan flop, clock gate and tile
        enable_net = self.port_net("scan_en")
        if not enable_net:
            result.fail("no port scan_en")
            return
        reached = {}
        for owner, pin, inverted in self.follow(enable_net):
            if owner != "PIN":
                reached[(owner, pin)] = inverted
        tiles = [c for c, m in self.cells() if m.name == self.options.tile_master]
        enables = [(c.name, "SE") for c in flops if SCAN_FLOP.match(c.master)]
        enables += [(c.name, "SE") for c in gates]
        enables += [(c.name, "scan_en") for c in tiles]
        missing = [pin for pin in enables if pin not in reached]
        inverted = [pin for pin in enables if reached.get(pin) == 1]
        for owner, pin in missing:
            net = self.connections[owner].get(pin, "nothing")
            result.fail(f"{owner}/{pin} is on {net}, not on the scan_en net")
        for owner, pin in inverted:
            result.fail(f"{owner}/{pin} sees scan_en inverted")
        result.note(f"{len(enables) - len(missing) - len(inverted)} of {len(enables)} scan enable pins "
                    f"on scan_en")

        # Chains from scan_in[k] to scan_out[k]
        count = 1 if tile_level else TOP_CHAINS
        names = [("scan_in", "scan_out")] if tile_level else \
            [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(count)]
        scan_flops = {c.name for c in flops if SCAN_FLOP.match(c.master)}
        tile_names = {tile.name for tile in tiles}
        on_chain = {}
        chain_tiles = {}
        complete = 0
        incomplete = []
        for k, (scan_in, scan_out) in enumerate(names):
            net = self.port_net(scan_in)
            if not net:
                result.fail(f"no port {scan_in}")
                continue
            elements, end, problem = self.trace_chain(net, scan_flops, tile_names)
            if problem and problem.startswith("stops"):
                incomplete.append(f"chain {k} from {scan_in} {problem}")
            elif problem:
                result.fail(f"chain {k} from {scan_in} {problem}")
            elif end != scan_out:
                result.fail(f"chain {k} from {scan_in} ends at {end}, not {scan_out}")
            else:
                complete += 1
            chain_tiles[k] = [element for element in elements if element in tile_names]
            for element in elements:
                if element in on_chain:
                    result.fail(f"{element} is on chains {on_chain[element]} and {k}")
                on_chain[element] = k

        # Before stitching a chain stops at once, or after the tiles that the
        # RTL wires to the scan ports, and every other scan input is tied low.
        if incomplete:
            off_chain = sorted(scan_flops - set(on_chain))
            tied = [name for name in off_chain if self.si_tied_low(name)]
            for name in sorted(set(off_chain) - set(tied))[:SHOWN_PER_ITEM]:
                result.fail(f"{name}/SI is neither on a chain nor tied low")
            result.note(f"unstitched: {complete} of {count} chains complete, "
                        f"{len(tied)} of {len(scan_flops)} scan inputs tied low")
            if self.options.stitched:
                for message in incomplete:
                    result.fail(f"unstitched: {message}")
            return

        for name in sorted(scan_flops - set(on_chain)):
            result.fail(f"scan flip-flop {name} is on no chain")
        if not tile_level:
            for k in range(count):
                expected = 1 if k < TILE_CHAINS else 0
                if len(chain_tiles.get(k, [])) != expected:
                    result.fail(f"chain {k} passes {len(chain_tiles.get(k, []))} tiles, not {expected}")
            used = {tile for tiles_on in chain_tiles.values() for tile in tiles_on}
            for tile in sorted(tile_names - used):
                result.fail(f"tile {tile} is on no chain")
        lengths = defaultdict(int)
        for element, k in on_chain.items():
            lengths[k] += 1
        result.note(f"stitched: {complete} of {count} chains complete, "
                    f"{len(on_chain)} elements, longest {max(lengths.values()) if lengths else 0}")

    def trace_chain(self, net, scan_flops, tile_names):
        elements = []
        seen = set()
        while True:
            nexts = []
            for owner, pin, _ in self.follow(net):
                if owner == "PIN" and pin.startswith("scan_out"):
                    nexts.append(("port", pin))
                elif pin == "SI" and owner in scan_flops:
                    nexts.append(("flop", owner))
                elif pin == "scan_in" and owner in tile_names:
                    nexts.append(("tile", owner))
            if not nexts:
                return elements, None, f"stops after {elements[-1]}" if elements else "stops at the port"
            if len(nexts) > 1:
                return elements, None, f"forks after {elements[-1] if elements else 'the port'} " \
                                       f"into {', '.join(name for _, name in nexts[:4])}"
            kind, name = nexts[0]
            if kind == "port":
                return elements, name, None
            if name in seen:
                return elements, None, f"loops back to {name}"
            seen.add(name)
            elements.append(name)
            out_pin = "scan_out" if kind == "tile" else "QN"
            net = self.connections[name].get(out_pin)
            if not net:
                return elements, None, f"stops after {name}, whose {out_pin} is unconnected"

    def si_tied_low(self, name):
        net = self.connections[name].get("SI")
        if not net:
            return False
        for owner, pin in self.drivers[net]:
            if owner != "PIN" and TIE_LOW.match(self.design.components[owner].master):
                return True
        return False

    # ---- Routing layers -----------------------------------------------------

    def check_layers(self, result, settings_path, settings):
        library = self.library
        maximum = MAX_LAYER[self.rules]
        supply = SUPPLY_LAYER[self.rules]
        rank = library.layer_rank

        def above(layer, limit):
            layer_rank, limit_rank = rank(layer), rank(limit)
            if layer_rank is None:
                return True
            return layer_rank > limit_rank

        # Settings of the flow, in every stage that routes or estimates wires
        if "place" not in settings:
            result.fail(f"{settings_path} has no {self.level}.place settings")
        for stage, values in sorted(settings.items()):
            if stage != "place" and not ({"SIGNAL_LAYERS", "CLOCK_LAYERS"} & set(values)):
                continue
            for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
                if key not in values:
                    result.fail(f"{self.level}.{stage} sets no {key}")
                    continue
                highest = top_layer(values[key])
                if rank(highest) is None:
                    result.fail(f"{self.level}.{stage} {key}={values[key]} names no routing layer")
                elif key == "SIGNAL_LAYERS" and highest != maximum:
                    result.fail(f"{self.level}.{stage} {key}={values[key]} tops out at {highest}, not {maximum}")
                elif above(highest, maximum):
                    result.fail(f"{self.level}.{stage} {key}={values[key]} goes above {maximum}")
        place = settings.get("place", {})
        result.note(f"settings: signal {place.get('SIGNAL_LAYERS', '?')}, clock {place.get('CLOCK_LAYERS', '?')}")

        pdn = settings.get("pdn", {})
        straps = set(re.findall(r"\b(M\d+)_STRAP_", " ".join(pdn)))
        if "PDN_STRAP_LAYER" in pdn:
            straps.add(pdn["PDN_STRAP_LAYER"])
        if straps:
            result.note(f"supply straps on {', '.join(sorted(straps, key=lambda layer: rank(layer) or 0))}")
        for strap in sorted(straps):
            if above(strap, supply):
                result.fail(f"{self.level}.pdn puts supply straps on {strap}, above {supply}")
        pins = settings.get("pins", {})
        pin_layers = [pins["PIN_LAYER"]] if "PIN_LAYER" in pins else []
        pin_layers += pins.get("PIN_LAYERS", "").replace(",", " ").split()
        for pin_layer in pin_layers:
            if above(pin_layer, maximum):
                result.fail(f"{self.level}.pins puts pins on {pin_layer}, above {maximum}")

        # Layers in the layout
        for name, pin in sorted(self.design.pins.items()):
            limit = supply if pin["use"] in ("POWER", "GROUND") else maximum
            for layer, *_ in pin["shapes"]:
                if above(layer, limit):
                    result.fail(f"pin {name} is on {layer}, above {limit}")
        supply_layers = self.expand_layers(set().union(*self.design.special_layers.values())
                                           if self.design.special_layers else set())
        for layer in sorted(supply_layers, key=lambda layer: rank(layer) or 0):
            if above(layer, supply):
                nets = sorted(net for net, layers in self.design.special_layers.items()
                              if layer in self.expand_layers(layers))
                result.fail(f"supply {', '.join(nets)} on {layer}, above {supply}")
        if supply_layers:
            routing = [layer for layer in supply_layers if layer in library.routing_layers]
            result.note(f"supply on {', '.join(sorted(routing, key=rank))}")

        signal_layers = set()
        routed = 0
        for net, layers in self.design.routed_layers.items():
            if not layers:
                continue
            routed += 1
            expanded = self.expand_layers(layers)
            signal_layers |= expanded
            high = [layer for layer in expanded if above(layer, maximum)]
            if high:
                result.fail(f"net {net} is routed on {', '.join(sorted(high))}, above {maximum}")
        if routed:
            routing = sorted((layer for layer in signal_layers if layer in library.routing_layers), key=rank)
            result.note(f"{routed} routed nets, on {routing[0]} to {routing[-1]}")
        elif self.options.stage == "final":
            result.fail("the final layout has no signal routing")
        else:
            result.note("no signal routing yet")

    def expand_layers(self, layers):
        expanded = set()
        for layer in layers:
            if isinstance(layer, tuple):
                name = layer[1]
                via_layers = self.design.vias.get(name) or self.library.vias.get(name)
                if via_layers is None:
                    expanded.add(f"via {name}")
                else:
                    expanded |= set(via_layers)
            else:
                expanded.add(layer)
        return expanded


def fmt_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def report(design_name, stage, results):
    width = max(len(result.item) for result in results)
    failed = []
    for result in results:
        status = "FAIL" if result.problems else "PASS"
        figure = "; ".join(result.figures) if result.figures else ""
        print(f"{status} {result.item:<{width}}  {figure}")
        for problem in result.problems[:SHOWN_PER_ITEM]:
            print(f"     {result.item:<{width}}  {problem}")
        if len(result.problems) > SHOWN_PER_ITEM:
            print(f"     {result.item:<{width}}  and {len(result.problems) - SHOWN_PER_ITEM} more")
        if result.problems:
            failed.append(result.item)
    passed = len(results) - len(failed)
    verdict = "FAIL" if failed else "PASS"
    detail = f" ({', '.join(failed)})" if failed else ""
    print(f"SUMMARY {verdict} {design_name} at {stage}: {len(results)} items, {passed} passed, "
          f"{len(failed)} failed{detail}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or final layout to the floorplan and scan targets.")
    parser.add_argument("--level", choices=list(RULES), required=True,
                        help="tile or top, or a compact or low-power level, held to the same rules")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--flow-dir", default="flow",
                        help="folder of the level's settings (LEVEL.mk, and for a derived level also the "
                             "files that it refers to)")
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    parser.add_argument("--utilization-window", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="tile utilization window in percent; by default 57 to 62 for the final "
                             "layout and 51.8 to 60.8 at placement")
    parser.add_argument("--stitched", action="store_true", help="fail a layout whose chains are not stitched")
    parser.add_argument("--mid-tolerance", type=float, default=5.0,
                        help="largest offset in um of the pass-through pins' centre from the band centre")
    parser.add_argument("--tile-master", default="jdd_tile")
    parser.add_argument("--sram-master", default="fakeram_256x128")
    options = parser.parse_args()

    items = ITEMS[RULES[options.level]]
    results = [Result(item) for item in items]
    missing = [path for path in [options.def_file] + options.lef if not os.path.isfile(path)]
    if missing:
        for result in results:
            result.fail(f"cannot run: {', '.join(missing)} not found (not built)")
        return report(options.level, options.stage, results)

    try:
        library = Library()
        for path in options.lef:
            library.read(path)
        design = Design(options.def_file)
        settings_path, settings = read_settings(options.flow_dir, options.level)
    except (OSError, ValueError, IndexError) as error:
        for result in results:
            result.fail(f"cannot run: {error}")
        return report(options.level, options.stage, results)
    unknown = sorted({c.master for c in design.components.values()} - set(library.masters))
    unknown += sorted({row["site"] for row in design.rows} - set(library.sites))
    checker = Checker(options, library, design)

    for result in results:
        if unknown:
            result.fail(f"cannot run: no LEF view of {', '.join(unknown[:5])}")
            continue
        if result.item == "utilization":
            checker.check_utilization(result)
        elif result.item == "keep-outs":
            checker.check_keep_outs(result, settings)
        elif result.item == "pin-sides":
            if RULES[options.level] == "tile":
                checker.check_tile_pins(result)
            else:
                checker.check_top_pins(result)
        elif result.item == "macro-orientation":
            checker.check_macros(result)
        elif result.item == "chains":
            checker.check_chains(result)
        elif result.item == "routing-layers":
            checker.check_layers(result, settings_path, settings)
    # A derived level has the released level's design name, so it is named too.
    label = design.name if RULES[options.level] == options.level else f"{design.name} ({options.level})"
    return report(label, options.stage, results)


if __name__ == "__main__":
    sys.exit(main())
