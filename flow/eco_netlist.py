# =============================================================================
# eco_netlist.py
# Functional patch between a layout netlist and new synthesis
# =============================================================================

import hashlib
import re
import subprocess

WIDTH = 512
MASK  = (1 << WIDTH) - 1

# -----------------------------------------------------------------------------
# Verilog netlists
# -----------------------------------------------------------------------------


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in declaration.group(5).split(","):
                name = unescape(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ("wire", "reg"):
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = instance.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return ports, instances


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------


class Library:
    """Pin directions and output functions of cells and macros."""

    def __init__(self, liberty_files, macro_lef_files):
        self.inputs = {}
        self.outputs = {}
        self.sequential = set()
        for path in liberty_files:
            self.read_liberty(path)
        for path in macro_lef_files:
            self.read_lef(path)

    def read_liberty(self, path):
        cell = pin = direction = None
        for line in open(path):
            words = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", words)
            if match:
                cell = match.group(1)
                self.inputs.setdefault(cell, [])
                self.outputs.setdefault(cell, {})
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", words):
                self.sequential.add(cell)
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", words)
            if match and pin:
                direction = match.group(1)
                if direction == "input" and pin not in self.inputs[cell]:
                    self.inputs[cell].append(pin)
                elif direction == "output":
                    self.outputs[cell].setdefault(pin, None)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", words)
            if match and pin and direction == "output":
                self.outputs[cell][pin] = match.group(1)

    def read_lef(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.inputs[macro] = []
                self.outputs[macro] = {}
                self.sequential.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "INPUT":
                    self.inputs[macro].append(pin)
                elif words[1] == "OUTPUT":
                    self.outputs[macro][pin] = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

    def is_leaf(self, master):
        if master in self.sequential:
            return True
        functions = self.outputs.get(master, {})
        return any(function in (None, "IQ", "IQN") for function in functions.values())

    def direction(self, master, pin):
        base = pin.split("[")[0]
        if pin in self.outputs.get(master, {}) or base in self.outputs.get(master, {}):
            return "output"
        if pin in self.inputs.get(master, []) or base in self.inputs.get(master, []):
            return "input"
        return None

    def evaluate(self, master, pin, values):
        expression = self.outputs[master][pin]
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b([A-Za-z]\w*)\b", lambda word: f"values['{word.group(1)}']", python)
        python = python.replace("values['0']", "0").replace("values['1']", "MASK")
        if python.strip() in ("0", "1"):
            return 0 if python.strip() == "0" else MASK
        return eval(python, {"MASK": MASK, "values": values}) & MASK


# -----------------------------------------------------------------------------
# Random signatures
# -----------------------------------------------------------------------------


def leaf_vector(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def register_key(name):
    # Registers keep their names through layout; a trailing inference tag
    # such as $_SDFF_PP0_ may differ between synthesis runs.
    return name.split("$")[0]


class Design:
    """A netlist with drivers, loads and a random signature on every net."""

    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in library.outputs:
                raise ValueError(f"{path}: no library cell {master} for {name}")
            for pin, net in pins.items():
                direction = library.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.signature = {}
        self.leaf = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.leaf[port] = f"port:{port}"
        for name, (master, pins) in self.instances.items():
            if library.is_leaf(master):
                for pin, net in pins.items():
                    if library.direction(master, pin) == "output":
                        self.leaf[net] = f"leaf:{register_key(name)}:{pin}"
        for net, key in self.leaf.items():
            self.signature[net] = leaf_vector(key)
        for net in list(self.driver):
            self.evaluate(net)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current not in self.driver:
                self.leaf[current] = f"undriven:{current}"
                self.signature[current] = leaf_vector(self.leaf[current])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            missing = [pins[input_pin] for input_pin in self.library.inputs[master]
                       if input_pin in pins and pins[input_pin] not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.signature[pins[input_pin]]
                      for input_pin in self.library.inputs[master] if input_pin in pins}
            for output_pin, output_net in pins.items():
                if self.library.direction(master, output_pin) == "output":
                    self.signature[output_net] = self.library.evaluate(master, output_pin, values)
            stack.pop()

    def register(self, name):
        """The instance whose register name matches, with or without its tag."""
        if name in self.instances:
            return name
        for candidate in self.instances:
            if register_key(candidate) == register_key(name):
                return candidate
        return None


# -----------------------------------------------------------------------------
# Proof of equal nets
# -----------------------------------------------------------------------------


def smt_expression(function, values):
    tokens = re.findall(r"[A-Za-z]\w*|[()!*+^]|[01]", function)
    position = 0

    def operand():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {operand()})"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return values[token]

    def expression():
        nonlocal position
        terms = [[operand()]]
        operators = []
        while position < len(tokens) and tokens[position] in "*+^":
            operator = tokens[position]
            position += 1
            if operator == "*":
                terms[-1].append(operand())
            else:
                operators.append(operator)
                terms.append([operand()])
        products = [term[0] if len(term) == 1 else f"(and {' '.join(term)})" for term in terms]
        result = products[0]
        for operator, product in zip(operators, products[1:]):
            result = f"({'or' if operator == '+' else 'xor'} {result} {product})"
        return result

    return expression()


def smt_cone(design, net, prefix, definitions, leaves):
    """Name of a Boolean term for a net, defining its cone on the way."""
    stack = [net]
    while stack:
        current = stack[-1]
        symbol = f"|{prefix}:{current}|"
        if current in design.leaf:
            leaves.add(design.leaf[current])
            stack.pop()
            continue
        if symbol in definitions:
            stack.pop()
            continue
        name, pin = design.driver[current]
        master, pins = design.instances[name]
        inputs = [input_pin for input_pin in design.library.inputs[master] if input_pin in pins]
        missing = [pins[input_pin] for input_pin in inputs
                   if pins[input_pin] not in design.leaf
                   and f"|{prefix}:{pins[input_pin]}|" not in definitions]
        if missing:
            stack.extend(missing)
            continue
        values = {}
        for input_pin in inputs:
            input_net = pins[input_pin]
            if input_net in design.leaf:
                leaves.add(design.leaf[input_net])
                values[input_pin] = f"|{design.leaf[input_net]}|"
            else:
                values[input_pin] = f"|{prefix}:{input_net}|"
        definitions[symbol] = smt_expression(design.library.outputs[master][pin], values)
        stack.pop()
    if net in design.leaf:
        return f"|{design.leaf[net]}|"
    return f"|{prefix}:{net}|"


def prove_equal(first, first_net, second, second_net, solver="z3"):
    """True when two nets compute the same function of the leaves."""
    definitions = {}
    leaves = set()
    left = smt_cone(first, first_net, "a", definitions, leaves)
    right = smt_cone(second, second_net, "b", definitions, leaves)
    lines = [f"(declare-const |{leaf}| Bool)" for leaf in sorted(leaves)]
    lines += [f"(define-fun {symbol} () Bool {term})" for symbol, term in definitions.items()]
    lines += [f"(assert (not (= {left} {right})))", "(check-sat)"]
    result = subprocess.run([solver, "-in", "-T:120"], input="\n".join(lines), capture_output=True,
                            text=True)
    answer = result.stdout.strip()
    if answer == "unsat":
        return True
    if answer == "sat":
        return False
    raise RuntimeError(f"equivalence of {first_net} and {second_net} undecided: {answer} {result.stderr}")


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------


def compute_patch(layout, synthesis, registers, solver="z3"):
    """New gates that give each listed register the synthesis's next state.

    Each register's data cone in the synthesis is walked back from its D pin
    and cut at every net that a net of the layout computes. Candidates come
    from random signatures and each cut is proved by the solver, because a
    difference that needs a rare input pattern (an address decode, say)
    leaves the signatures equal. Returns the gates to add (synthesis name ->
    master and pin connections, each ('new', net) or ('layout', net)), the
    registers' new D connections, and the listed registers that needed no
    change.
    """
    by_signature = {}
    for net, signature in layout.signature.items():
        if not layout.leaf.get(net, "").startswith("undriven:"):
            by_signature.setdefault(signature, []).append(net)

    equal = {}

    def layout_equal(net):
        if net in equal:
            return equal[net]
        equal[net] = None
        for candidate in by_signature.get(synthesis.signature[net], []):
            if prove_equal(synthesis, net, layout, candidate, solver):
                equal[net] = candidate
                break
        return equal[net]

    gates = {}
    targets = {}
    unchanged = []
    for register in registers:
        synthesis_name = synthesis.register(register)
        layout_name = layout.register(register)
        if synthesis_name is None or layout_name is None:
            raise ValueError(f"register {register} is missing from a netlist")
        new_net = synthesis.instances[synthesis_name][1]["D"]
        old_net = layout.instances[layout_name][1]["D"]
        if prove_equal(synthesis, new_net, layout, old_net, solver):
            unchanged.append(register)
            continue
        stack = [new_net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net != new_net and layout_equal(net) is not None:
                continue
            if net in synthesis.leaf:
                raise ValueError(f"leaf {synthesis.leaf[net]} has no equal in the layout")
            name, _ = synthesis.driver[net]
            master, pins = synthesis.instances[name]
            if name in gates:
                continue
            gates[name] = (master, pins)
            for pin in synthesis.library.inputs[master]:
                if pin in pins:
                    stack.append(pins[pin])
        targets[layout_name] = new_net

    def source(net):
        if net in synthesis.leaf or (net in equal and equal[net] is not None):
            return ("layout", equal.get(net) or layout_equal(net))
        return ("new", net)

    patch = {}
    for name, (master, pins) in gates.items():
        patch[name] = (master, {pin: (source(net) if synthesis.library.direction(master, pin) == "input"
                                      else ("new", net))
                                for pin, net in pins.items()})
    targets = {(register, "D"): ("new", net) for register, net in targets.items()}
    keep_port_arcs(layout, synthesis, patch, targets)
    return patch, targets, unchanged


def reaches_port(design, net):
    """True when an input port lies in the net's fan-in cone."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.leaf.get(current, "").startswith("port:"):
            return True
        if current in design.leaf or current not in design.driver:
            continue
        name, _ = design.driver[current]
        master, pins = design.instances[name]
        stack += [pins[pin] for pin in design.library.inputs[master] if pin in pins]
    return False


def and_gate(master):
    return re.match(r"AND[2-5]x", master) is not None


def keep_port_arcs(layout, synthesis, patch, targets):
    """Keep a released AND gate where the new next state only adds terms.

    Where synthesis gives a register an AND of the released gate's inputs
    and some new terms, the released gate stays and the new terms join one
    of its inputs that no port reaches, so that every arc from a port
    through that gate is kept.
    """
    for (register, pin), (kind, net) in list(targets.items()):
        gate, _ = synthesis.driver[net]
        master, pins = patch[gate]
        layout_net = layout.instances[register][1]["D"]
        if layout_net not in layout.driver:
            continue
        released, _ = layout.driver[layout_net]
        released_master, released_pins = layout.instances[released]
        if not (and_gate(master) and and_gate(released_master)):
            continue
        inputs = [pins[input_pin] for input_pin in synthesis.library.inputs[master]]
        released_inputs = {released_pins[input_pin]: input_pin
                           for input_pin in layout.library.inputs[released_master]}

        # Each released input must equal one input of the new gate, buffers
        # between them allowed.
        extra = list(inputs)
        for released_net in released_inputs:
            match = next((source for source in extra if source[0] == "layout"
                          and layout.signature[source[1]] == layout.signature[released_net]
                          and prove_equal(layout, source[1], layout, released_net)), None)
            if match is None:
                break
            extra.remove(match)
        else:
            match = True
        if match is None:
            continue
        free = [(input_pin, input_net) for input_net, input_pin in released_inputs.items()
                if not reaches_port(layout, input_net)]
        used_elsewhere = any(source == ("new", net) for other, (_, other_pins) in patch.items()
                             if other != gate for source in other_pins.values())
        if not extra or not free or used_elsewhere:
            continue
        input_pin, input_net = sorted(free)[0]
        suffix = master.split("_ASAP7")[1]
        split_master = {2: "AND2x2", 3: "AND3x1", 4: "AND4x1"}[len(extra) + 1] + "_ASAP7" + suffix
        split_pins = {"ABCD"[index]: source for index, source in enumerate([("layout", input_net)] + extra)}
        split_pins["Y"] = ("new", net)
        del patch[gate]
        patch[gate] = (split_master, split_pins)
        del targets[(register, pin)]
        targets[(released, input_pin)] = ("new", net)
