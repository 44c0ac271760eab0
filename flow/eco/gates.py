# Gate-level netlists with their cell functions

import gzip
import random
import re
import subprocess
from pathlib import Path


class EcoError(Exception):
    pass


# Liberty

GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clocks = set()
        self.sequential = False

    @property
    def is_tie(self):
        return not self.sequential and not self.inputs and all(
            self.functions.get(pin) in ("0", "1") for pin in self.outputs
        )


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, cells=None):
    """Read the cells, pins and pin functions of Liberty files."""
    cells = {} if cells is None else cells
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open_text(path) as text:
            for line in text:
                opened = line.count("{")
                closed = line.count("}")
                if opened and opened == closed:
                    continue
                group = GROUP.match(line)
                if opened:
                    kind, name = group.groups() if group else ("group", "")
                    name = name.strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = {"name": name}
                    elif kind in SEQUENTIAL_GROUPS and cell is not None:
                        cell.sequential = True
                    continue
                if closed:
                    for _ in range(closed):
                        if not stack:
                            break
                        kind = stack.pop()
                        if kind == "pin" and pin is not None and len(stack) == 2:
                            direction = pin.get("direction")
                            if direction == "input":
                                cell.inputs.append(pin["name"])
                                if pin.get("clock") == "true":
                                    cell.clocks.add(pin["name"])
                            elif direction in ("output", "inout"):
                                cell.outputs.append(pin["name"])
                                if "function" in pin:
                                    cell.functions[pin["name"]] = pin["function"]
                            pin = None
                        elif kind == "cell":
                            cell = None
                    continue
                attribute = ATTRIBUTE.match(line)
                if not attribute:
                    continue
                key, value = attribute.groups()
                if pin is not None and len(stack) == 3:
                    pin[key] = value
                elif cell is not None and len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.sequential = True
    for cell in cells.values():
        if not cell.sequential and any(pin not in cell.functions for pin in cell.outputs):
            cell.sequential = True
    return cells


# Boolean functions of Liberty: ! or ' for not, * & or a space for and,
# + | for or, ^ for xor.

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    tokens = []
    for name, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def expression():
        node = xor_term()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = and_term()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, and_term())
        return node

    def and_term():
        node = factor()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, factor())
            elif kind == "name" or (kind, value) in (("op", "("), ("op", "!")):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", factor())
        elif (kind, value) == ("op", "("):
            node = expression()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced function {text!r}")
        elif kind == "name":
            if value in ("0", "1"):
                node = ("const", int(value))
            else:
                node = ("pin", value)
        else:
            raise EcoError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {operator} {verilog_expression(tree[2], names)})"


def function_pins(tree, pins=None):
    pins = set() if pins is None else pins
    if tree[0] == "pin":
        pins.add(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            function_pins(child, pins)
    return pins


# Verilog netlists as written by synthesis and by the layout's write_verilog

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.DOTALL)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/", "", text.read(), flags=re.DOTALL)
        source = re.sub(r"//[^\n]*", "", source)
        body = source[source.index(";") + 1 : source.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("assign"):
                raise EcoError(f"{path}: assign statements are not read: {statement[:80]}")
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, bus, high, low, names = declaration.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = net_name(name)
                    if bus:
                        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                        members = [f"{name}[{bit}]" for bit in bits]
                    else:
                        members = [name]
                    if kind == "input":
                        self.inputs.extend(members)
                    elif kind == "output":
                        self.outputs.extend(members)
                    else:
                        raise EcoError(f"{path}: inout port {name} is not read")
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise EcoError(f"{path}: cannot read {statement[:80]!r}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = Instance(net_name(name), master, pins)

    def index(self):
        """Find each net's driver and loads."""
        self.driver = {}
        self.loads = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            if cell is None:
                if instance.pins:
                    raise EcoError(f"{self.path}: no Liberty for {instance.master} ({instance.name})")
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for name in self.outputs:
            self.loads.setdefault(name, []).append(("port", name))

    def cell(self, instance):
        return self.cells[self.instances[instance].master]

    def registers(self):
        return {
            name: instance
            for name, instance in self.instances.items()
            if self.cells[instance.master].sequential and self.cells[instance.master].clocks
        }

    def order(self):
        """Return the combinational instances, each after its drivers."""
        combinational = [
            name
            for name, instance in self.instances.items()
            if instance.master in self.cells
            and not self.cells[instance.master].sequential
            and self.cells[instance.master].outputs
        ]
        state = {}
        ordered = []
        for start in combinational:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    ordered.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise EcoError(f"{self.path}: combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                instance = self.instances[name]
                for pin in self.cells[instance.master].inputs:
                    driver = self.driver.get(instance.pins.get(pin))
                    if driver and driver[0] != "port":
                        other = self.instances[driver[0]]
                        cell = self.cells[other.master]
                        if not cell.sequential and state.get(driver[0]) != 2:
                            stack.append((driver[0], False))
        return ordered


# Random simulation over named leaves: ports, the outputs of registers and
# macros, and cells that leaf_name names. A leaf gets the same patterns in
# every netlist, from a seed and its name.

def register_leaf(instance, pin, cell):
    return f"{instance}/{pin}" if cell.sequential else None


class Simulation:
    def __init__(self, netlist, width, seed, held=None, leaf_name=register_leaf):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held or {}
        self.leaves = {}
        self.values = {}
        self.leaf_name = leaf_name
        self.run()

    def pattern(self, leaf):
        if leaf in self.held:
            return self.mask if self.held[leaf] else 0
        return random.Random(f"{self.seed}:{leaf}").getrandbits(self.width)

    def run(self):
        netlist = self.netlist
        values = self.values
        for name in netlist.inputs:
            self.leaves[name] = f"port:{name}"
            values[name] = self.pattern(f"port:{name}")
        for name, instance in netlist.instances.items():
            cell = netlist.cells.get(instance.master)
            if cell is None:
                continue
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                leaf = self.leaf_name(name, pin, cell)
                if net is not None and leaf is not None:
                    self.leaves[net] = leaf
                    values[net] = self.pattern(leaf)
        functions = {}
        for name in netlist.order():
            instance = netlist.instances[name]
            cell = netlist.cells[instance.master]
            inputs = {pin: values.get(instance.pins.get(pin), 0) for pin in cell.inputs}
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None or net in self.leaves:
                    continue
                key = (cell.name, pin)
                if key not in functions:
                    functions[key] = parse_function(cell.functions[pin])
                values[net] = evaluate(functions[key], inputs, self.mask)

    def value(self, net):
        return self.values.get(net, 0)


# BLIF of a netlist's logic, for a proof of equal outputs by ABC. Inputs
# and outputs go by the short names in ids, which both files of a proof
# share, since ABC pairs them by name.

def write_blif(path, netlist, outputs, leaf_of, ids, held):
    """Write the logic behind outputs, each a name and a pair of a net or
    ("const", value) and whether to invert it. leaf_of names a net's leaf
    or None, held gives the constant leaves."""
    functions = {}
    internal = {}
    seen = set()
    stack = [net for net, _ in outputs.values() if isinstance(net, str)]
    nodes = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if leaf_of(net) is not None:
            continue
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = netlist.instances[driver[0]]
        cell = netlist.cells[instance.master]
        nodes.append((net, instance, cell, driver[1]))
        for pin in cell.inputs:
            if pin in instance.pins:
                stack.append(instance.pins[pin])

    def signal(net):
        leaf = leaf_of(net)
        if leaf is not None:
            if leaf in held:
                return "one" if held[leaf] else "zero"
            return ids[leaf]
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return "zero"
        if net not in internal:
            internal[net] = f"w{len(internal)}"
        return internal[net]

    inputs = sorted(identifier for leaf, identifier in ids.items() if leaf not in held and not leaf.startswith("out:"))
    lines = [".model logic", ".inputs " + " ".join(inputs), ".outputs " + " ".join(ids[name] for name in outputs)]
    lines += [".names zero", ".names one", "1"]
    for net, instance, cell, pin in nodes:
        key = (cell.name, pin)
        if key not in functions:
            functions[key] = parse_function(cell.functions[pin])
        tree = functions[key]
        pins = sorted(function_pins(tree))
        names = [signal(instance.pins[name]) if name in instance.pins else "zero" for name in pins]
        rows = []
        for row in range(1 << len(pins)):
            bits = {name: (row >> index) & 1 for index, name in enumerate(pins)}
            if evaluate(tree, bits, 1):
                rows.append("".join(str(bits[name]) for name in pins))
        lines.append(".names " + " ".join(names + [signal(net)]))
        if pins:
            lines += [f"{row} 1" for row in rows]
        elif rows:
            lines.append("1")
    for name, (net, invert) in outputs.items():
        if isinstance(net, str):
            lines += [f".names {signal(net)} {ids[name]}", "0 1" if invert else "1 1"]
        else:
            lines += [f".names {ids[name]}"] + (["1"] if net[1] != invert else [])
    lines.append(".end")
    with open(path, "w") as blif:
        blif.write("\n".join(lines) + "\n")


# Designs compared by their leaves

WIDTH = 4096
SEED = "eco"
CLONE = re.compile(r"^(.*)_clone\d+$")
REVISION = re.compile(r"^(.*u_revision\.g_bit\[\d+\])\.u_tie_(high|low)$")


class Design:
    """A netlist with its leaves named as in the other netlists: register
    clones as their register, and with revision_leaves both revision ties
    of a bit by the bit, so that moving a bit's loads changes no register.
    Without it the ties are the constants that they drive."""

    def __init__(self, netlist, held, clones=False, revision_leaves=True, renames=None):
        self.netlist = netlist
        self.clones = clones
        self.renames = renames or {}
        self.held = held
        self.revision_leaves = revision_leaves
        self.simulation = Simulation(self.netlist, WIDTH, SEED, held=held, leaf_name=self.leaf_name)
        self.leaf = self.simulation.leaves

    def leaf_name(self, instance, pin, cell):
        revision = REVISION.match(instance)
        if revision and self.revision_leaves:
            return f"revision:{revision.group(1)}"
        if not cell.sequential:
            return None
        if self.clones:
            match = CLONE.match(instance)
            if match:
                instance = match.group(1)
        return f"{self.renames.get(instance, instance)}/{pin}"

    def value(self, net):
        return self.simulation.value(net)

    def leaf_of(self, net):
        return self.leaf.get(net)

    def endpoints(self):
        """Each register's and clock gate's data pins, and each output."""
        points = {}
        for name, instance in self.netlist.instances.items():
            cell = self.netlist.cells.get(instance.master)
            if cell is None or not cell.sequential:
                continue
            for pin in cell.inputs:
                if pin not in cell.clocks:
                    points[f"{name}/{pin}"] = instance.pins.get(pin)
        for port in self.netlist.outputs:
            points[f"out:{port}"] = port
        return points

    def clock_root(self, instance):
        """Follow a register's clock back through buffers and inverters."""
        netlist = self.netlist
        cell = netlist.cell(instance)
        pins = sorted(cell.clocks)
        if not pins:
            return None
        net = netlist.instances[instance].pins.get(pins[0])
        inverted = False
        while True:
            driver = netlist.driver.get(net)
            if driver is None:
                return ("undriven", net, inverted)
            if driver[0] == "port":
                return ("port", driver[1], inverted)
            other = netlist.instances[driver[0]]
            other_cell = netlist.cells[other.master]
            if other_cell.sequential or len(other_cell.inputs) != 1:
                return ("cell", driver[0], inverted)
            if parse_function(other_cell.functions[driver[1]])[0] == "not":
                inverted = not inverted
            net = other.pins.get(other_cell.inputs[0])


def run_abc(abc, folder, first, second, log_name):
    """Prove two BLIF files equal output by output. Returns the outputs
    that ABC reports as failing, or an empty list."""
    command = abc.split() + ["-c", f"cec {first} {second}"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (Path(folder) / log_name).write_text(result.stdout + result.stderr)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return []
    failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", text)
    if "NOT EQUIVALENT" in text and failed:
        return failed.group(1).split()
    raise EcoError(f"ABC gave no verdict, see {Path(folder) / log_name}")


def prove(abc, folder, name, pairs, left, right):
    """Prove each pair (key, left net or constant, right net, invert) equal.
    Returns the keys that are not equal."""
    failed = set()
    rounds = 0
    while True:
        live = [pair for pair in pairs if pair[0] not in failed]
        if not live:
            return failed
        rounds += 1
        ids = {}
        for design in (left, right):
            for leaf in design.leaf.values():
                if leaf not in ids:
                    ids[leaf] = f"i{len(ids)}"
        outputs = {f"out:{key}": f"o{index}" for index, (key, *_rest) in enumerate(live)}
        ids.update(outputs)
        left_outputs = {}
        right_outputs = {}
        for key, left_net, right_net, invert in live:
            left_outputs[f"out:{key}"] = (left_net, False)
            right_outputs[f"out:{key}"] = (right_net, invert)
        write_blif(Path(folder) / f"{name}_a.blif", left.netlist, left_outputs, left.leaf_of, ids, left.held)
        write_blif(Path(folder) / f"{name}_b.blif", right.netlist, right_outputs, right.leaf_of, ids, right.held)
        bad = run_abc(abc, folder, f"{name}_a.blif", f"{name}_b.blif", f"{name}_abc.log")
        if not bad:
            print(f"  ABC proved {len(live)} pairs equal ({name}, round {rounds})")
            return failed
        by_id = {identifier: key[4:] for key, identifier in outputs.items()}
        for identifier in bad:
            if identifier not in by_id:
                raise EcoError(f"ABC named an unknown output {identifier}")
            failed.add(by_id[identifier])
        print(f"  ABC found {len(bad)} unequal pairs ({name}, round {rounds})")


