#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : changed fan-in cones of a functional ECO
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import re
import subprocess
import sys

# Simulation patterns of each source: a quarter with ones at a rate of one
# half, then 1/4, 3/4 and 1/8, so that wide comparisons also toggle
SIGNATURE_BITS = 2048
MASK = (1 << SIGNATURE_BITS) - 1

# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]:!]*|\d[\w.+-]*|[{}();:,]')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.trees = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S)
            text = text.replace("\\\n", " ")
        bus_types = {}
        stack = []
        cell = None
        pending = None
        tokens = LIBERTY_TOKEN.findall(text)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following == "(" and token not in "{}();:,":
                close = tokens.index(")", index)
                argument = " ".join(tokens[index + 2:close]).strip('"')
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    pending = (token, argument)
                index = close + 1
                continue
            if token == "{":
                group, argument = pending or ("", "")
                pending = None
                stack.append((group, argument))
                if group == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                    cell.sequential = True
                elif group == "type":
                    bus_types[argument] = {}
            elif token == "}":
                group, argument = stack.pop()
                if group == "cell":
                    cell = None
            elif following == ":":
                value = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
                group, argument = stack[-1] if stack else ("", "")
                if group in ("pin", "bus") and cell is not None and stack[-2][0] in ("cell", "bus"):
                    if token == "direction":
                        cell.directions[argument] = value
                    elif token == "function":
                        cell.functions[argument] = value
                    elif token == "bus_type":
                        cell.buses[argument] = value
                elif group == "type" and token in ("bit_from", "bit_to"):
                    bus_types[argument][token] = int(value)
                elif group == "cell" and token == "clock_gating_integrated_cell" and cell is not None:
                    cell.sequential = True
                index += 3
                continue
            index += 1
        for item in cells.values():
            for bus, kind in list(item.buses.items()):
                if isinstance(kind, str) and kind in bus_types:
                    item.buses[bus] = (bus_types[kind]["bit_from"], bus_types[kind]["bit_to"])
    for item in cells.values():
        if not item.sequential:
            for pin, function in item.functions.items():
                item.trees[pin] = parse_function(function)
    return cells


# Boolean functions of Liberty, as trees: ("var", pin), ("const", 0|1),
# ("not", tree), ("and", trees), ("or", trees), ("xor", trees)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        tree = primary()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise SystemExit(f"eco_cones: cannot read the function {text}")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco_cones: cannot read the function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    items = [evaluate(item, values) for item in tree[1]]
    result = items[0]
    for item in items[1:]:
        if kind == "and":
            result &= item
        elif kind == "or":
            result |= item
        else:
            result ^= item
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(item, names) for item in tree[1])})"


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def escaped(name):
    """Database name of an escaped Verilog identifier."""
    return name[1:].replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.buses = {}
        self.read(path)

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0
        aliases = []
        while position < len(tokens):
            token = tokens[position]
            end = position
            if token in ("module", "input", "output", "inout", "wire", "assign"):
                while tokens[end] != ";":
                    end += 1
            if token in ("input", "output", "inout", "wire"):
                self.declare(token, tokens[position + 1:end])
                position = end + 1
            elif token == "assign":
                equal = tokens.index("=", position)
                aliases.extend(zip(self.expression(tokens[position + 1:equal]),
                                   self.expression(tokens[equal + 1:end])))
                position = end + 1
            elif token == "module":
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                position = self.instance(tokens, position)
        for target, source in aliases:
            if target in self.driver and self.driver[target][0] != "port":
                raise SystemExit(f"eco_cones: {self.path}: assigned net {target} has a driver")
            if target in self.driver:
                self.loads[source].append(("port", target))
            else:
                self.driver[target] = ("alias", source)
                self.loads[source].append(("alias", target))

    def declare(self, kind, words):
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = escaped(word) if word.startswith("\\") else word
            bits = [name]
            if width:
                high, low = width
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                self.buses[name] = bits
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = ("port", bit)
                    else:
                        self.loads[bit].append(("port", bit))

    def expression(self, words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'[bB]", word):
                width = int(word.split("'")[0])
                value = word.split("'")[1][1:].replace("_", "").rjust(width, "0")
                bits.extend("1'b" + bit for bit in value[-width:])
                index += 1
                continue
            if re.match(r"\d+'", word):
                raise SystemExit(f"eco_cones: {self.path}: constant {word} is not binary")
            name = escaped(word) if word.startswith("\\") else word
            if index + 1 < len(words) and words[index + 1] == "[":
                bits.append(f"{name}[{words[index + 2]}]")
                index += 4
                continue
            bits.extend(self.buses.get(name, [name]))
            index += 1
        return bits

    def instance(self, tokens, position):
        master = tokens[position]
        name = tokens[position + 1]
        name = escaped(name) if name.startswith("\\") else name
        if tokens[position + 2] != "(":
            raise SystemExit(f"eco_cones: {self.path}: cannot read the statement at {master} {name}")
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"eco_cones: {self.path}: no Liberty cell {master} (instance {name})")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise SystemExit(f"eco_cones: {self.path}: positional connection on {name}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 3
            while tokens[end] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            bits = self.expression(tokens[position + 3:end])
            if pin in cell.buses:
                first, last = cell.buses[pin]
                step = -1 if first >= last else 1
                indices = list(range(first, last + step, step))
                if len(indices) != len(bits):
                    raise SystemExit(f"eco_cones: {self.path}: {name}.{pin} has {len(bits)} bits, not {len(indices)}")
                pins.update((f"{pin}[{bit}]", net) for bit, net in zip(indices, bits))
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif bits:
                raise SystemExit(f"eco_cones: {self.path}: {name}.{pin} is not a bus of {master}")
            position = end + 1
        if tokens[position + 1] != ";":
            raise SystemExit(f"eco_cones: {self.path}: no ';' after instance {name}")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = cell.directions.get(pin.split("[")[0])
            if direction is None:
                raise SystemExit(f"eco_cones: {self.path}: {master} has no pin {pin}")
            if direction == "output":
                if net in self.driver:
                    raise SystemExit(f"eco_cones: {self.path}: net {net} has several drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))
        return position + 2

    def nets(self):
        return set(self.driver) | set(self.loads)


# ============================================================================
# Functions of nets
# ============================================================================

def pattern(key):
    quarter = SIGNATURE_BITS // 4
    seed = hashlib.shake_256(repr(key).encode()).digest(quarter // 8 * 8)
    words = [int.from_bytes(seed[index * quarter // 8:(index + 1) * quarter // 8], "little") for index in range(8)]
    chunks = [words[0], words[1] & words[2], words[3] | words[4], words[5] & words[6] & words[7]]
    return sum(chunk << (index * quarter) for index, chunk in enumerate(chunks))


def function_of(master):
    return re.sub(r"_\d+$", "", master)


def digest(*parts):
    return hashlib.sha1(repr(parts).encode()).hexdigest()[:20]


# Inputs that may be exchanged without changing the function: levels of
# groups, and the groups of a level may be exchanged among themselves
def pin_groups(function, pins):
    if re.match(r"sg13g2_(n?and|n?or|xn?or)\d$", function):
        return [[sorted(pins)]]
    if re.match(r"sg13g2_(n?and|n?or)\db$", function):
        inverted = sorted(pin for pin in pins if pin.endswith("_N"))
        return [[inverted], [sorted(pin for pin in pins if pin not in inverted)]]
    match = re.match(r"sg13g2_[ao](\d+)(oi|o|ai)$", function)
    if match:
        groups = collections.defaultdict(list)
        for pin in pins:
            groups[pin.rstrip("0123456789")].append(pin)
        classes = collections.defaultdict(list)
        for letter, size in zip(sorted(groups), match.group(1)):
            classes[int(size)].append(sorted(groups[letter]))
        return [classes[size] for size in sorted(classes)]
    return None


# Hash of an inverter's output, to the hash of its input
NEGATED = {}


def gate_hash(netlist, net, hash_of):
    """Hash of a gate's output from the hashes of its inputs."""
    kind, pin = netlist.driver[net]
    if kind == "alias":
        return hash_of[pin]
    master, pins = netlist.instances[kind]
    cell = netlist.cells[master]
    tree = cell.trees[pin.split("[")[0]]
    hashes = {name: hash_of[pins[name]] if name in pins else digest("open") for name in cell.inputs()}
    if tree[0] == "var":
        return hashes[tree[1]]
    if tree[0] == "not" and tree[1][0] == "var":
        inner = hashes[tree[1][1]]
        if inner in NEGATED:
            return NEGATED[inner]
        value = digest("not", inner)
        NEGATED[value] = inner
        return value
    function = function_of(master)
    groups = pin_groups(function, list(hashes))
    if groups is None:
        body = tuple(sorted(hashes.items()))
    else:
        body = tuple(tuple(sorted(tuple(sorted(hashes[name] for name in group)) for group in level))
                     for level in groups)
    return digest(function, pin.split("[")[0], body)


class Functions:
    """Structural hash and simulation signature of every net. Both stop at
    registers, clock gates, ports, macros and constants, which are keyed by
    name. Buffers are transparent and inverter pairs cancel in the hash."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.hash = {}
        self.signature = {}
        self.by_hash = collections.defaultdict(list)
        self.by_signature = collections.defaultdict(list)
        self.compute()

    def cell_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "alias"):
            return None
        return self.netlist.cells[self.netlist.instances[driver[0]][0]]

    def source_key(self, net):
        if net.startswith("1'b"):
            return ("const", net[3:])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        kind, pin = driver
        if kind == "port":
            return ("port", pin)
        if kind == "alias":
            return None
        cell = self.netlist.cells[self.netlist.instances[kind][0]]
        if cell.sequential:
            return ("register", kind, pin)
        tree = cell.trees.get(pin.split("[")[0])
        if tree is None:
            return ("macro", kind, pin)
        if tree[0] == "const":
            return ("const", str(tree[1]))
        return None

    def inputs(self, net):
        kind, pin = self.netlist.driver[net]
        if kind == "alias":
            return [pin]
        master, pins = self.netlist.instances[kind]
        return [pins[name] for name in self.netlist.cells[master].inputs() if name in pins]

    def transparent(self, net):
        cell = self.cell_of(net)
        if cell is None:
            return self.netlist.driver.get(net, ("",))[0] == "alias"
        tree = cell.trees.get(self.netlist.driver[net][1])
        return tree is not None and tree[0] == "var"

    def compute(self):
        state = {}
        for net in sorted(self.netlist.nets()):
            if net in self.hash:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.hash:
                    stack.pop()
                    continue
                key = self.source_key(current)
                if key is not None:
                    self.hash[current] = digest(*key)
                    if key[0] == "const":
                        self.signature[current] = MASK if key[1] == "1" else 0
                    else:
                        self.signature[current] = pattern(key)
                    stack.pop()
                    continue
                if state.get(current) == "open":
                    self.combine(current)
                    stack.pop()
                    continue
                state[current] = "open"
                for item in self.inputs(current):
                    if item not in self.hash:
                        if state.get(item) == "open":
                            raise SystemExit(f"eco_cones: {self.netlist.path}: combinational loop through {item}")
                        stack.append(item)
        for net, value in self.hash.items():
            self.by_hash[value].append(net)
            self.by_signature[self.signature[net]].append(net)

    def combine(self, net):
        kind, pin = self.netlist.driver[net]
        if kind == "alias":
            self.hash[net] = self.hash[pin]
            self.signature[net] = self.signature[pin]
            return
        master, pins = self.netlist.instances[kind]
        cell = self.netlist.cells[master]
        values = {name: self.signature[pins[name]] if name in pins else 0 for name in cell.inputs()}
        self.signature[net] = evaluate(cell.trees[pin.split("[")[0]], values)
        self.hash[net] = gate_hash(self.netlist, net, self.hash)

    def support(self, net):
        """Hashes of the sources in the cone of a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.source_key(current) is not None:
                found.add(self.hash[current])
            else:
                stack.extend(self.inputs(current))
        return found

    def root(self, nets):
        """The net of a group that no buffer drives, else the first."""
        for net in nets:
            if not self.transparent(net):
                return net
        return nets[0]


# ============================================================================
# Equivalence of two nets
# ============================================================================

class Sweeper:
    """Maps nets of a first netlist onto the hashes of a second one, sources
    first. A net whose hash, taken over the mapped hashes of its inputs, is
    not in the second netlist is proved equal to a net there of the same
    signature by z3, and then takes that net's hash. Each cone that the
    solver sees is cut where the two netlists meet."""

    def __init__(self, first, second, node_limit=4000, candidates_limit=4, timeout_ms=5000):
        self.first = first
        self.second = second
        self.node_limit = node_limit
        self.candidates_limit = candidates_limit
        self.limit = node_limit
        self.mapped = {}
        self.mapped_values = set()
        self.complements = {}
        self.declared = set()
        self.queries = 0
        self.cutting = True
        self.solver = subprocess.Popen(["z3", "-in", "-smt2", f"-t:{timeout_ms}"], stdin=subprocess.PIPE,
                                       stdout=subprocess.PIPE, text=True, bufsize=1)

    def close(self):
        self.solver.stdin.close()
        self.solver.wait()

    def found(self, net):
        """Hash of the second netlist that a net of the first one equals, or None."""
        value = self.mapped.get(net, self.first.hash[net])
        return value if value in self.second.by_hash else None

    def cut(self, side, net):
        functions = self.first if side == 0 else self.second
        if functions.source_key(net) is not None:
            return f"c{functions.hash[net]}"
        if not self.cutting:
            return None
        if side == 0:
            value = self.found(net)
            return f"c{value}" if value else None
        value = functions.hash[net]
        return f"c{value}" if value in self.mapped_values else None

    def cone(self, side, root, lines, cuts):
        functions = self.first if side == 0 else self.second
        names = {}
        opened = set()
        stack = [root]
        nodes = 0
        while stack:
            net = stack[-1]
            if net in names:
                stack.pop()
                continue
            name = self.cut(side, net) if net != root or functions.source_key(net) is not None else None
            if name:
                names[net] = name
                cuts.add(name)
                stack.pop()
                continue
            kind, pin = functions.netlist.driver[net]
            if kind == "alias":
                if pin in names:
                    names[net] = names[pin]
                    stack.pop()
                elif net in opened:
                    return None
                else:
                    opened.add(net)
                    stack.append(pin)
                continue
            master, pins = functions.netlist.instances[kind]
            cell = functions.netlist.cells[master]
            if net not in opened:
                opened.add(net)
                stack.extend(pins[item] for item in cell.inputs() if item in pins and pins[item] not in names)
                continue
            nodes += 1
            if nodes > self.limit:
                return None
            arguments = {item: names[pins[item]] if item in pins else "false" for item in cell.inputs()}
            names[net] = f"n{side}_{len(lines)}"
            lines.append(f"(declare-const {names[net]} Bool)(assert (= {names[net]} "
                         f"{smt(cell.trees[pin.split('[')[0]], arguments)}))")
            stack.pop()
        return names[root]

    def check(self, first, second, complement=False, cutting=True, node_limit=None):
        """True if proved equal. With cuts, which are free variables, a model
        of the difference may be false, so False means only that no proof was
        found. Without cuts False is a real difference. None stands for a
        cone over the node limit or a solver time-out."""
        lines = []
        cuts = set()
        self.cutting = cutting
        self.limit = node_limit or self.node_limit
        left = self.cone(0, first, lines, cuts)
        right = self.cone(1, second, lines, cuts) if left else None
        if left is None or right is None:
            return None
        declarations = "".join(f"(declare-const {name} Bool)" for name in sorted(cuts - self.declared))
        self.declared |= cuts
        relation = f"(= {left} {right})" if complement else f"(not (= {left} {right}))"
        self.solver.stdin.write(f"{declarations}(push){''.join(lines)}(assert {relation})(check-sat)(pop)\n")
        self.queries += 1
        answer = self.solver.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise SystemExit(f"eco_cones: z3 answered '{answer}'")
        if answer == "unknown":
            return None
        if answer == "sat" and not cutting:
            return False
        return answer == "unsat"

    def sweep(self, roots, complements=False):
        first, second = self.first, self.second
        order = []
        seen = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if first.source_key(net) is not None or first.hash[net] in second.by_hash:
                    continue
                stack.append((net, True))
                stack.extend((item, False) for item in first.inputs(net))
        for net in order:
            value = gate_hash(first.netlist, net, _Mapped(self))
            self.mapped[net] = value
            if value in second.by_hash:
                self.mapped_values.add(value)
                continue
            signature = first.signature[net]
            if signature in (0, MASK):
                continue
            for complement in ((False, True) if complements else (False,)):
                wanted = signature ^ MASK if complement else signature
                candidates = second.by_signature.get(wanted, [])
                if not candidates or len(candidates) > 50:
                    continue
                ranked = sorted(candidates, key=lambda item: (second.transparent(item), item))
                for candidate in ranked[:self.candidates_limit]:
                    if self.check(net, candidate, complement):
                        if complement:
                            self.complements[net] = candidate
                        else:
                            self.mapped[net] = second.hash[candidate]
                            self.mapped_values.add(second.hash[candidate])
                        break
                if net in self.complements or self.found(net):
                    break

    def equal(self, first, second):
        """Whether a net of the first netlist equals one of the second."""
        if self.found(first) == self.second.hash[second]:
            return True
        if self.first.signature[first] != self.second.signature[second]:
            return False
        return self.check(first, second)


class _Mapped:
    """Hashes of the first netlist as mapped so far, for gate_hash."""

    def __init__(self, sweeper):
        self.sweeper = sweeper

    def __getitem__(self, net):
        return self.sweeper.mapped.get(net, self.sweeper.first.hash[net])


# ============================================================================
# Endpoints
# ============================================================================

def is_macro(cell):
    """A block whose outputs have no function in Liberty, such as an SRAM."""
    return not cell.sequential and any(not cell.functions.get(pin) for pin in cell.outputs())


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell.sequential or is_macro(cell):
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) == "input":
                    points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def registers(netlist):
    return {name: master for name, (master, pins) in netlist.instances.items()
            if netlist.cells[master].sequential}


def find_register(netlist, prefix):
    found = [name for name, master in registers(netlist).items()
             if name == prefix or name.startswith(prefix + "$")]
    if len(found) != 1:
        raise SystemExit(f"eco_cones: {netlist.path}: {len(found)} registers match {prefix}")
    return found[0]


def forward_endpoints(netlist, net):
    """Endpoints that a net reaches through combinational gates."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "port":
                found.add(("port", pin))
            elif instance == "alias":
                stack.append(pin)
            else:
                master, pins = netlist.instances[instance]
                cell = netlist.cells[master]
                if cell.sequential or is_macro(cell):
                    found.add((instance, pin))
                else:
                    stack.extend(pins[name] for name in cell.outputs() if name in pins)
    return found


# A register that the patch replaces in part of its fan-out: the loads of
# the old register whose endpoints read only the new one in the ECO's
# netlist take the new register's output. The endpoints behind them then
# keep their logic. A load whose endpoints read both would need its gates
# duplicated, which the plan refuses.
def substitution_loads(netlist, new, before, after, removed):
    q = netlist.instances[before][1]["Q"]
    old_key = digest("register", before, "Q")
    new_key = digest("register", after, "Q")
    chosen = []
    for instance, pin in list(netlist.loads.get(q, [])):
        if instance in ("port", "alias"):
            raise SystemExit(f"eco_cones: {netlist.path}: {before} drives a port or alias directly")
        master, pins = netlist.instances[instance]
        cell = netlist.cells[master]
        if cell.sequential or is_macro(cell):
            continue
        if cell.trees.get(cell.outputs()[0]) is not None and cell.trees[cell.outputs()[0]][0] == "var":
            raise SystemExit(f"eco_cones: {netlist.path}: {before} drives buffer {instance}")
        reads_old = reads_new = False
        for output in cell.outputs():
            if output not in pins:
                continue
            for endpoint, endpoint_pin in forward_endpoints(netlist, pins[output]):
                if endpoint in removed:
                    continue
                if endpoint == "port":
                    net = endpoint_pin
                elif endpoint in new.netlist.instances:
                    net = new.netlist.instances[endpoint][1].get(endpoint_pin)
                else:
                    continue
                if net is None:
                    continue
                support = new.support(net)
                reads_old |= old_key in support
                reads_new |= new_key in support and old_key not in support
        if reads_old and reads_new:
            raise SystemExit(f"eco_cones: {netlist.path}: load {instance}/{pin} of {before} serves endpoints "
                             f"that read {before} and endpoints that read {after}")
        if reads_new:
            chosen.append((instance, pin))
    return q, chosen


def substitute(netlist, new, before, after, chosen, q):
    new_master, new_pins = new.netlist.instances[after]
    new_q = new_pins["Q"]
    if after not in netlist.instances:
        netlist.instances[after] = (new_master, {"Q": new_q})
        netlist.driver[new_q] = (after, "Q")
    for instance, pin in chosen:
        netlist.instances[instance][1][pin] = new_q
        netlist.loads[q].remove((instance, pin))
        netlist.loads[new_q].append((instance, pin))


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise SystemExit(f"eco_cones: name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


# ============================================================================
# Plan
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--scope", action="append", default=[],
                        help="instance name prefix of a module whose RTL the patch changes")
    parser.add_argument("--substitute", action="append", default=[], metavar="OLD=NEW",
                        help="register of the frozen design whose loads move to a new register where "
                             "their endpoints read only the new one")
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout stage")
    parser.add_argument("--json", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old_netlist = Netlist(arguments.old, cells)
    new = Functions(Netlist(arguments.new, cells))
    layout = Functions(Netlist(arguments.layout, cells))

    # Substitutions, found in the frozen netlist and in the routed one alike,
    # and made in the frozen netlist before its cones are compared
    old_registers = registers(old_netlist)
    new_register_names = registers(new.netlist)
    removed_names = set(old_registers) - set(new_register_names)
    substitutions = []
    layout_substitutions = []
    for item in arguments.substitute:
        before_prefix, _, after_prefix = item.partition("=")
        before = find_register(old_netlist, before_prefix)
        after = find_register(new.netlist, after_prefix)
        if after in old_registers:
            raise SystemExit(f"eco_cones: substitute {after} is not a new register")
        q, chosen = substitution_loads(old_netlist, new, before, after, removed_names)
        layout_q, layout_chosen = substitution_loads(layout.netlist, new, before, after, removed_names)
        if not chosen or not layout_chosen:
            raise SystemExit(f"eco_cones: no load of {before} moves to {after}")
        substitute(old_netlist, new, before, after, chosen, q)
        substitutions.append((before, after, chosen))
        layout_substitutions.append((before, after, new.netlist.instances[after][1]["Q"], layout_chosen))
    old = Functions(old_netlist)

    # ------------------------------------------------------------------------
    # Registers and changed endpoints
    # ------------------------------------------------------------------------

    new_registers = new_register_names
    layout_registers = registers(layout.netlist)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    retyped = sorted(name for name in set(old_registers) & set(new_registers)
                     if function_of(old_registers[name]) != function_of(new_registers[name]))
    if retyped:
        raise SystemExit(f"eco_cones: registers change their cell type, such as {retyped[0]}")
    missing = sorted(name for name in old_registers if name not in layout_registers)
    if missing:
        raise SystemExit(f"eco_cones: {len(missing)} registers of the frozen netlist are not in the routed "
                         f"netlist, such as {missing[0]}")

    # An endpoint is unchanged where its cone hashes alike. Synthesis
    # restructures logic that the RTL change does not touch, so the other
    # endpoints are judged by the sources of their cones, by simulation, and
    # by the solver: first on cones cut where the netlists meet, then on
    # whole cones down to the sources. Only what the solver cannot decide in
    # either rests on simulation, and on the equivalence check of the final
    # netlist.
    old_points = endpoints(old.netlist)
    new_points = endpoints(new.netlist)
    for key in old_points:
        if key not in new_points and key[0] not in removed:
            raise SystemExit(f"eco_cones: endpoint {key[0]}/{key[1]} disappears from an old instance")
    # Endpoints outside the changed modules, whose cones reach no register of
    # them and no added or removed register, keep the database's logic
    # without a solver call. The equivalence check of the final netlist
    # against the new synthesized netlist covers them.
    def in_scope(name):
        return any(name.startswith(prefix) for prefix in arguments.scope)

    def reaching(functions, marked):
        memo = {}

        def reaches(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = functions.netlist.driver.get(current)
                if functions.source_key(current) is not None:
                    memo[current] = bool(driver) and driver[0] in marked
                    stack.pop()
                    continue
                inputs = functions.inputs(current)
                missing = [item for item in inputs if item not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                memo[current] = any(memo[item] for item in inputs)
                stack.pop()
            return memo[net]
        return reaches

    marked_new = {name for name in new_registers if in_scope(name)} | set(added)
    marked_old = {name for name in old_registers if in_scope(name)} | set(removed)
    reaches_new = reaching(new, marked_new)
    reaches_old = reaching(old, marked_old)

    changed = []
    undecided = []
    verdicts = collections.Counter()
    endpoint_sweeper = Sweeper(new, old, node_limit=600, timeout_ms=300)
    for key, net in sorted(new_points.items()):
        if key[0] in added:
            changed.append(key)
            verdicts["added"] += 1
            continue
        if key not in old_points:
            raise SystemExit(f"eco_cones: endpoint {key[0]}/{key[1]} is new on an old instance")
        old_net = old_points[key]
        if new.hash[net] == old.hash[old_net]:
            verdicts["same structure"] += 1
        elif arguments.scope and not (in_scope(key[0]) or reaches_new(net) or reaches_old(old_net)):
            verdicts["outside the scope"] += 1
        elif new.support(net) != old.support(old_net):
            changed.append(key)
            verdicts["other sources"] += 1
        elif new.signature[net] != old.signature[old_net]:
            changed.append(key)
            verdicts["simulation differs"] += 1
        elif endpoint_sweeper.check(net, old_net):
            verdicts["proved equal"] += 1
        else:
            verdict = endpoint_sweeper.check(net, old_net, cutting=False, node_limit=1500)
            if verdict is False:
                changed.append(key)
                verdicts["solver differs"] += 1
            elif verdict:
                verdicts["proved equal"] += 1
            else:
                verdicts["simulation alone"] += 1
                undecided.append(key)
    endpoint_sweeper.close()

    # ------------------------------------------------------------------------
    # Nets of the routed database for the new cones
    # ------------------------------------------------------------------------

    # Walk back from each changed endpoint and from the added registers. A
    # net whose function the routed database has is taken from there,
    # through an inverter where it has only the complement. Other nets get
    # the driver of the new netlist as a new cell.
    roots = [new_points[key] for key in changed]
    reuse_sweeper = Sweeper(new, layout)
    reuse_sweeper.sweep(roots, complements=True)
    reuse_sweeper.close()

    classes = {}
    reused = {}
    new_nets = {}
    new_cells = {}
    inverters = {}

    def layout_class(value):
        if value not in classes:
            members = sorted(layout.by_hash[value], key=lambda item: (layout.transparent(item), item))
            classes[value] = (f"class:{len(classes)}", members)
        return classes[value][0]

    def net_name(net):
        if net not in new_nets:
            driver = new.netlist.driver.get(net)
            taken = net in layout.netlist.driver or net in layout.netlist.loads
            if driver and driver[0] in added and not taken:
                new_nets[net] = net
            else:
                new_nets[net] = arguments.prefix + net.replace("\\", "")
        return new_nets[net]

    def plan(net):
        if net in reused:
            return reused[net][0]
        return new_nets[net]

    stack = list(roots) + [net for name in added for pin, net in new.netlist.instances[name][1].items()
                           if cells[new_registers[name]].directions.get(pin) == "input"]
    while stack:
        net = stack.pop()
        if net in reused or net in new_nets:
            continue
        driver = new.netlist.driver.get(net)
        own = driver is not None and driver[0] in added
        value = None if own else reuse_sweeper.found(net)
        if value:
            how = "same structure" if value == new.hash[net] else "proved equal"
            reused[net] = (layout_class(value), how)
            continue
        if net in reuse_sweeper.complements:
            name = net_name(net)
            match = layout.hash[reuse_sweeper.complements[net]]
            inverters[net] = (f"{arguments.prefix}inverse_{len(inverters)}", layout_class(match), name)
            continue
        if driver is None or net.startswith("1'b"):
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver and no counterpart")
        kind, pin = driver
        if kind == "port":
            raise SystemExit(f"eco_cones: input port {pin} is not in the routed database")
        if kind == "alias":
            if pin in reused:
                reused[net] = reused[pin]
            elif pin in new_nets:
                new_nets[net] = new_nets[pin]
            else:
                stack.extend((net, pin))
            continue
        master, pins = new.netlist.instances[kind]
        if cells[master].sequential and not own:
            raise SystemExit(f"eco_cones: register output {kind}/{pin} has no counterpart in the routed database")
        net_name(net)
        if kind not in new_cells:
            new_cells[kind] = (master, pins)
            stack.extend(pins[name] for name in cells[master].inputs() if name in pins)
    for name in added:
        master, pins = new.netlist.instances[name]
        new_cells[name] = (master, pins)
        for pin, net in pins.items():
            if cells[master].directions.get(pin) == "output":
                net_name(net)

    # ------------------------------------------------------------------------
    # Gates of the routed database left without loads
    # ------------------------------------------------------------------------

    # The endpoints that are rewired and the registers that go release their
    # nets. A gate whose loads all go follows, buffers included. Scan paths
    # are moved to the next flop of the chain.
    loads = {net: set(items) for net, items in layout.netlist.loads.items()}
    kept = {classes[value][1][0] for value in classes}
    released = []
    for instance, pin in changed:
        if instance == "port":
            continue
        if instance in layout.netlist.instances:
            net = layout.netlist.instances[instance][1].get(pin)
            if net:
                loads[net].discard((instance, pin))
                released.append(net)
    for name in removed:
        master, pins = layout.netlist.instances[name]
        for pin, net in pins.items():
            if cells[master].directions.get(pin) == "input":
                loads[net].discard((name, pin))
                released.append(net)
    gone = set(removed)
    while released:
        net = released.pop()
        if net in kept or any(item[0] not in gone for item in loads.get(net, ())):
            continue
        driver = layout.netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "alias") or driver[0] in gone:
            continue
        master, pins = layout.netlist.instances[driver[0]]
        if cells[master].sequential or is_macro(cells[master]):
            continue
        gone.add(driver[0])
        for pin in cells[master].inputs():
            if pin in pins:
                loads[pins[pin]].discard((driver[0], pin))
                released.append(pins[pin])
    dead = sorted(gone - set(removed))

    # ------------------------------------------------------------------------
    # Plan for the layout stage
    # ------------------------------------------------------------------------

    gate_names = {}
    for name in new_cells:
        if name not in added:
            gate_names[name] = arguments.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
    if len(set(gate_names.values())) != len(gate_names):
        raise SystemExit("eco_cones: names of new cells collide")

    cell_entries = []
    for name, (master, pins) in sorted(new_cells.items()):
        cell_entries.append({"name": name if name in added else gate_names[name], "source": name,
                             "master": master, "register": name in added,
                             "pins": {pin: plan(net) for pin, net in sorted(pins.items())}})
    for net, (name, class_id, output) in sorted(inverters.items()):
        cell_entries.append({"name": name, "source": None, "master": "sg13g2_inv_1", "register": False,
                             "pins": {"A": class_id, "Y": output}})

    plan_points = [{"instance": instance, "pin": pin, "net": plan(new_points[(instance, pin)]),
                    "added": instance in added} for instance, pin in changed]

    class_table = {class_id: members for class_id, members in classes.values()}
    reuse_table = []
    for net, (class_id, how) in sorted(reused.items()):
        old_match = old.by_hash.get(new.hash[net])
        old_net = old.root(old_match) if old_match else None
        old_driver = old.netlist.driver.get(old_net) if old_net else None
        layout_net = class_table[class_id][0]
        layout_driver = layout.netlist.driver.get(layout_net)
        reuse_table.append({"net": net, "how": how, "class": class_id,
                            "frozen_net": old_net, "frozen_driver": "/".join(old_driver) if old_driver else None,
                            "layout_net": layout_net,
                            "layout_driver": "/".join(layout_driver) if layout_driver else None})

    plan_data = {
        "registers_added": [{"name": name, "master": new_registers[name]} for name in added],
        "registers_removed": removed,
        "endpoints": plan_points,
        "endpoints_on_simulation": [list(key) for key in undecided],
        "cells": cell_entries,
        "classes": class_table,
        "reused": reuse_table,
        "gates_without_loads": dead,
        "substitutions": [{"from": before, "to": after, "loads": [list(load) for load in chosen]}
                          for before, after, net, chosen in layout_substitutions],
    }
    with open(arguments.json, "w") as file:
        json.dump(plan_data, file, indent=1)
        file.write("\n")

    with open(arguments.plan, "w") as file:
        file.write("# ECO plan from the synthesized netlists, written by eco_cones.py\n\n")
        file.write("set eco_registers_added {\n")
        for name in added:
            file.write(f"    {tcl_word(name)}\n")
        file.write("}\n\nset eco_registers_removed {\n")
        for name in removed:
            file.write(f"    {tcl_word(name)}\n")
        file.write("}\n\nset eco_cells {\n")
        for entry in cell_entries:
            pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in entry["pins"].items())
            file.write(f"    {{{tcl_word(entry['name'])} {entry['master']} {{{pins}}}}}\n")
        file.write("}\n\nset eco_endpoints {\n")
        for point in plan_points:
            file.write(f"    {{{tcl_word(point['instance'])} {tcl_word(point['pin'])} {tcl_word(point['net'])}}}\n")
        file.write("}\n\nset eco_classes {\n")
        for class_id, members in classes.values():
            file.write(f"    {class_id} {{{' '.join(tcl_word(member) for member in members)}}}\n")
        file.write("}\n\nset eco_substitutions {\n")
        for before, after, net, chosen in layout_substitutions:
            for instance, pin in chosen:
                file.write(f"    {{{tcl_word(instance)} {tcl_word(pin)} {tcl_word(after)} {tcl_word(net)}}}\n")
        file.write("}\n\nset eco_gates_without_loads {\n")
        for name in dead:
            file.write(f"    {tcl_word(name)}\n")
        file.write("}\n")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    def group(name):
        return re.sub(r"\$_.*$", "", re.sub(r"\\?\[\d+\\?\]", "", name))

    endpoint_groups = collections.Counter((group(instance), pin.split("[")[0]) for instance, pin in changed)
    how_counts = collections.Counter(how for class_id, how in reused.values())
    lines = [
        f"Endpoints changed                      {len(changed)}",
        f"  of added registers                   {verdicts['added']}",
        f"  with other sources                   {verdicts['other sources']}",
        f"  differing in simulation              {verdicts['simulation differs']}",
        f"  differing in the solver              {verdicts['solver differs']}",
        f"Endpoints unchanged                    {sum(verdicts.values()) - len(changed)}",
        f"  of the same structure                {verdicts['same structure']}",
        f"  outside the changed modules          {verdicts['outside the scope']}",
        f"  proved equal                         {verdicts['proved equal']}",
        f"  equal in {SIGNATURE_BITS} simulation patterns   {verdicts['simulation alone']}",
        f"Registers added                        {len(added)}",
        f"Registers removed                      {len(removed)}",
        f"Loads moved to a new register          {sum(len(item[3]) for item in layout_substitutions)}",
        f"Cells to add                           {len(cell_entries)}",
        f"Nets reused, same structure            {how_counts['same structure']}",
        f"Nets reused, proved equal              {how_counts['proved equal']}",
        f"Nets reused through an inverter        {len(inverters)}",
        f"Gates of the database left unloaded    {len(dead)}",
        f"Solver queries                         {endpoint_sweeper.queries} on the endpoints, "
        f"{reuse_sweeper.queries} on the reused nets",
        "",
        "Endpoints changed, by register or port and pin",
    ]
    lines += [f"  {number:5d}  {name} {pin}" for (name, pin), number in sorted(endpoint_groups.items())]
    if undecided:
        lines += ["", "Endpoints taken as unchanged on simulation alone, by register and pin"]
        lines += [f"  {number:5d}  {name} {pin}" for (name, pin), number in
                  sorted(collections.Counter((group(instance), pin.split("[")[0]) for instance, pin in undecided).items())]
    lines += ["", "Cells to add, by type"]
    lines += [f"  {number:5d}  {master}" for master, number in
              sorted(collections.Counter(entry["master"] for entry in cell_entries).items())]
    lines += ["", "Gates of the database whose loads all disappear, by type"]
    lines += [f"  {number:5d}  {master}" for master, number in
              sorted(collections.Counter(layout.netlist.instances[name][0] for name in dead).items())]
    lines += ["", "Registers added"] + [f"  {name}" for name in added]
    lines += ["", "Registers removed"] + [f"  {name}" for name in removed]
    with open(arguments.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
