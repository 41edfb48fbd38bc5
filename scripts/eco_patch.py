"""Find the cells that a changed netlist adds to a routed base netlist, as a patch for the ECO stage.

Both netlists are flat cell netlists of the same design. Register outputs, macro outputs and input ports are cut
points matched by name, and random vectors on them give every net a signature. A register input, macro input or
output port whose signature differs has changed, and its cone in the new netlist is copied back only as far as the
nets that the base already has, with the same or the inverted signature. A base net whose value the change
alters either takes a new driver, or with --duplicate keeps its own and feeds the changed points through copies
of the base cells between them, so that no new cell lands on a path that the change leaves alone. The
signatures are a heuristic: the patched layout must still be proved equivalent to the new RTL.
"""

import argparse
import copy
import fnmatch
import gzip
import hashlib
import heapq
import re
import sys
from collections import defaultdict, deque

import numpy as np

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


def driver_rank(design, net):
    """Order of preference among base nets of one signature: a logic output first, ports and delay cells last."""
    driver = design.driver.get(net)
    if driver is None or any(load == "" for load, _ in design.loads[net]):
        return (3, len(design.loads[net]), net)
    instance = design.netlist.instances[driver[0]]
    if instance.master.startswith("HB") or net.startswith("clknet"):
        return (2, len(design.loads[net]), net)
    return (0 if design.is_combinational(instance) else 1, len(design.loads[net]), net)


def make_patch(base, new, inverter, ties, ignore=(), prefer_change=True, prefix="eco_", substitute=True,
               duplicate=False):
    """Substitute new values into the base at the first nets that need them, and copy their cones.

    With the new registers held at 0 the new design should behave as the base, so a new net whose signature then
    equals that of a base net is taken as its counterpart. The base is evaluated in order with the substitutions
    made so far, and a net whose value misses its counterpart's is substituted: it gets a copy of the counterpart's
    cone as its driver. Points that still differ at the end are moved to such a copy themselves.
    """
    patch = Patch()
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

    # base in order, with substitutions
    substituted = {}
    instances = sorted((instance for instance in base.netlist.instances.values() if base.is_combinational(instance)),
                       key=lambda instance: base.order[instance.name])
    value = dict(base.values)
    tainted = set()
    for instance in instances:
        inputs_tainted = any(instance.pins.get(pin) in tainted for pin in base.cells[instance.master].inputs)
        outputs = base.evaluate(instance, value) if inputs_tainted else {}
        for pin in base.cells[instance.master].outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            original = signature(base.values[net])
            words = outputs.get(pin, base.values[net])
            target = None
            if not substitute:
                pass
            elif original in changed_counterpart and (prefer_change or original not in kept_counterpart):
                target = changed_counterpart[original]
            elif original in kept_counterpart and inputs_tainted:
                target = kept_counterpart[original]
            if target is not None and signature(words) != signature(on[target]):
                substituted[net] = target
                words = on[target]
            value[net] = words
            if inputs_tainted or net in substituted:
                tainted.add(net)

    index = defaultdict(list)
    for net, words in base.values.items():
        if (net in base.driver or net in base.netlist.inputs) and net not in tainted:
            index[signature(words)].append(net)
    for entries in index.values():
        entries.sort(key=lambda net: driver_rank(base, net))

    # Base gates by function and input nets. A rare net is matched only through these, which is exact.
    structure = {}
    for instance in base.netlist.instances.values():
        cell = base.cells[instance.master]
        if not base.is_combinational(instance) or len(cell.outputs) != 1:
            continue
        (pin, function), = cell.outputs.items()
        output = instance.pins.get(pin)
        if output is None or function is None or output in tainted:
            continue
        key = (function, tuple(sorted((name, instance.pins[name]) for name in cell.inputs if name in instance.pins)))
        structure.setdefault(key, output)

    def same_gate(instance, pin):
        """A base net that a gate of the same function drives from the same nets, if there is one."""
        cell = new.cells[instance.master]
        if len(cell.outputs) != 1:
            return None
        inputs = [(name, resolve(instance.pins[name])) for name in cell.inputs if name in instance.pins]
        if any(kind != "base" for _, (kind, _) in inputs):
            return None
        return structure.get((cell.outputs[pin], tuple(sorted((name, net) for name, (_, net) in inputs))))

    resolved = {}
    copied = {}
    pending_inputs = []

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
        words = on[net]
        same = None if rare(words) else index.get(signature(words))
        driver = new.driver.get(net)
        instance = new.netlist.instances[driver[0]] if driver else None
        if same:
            resolved[net] = ("base", same[0])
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
        elif rare(words) and same_gate(instance, driver[1]):
            resolved[net] = ("base", same_gate(instance, driver[1]))
        elif not rare(words) and index.get(signature(~words)):
            output = new_net()
            name = new_cell(inverter)
            patch.connections.append((name, "A", "base", index[signature(~words)][0]))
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
        kind, source = resolve(target)
        if kind == "new" and source not in absorbed:
            absorbed[source] = net
        else:
            patch.merged.append((net, absorbed.get(source, source)))
    patch.substituted = substituted

    # points that still differ
    base_points = base.points()
    for point, net in sorted(new.points().items()):
        label = f"{point[0]}/{point[1]}" if point[0] else point[1]
        if point not in base_points or any(fnmatch.fnmatchcase(label, pattern) for pattern in ignore):
            continue
        if signature(on[net]) == signature(base.values[base_points[point]]):
            continue
        patch.changed.append(point)
        if signature(value[base_points[point]]) == signature(on[net]):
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
        label = f"{point[0]}/{point[1]}" if point[0] else point[1]
        if any(fnmatch.fnmatchcase(label, pattern) for pattern in ignore):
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
                       substitute=not args.no_substitute, duplicate=args.duplicate)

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
    # The patch is applied to a copy of the base and simulated again, so that a wrong match shows here.
    wrong = mismatches(apply_patch(designs["base"], patch), designs["new"], args.ignore)
    if wrong:
        raise SystemExit(f"the patched base differs from the new netlist at {len(wrong)} points, such as {wrong[:3]}")
    print("the patched base gives the new netlist's value at every point")
    if len(patch.cells) > args.max_cells:
        raise SystemExit(f"the patch has {len(patch.cells)} cells, over the limit of {args.max_cells}")
    write_tcl(patch, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
