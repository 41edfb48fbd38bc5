"""Find the cells that a changed netlist adds to a routed base netlist, as a patch for the ECO stage.

Both netlists are flat cell netlists of the same design. Register outputs, macro outputs and input ports are cut
points matched by name. Random vectors on them give every net a signature, and the signatures propose which base
net stands for a new net, but only a SAT proof on the two cones, cut at those points, makes it a match. A register
input, macro input or output port that is not proved equal to its base twin has changed. Where the change enters
the base, a base net takes a copy of the new net's cone as its driver, or with --duplicate keeps its own and
feeds the changed points through copies of the base cells between them. Other changed points take a copy of
their own new cones, down to the proved matches. The patched base is proved equal to the new netlist at every
point before the patch is written.
"""

import argparse
import copy
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict, deque

import numpy as np
from pysat.solvers import Solver

# 32,768 random vectors. With 4,096 (64 words) the change showed 20 changed points fewer.
WORDS = 512
SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK", "clk"}


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.state = None
        self.next_state = ""

    def inverted(self, pin):
        """Whether a flop's output shows the complement of the value that its D input stores."""
        if not self.state or not self.next_state:
            return False
        zero = np.zeros(1, dtype=np.uint64)
        inputs = defaultdict(lambda: zero)
        stored_inverted = bool(eval(f"lambda v, zero, one: {compile_function(self.next_state)}")(inputs, zero, ~zero)[0])
        return stored_inverted != (self.outputs.get(pin) == self.state[1])

    @property
    def cut(self):
        """Flops, latches, clock gates and macros: their outputs are cut points."""
        return self.sequential or any(function is None for function in self.outputs.values())


def pin_attributes(pin, text):
    found = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", text)
    if found:
        pin[1] = found.group(1)
    found = re.search(r"(?<!_)\bfunction\s*:\s*\"([^\"]*)\"", text)
    if found:
        pin[2] = found.group(1)


def read_liberty(paths):
    """Cells with their input pins and output functions, and whether they hold state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                found = re.match(r"(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if found and found.group(1) == "cell" and depth == 1:
                    cell = Cell(found.group(2))
                    cells[cell.name] = cell
                elif found and cell and pin is None and depth == 2:
                    pin = [found.group(2), None, None]
                    pin_attributes(pin, stripped)
                elif cell and re.match(r"(ff|latch|statetable|memory|ff_bank|latch_bank)\s*\(", stripped):
                    cell.sequential = True
                    found = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                    if found:
                        cell.state = found.groups()
                elif cell and cell.state and stripped.startswith("next_state"):
                    cell.next_state = stripped.split(":", 1)[1].strip(' ";')
                elif cell and stripped.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                elif pin is not None and depth == 3:
                    pin_attributes(pin, stripped)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= 2:
                    name, direction, function = pin
                    if direction == "input":
                        cell.inputs.append(name)
                    elif direction in ("output", "inout"):
                        cell.outputs[name] = function
                    pin = None
                if cell is not None and depth <= 1:
                    cell = None
    return cells


def compile_function(expression):
    """A Liberty function as Python code over a dict of input words, with ~ & | ^."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()})"
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token == "0":
            value = "zero"
        elif token == "1":
            value = "one"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {expression!r}")
    return code


FUNCTIONS = {}


def compiled(cell, pin, function):
    if (cell, pin) not in FUNCTIONS:
        FUNCTIONS[(cell, pin)] = eval(f"lambda v, zero, one: {compile_function(function)}")
    return FUNCTIONS[(cell, pin)]


# Verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """A flat netlist: instances with their pins' nets (one net a bit), ports and aliases."""

    def __init__(self):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.aliases = {}
        self.escaped = set()

    def net(self, name):
        seen = 0
        while name in self.aliases:
            name = self.aliases[name]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {name}")
        return name


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for found in TOKEN.finditer(text):
        escaped, word, number, other = found.groups()
        if escaped is not None:
            yield ("name", escaped, True)
        elif word is not None:
            yield ("name", word, False)
        elif number is not None:
            yield ("number", number, False)
        else:
            yield ("mark", other, False)


def constant_bits(literal):
    """Bits of a Verilog constant, most significant first, as the constant nets 1'b0 and 1'b1."""
    found = re.match(r"(\d+)'([bBhHdD])(\S+)", literal)
    if not found:
        value, width = int(literal), 32
    else:
        width = int(found.group(1))
        base = {"b": 2, "h": 16, "d": 10}[found.group(2).lower()]
        digits = found.group(3).replace("_", "").lower().replace("x", "0").replace("z", "0")
        value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_verilog(path, top):
    with open(path) as text:
        tokens = list(tokens_of(text.read()))
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else (None, None, False)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(mark):
        kind, value, _ = take()
        if value != mark:
            raise ValueError(f"{path}: expected {mark!r}, found {value!r} near token {position}")

    def range_of():
        expect("[")
        high = int(take()[1])
        expect(":")
        low = int(take()[1])
        expect("]")
        return high, low

    def bits_of(name, escaped):
        if escaped:
            netlist.escaped.add(name)
        if peek()[1] == "[":
            expect("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take()
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in netlist.widths:
            high, low = netlist.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        kind, value, escaped = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits += expression()
                if peek()[1] == ",":
                    take()
                    continue
                expect("}")
                return bits
        if kind == "number":
            take()
            return constant_bits(value)
        take()
        return bits_of(value, escaped)

    in_top = False
    while position < len(tokens):
        kind, value, escaped = take()
        if value == "module":
            in_top = take()[1] == top
            while take()[1] != ";":
                pass
            continue
        if not in_top:
            continue
        if value == "endmodule":
            in_top = False
        elif kind == "name" and not escaped and value in ("input", "output", "inout", "wire"):
            width = range_of() if peek()[1] == "[" else None
            while True:
                name = take()[1]
                if width:
                    netlist.widths[name] = width
                if value != "wire":
                    bits = bits_of(name, False) if width else [name]
                    (netlist.inputs if value == "input" else netlist.outputs).extend(bits)
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        elif kind == "name":
            master = value
            name_kind, name, name_escaped = take()
            if name_escaped:
                netlist.escaped.add(name)
            instance = Instance(name, master)
            expect("(")
            while peek()[1] == ".":
                take()
                pin = take()[1]
                expect("(")
                bits = [] if peek()[1] == ")" else expression()
                expect(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
                if peek()[1] == ",":
                    take()
            expect(")")
            expect(";")
            netlist.instances[name] = instance
    if not netlist.instances:
        raise ValueError(f"{path}: no module {top} with cells")
    return netlist


# simulation

def random_words(key):
    """Random values of a cut point: a quarter even, and the rest leaning to 1 or to 0 (7 in 8 and 1 in 8, 31 in
    32), so that wide ANDs and ORs also take both values."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    draws = np.random.default_rng(seed).integers(0, 2**64 - 1, (5, WORDS // 4), dtype=np.uint64, endpoint=True)
    first, second, third, fourth, fifth = draws
    return np.concatenate([first, first | second | third, first & second & third,
                           first | second | third | fourth | fifth])


def pin_base(pin):
    return pin.split("[")[0]


class Design:
    """A netlist with its cell functions, simulated from random cut points."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.order = {}
        missing = sorted({instance.master for instance in netlist.instances.values()
                          if instance.master not in cells})
        if missing:
            raise ValueError(f"no Liberty for {len(missing)} masters, such as {missing[:3]}")
        for instance in netlist.instances.values():
            for pin, net in instance.pins.items():
                net = netlist.net(net)
                instance.pins[pin] = net
                if self.is_output(instance, pin):
                    if net in self.driver:
                        raise ValueError(f"net {net} has several drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
        for port in netlist.outputs:
            self.loads[netlist.net(port)].append(("", port))

    def is_output(self, instance, pin):
        return pin_base(pin) in self.cells[instance.master].outputs

    def is_combinational(self, instance):
        return not self.cells[instance.master].cut

    def simulate(self, held=()):
        """Values of every net. Held registers keep 0."""
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        netlist = self.netlist
        self.values = {}
        self.held = set(held)
        self.values["1'b0"] = zero
        self.values["1'b1"] = one
        for port in netlist.inputs:
            self.set_cut(netlist.net(port), f"port {port}")
        for instance in netlist.instances.values():
            if self.is_combinational(instance):
                continue
            for pin, net in instance.pins.items():
                if self.is_output(instance, pin):
                    self.set_cut(net, f"{instance.name}/{pin}")
                    if instance.name in self.held:
                        self.values[net] = one if self.cells[instance.master].inverted(pin) else zero

        pending = {}
        ready = deque()
        for instance in netlist.instances.values():
            if not self.is_combinational(instance):
                continue
            cell = self.cells[instance.master]
            inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
            pending[instance.name] = sum(1 for net in inputs if net not in self.values)
            if pending[instance.name] == 0:
                ready.append(instance.name)
        waiting = defaultdict(list)
        for name, count in pending.items():
            if count:
                instance = netlist.instances[name]
                for pin in self.cells[instance.master].inputs:
                    net = instance.pins.get(pin)
                    if net is not None and net not in self.values:
                        waiting[net].append(name)
        undriven = [net for net in waiting if net not in self.driver]
        for net in undriven:
            self.values[net] = zero
            for name in waiting.pop(net):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        evaluated = 0
        while ready:
            instance = netlist.instances[ready.popleft()]
            self.order[instance.name] = evaluated
            cell = self.cells[instance.master]
            words = {pin: self.values.get(instance.pins.get(pin), zero) for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is None or function is None:
                    continue
                self.values[net] = compiled(cell.name, pin, function)(words, zero, one)
                for name in waiting.pop(net, []):
                    pending[name] -= 1
                    if pending[name] == 0:
                        ready.append(name)
            evaluated += 1
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise ValueError(f"{len(stuck)} cells lie on combinational loops, such as {stuck[:3]}")
        return evaluated

    def evaluate(self, instance, values):
        """Output words of one logic cell from the given net values."""
        cell = self.cells[instance.master]
        zero = np.zeros(WORDS, dtype=np.uint64)
        words = {pin: values.get(instance.pins.get(pin), zero) for pin in cell.inputs}
        result = {}
        for pin, function in cell.outputs.items():
            if pin in instance.pins and function is not None:
                result[pin] = compiled(cell.name, pin, function)(words, zero, ~zero)
        return result

    def set_cut(self, net, key):
        self.values[net] = random_words(key)

    def points(self):
        """Register and macro inputs and output ports, each with its net."""
        points = {}
        for instance in self.netlist.instances.values():
            if self.is_combinational(instance):
                continue
            for pin, net in instance.pins.items():
                if self.is_output(instance, pin) or pin_base(pin) in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                points[(instance.name, pin)] = net
        for port in self.netlist.outputs:
            points[("", port)] = self.netlist.net(port)
        return points


def signature(words):
    return words.tobytes()


def rare(words):
    """A value that the random vectors almost never set or clear, such as a wide address compare. Its
    signature tells nothing, so such a net is never matched by it."""
    ones = int(np.unpackbits(words.view(np.uint8)).sum())
    return min(ones, WORDS * 64 - ones) < WORDS * 64 // 500


# proof

def truth_table(cell, pin, function):
    """The function's value at every input row, row r setting input i to bit i of r."""
    count = len(cell.inputs)
    rows = 1 << count
    words = max(1, rows // 64)
    index = np.arange(words * 64, dtype=np.uint64)
    inputs = {}
    for bit, name in enumerate(cell.inputs):
        column = ((index >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8)
        inputs[name] = np.packbits(column, bitorder="little").view(np.uint64)
    zero = np.zeros(words, dtype=np.uint64)
    value = compiled(cell.name, pin, function)(inputs, zero, ~zero)
    return np.unpackbits(value.view(np.uint8), bitorder="little")[:rows].astype(bool)


def cover(table, count):
    """Prime cubes, as (mask, value) pairs of input bits, that together cover the true rows of a table."""
    rows = np.arange(len(table))
    covered = np.zeros(len(table), dtype=bool)
    cubes = []
    for row in np.flatnonzero(table):
        if covered[row]:
            continue
        mask = (1 << count) - 1
        for bit in range(count):
            trial = mask & ~(1 << bit)
            if table[(rows & trial) == (row & trial)].all():
                mask = trial
        cubes.append((mask, int(row) & mask))
        covered |= (rows & mask) == (int(row) & mask)
    return cubes


CLAUSES = {}


def gate_clauses(cell, pin, function):
    """Clauses of one output over its inputs, as (mask, value, sign) rows: a cube of the inputs implies the
    output (sign 1) or its complement (sign -1)."""
    if (cell.name, pin) not in CLAUSES:
        table = truth_table(cell, pin, function)
        count = len(cell.inputs)
        CLAUSES[(cell.name, pin)] = ([(mask, value, 1) for mask, value in cover(table, count)]
                                     + [(mask, value, -1) for mask, value in cover(~table, count)])
    return CLAUSES[(cell.name, pin)]


def cut_keys(design):
    """Cut points of a design by net, under the keys that the simulation draws their values from."""
    keys = {}
    for port in design.netlist.inputs:
        keys[design.netlist.net(port)] = f"port {port}"
    for instance in design.netlist.instances.values():
        if design.is_combinational(instance):
            continue
        for pin, net in instance.pins.items():
            if design.is_output(instance, pin):
                keys[net] = f"{instance.name}/{pin}"
    return keys


class Prover:
    """Two netlists in one SAT solver, their cut points shared by key. A net of the second that is proved equal
    to a net of the first takes that net's literal, so that later cones meet there."""

    def __init__(self, first, second, conflicts=20000):
        self.solver = Solver(name="glucose4")
        self.designs = [first, second]
        self.keys = [cut_keys(first), cut_keys(second)]
        self.literals = [{}, {}]
        self.shared = [set(), set()]
        self.cuts = {}
        self.variables = 1
        self.solver.add_clause([1])
        self.conflicts = conflicts
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def variable(self):
        self.variables += 1
        return self.variables

    def add(self, design, shared=()):
        """Another design, whose nets in shared have the same cones as in the first and take its literals."""
        self.designs.append(design)
        self.keys.append(cut_keys(design))
        self.literals.append({})
        self.shared.append(set(shared))
        return len(self.designs) - 1

    def literal(self, side, net):
        """The literal of a net of the first (side 0) or second (side 1) design, its cone encoded on demand."""
        literals = self.literals[side]
        design = self.designs[side]
        stack = [net]
        while stack:
            net = stack[-1]
            if net in literals:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                literals[net] = 1 if net == "1'b1" else -1
            elif net in self.shared[side]:
                literals[net] = self.literal(0, net)
            elif net in self.keys[side]:
                key = self.keys[side][net]
                if key not in self.cuts:
                    self.cuts[key] = self.variable()
                literals[net] = self.cuts[key]
            elif net not in design.driver:
                literals[net] = -1
            else:
                instance = design.netlist.instances[design.driver[net][0]]
                cell = design.cells[instance.master]
                waiting = [instance.pins[pin] for pin in cell.inputs
                           if pin in instance.pins and instance.pins[pin] not in literals]
                if waiting:
                    stack.extend(waiting)
                    continue
                inputs = [literals[instance.pins[pin]] if pin in instance.pins else -1 for pin in cell.inputs]
                for pin, output in self.gate(cell, inputs).items():
                    if instance.pins.get(pin) is not None and instance.pins[pin] not in literals:
                        literals[instance.pins[pin]] = output
            stack.pop()
        return literals[net]

    def gate(self, cell, inputs):
        """Output literals of a cell on the given input literals."""
        outputs = {}
        for pin, function in cell.outputs.items():
            if function is None:
                continue
            outputs[pin] = self.variable()
            for mask, value, sign in gate_clauses(cell, pin, function):
                clause = [sign * outputs[pin]]
                for bit, literal in enumerate(inputs):
                    if mask >> bit & 1:
                        clause.append(-literal if value >> bit & 1 else literal)
                self.solver.add_clause(clause)
        return outputs

    def equal(self, first, second):
        """True if two literals are proved equal, False if a vector tells them apart, None if undecided. A proof
        is kept as a clause pair, so that later proofs above it are short."""
        if first == second:
            return True
        if first == -second:
            return False
        select = self.variable()
        self.solver.add_clause([-select, first, second])
        self.solver.add_clause([-select, -first, -second])
        self.solver.conf_budget(self.conflicts)
        result = self.solver.solve_limited(assumptions=[select])
        self.solver.add_clause([-select])
        if result is False:
            self.solver.add_clause([-first, second])
            self.solver.add_clause([first, -second])
            self.proved += 1
            return True
        if result is True:
            self.refuted += 1
            return False
        self.undecided += 1
        return None

    def match(self, net, first_net, inverted=False):
        """Prove a net of the second design equal to a net of the first, or to its complement, and take the
        first's literal for it if so."""
        mine = self.literal(1, net)
        theirs = self.literal(0, first_net)
        if inverted:
            theirs = -theirs
        if self.equal(mine, theirs):
            self.literals[1][net] = theirs
            return True
        return False


# patch

class Patch:
    def __init__(self):
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.new_registers = []
        self.changed = []
        self.unhooked = []
        self.merged = []
        self.substituted = {}
        self.clock_peers = []
        self.proved = 0
        self.tries = 0
        self.given_up = 0


def driver_rank(design, net):
    """Order of preference among base nets of one signature: a logic output first, ports and delay cells last."""
    driver = design.driver.get(net)
    if driver is None or any(load == "" for load, _ in design.loads[net]):
        return (3, len(design.loads[net]), net)
    instance = design.netlist.instances[driver[0]]
    if instance.master.startswith("HB") or net.startswith("clknet"):
        return (2, len(design.loads[net]), net)
    return (0 if design.is_combinational(instance) else 1, len(design.loads[net]), net)


def ignored(point, patterns):
    label = f"{point[0]}/{point[1]}" if point[0] else point[1]
    return any(fnmatch.fnmatchcase(label, pattern) for pattern in patterns)


def sweep(prover, base, new, candidates=4):
    """Nets of the new design proved equal to a base net or to its complement, as net: (base net, inverted).

    Cut points match by name. A gate whose inputs all match, and which has the function of a base gate on the
    same nets, matches that gate's output without a proof. The other nets are proved in the new design's order
    against the first few base nets of the same random signature or its complement, so that the cones below
    are already joined.
    """
    matches = {}
    base_cuts = {key: net for net, key in prover.keys[0].items()}
    for net, key in prover.keys[1].items():
        if key in base_cuts:
            matches[net] = (port_buffer(base, base_cuts[key]), False)

    index = defaultdict(list)
    for net, words in base.values.items():
        if net in base.driver or net in base.netlist.inputs:
            index[signature(words)].append(net)
    for entries in index.values():
        entries.sort(key=lambda net: driver_rank(base, net))

    structure = {}
    for instance in base.netlist.instances.values():
        cell = base.cells[instance.master]
        if not base.is_combinational(instance) or len(cell.outputs) != 1:
            continue
        (pin, function), = cell.outputs.items()
        output = instance.pins.get(pin)
        if output is not None and function is not None:
            key = (function, tuple(sorted((name, instance.pins[name]) for name in cell.inputs
                                          if name in instance.pins)))
            structure.setdefault(key, output)

    instances = sorted((instance for instance in new.netlist.instances.values() if new.is_combinational(instance)),
                       key=lambda instance: new.order[instance.name])
    for instance in instances:
        cell = new.cells[instance.master]
        for pin, function in cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None or function is None:
                continue
            inputs = [(name, matches.get(instance.pins[name])) for name in cell.inputs if name in instance.pins]
            if len(cell.outputs) == 1 and all(match and not match[1] for _, match in inputs):
                same = structure.get((function, tuple(sorted((name, match[0]) for name, match in inputs))))
                if same is not None:
                    prover.literals[1][net] = prover.literal(0, same)
                    matches[net] = (same, False)
                    continue
            words = new.values[net]
            keys = (signature(words), signature(~words))
            nearby = neighbours(base, [match[0] for _, match in inputs if match])
            for inverted, key in ((False, keys[0]), (True, keys[1])):
                tried = [candidate for candidate in nearby if signature(base.values[candidate]) == key][:candidates]
                tried += [candidate for candidate in index.get(key, [])[:candidates] if candidate not in tried]
                for candidate in tried:
                    if prover.match(net, candidate, inverted):
                        matches[net] = (candidate, inverted)
                        break
                if net in matches:
                    break
    return matches


def port_buffer(design, net):
    """The output of the buffer that an input port meets first, which stands for the port's net. Port nets are
    kept from change in the layout."""
    if net not in design.netlist.inputs:
        return net
    for name, pin in design.loads.get(net, []):
        instance = design.netlist.instances.get(name)
        if instance is None or not design.is_combinational(instance):
            continue
        cell = design.cells[instance.master]
        if cell.inputs == [pin] and list(cell.outputs.values()) == [pin]:
            (output,) = cell.outputs
            if instance.pins.get(output) is not None:
                return instance.pins[output]
    return net


def drives_port(design, net):
    return any(load == "" for load, _ in design.loads.get(net, []))


def neighbours(design, nets, limit=64):
    """Outputs of the logic cells that load the given nets, directly or through one buffer or inverter. The
    counterpart of a new gate whose inputs match is most often among them, also where its signature is shared
    by many nets."""
    found = []
    seen = set(nets)
    frontier = list(nets)
    for depth in range(2):
        following = []
        for net in frontier:
            for name, pin in design.loads.get(net, []):
                instance = design.netlist.instances.get(name)
                if instance is None or not design.is_combinational(instance):
                    continue
                cell = design.cells[instance.master]
                for output in (instance.pins.get(pin) for pin in cell.outputs):
                    if output is None or output in seen:
                        continue
                    seen.add(output)
                    found.append(output)
                    if len(cell.inputs) == 1:
                        following.append(output)
                if len(found) >= limit:
                    return found
        frontier = following
    return found


def correspond(base, new, matches, passes=2):
    """Base nets that play the part of new nets which no proof matched, as base net: new net.

    A new gate whose inputs all have base counterparts but one is paired with a base gate of the same function
    that reads those counterparts, through buffers or not. Its output then has a counterpart, and so has its
    remaining input, which is where a change most often enters. These pairs are guesses: a substitution made on
    one is proved like everything else.
    """
    def root(net):
        seen = 0
        while net in base.driver and seen < 16:
            instance = base.netlist.instances[base.driver[net][0]]
            cell = base.cells[instance.master]
            if not base.is_combinational(instance) or len(cell.inputs) != 1 or \
                    list(cell.outputs.values()) != [cell.inputs[0]] or cell.inputs[0] not in instance.pins:
                break
            net = instance.pins[cell.inputs[0]]
            seen += 1
        return net

    readers = defaultdict(list)
    for instance in base.netlist.instances.values():
        cell = base.cells[instance.master]
        if not base.is_combinational(instance) or len(cell.outputs) != 1:
            continue
        for pin in cell.inputs:
            if pin in instance.pins:
                readers[root(instance.pins[pin])].append(instance)

    counterpart = {net: root(base_net) for net, (base_net, inverted) in matches.items() if not inverted}
    found = {}
    instances = sorted((instance for instance in new.netlist.instances.values() if new.is_combinational(instance)),
                       key=lambda instance: new.order[instance.name])
    for _ in range(passes):
        for instance in instances:
            cell = new.cells[instance.master]
            if len(cell.outputs) != 1:
                continue
            (pin, function), = cell.outputs.items()
            output = instance.pins.get(pin)
            if output is None or output in counterpart:
                continue
            inputs = [instance.pins[name] for name in cell.inputs if name in instance.pins]
            known = [counterpart[net] for net in inputs if net in counterpart]
            unknown = [net for net in inputs if net not in counterpart]
            if len(unknown) > 1 or not known:
                continue
            for other in readers.get(known[0], []):
                other_cell = base.cells[other.master]
                if list(other_cell.outputs.values()) != [function]:
                    continue
                remaining = [root(other.pins[name]) for name in other_cell.inputs if name in other.pins]
                if len(remaining) != len(inputs):
                    continue
                for net in known:
                    if net in remaining:
                        remaining.remove(net)
                if len(remaining) != len(unknown):
                    continue
                (other_pin,) = other_cell.outputs
                other_output = other.pins.get(other_pin)
                if other_output is None or other_output in found:
                    continue
                counterpart[output] = other_output
                found[other_output] = output
                if unknown and remaining[0] not in found and remaining[0] in base.driver:
                    counterpart[unknown[0]] = remaining[0]
                    found[remaining[0]] = unknown[0]
                break
    return found


def unchanged_nets(base, patched):
    """Nets of the patched design whose cones are the base's own, gate for gate."""
    touched = set()
    same = set()
    instances = sorted((instance for instance in patched.netlist.instances.values()
                        if patched.is_combinational(instance)), key=lambda instance: patched.order[instance.name])
    for instance in instances:
        original = base.netlist.instances.get(instance.name)
        outputs = [net for pin, net in instance.pins.items() if patched.is_output(instance, pin)]
        if (original is not None and original.master == instance.master and original.pins == instance.pins
                and not any(net in touched for pin, net in instance.pins.items()
                            if not patched.is_output(instance, pin))):
            same.update(outputs)
        else:
            touched.update(outputs)
    return same


def prove_patch(prover, base, new, patch, ignore=()):
    """Points of the new design where the patched base is not proved equal to it."""
    patched = apply_patch(base, patch)
    side = prover.add(patched, unchanged_nets(base, patched))
    points = patched.points()
    seen = set(mismatches(patched, new, ignore))
    failed = []
    patch.proved = 0
    for point, net in sorted(new.points().items()):
        if ignored(point, ignore):
            continue
        if point in seen or point not in points or prover.equal(prover.literal(side, points[point]),
                                                                prover.literal(1, net)) is not True:
            failed.append(point)
        else:
            patch.proved += 1
    return failed


def make_patch(base, new, inverter, ties, ignore=(), prefer_change=True, prefix="eco_", substitute=True,
               duplicate=False, conflicts=20000, candidates=4):
    """Substitute new values into the base at the first nets that need them, and copy their cones.

    With the new registers held at 0 the new design should behave as the base, so a new net whose signature then
    equals that of a base net is taken as its counterpart. The base is evaluated in order with the substitutions
    made so far, and a net whose value misses its counterpart's is substituted: it gets a copy of the counterpart's
    cone as its driver. Points that still differ at the end are moved to such a copy themselves.

    The signatures only choose. A point counts as unchanged, and a copied cone stops at a base net, only where
    a SAT proof says that the base net is equal to the new one. The patched base is then proved equal to the new
    netlist at every point, and a point that fails takes a copy of its own new cone instead.
    """
    new_registers = sorted(name for name, instance in new.netlist.instances.items()
                           if not new.is_combinational(instance) and name not in base.netlist.instances)
    new.simulate(held=new_registers)
    off = new.values
    new.simulate()
    on = new.values

    # Constants have no counterpart: the feature's own signals all read 0 with the new registers held.
    constants = {signature(np.zeros(WORDS, dtype=np.uint64)), signature(~np.zeros(WORDS, dtype=np.uint64))}
    changed_counterpart = {}
    kept_counterpart = {}
    for net in sorted(on):
        key = signature(off[net])
        if key in constants or rare(off[net]):
            continue
        if signature(on[net]) == key:
            kept_counterpart.setdefault(key, net)
        else:
            changed_counterpart.setdefault(key, net)

    prover = Prover(base, new, conflicts)
    matches = sweep(prover, base, new, candidates)
    structural = correspond(base, new, matches) if substitute else {}

    # base in order, with substitutions
    # A base net takes its counterpart's value where the random values show a difference or, failing that, where
    # the counterpart is not proved equal to it, so that a change hidden from the random vectors is found too.
    instances = sorted((instance for instance in base.netlist.instances.values() if base.is_combinational(instance)),
                       key=lambda instance: base.order[instance.name])

    def substitute_nets(forbidden):
        substituted = {}
        carried = {}
        value = dict(base.values)
        literals = {}
        tainted = set()
        for instance in instances:
            cell = base.cells[instance.master]
            inputs_tainted = any(instance.pins.get(pin) in tainted for pin in cell.inputs)
            outputs = base.evaluate(instance, value) if inputs_tainted else {}
            gate = {}
            if inputs_tainted:
                gate = prover.gate(cell, [literals.get(instance.pins[pin]) or prover.literal(0, instance.pins[pin])
                                          if pin in instance.pins else -1 for pin in cell.inputs])
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                original = signature(base.values[net])
                words = outputs.get(pin, base.values[net])
                target = None
                if not substitute:
                    pass
                elif net in forbidden:
                    pass
                elif net in structural and not inputs_tainted:
                    target = structural[net]
                elif original in changed_counterpart and (prefer_change or original not in kept_counterpart):
                    target = changed_counterpart[original]
                elif original in kept_counterpart and inputs_tainted:
                    target = kept_counterpart[original]
                if target is not None:
                    if signature(words) != signature(on[target]):
                        differ = True
                    elif not inputs_tainted and matches.get(target) == (net, False):
                        differ = False
                    else:
                        mine = gate.get(pin) or prover.literal(0, net)
                        differ = prover.equal(mine, prover.literal(1, target)) is not True
                    if differ:
                        substituted[net] = target
                        words = on[target]
                        gate[pin] = prover.literal(1, target)
                    else:
                        carried.setdefault(target, net)
                value[net] = words
                if inputs_tainted or net in substituted:
                    tainted.add(net)
                    literals[net] = gate[pin]
        return substituted, carried, value, tainted

    # the points that differ
    base_points = base.points()
    differs = set()
    for point, net in sorted(new.points().items()):
        if point in base_points and not ignored(point, ignore):
            if signature(on[net]) != signature(base.values[base_points[point]]) or \
                    prover.equal(prover.literal(1, net), prover.literal(0, base_points[point])) is not True:
                differs.add(point)

    # A point that the proof fails first gives up the substitutions in its base cone, then takes a copy of its
    # own new cone. The last try substitutes nothing, which copies every changed cone whole.
    forbidden = set()
    exact = set()
    for attempt in range(6):
        if attempt == 5:
            forbidden = set(base.driver)
            exact = set(differs)
        substituted, carried, value, tainted = substitute_nets(forbidden)
        patch = build_patch(base, new, matches, differs, exact, substituted, carried, value, tainted,
                            new_registers, inverter, ties, prefix, duplicate)
        failed = prove_patch(prover, base, new, patch, ignore)
        patch.tries = attempt + 1
        patch.given_up = len(forbidden & set(base.driver)) if attempt < 5 else None
        if not failed:
            return patch
        cone = fan_in(base, [base_points[point] for point in failed if point in base_points])
        culprits = set(substituted) & cone
        if culprits - forbidden:
            forbidden |= culprits
        else:
            exact |= set(failed)
    raise ValueError(f"the patched base is not proved equal to the new netlist at {len(failed)} points, "
                     f"such as {failed[:3]}")


def fan_in(design, nets):
    """Nets of the logic cones that drive the given nets, down to the cut points."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        instance = design.netlist.instances[driver[0]]
        if design.is_combinational(instance):
            stack.extend(net for pin, net in instance.pins.items() if not design.is_output(instance, pin))
    return seen


def build_patch(base, new, matches, differs, exact, substituted, carried, value, tainted, new_registers, inverter,
                ties, prefix, duplicate):
    """The patch for the points that differ. A point in exact takes a copy of its own new cone."""
    patch = Patch()
    on = new.values
    resolved = {}
    copied = {}
    pending_inputs = []
    # While a substituted net is resolved, a base net that carries a new value must come before it, or its
    # cone could run through the substituted net itself.
    bound = [None]

    def new_net():
        name = f"{prefix}net_{len(patch.nets) + 1}"
        patch.nets.append(name)
        return name

    def new_cell(master, source=None):
        name = f"{prefix}cell_{len(patch.cells) + 1}"
        patch.cells.append((name, master, source))
        return name

    def add_register(instance):
        if instance.name in patch.new_registers:
            return
        patch.new_registers.append(instance.name)
        patch.cells.append((instance.name, instance.master, instance.name))
        for pin, net in sorted(instance.pins.items()):
            if new.is_output(instance, pin):
                output = new_net()
                resolved[net] = ("new", output)
                patch.connections.append((instance.name, pin, "new", output))
            elif pin_base(pin) not in CLOCK_PINS:
                pending_inputs.append((instance.name, pin, net))

    def resolve(net):
        """A base net, or a new net, that carries the value of a net of the new design."""
        if net in resolved:
            return resolved[net]
        match = matches.get(net)
        if match:
            match = (port_buffer(base, match[0]), match[1])
        if match and (drives_port(base, match[0]) or not duplicate and match[0] in tainted):
            match = None
        driver = new.driver.get(net)
        instance = new.netlist.instances[driver[0]] if driver else None
        carrier = carried.get(net) if not duplicate else None
        if carrier is not None and bound[0] is not None and base.order[base.driver[carrier][0]] >= bound[0]:
            carrier = None
        if match and not match[1]:
            resolved[net] = ("base", match[0])
        elif carrier is not None:
            resolved[net] = ("base", carrier)
        elif net in ("1'b0", "1'b1"):
            master, pin = ties[net]
            output = new_net()
            patch.connections.append((new_cell(master), pin, "new", output))
            resolved[net] = ("new", output)
        elif instance is None:
            raise ValueError(f"net {net} of the new netlist has no driver and no match in the base")
        elif not new.is_combinational(instance):
            if instance.name in base.netlist.instances:
                raise ValueError(f"output {driver[1]} of {instance.name} differs from the base")
            add_register(instance)
        elif match:
            output = new_net()
            name = new_cell(inverter)
            patch.connections.append((name, "A", "base", match[0]))
            patch.connections.append((name, "Y", "new", output))
            resolved[net] = ("new", output)
        else:
            first = instance.name not in copied
            if first:
                copied[instance.name] = new_cell(instance.master, instance.name)
            name = copied[instance.name]
            output = new_net()
            resolved[net] = ("new", output)
            patch.connections.append((name, driver[1], "new", output))
            if first:
                for pin in new.cells[instance.master].inputs:
                    if pin in instance.pins:
                        patch.connections.append((name, pin) + resolve(instance.pins[pin]))
        return resolved[net]

    for name in new_registers:
        add_register(new.netlist.instances[name])
        instance = new.netlist.instances[name]
        clock = next((net for pin, net in instance.pins.items() if pin_base(pin) in CLOCK_PINS), None)
        peers = sorted(load for load, _ in new.loads.get(clock, []) if load in base.netlist.instances)
        patch.clock_peers.append([name] + peers)

    # With duplicate, every base net keeps its driver and its loads. The substituted values reach the changed
    # points through copies of the base cells between them, and the other loads see the base's own values.
    shadows = {}

    def shadow(net):
        """A net that carries the substituted value of a base net."""
        if net not in tainted:
            return ("base", net)
        if net in shadows:
            return shadows[net]
        if net in substituted:
            shadows[net] = resolve(substituted[net])
            return shadows[net]
        instance = base.netlist.instances[base.driver[net][0]]
        name = new_cell(instance.master, instance.name)
        for pin in base.cells[instance.master].outputs:
            if pin in instance.pins:
                output = new_net()
                shadows[instance.pins[pin]] = ("new", output)
                patch.connections.append((name, pin, "new", output))
        for pin in base.cells[instance.master].inputs:
            if pin in instance.pins:
                patch.connections.append((name, pin) + shadow(instance.pins[pin]))
        return shadows[net]

    # substituted nets take a copy of their counterparts' cones as drivers
    absorbed = {}
    for net, target in sorted(substituted.items() if not duplicate else (),
                              key=lambda item: base.order[base.driver[item[0]][0]]):
        patch.unhooked.append(net)
        bound[0] = base.order[base.driver[net][0]]
        kind, source = resolve(target)
        bound[0] = None
        if kind == "new" and source not in absorbed:
            absorbed[source] = net
        else:
            patch.merged.append((net, absorbed.get(source, source)))
    patch.substituted = substituted

    # points that differ
    base_points = base.points()
    for point, net in sorted(new.points().items()):
        if point not in differs:
            continue
        patch.changed.append(point)
        if point not in exact and signature(value[base_points[point]]) == signature(on[net]):
            if duplicate:
                patch.reconnections.append((point[0], point[1]) + shadow(base_points[point]))
            continue
        if not point[0]:
            raise ValueError(f"output port {point[1]} changes, which the ECO does not handle")
        patch.reconnections.append((point[0], point[1]) + resolve(net))

    while pending_inputs:
        name, pin, net = pending_inputs.pop(0)
        patch.connections.append((name, pin) + resolve(net))

    # a new net that a substituted base net absorbed goes by the base net's name
    def renamed(kind, target):
        return ("base", absorbed[target]) if kind == "new" and target in absorbed else (kind, target)

    patch.connections = [(name, pin) + renamed(kind, target) for name, pin, kind, target in patch.connections]
    patch.reconnections = [(name, pin) + renamed(kind, target) for name, pin, kind, target in patch.reconnections]
    patch.nets = [net for net in patch.nets if net not in absorbed]
    return patch


def apply_patch(base, patch):
    """The base netlist with the patch applied, as the ECO stage applies it to the database."""
    netlist = copy.deepcopy(base.netlist)
    unhooked = set(patch.unhooked)
    for instance in netlist.instances.values():
        for pin, net in list(instance.pins.items()):
            if net in unhooked and base.is_output(instance, pin):
                del instance.pins[pin]
    for name, master, _ in patch.cells:
        netlist.instances[name] = Instance(name, master)
    for name, pin, _, net in patch.connections:
        netlist.instances[name].pins[pin] = net
    merged = dict(patch.merged)
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            instance.pins[pin] = merged.get(net, net)
    for port in netlist.outputs:
        if netlist.net(port) in merged:
            netlist.aliases[port] = merged[netlist.net(port)]
    for name, pin, _, net in patch.reconnections:
        netlist.instances[name].pins[pin] = net
    patched = Design(netlist, base.cells)
    patched.simulate()
    return patched


def mismatches(patched, new, ignore=()):
    """Points of the new design that the patched base lacks or gives another value."""
    points = patched.points()
    found = []
    for point, net in sorted(new.points().items()):
        if ignored(point, ignore):
            continue
        if point not in points or signature(patched.values[points[point]]) != signature(new.values[net]):
            found.append(point)
    return found


# output

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/'\-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(rows):
    lines = ["  {" + " ".join(tcl_word(str(word)) for word in row) + "}" for row in rows]
    return "{\n" + "\n".join(lines) + "\n}"


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# ECO patch: new cells and nets, base nets that lose their drivers, new pins, merged nets, moved pins\n")
        out.write(f"set eco_cells {tcl_list([(name, master) for name, master, _ in patch.cells])}\n")
        out.write(f"set eco_registers {tcl_list([(name,) for name in patch.new_registers])}\n")
        out.write(f"set eco_clock_peers {tcl_list(patch.clock_peers)}\n")
        out.write(f"set eco_nets {tcl_list([(name,) for name in patch.nets])}\n")
        out.write(f"set eco_unhooked {tcl_list([(name,) for name in patch.unhooked])}\n")
        out.write(f"set eco_connections {tcl_list(patch.connections)}\n")
        out.write(f"set eco_merged {tcl_list(patch.merged)}\n")
        out.write(f"set eco_reconnections {tcl_list(patch.reconnections)}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="flat netlist of the routed base")
    parser.add_argument("--new", required=True, help="flat netlist of the changed design")
    parser.add_argument("--top", default="iocu")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--ignore", nargs="*", default=[], help="points to leave out, as INSTANCE/PIN or PORT patterns")
    parser.add_argument("--no-substitute", action="store_true",
                        help="leave every base net as it is and rebuild only the cones of the changed points")
    parser.add_argument("--duplicate", action="store_true",
                        help="feed the changed points through copies of the base cells past the substituted nets")
    parser.add_argument("--max-cells", type=int, default=300)
    parser.add_argument("--candidates", type=int, default=4,
                        help="base nets of a net's signature that are tried in proofs, nearby ones and others each")
    parser.add_argument("--conflicts", type=int, default=20000,
                        help="SAT conflicts allowed a proof, past which the match is not taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    cells = read_liberty(args.liberty)
    if args.inverter not in cells:
        raise SystemExit(f"inverter {args.inverter} is not in the Liberty files")
    designs = {}
    for label, path in (("base", args.base), ("new", args.new)):
        netlist = read_verilog(path, args.top)
        design = Design(netlist, cells)
        count = design.simulate()
        designs[label] = design
        print(f"{label}: {len(netlist.instances)} cells, {count} of them logic")
    ties = {"1'b0": (args.tie_low, "L"), "1'b1": (args.tie_high, "H")}
    patch = make_patch(designs["base"], designs["new"], args.inverter, ties, args.ignore,
                       substitute=not args.no_substitute, duplicate=args.duplicate, conflicts=args.conflicts,
                       candidates=args.candidates)

    groups = defaultdict(int)
    for name, pin in patch.changed:
        group = re.sub(r"\[[0-9]+\]", "[*]", name)
        groups[f"{group}/{pin}"] += 1
    print(f"changed points: {len(patch.changed)}")
    for group, count in sorted(groups.items()):
        print(f"  {count:4d}  {group}")
    print(f"new registers: {len(patch.new_registers)}")
    for name in patch.new_registers:
        print(f"  {name}")
    print(f"base nets that take a new driver: {len(patch.unhooked)}, of them merged into another: {len(patch.merged)}")
    print(f"patch: {len(patch.cells)} cells, {len(patch.nets)} new nets, {len(patch.connections)} pins, "
          f"{len(patch.reconnections)} base pins moved")
    given_up = "every" if patch.given_up is None else patch.given_up
    print(f"the patched base is proved equal to the new netlist at all {patch.proved} points "
          f"(try {patch.tries}, {given_up} substitutions given up)")
    if len(patch.cells) > args.max_cells:
        raise SystemExit(f"the patch has {len(patch.cells)} cells, over the limit of {args.max_cells}")
    write_tcl(patch, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
