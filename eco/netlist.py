# Gate-level netlists for the ECO scripts

import gzip
import re
import subprocess
import zlib
from pathlib import Path

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class EcoError(Exception):
    pass


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty binds inversion first, then XOR, then AND, then OR
    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_factor()
        while peek() == "^":
            take()
            node = ("xor", node, parse_factor())
        return node

    def parse_factor():
        token = take()
        if token == "!":
            node = ("not", parse_factor())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"liberty: unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"liberty: cannot read function {text}")
    return tree


def substitute(tree, names):
    """Replace variables by trees, or rename them."""
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, names) for child in tree[1:])


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def evaluate(tree, values):
    """Evaluate a tree on uint64 arrays, or on Python ints for truth tables."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return ONES if tree[1] else np.uint64(0)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock = None
        self.box = False
        self.area = 0.0

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def is_flop(self):
        return self.next_state is not None and not self.box


BRACE = re.compile(r"[{}]")


class Library:
    """Cell pins and functions, read from Liberty for the cells asked for."""

    header = re.compile(r"\b(pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"\b(area|direction|function|next_state|clocked_on|clock_gating_integrated_cell)"
                           r"\s*:\s*(\"[^\"]*\"|[^;\n]*)[ \t]*[;\n]")

    def __init__(self, paths):
        self.paths = [Path(path) for path in paths]
        self.cells = {}
        self.texts = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                self.texts[path] = handle.read()
        return self.texts[path]

    def load(self, names):
        wanted = set(names) - set(self.cells)
        for path in self.paths:
            if not wanted:
                break
            text = self.text(path)
            for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in wanted:
                    end = self.block_end(text, match.end())
                    self.cells[match.group(1)] = self.read_cell(match.group(1), text[match.end():end])
                    wanted.discard(match.group(1))
        if wanted:
            raise EcoError(f"liberty: no cell {', '.join(sorted(wanted))} in {len(self.paths)} files")

    @staticmethod
    def block_end(text, start):
        depth = 1
        for brace in BRACE.finditer(text, start):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                return brace.start()
        raise EcoError("liberty: unterminated cell group")

    def read_cell(self, name, body):
        cell = Cell(name)
        data = np.frombuffer(body.encode(), dtype=np.uint8)
        depth = np.cumsum((data == ord("{")).astype(np.int32) - (data == ord("}")).astype(np.int32))
        events = []
        for match in self.header.finditer(body):
            events.append((match.start(), "group", match.group(1), match.group(2)))
        for match in self.attribute.finditer(body):
            events.append((match.start(), "attribute", match.group(1), match.group(2).strip().strip('"')))
        events.sort()
        group = None
        for start, kind, key, value in events:
            level = int(depth[start - 1]) if start else 0
            if kind == "group" and level == 0:
                group = (key, value)
            elif kind == "attribute" and level == 0 and key == "clock_gating_integrated_cell":
                cell.box = True
            elif kind == "attribute" and level == 0 and key == "area":
                cell.area = float(value)
            elif kind == "attribute" and level == 1 and group is not None:
                group_kind, group_name = group
                if group_kind in ("pin", "bus") and key == "direction":
                    cell.directions[group_name] = value
                elif group_kind == "pin" and key == "function":
                    cell.functions[group_name] = parse_function(value)
                elif group_kind == "ff" and key == "next_state":
                    cell.state = [part.strip() for part in group_name.split(",")]
                    cell.next_state = parse_function(value)
                elif group_kind == "ff" and key == "clocked_on":
                    cell.clock = variables(parse_function(value))
            if kind == "group" and level == 0 and key in ("latch", "statetable"):
                cell.box = True
        if any(pin not in cell.functions for pin in cell.outputs) and cell.next_state is None:
            cell.box = True
        if cell.next_state is not None and any(pin not in cell.functions for pin in cell.outputs):
            cell.box = True
        return cell


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Netlist:
    """A flat structural netlist: ports, wires and cell instances."""

    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.wires = []
        self.read(self.path.read_text())

    def read(self, text):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0
        count = len(tokens)

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise EcoError(f"netlist: {self.path}: expected {value}, found {tokens[position]} near token {position}")
            position += 1

        while position < count and tokens[position] != "module":
            position += 1
        self.module = tokens[position + 1]
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                position += 1
        position += 1
        expect(";")
        while position < count and tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                high, low = None, None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    bits = [name] if high is None else [f"{name}[{index}]" for index in self.range(high, low)]
                    if high is not None:
                        self.widths[name] = (high, low)
                    if keyword == "wire":
                        self.wires.append((name, None if high is None else (high, low)))
                    else:
                        self.ports[name] = (keyword, bits)
                        self.port_order.append(name)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                left, position = self.expression(tokens, position + 1)
                expect("=")
                right, position = self.expression(tokens, position)
                expect(";")
                if len(left) != len(right):
                    raise EcoError(f"netlist: {self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                master = tokens[position]
                name = plain(tokens[position + 1])
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    nets, position = self.expression(tokens, position)
                    expect(")")
                    connections[pin] = nets
                position += 1
                expect(";")
                self.instances.append(Instance(name, master, connections))

    @staticmethod
    def range(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, tokens, position):
        token = tokens[position]
        if token == ")":
            return [], position
        if token == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = self.expression(tokens, position)
                nets.extend(more)
            return nets, position + 1
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        name = token if not token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            index = tokens[position + 2]
            if tokens[position + 3] == ":":
                bits = [f"{name}[{bit}]" for bit in self.range(int(index), int(tokens[position + 4]))]
                return bits, position + 6
            return [f"{name}[{index}]"], position + 4
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in self.range(*self.widths[name])], position + 1
        return [name], position + 1

    def masters(self):
        return sorted({instance.master for instance in self.instances})


# Pins of an instance, one name per bit: a bus pin of n bits gives PIN[n-1] .. PIN[0]
def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - offset}]", net) for offset, net in enumerate(nets)]


class Model:
    """Comparable view of a netlist.

    Free inputs are the input ports, the state of every flop and the outputs
    of boxes (macros, clock gates, latches). Points are the output ports, the
    next state of every flop and the inputs of boxes. A flop's state is its
    stored data value, whatever the polarity of its outputs.
    """

    def __init__(self, netlist, library, hold=None):
        self.netlist = netlist
        self.library = library
        self.hold = dict(hold or {})
        library.load(netlist.masters())
        self.net_index = {}
        self.net_names = []
        self.nodes = []
        self.driver = {}
        self.free = {}
        self.points = {}
        self.flops = {}
        self.clocks = {}
        self.node_pins = {}
        self.instance_nodes = {}
        self.registers = {}
        self.renamed = {}
        self.instance_of = {instance.name: instance for instance in netlist.instances}
        self.build()

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def add_node(self, name, tree, inputs, output):
        """A comb node: tree over variables v0..vk bound to the input nets."""
        index = len(self.nodes)
        self.nodes.append((name, tree, inputs, output))
        if output in self.driver:
            raise EcoError(f"netlist: net {self.net_names[output]} has two drivers")
        self.driver[output] = index
        return index

    def build(self):
        for constant in ("1'b0", "1'b1"):
            self.add_node(constant, ("const", int(constant[-1])), [], self.net(constant))
        for port in self.netlist.port_order:
            direction, bits = self.netlist.ports[port]
            for bit in bits:
                if direction == "input":
                    if bit in self.hold or port in self.hold:
                        value = self.hold.get(bit, self.hold.get(port))
                        self.add_node(f"hold:{bit}", ("const", int(value)), [], self.net(bit))
                    else:
                        self.free[f"port:{bit}"] = self.net(bit)
                else:
                    self.points[f"out:{bit}"] = self.net(bit)
        for instance in self.netlist.instances:
            cell = self.library.cells[instance.master]
            bits = []
            for pin, nets in instance.connections.items():
                bits.extend(pin_bits(pin, nets))
            if cell.box:
                for pin, net in bits:
                    direction = cell.directions.get(pin.split("[")[0])
                    if direction == "output":
                        self.free[f"box:{instance.name}/{pin}"] = self.net(net)
                    elif direction == "input":
                        self.points[f"pin:{instance.name}/{pin}"] = self.net(net)
                    else:
                        raise EcoError(f"netlist: {instance.name}/{pin} has no direction in {cell.name}")
                continue
            connected = dict(bits)
            if cell.is_flop:
                self.build_flop(instance, cell, connected)
                continue
            for pin in cell.outputs:
                if pin not in connected or not connected[pin]:
                    continue
                self.add_cell_node(instance, pin, cell.functions[pin], connected)
        self.add_assigns()

    def add_assigns(self):
        for left, right in self.netlist.assigns:
            self.add_node(f"assign:{left}", ("var", "v0"), [self.net(right)], self.net(left))

    def add_cell_node(self, instance, pin, tree, connected, names=None):
        names = names or {}
        key = (instance.master, pin)
        if key not in self.renamed:
            order = variables(tree)
            self.renamed[key] = (order, substitute(tree, {name: ("var", f"v{index}") for index, name in enumerate(order)}))
        order, renamed = self.renamed[key]
        inputs = []
        for variable in order:
            if variable in names:
                inputs.append(names[variable])
            elif variable in connected:
                inputs.append(self.net(connected[variable]))
            else:
                raise EcoError(f"netlist: {instance.name} ({instance.master}) leaves pin {variable} open")
        node = self.add_node(f"{instance.name}/{pin}", renamed, inputs, self.net(connected[pin]))
        self.node_pins[node] = (instance.name, pin, [None if name in names else name for name in order])
        self.instance_nodes.setdefault(instance.name, []).append(node)
        return node

    def build_flop(self, instance, cell, connected):
        # Match registers by their RTL name, without the suffix that names the kind of flop
        # (resetting to 1 rather than 0 changes it).
        register = instance.name.split("$")[0] if "$" in instance.name else instance.name
        if register in self.registers:
            raise EcoError(f"netlist: registers {self.registers[register]} and {instance.name} share a name")
        self.registers[register] = instance.name
        state_name, complement_name = cell.state
        inverted = "D" in cell.inputs and self.inverts_data(cell)
        state = self.net(f"state:{register}")
        self.free[f"state:{register}"] = state
        stored = ("not", ("var", "S")) if inverted else ("var", "S")
        values = {state_name: stored, complement_name: ("not", stored)}
        for pin in cell.outputs:
            if connected.get(pin):
                tree = substitute(cell.functions[pin], values)
                self.add_cell_node(instance, pin, tree, connected, {"S": state})
        next_tree = ("not", cell.next_state) if inverted else cell.next_state
        next_net = f"next:{register}"
        connected = dict(connected)
        connected["NEXT"] = next_net
        self.add_cell_node(instance, "NEXT", next_tree, connected)
        self.points[f"reg:{register}"] = self.net(next_net)
        self.flops[register] = cell.name
        self.clocks[register] = tuple(connected.get(pin) for pin in (cell.clock or []))

    @staticmethod
    def inverts_data(cell):
        values = {pin: np.uint64(0) for pin in variables(cell.next_state)}
        values["D"] = ONES
        return int(evaluate(cell.next_state, values)) == 0

    def undriven(self):
        free_nets = set(self.free.values())
        used = set()
        for _, _, inputs, _ in self.nodes:
            used.update(inputs)
        used.update(self.points.values())
        return sorted(net for net in used if net not in self.driver and net not in free_nets)


# Bit-parallel simulation

class Simulator:
    """Evaluates a model's nodes level by level, grouped by function."""

    def __init__(self, model):
        self.model = model
        count = len(model.net_names)
        nodes = model.nodes
        self.loads = [[] for _ in range(count)]
        for index, (_, _, inputs, _) in enumerate(nodes):
            for net in inputs:
                self.loads[net].append(index)
        level = np.zeros(len(nodes), dtype=np.int64)
        pending = np.array([sum(1 for net in inputs if net in model.driver) for _, _, inputs, _ in nodes])
        ready = [index for index in range(len(nodes)) if pending[index] == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load in self.loads[nodes[index][3]]:
                level[load] = max(level[load], level[index] + 1)
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(nodes):
            stuck = [nodes[index][0] for index in range(len(nodes)) if pending[index] > 0][:5]
            raise EcoError(f"simulate: combinational loop through {', '.join(stuck)}")
        self.level = level
        self.functions = {}
        self.function_id = []
        for _, tree, _, _ in nodes:
            key = repr(tree)
            if key not in self.functions:
                self.functions[key] = tree
            self.function_id.append(key)
        self.groups = self.group(range(len(nodes)))

    def group(self, indexes):
        buckets = {}
        for index in indexes:
            buckets.setdefault((int(self.level[index]), self.function_id[index]), []).append(index)
        groups = []
        for (level, key) in sorted(buckets):
            members = buckets[(level, key)]
            inputs = np.array([self.model.nodes[index][2] for index in members], dtype=np.int64)
            outputs = np.array([self.model.nodes[index][3] for index in members], dtype=np.int64)
            groups.append((self.functions[key], inputs.reshape(len(members), -1), outputs, members))
        return groups

    def run(self, free_values, words, groups=None, values=None):
        """free_values maps a free net to its words; returns all net values."""
        if values is None:
            values = np.zeros((len(self.model.net_names), words), dtype=np.uint64)
            for net, row in free_values.items():
                values[net] = row
        for tree, inputs, outputs, _ in (self.groups if groups is None else groups):
            arguments = {f"v{column}": values[inputs[:, column]] for column in range(inputs.shape[1])}
            result = evaluate(tree, arguments)
            values[outputs] = np.broadcast_to(result, (len(outputs), words))
        return values

    def fanout_nodes(self, start_nets):
        seen = set()
        stack = list(start_nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for load in self.loads[net]:
                if load not in seen:
                    seen.add(load)
                    stack.append(self.model.nodes[load][3])
        return seen

    def fanin_nodes(self, nets):
        seen = set()
        stack = [self.model.driver[net] for net in nets if net in self.model.driver]
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            for net in self.model.nodes[index][2]:
                if net in self.model.driver:
                    stack.append(self.model.driver[net])
        return seen


class Stimulus:
    """Random words for named free inputs, shared by every model."""

    def __init__(self, names, words, seed=1):
        self.names = sorted(names)
        self.rows = {name: index for index, name in enumerate(self.names)}
        generator = np.random.default_rng(seed)
        self.values = generator.integers(0, 2 ** 63, size=(len(self.names), words), dtype=np.uint64) << np.uint64(1)
        self.values |= generator.integers(0, 2, size=(len(self.names), words), dtype=np.uint64)
        self.seed = seed

    @property
    def words(self):
        return self.values.shape[1]

    def row(self, name):
        if name in self.rows:
            return self.values[self.rows[name]]
        generator = np.random.default_rng(zlib.crc32(name.encode()) ^ self.seed)
        return generator.integers(0, 2 ** 63, size=self.words, dtype=np.uint64) << np.uint64(1)

    def add_counterexample(self, assignment, seed):
        """Add a word of the assignment and 63 neighbours, each with a few inputs flipped."""
        generator = np.random.default_rng(seed)
        word = np.zeros((len(self.names), 1), dtype=np.uint64)
        for name, index in self.rows.items():
            if assignment.get(name, generator.integers(0, 2)):
                word[index] = ONES
        flips = generator.random((len(self.names), 64)) < 0.03
        flips[:, 0] = False
        bits = (flips.astype(np.uint64) << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)
        word[:, 0] ^= bits
        self.values = np.concatenate([self.values, word], axis=1)

    def free_values(self, model):
        return {net: self.row(name) for name, net in model.free.items()}


# AIG export and proof with ABC

class Aig:
    """An and-inverter graph whose inputs are named free inputs, all made first."""

    def __init__(self, input_names):
        self.inputs = sorted(input_names)
        self.literals = {name: 2 * (index + 1) for index, name in enumerate(self.inputs)}
        self.ands = []
        self.hashed = {}

    def conjoin(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0:
            return 0
        if left == 1:
            return right
        if left == right:
            return left
        if left ^ 1 == right:
            return 0
        key = (left, right)
        if key not in self.hashed:
            self.ands.append(key)
            self.hashed[key] = 2 * (len(self.inputs) + len(self.ands))
        return self.hashed[key]

    def build(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        left = self.build(tree[1], values)
        right = self.build(tree[2], values)
        if kind == "and":
            return self.conjoin(left, right)
        if kind == "or":
            return self.conjoin(left ^ 1, right ^ 1) ^ 1
        both = self.conjoin(left, right)
        neither = self.conjoin(left ^ 1, right ^ 1)
        return self.conjoin(both ^ 1, neither ^ 1)

    def add_model(self, model, simulator):
        literal = {}
        for name, net in model.free.items():
            literal[net] = self.literals[name]
        for index in np.argsort(simulator.level, kind="stable"):
            _, tree, inputs, output = model.nodes[index]
            literal[output] = self.build(tree, {f"v{column}": literal[net] for column, net in enumerate(inputs)})
        return literal

    def write(self, path, outputs):
        """Write the cone of the outputs as binary AIGER, with every input kept."""
        def encode(number):
            data = bytearray()
            while number & ~0x7F:
                data.append((number & 0x7F) | 0x80)
                number >>= 7
            data.append(number)
            return bytes(data)

        inputs = len(self.inputs)
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            variable = stack.pop()
            if variable <= inputs or variable in needed:
                continue
            needed.add(variable)
            left, right = self.ands[variable - inputs - 1]
            stack.append(left >> 1)
            stack.append(right >> 1)
        order = sorted(needed)
        renumber = {variable: variable for variable in range(inputs + 1)}
        for index, variable in enumerate(order):
            renumber[variable] = inputs + index + 1

        def literal(value):
            return 2 * renumber[value >> 1] + (value & 1)

        with open(path, "wb") as handle:
            handle.write(f"aig {inputs + len(order)} {inputs} 0 {len(outputs)} {len(order)}\n".encode())
            for output in outputs:
                handle.write(f"{literal(output)}\n".encode())
            for variable in order:
                left, right = self.ands[variable - inputs - 1]
                left, right = sorted((literal(left), literal(right)))
                lhs = 2 * renumber[variable]
                handle.write(encode(lhs - right) + encode(right - left))
            for index in range(inputs):
                handle.write(f"i{index} x{index}\n".encode())
            for index in range(len(outputs)):
                handle.write(f"o{index} y{index}\n".encode())


def prove(aig, pairs, work, abc="yosys-abc", time_limit=600):
    """Prove each pair of literals equal. Returns None, or an input assignment that tells them apart."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    differences = [aig.conjoin(aig.conjoin(left, right) ^ 1, aig.conjoin(left ^ 1, right ^ 1) ^ 1)
                   for left, right in pairs]
    differences = [literal for literal in differences if literal != 0]
    if not differences:
        return None

    # Join the differences into one output, since the checker takes a miter of one output
    while len(differences) > 1:
        joined = [aig.conjoin(left ^ 1, right ^ 1) ^ 1 for left, right in zip(differences[0::2], differences[1::2])]
        if len(differences) % 2:
            joined.append(differences[-1])
        differences = joined
    outputs = differences
    miter = work / "miter.aig"
    aig.write(miter, outputs)
    command = f"read {miter}; &get; &cec -m -T {time_limit}"
    result = subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=time_limit + 120)
    log = result.stdout + result.stderr
    (work / "abc.log").write_text(log)
    if result.returncode == 0 and "Networks are equivalent" in log:
        return None

    # Read the inputs of the counterexample, input 0 at the least significant bit
    found = re.search(r"INPUT: \w+ = (\d+)'h([0-9A-Fa-f]+)", log)
    if "NOT EQUIVALENT" not in log or not found or int(found.group(1)) != len(aig.inputs):
        raise EcoError(f"prove: no verdict from ABC, log in {work / 'abc.log'}")
    value = int(found.group(2), 16)
    return {name: (value >> index) & 1 for index, name in enumerate(aig.inputs)}


# Comparison of two models

def real_net(model, net):
    """A net that a patch can name: a cell output, an input port or a constant."""
    name = model.net_names[net]
    if name.startswith(("state:", "next:")):
        return False
    if net in model.driver:
        node_name = model.nodes[model.driver[net]][0]
        return not node_name.startswith("hold:")
    return name in model.free_net_names


class Side:
    """A model with its simulator and current values."""

    def __init__(self, netlist, library, hold, stimulus, model=None):
        self.model = model or Model(netlist, library, hold)
        self.model.free_net_names = {self.model.net_names[net] for name, net in self.model.free.items()
                                     if name.startswith("port:")}
        self.simulator = Simulator(self.model)
        self.stimulus = stimulus
        self.values = None
        self.referable = None
        self.simulate()

    def simulate(self):
        self.values = self.simulator.run(self.stimulus.free_values(self.model), self.stimulus.words)

    def point_values(self, name):
        return self.values[self.model.points[name]]

    def referable_nets(self):
        if self.referable is None:
            self.referable = np.array([net for net in range(len(self.model.net_names))
                                       if real_net(self.model, net)], dtype=np.int64)
        return self.referable


def xor_literal(aig, left, right):
    return aig.conjoin(aig.conjoin(left, right) ^ 1, aig.conjoin(left ^ 1, right ^ 1) ^ 1)


def classify(base, eco, work, conflicts):
    """Shared points that neither the structure nor a SAT sweep proves equal.

    Both models go into one AIG, where points of equal structure share a
    literal. ABC's sweep, with a conflict limit per point, proves most of the
    others equal and leaves the changed points and the ones it gave up on.
    """
    shared = sorted(set(base.model.points) & set(eco.model.points))
    aig = Aig(set(base.model.free) | set(eco.model.free))
    base_literals = aig.add_model(base.model, base.simulator)
    eco_literals = aig.add_model(eco.model, eco.simulator)
    suspects = [point for point in shared
                if base_literals[base.model.points[point]] != eco_literals[eco.model.points[point]]]
    if not suspects:
        return [], [], aig, base_literals, eco_literals
    outputs = [xor_literal(aig, base_literals[base.model.points[point]], eco_literals[eco.model.points[point]])
               for point in suspects]
    work.mkdir(parents=True, exist_ok=True)
    miter = work / "sweep.aig"
    swept = work / "swept.aig"
    aig.write(miter, outputs)
    result = subprocess.run(["yosys-abc", "-c", f"read {miter}; &get; &sat -z -C {conflicts}; &write {swept}"],
                            capture_output=True, text=True, timeout=1800)
    (work / "sweep.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not swept.exists():
        raise EcoError(f"classify: the SAT sweep failed, log in {work / 'sweep.log'}")
    lines = swept.read_bytes().split(b"\n")
    header = lines[0].split()
    count = int(header[4])
    if count != len(suspects):
        raise EcoError(f"classify: the sweep returned {count} outputs for {len(suspects)}")
    unproven = [point for point, line in zip(suspects, lines[1:1 + count]) if int(line) != 0]
    return unproven, suspects, aig, base_literals, eco_literals


def differs(base, eco, point):
    return not np.array_equal(base.point_values(point), eco.point_values(point))


def group_of(point):
    name = point.split("$")[0]
    return name.rsplit("[", 1)[0] if name.endswith("]") else name
