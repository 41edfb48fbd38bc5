#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and flushes a pattern through each of them in simulation."""

import argparse
import os
import re
import sys
from collections import Counter

import simulation

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[(){}\[\],;.:=\#])
""", re.S | re.X)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Netlist:
    """Ports, instances and assignments of one flat structural module."""

    def __init__(self, path, top):
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.stream = stream
        self.position = 0
        self.read_module(top)
        del self.stream

    def peek(self):
        if self.position >= len(self.stream):
            raise NetlistError("netlist ends inside the module")
        return self.stream[self.position][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}' but read '{value}' at token {self.position}")
        self.position += 1
        return value

    def read_module(self, top):
        while True:
            if self.position >= len(self.stream):
                raise NetlistError(f"no module {top}")
            if self.take() == "module" and self.peek() == top:
                break
        self.take(top)
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in DECLARATIONS:
                self.read_declaration(word)
            elif word == "assign":
                self.read_assign()
            else:
                self.read_instance(word)

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_declaration(self, kind):
        bits = self.read_range()
        while True:
            name = self.take()
            if bits:
                self.vectors[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                return

    def read_expression(self):
        """Returns the nets of an expression, one a bit, most significant first."""
        word = self.take()
        if word == "{":
            nets = []
            while True:
                nets.extend(self.read_expression())
                if self.take() == "}":
                    return nets
        if re.match(r"\d", word):
            return [f"constant {word}"]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [f"{word}[{bit}]" for bit in bit_range(high, low)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in self.vectors:
            return [f"{word}[{bit}]" for bit in bit_range(*self.vectors[word])]
        return [word]

    def read_assign(self):
        left = self.read_expression()
        self.take("=")
        right = self.read_expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assignment of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def read_instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.read_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def base_cell(cell):
    """Cell name without its threshold-voltage suffix."""
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def cell_outputs(model_files):
    """Output pins of every cell and macro model, by base cell name."""
    outputs = {}
    module = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
    plain = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
    ansi = re.compile(r"\boutput\s+(?:logic|reg|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)")
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in module.finditer(text):
            names = set()
            for declaration in plain.finditer(match.group(2)):
                names.update(word.strip() for word in declaration.group(1).split(",") if word.strip())
            names.update(ansi.findall(match.group(2)))
            outputs[base_cell(match.group(1))] = names
    return outputs


class Chains:
    """The scan chains of a netlist, traced back from each scan output to a scan input."""

    def __init__(self, netlist, outputs, scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en"):
        self.netlist = netlist
        self.errors = []
        self.drivers = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                bits = netlist.vectors.get(port)
                for net in ([f"{port}[{bit}]" for bit in bit_range(*bits)] if bits else [port]):
                    self.drivers[net] = ("port", net)
        for name, (cell, pins) in netlist.instances.items():
            base = base_cell(cell)
            if base not in outputs:
                raise NetlistError(f"no model for cell {cell} of {name}")
            for pin in outputs[base]:
                for net in pins.get(pin, []):
                    if net in self.drivers:
                        self.errors.append(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

        self.flops = {name for name, (cell, pins) in netlist.instances.items() if "SI" in pins and "SE" in pins}
        if scan_in not in netlist.vectors or scan_out not in netlist.vectors:
            raise NetlistError(f"the netlist has no {scan_in} and {scan_out} buses")
        inputs = bit_range(*netlist.vectors[scan_in])
        self.count = len(inputs)
        self.order = []
        self.inversions = []
        self.starts = []
        for chain in range(self.count):
            order, inversions, start = self.trace(f"{scan_out}[{chain}]")
            self.order.append(order)
            self.inversions.append(inversions)
            self.starts.append(start)
            if start != f"{scan_in}[{chain}]":
                self.errors.append(f"chain {chain}: {scan_out}[{chain}] traces back to {start}, "
                                   f"not to {scan_in}[{chain}]")

        placed = Counter(flop for order in self.order for flop in order)
        twice = [flop for flop, count in placed.items() if count > 1]
        missing = sorted(self.flops - set(placed))
        if twice:
            self.errors.append(f"{len(twice)} scan flops lie on more than one chain, such as {twice[0]}")
        if missing:
            self.errors.append(f"{len(missing)} scan flops lie on no chain, such as {missing[0]}")
        self.check_enable(scan_enable)

    def source(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                return None
            seen.add(net)
            net = self.netlist.aliases[net]
        return net, self.drivers.get(net)

    def trace(self, net):
        """Walks back from a scan output through flops, buffers and inverters; returns the flops in shift order."""
        order = []
        inversions = 0
        seen = set()
        while True:
            resolved = self.source(net)
            if resolved is None:
                return order[::-1], inversions, f"a loop of assignments at {net}"
            net, driver = resolved
            if driver is None:
                return order[::-1], inversions, f"undriven net {net}"
            name, pin = driver
            if name == "port":
                return order[::-1], inversions, net
            if name in seen:
                return order[::-1], inversions, f"a loop through {name}"
            seen.add(name)
            cell, pins = self.netlist.instances[name]
            base = base_cell(cell)
            if name in self.flops:
                order.append(name)
                inversions += pin.endswith("N")
                next_pin = "SI"
            elif INVERTER.match(base):
                inversions += 1
                next_pin = "A"
            elif BUFFER.match(base):
                next_pin = "A"
            else:
                return order[::-1], inversions, f"{cell} {name}, which is neither a scan flop nor a buffer"
            if len(pins.get(next_pin, [])) != 1:
                return order[::-1], inversions, f"unconnected {next_pin} of {name}"
            net = pins[next_pin][0]

    def check_enable(self, scan_enable):
        """Every scan flop's SE must reach the enable port through buffers and an even number of inverters."""
        verdicts = {}
        bad = []
        for flop in sorted(self.flops):
            net = self.netlist.instances[flop][1]["SE"]
            net = net[0] if len(net) == 1 else None
            if net not in verdicts:
                verdicts[net] = self.enable_source(net, scan_enable)
            if not verdicts[net]:
                bad.append(flop)
        if bad:
            self.errors.append(f"{len(bad)} scan flops do not take SE from {scan_enable}, such as {bad[0]}")

    def enable_source(self, net, scan_enable):
        # Repair may build the enable tree from inverter pairs as well as buffers.
        inversions = 0
        for _ in range(64):
            if net is None:
                return False
            resolved = self.source(net)
            if resolved is None or resolved[1] is None:
                return False
            net, (name, _) = resolved
            if name == "port":
                return net == scan_enable and inversions % 2 == 0
            cell, pins = self.netlist.instances[name]
            kind = base_cell(cell)
            if not (BUFFER.match(kind) or INVERTER.match(kind)) or len(pins.get("A", [])) != 1:
                return False
            if INVERTER.match(kind):
                inversions += 1
            net = pins["A"][0]
        return False


def write_package(path, lengths, inversions, extra):
    """Parameter package for the testbench: chain count, lengths, inversions and shift count."""
    with open(path, "w") as handle:
        handle.write("package iocu_scan_chains_pkg;\n")
        handle.write(f"  localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"  localparam int SHIFTS = {max(lengths) + extra};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(value % 2) for value in inversions)}}};\n")
        handle.write("endpackage\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--top", default="iocu")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the macro models")
    parser.add_argument("--bench", required=True, help="shift testbench")
    parser.add_argument("--simulator", required=True, help="simulator hook command")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--extra", type=int, default=200, help="shifts beyond the longest chain")
    parser.add_argument("--balance", type=float, default=0.05, help="largest spread of chain lengths")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args(argv)

    if not os.path.exists(args.netlist):
        print(f"FAIL: no netlist {args.netlist}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    cells = simulation.kit_models(args.cells)
    macros = simulation.macro_models(args.macros)

    # structure
    try:
        chains = Chains(Netlist(args.netlist, args.top), cell_outputs(cells + macros))
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    lengths = [len(order) for order in chains.order]
    print(f"{len(chains.flops)} scan flops, {chains.count} chains")
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'parity':>6}  from")
    for chain in range(chains.count):
        parity = "odd" if chains.inversions[chain] % 2 else "even"
        print(f"{chain:5d}  {lengths[chain]:6d}  {chains.inversions[chain]:10d}  {parity:>6}  {chains.starts[chain]}")
    if lengths and max(lengths) > 0 and (max(lengths) - min(lengths)) > args.balance * max(lengths):
        chains.errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than "
                             f"{args.balance:.0%}")
    if chains.errors:
        for error in chains.errors:
            print(f"FAIL: {error}")
        return 1

    # shift simulation
    package = os.path.join(args.out, "iocu_scan_chains_pkg.sv")
    write_package(package, lengths, chains.inversions, args.extra)
    netlist = os.path.join(args.out, "netlist_rvt.v")
    simulation.rvt_copy(args.netlist, netlist)
    file_list = os.path.join(args.out, "files.f")
    simulation.write_file_list(file_list, cells + macros + [netlist, package, args.bench])
    log = os.path.join(args.out, "simulation.log")
    status, checks, seconds = simulation.simulate(args.simulator, args.threads, "iocu_scan_check",
                                                  file_list, log, args.timeout)
    print(f"simulation: {seconds:.0f} s, exit {status}, log {log}")

    results = {}
    shifts = None
    for kind, words in checks:
        values = simulation.fields(words)
        if kind == "chain":
            results[int(values["chain"])] = values
        elif kind == "end":
            shifts = int(values["shifts"])
    failed = []
    if status != 0:
        failed.append(f"the simulator exited with {status}")
    if shifts is None:
        failed.append("the testbench did not finish")
    for chain in range(chains.count):
        values = results.get(chain)
        if values is None:
            failed.append(f"chain {chain}: no result")
            continue
        if int(values["length"]) != lengths[chain]:
            failed.append(f"chain {chain}: the testbench used length {values['length']}")
        compared = int(values["compared"])
        mismatches = int(values["mismatches"])
        print(f"chain {chain:2d}: {compared} bits compared after {lengths[chain]} shifts, {mismatches} wrong"
              + (f", first at shift {values['first']}" if mismatches else ""))
        if mismatches or compared < args.extra:
            failed.append(f"chain {chain}: {mismatches} of {compared} bits wrong")
    if failed:
        if shifts is None or status != 0:
            print(simulation.tail(log))
        for reason in failed:
            print(f"FAIL: {reason}")
        return 1
    print(f"PASS: {chains.count} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{shifts} shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
