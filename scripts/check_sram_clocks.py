#!/usr/bin/env python3
"""Hold every SRAM clock pin of a routed netlist to the clk tree, a clock gate on that tree, or a tie to 1."""
import argparse
import copy
import os
import re
import sys

import liberty

SRAM_CELLS = re.compile(r"sky130_sram_\w+")
TREE_CELLS = re.compile(r"sky130_fd_sc_hd__((buf|clkbuf|inv|clkinv)_\d+|(clkdlybuf|dlygate|dlymetal)\w+)")
GATE_CELLS = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
TIE_CELL = "sky130_fd_sc_hd__conb_1"
DEPTH_LIMIT = 256
REPORT = "sram_clocks.rpt"


class CheckError(Exception):
    pass


# NETLIST TEXT
# Comments and attributes are dropped; any other character that no token
# takes stops the parse.
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | \\(?P<escaped>\S+)
  | (?P<constant>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam", "defparam", "generate", "endgenerate", "always", "initial", "specify"}
CONSTANT = re.compile(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)")


def constant_bits(text):
    """Bits of a sized constant, most significant first, as (None, digit)."""
    match = CONSTANT.fullmatch(text)
    width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"constant {text} is not understood")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * size
            elif int(digit, 16) >= 1 << size:
                raise CheckError(f"constant {text} is not understood")
            else:
                bits += format(int(digit, 16), f"0{size}b")
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [(None, bit) for bit in bits]


def show(bit):
    name, index = bit
    if name is None:
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.directions = {}     # port -> input, output or inout
        self.ranges = {}         # net -> (msb, lsb) or None
        self.instances = {}      # name -> (cell, {pin: [bits, most significant first]})
        self.assigns = []        # (target bit, source bit)

    def bits(self, name, high=None, low=None):
        if name not in self.ranges:
            raise CheckError(f"net {name} is not declared")
        span = self.ranges[name]
        if span is None:
            if high is not None:
                raise CheckError(f"net {name} is not a vector")
            return [(name, None)]
        if high is None:
            high, low = span
        for index in (high, low):
            if not min(span) <= index <= max(span):
                raise CheckError(f"{name}[{index}] is outside {name}[{span[0]}:{span[1]}]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        try:
            with open(path) as stream:
                self.text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(f"{path} cannot be read: {error}")
        self.path = path
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group(kind)
            if kind == "name" and value in KEYWORDS:
                kind = "keyword"
            elif kind in ("name", "escaped"):
                kind = "id"
            self.tokens.append((kind, value, match.start()))
        if position != len(self.text):
            raise CheckError(f"{self.where(position)}: text not understood: {self.text[position:position + 40]!r}")
        self.index = 0

    def where(self, position=None):
        if position is None:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.where()}: the netlist ends inside a statement")
        self.index += 1
        return token

    def accept(self, value, kind="symbol"):
        token = self.peek()
        if token[0] == kind and token[1] == value:
            self.index += 1
            return True
        return False

    def expect(self, value, kind="symbol"):
        if not self.accept(value, kind):
            found = f"'{self.peek()[1]}'" if self.peek()[0] != "end" else "the end of the file"
            raise CheckError(f"{self.where()}: '{value}' expected, found {found}")

    def identifier(self):
        kind, value, _ = self.take()
        if kind != "id":
            self.index -= 1
            raise CheckError(f"{self.where()}: a name expected, found '{value}'")
        return value

    def number(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.index -= 1
            raise CheckError(f"{self.where()}: a number expected, found '{value}'")
        return int(value)

    # MODULES
    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if not self.accept("module", "keyword"):
                raise CheckError(f"{self.where()}: statement outside a module: '{self.peek()[1]}'")
            module = self.module()
            if module.name in found:
                raise CheckError(f"{self.where()}: module {module.name} is defined twice")
            found[module.name] = module
        return found

    def module(self):
        name = self.identifier()
        ports = []
        if self.accept("("):
            while not self.accept(")"):
                if ports:
                    self.expect(",")
                ports.append(self.identifier())
        self.expect(";")
        module = Module(name, ports)
        while not self.accept("endmodule", "keyword"):
            start = self.index
            kind, value, _ = self.peek()
            if kind == "end":
                raise CheckError(f"{self.path}: module {name} has no endmodule")
            try:
                if kind == "keyword" and value in ("input", "output", "inout", "wire"):
                    self.take()
                    self.declaration(module, None if value == "wire" else value)
                elif kind == "keyword" and value == "assign":
                    self.take()
                    self.assignment(module)
                elif kind == "id":
                    self.instance(module)
                else:
                    raise CheckError(f"{self.where()}: statement not understood")
            except CheckError as error:
                line = self.where(self.tokens[start][2]).rsplit(":", 1)[1]
                raise CheckError(f"{error}, in the statement from line {line} starting '{value}'")
        for port in ports:
            if port not in module.directions:
                raise CheckError(f"{self.path}: port {port} of {name} has no direction")
        return module

    def declaration(self, module, direction):
        if direction:
            self.accept("wire", "keyword")
        span = None
        if self.accept("["):
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            span = (high, low)
        while True:
            name = self.identifier()
            if name in module.ranges and module.ranges[name] != span:
                raise CheckError(f"{self.where()}: {name} is declared twice with different widths")
            module.ranges[name] = span
            if direction:
                if name not in module.ports:
                    raise CheckError(f"{self.where()}: {name} is declared {direction} but is no port")
                module.directions[name] = direction
            if self.accept(";"):
                return
            self.expect(",")

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.accept("}"):
                    return bits
                self.expect(",")
        kind, value, _ = self.peek()
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.accept("["):
            high = self.number()
            low = self.number() if self.accept(":") else high
            self.expect("]")
            return module.bits(name, high, low)
        return module.bits(name)

    def assignment(self, module):
        while True:
            targets = self.expression(module)
            self.expect("=")
            sources = self.expression(module)
            if len(targets) != len(sources) or any(bit[0] is None for bit in targets):
                raise CheckError(f"{self.where()}: assignment of {len(sources)} bits to {len(targets)}")
            module.assigns.extend(zip(targets, sources))
            if self.accept(";"):
                return
            self.expect(",")

    def instance(self, module):
        cell = self.identifier()
        name = self.identifier()
        if name in module.instances:
            raise CheckError(f"{self.where()}: instance {name} is defined twice")
        self.expect("(")
        pins = {}
        while not self.accept(")"):
            if pins:
                self.expect(",")
            self.expect(".")
            pin = self.identifier()
            if pin in pins:
                raise CheckError(f"{self.where()}: pin {pin} of {name} is connected twice")
            self.expect("(")
            if self.accept(")"):
                pins[pin] = []
                continue
            pins[pin] = self.expression(module)
            self.expect(")")
        self.expect(";")
        module.instances[name] = (cell, pins)


def read_netlist(path, top):
    modules = Parser(path).modules()
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    module = modules[top]
    for name, (cell, _) in module.instances.items():
        if cell in modules:
            raise CheckError(f"{path}: {name} is an instance of module {cell}, so the netlist is not flat")
    return module


# CONNECTIVITY
class Result:
    def __init__(self, state, text):
        self.state = state       # tree, gated, high or fail
        self.text = text

    @property
    def passed(self):
        return self.state != "fail"


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        for name, direction in module.directions.items():
            if direction != "output":
                for bit in module.bits(name):
                    self.drive(bit, ("port", name))
        for name, (cell, pins) in module.instances.items():
            kind = cells.get(cell)
            if kind is None:
                raise CheckError(f"{name}: cell {cell} is in no Liberty file")
            for pin, bits in pins.items():
                direction = kind.pins.get(pin)
                if direction not in ("input", "output", "inout"):
                    raise CheckError(f"{name}: {cell} has no pin {pin}")
                if direction == "input":
                    continue
                for bit in bits:
                    if bit[0] is None:
                        raise CheckError(f"{name}/{pin} drives the constant {show(bit)}")
                    self.drive(bit, ("cell", name, pin))
        for target, source in module.assigns:
            self.drive(target, ("assign", source))

    def drive(self, bit, driver):
        if bit in self.drivers:
            raise CheckError(f"net {show(bit)} has two drivers: {self.describe(self.drivers[bit])} and "
                             f"{self.describe(driver)}")
        self.drivers[bit] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "assign":
            return f"an assignment from {show(driver[1])}"
        return f"{driver[1]}/{driver[2]}"

    def kind(self, name):
        return self.cells[self.module.instances[name][0]]

    def tree_input(self, name, pin):
        """Input that a clock tree cell's output follows, and whether it inverts."""
        cell = self.module.instances[name][0]
        kind = self.cells[cell]
        if TREE_CELLS.fullmatch(cell) and kind.buffer_input(pin):
            function = kind.functions[pin]
            return kind.buffer_input(pin), (function.count("!") + function.count("'")) % 2 == 1
        if GATE_CELLS.fullmatch(cell) and kind.clock_gate and pin == kind.clock_gate["output"]:
            return kind.clock_gate["clock"], False
        return None, False

    def trace(self, bit, clock):
        """Follow one clock pin's net back through the tree to its source."""
        net = bit
        depth = inverters = gates = 0
        seen = set()
        while True:
            above = f", {counted(depth, 'cell')} up from {show(net)}" if depth else ""
            if bit[0] is None:
                level = {"0": "low", "1": "high"}.get(bit[1], f"to {show(bit)}")
                state = "high" if bit[1] == "1" and not depth else "fail"
                return Result(state, f"tied {level} by the constant {show(bit)}{above}")
            if bit in seen or len(seen) > DEPTH_LIMIT:
                return Result("fail", f"the tree above {show(net)} loops or runs past {DEPTH_LIMIT} cells")
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                return Result("fail", f"net {show(bit)} has no driver{above}")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                where = f"at {show(net)}, depth {depth}"
                if driver[1] != clock:
                    return Result("fail", f"reached from port {driver[1]}, not {clock}, {where}")
                phase = "inverted" if inverters % 2 else "not inverted"
                return Result("tree", f"on the {clock} tree {where}, {counted(gates, 'clock gate')}, "
                                      f"{phase} ({counted(inverters, 'inverter')})")

            _, name, pin = driver
            cell = self.module.instances[name][0]
            kind = self.cells[cell]
            value = kind.constant(pin)
            if value is not None:
                text = f"tied {'high' if value else 'low'} by {name}/{pin} on {show(bit)}{above}"
                if cell != TIE_CELL:
                    return Result("fail", f"{text}, a {cell}, not a {TIE_CELL}")
                return Result("high" if value and not depth else "fail", text)
            source, inverting = self.tree_input(name, pin)
            if source is None:
                return Result("fail", f"net {show(bit)} is driven by {name}/{pin}, a {cell}, which is no clock tree "
                                      f"cell{above}")

            depth += 1
            inverters += inverting
            gates += GATE_CELLS.fullmatch(cell) is not None
            bits = self.module.instances[name][1].get(source, [])
            if len(bits) != 1:
                return Result("fail", f"{name}/{source} is not connected, {counted(depth, 'cell')} up from {show(net)}")
            bit = bits[0]

    def gate_driver(self, bit):
        """The clock gate that drives a net through buffers alone, and the number of buffers, else None."""
        buffers = 0
        seen = set()
        while bit[0] is not None and bit not in seen and len(seen) <= DEPTH_LIMIT:
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return None
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, name, pin = driver
            cell, pins = self.module.instances[name]
            kind = self.cells[cell]
            if GATE_CELLS.fullmatch(cell) and kind.clock_gate and pin == kind.clock_gate["output"]:
                return name, buffers
            source, inverting = self.tree_input(name, pin)
            if source is None or inverting or len(pins.get(source, [])) != 1:
                return None
            buffers += 1
            bit = pins[source][0]
        return None

    def test_enable(self, name):
        """Whether a clock gate's test enable is tied low, and the text that says so."""
        cell, pins = self.module.instances[name]
        tests = [pin for pin, role in self.cells[cell].gate_roles.items() if role == "clock_gate_test_pin"]
        if not tests:
            return True, "no test enable"
        pin = tests[0]
        if len(pins.get(pin, [])) != 1:
            return False, f"{pin} not connected"
        bit = pins[pin][0]
        first = bit
        inverted = False
        buffers = 0

        # Antenna repair may put buffers on a tie net, so buffers and
        # inverters are followed back to the tie.
        for _ in range(DEPTH_LIMIT):
            driver = self.drivers.get(bit)
            if bit[0] is None or driver is None:
                break
            if driver[0] == "assign":
                bit = driver[1]
                continue
            source, inverts = self.tree_input(driver[1], driver[2]) if driver[0] == "cell" else (None, False)
            if source is None:
                break
            source_pins = self.module.instances[driver[1]][1].get(source, [])
            if len(source_pins) != 1:
                break
            inverted ^= inverts
            buffers += 1
            bit = source_pins[0]
        through = f" through {counted(buffers, 'buffer')}" if buffers else ""
        if bit[0] is None:
            if bit[1] == ("1" if inverted else "0"):
                return True, f"{pin} tied low by the constant {show(bit)}{through}"
            return False, f"{pin} tied to {show(bit)}{through}, not low"
        driver = self.drivers.get(bit)
        if driver and driver[0] == "cell" and self.kind(driver[1]).constant(driver[2]) == (1 if inverted else 0):
            return True, f"{pin} tied low by {driver[1]}/{driver[2]} on {show(bit)}{through}"
        return False, f"{pin} on {show(first)}, not tied low"

    def gated(self, gate, clock):
        """A pin behind its own clock gate whose clock pin is on the tree, with the gate's test enable tied low.

        None where the gate's clock pin is off the tree, so that the trace through the gate tells why.
        """
        name, buffers = gate
        cell, pins = self.module.instances[name]
        clock_pin = self.cells[cell].clock_gate["clock"]
        if len(pins.get(clock_pin, [])) != 1:
            return None
        above = self.trace(pins[clock_pin][0], clock)
        if above.state != "tree":
            return None
        where = f"gated by {name} ({cell}) through {counted(buffers, 'buffer')}"
        tied, test = self.test_enable(name)
        if not tied:
            return Result("fail", f"{where}, {test}")
        return Result("gated", f"{where}, {test}, and its {clock_pin} is {above.text}")

    def sram_pins(self):
        """(instance, pin, bits) of every SRAM clock pin, by instance name."""
        found = []
        for name in sorted(self.module.instances):
            cell, pins = self.module.instances[name]
            if not SRAM_CELLS.fullmatch(cell):
                continue
            clock_pins = self.cells[cell].clock_pins
            if not clock_pins:
                raise CheckError(f"the Liberty of {cell} names no clock pin")
            for pin in sorted(clock_pins):
                found.append((name, pin, pins.get(pin, [])))
        if not found:
            raise CheckError("the netlist holds no SRAM instance (sky130_sram_*)")
        return found

    def results(self, clock):
        found = {}
        for name, pin, bits in self.sram_pins():
            if not bits:
                found[name, pin] = Result("fail", "clock pin not connected")
            elif len(bits) != 1:
                found[name, pin] = Result("fail", f"clock pin connected to {len(bits)} bits")
            else:
                gate = self.gate_driver(bits[0])
                found[name, pin] = (self.gated(gate, clock) if gate else None) or self.trace(bits[0], clock)
        return found

    def tree_nets(self, port):
        """Nets reached from a port forward through clock tree cells, with their depth."""
        loads = {}
        for name, (cell, pins) in self.module.instances.items():
            kind = self.cells[cell]
            for pin, bits in pins.items():
                if kind.pins[pin] == "input" and len(bits) == 1:
                    loads.setdefault(bits[0], []).append((name, pin))
        depth = {bit: 0 for bit in self.module.bits(port)}
        frontier = list(depth)
        while frontier:
            reached = []
            for bit in frontier:
                for name, pin in loads.get(bit, []):
                    kind = self.kind(name)
                    for output, direction in kind.pins.items():
                        if direction != "output" or self.tree_input(name, output)[0] != pin:
                            continue
                        for target in self.module.instances[name][1].get(output, []):
                            if target not in depth:
                                depth[target] = depth[bit] + 1
                                reached.append(target)
            frontier = reached
        return depth


# REPORT
def report_lines(results, clock, netlist):
    lines = []
    for (name, pin), result in results.items():
        lines.append(f"{'PASS' if result.passed else 'FAIL'} {name}/{pin}: {result.text}")
    failed = sum(not result.passed for result in results.values())
    on_tree = sum(result.state == "tree" for result in results.values())
    tied = sum(result.state == "high" for result in results.values())
    gated = sum(result.state == "gated" or result.text.startswith("gated by") for result in results.values())
    if failed:
        legal = f"on the {clock} tree, gated from it, nor tied high" if gated else f"on the {clock} tree nor tied high"
        lines.append(f"SRAM CLOCKS FAIL {netlist}: {failed} of {len(results)} clock pins neither {legal}")
    else:
        lines.append(f"SRAM CLOCKS PASS {netlist}: {len(results)} clock pins, {on_tree} on the {clock} tree, "
                     + (f"{gated} gated from it, " if gated else "") + f"{tied} tied high")
    return lines, failed


# FAULTS
# Each fault is planted on a copy of the parsed netlist and must turn its
# pin from a pass into a failure.
def with_pin(module, name, pin, bits, extra=None):
    planted = copy.copy(module)
    planted.instances = dict(module.instances)
    cell, pins = planted.instances[name]
    planted.instances[name] = (cell, {**pins, pin: bits})
    if extra:
        planted.instances.update(extra)
    return planted


def tie_low_fault(design, results):
    tree = [key for key, result in results.items() if result.state in ("tree", "gated")]
    if not tree:
        return None
    name, pin = tree[0]
    for bit, driver in design.drivers.items():
        if driver[0] == "cell" and design.module.instances[driver[1]][0] == TIE_CELL \
                and design.kind(driver[1]).constant(driver[2]) == 0:
            return (name, pin), f"{name}/{pin} moved to {show(bit)} ({driver[1]}/{driver[2]})", \
                with_pin(design.module, name, pin, [bit])
    bit = ("sram_clocks_fault_low", None)
    extra = {"sram_clocks_fault_tie": (TIE_CELL, {"LO": [bit]})}
    return (name, pin), f"{name}/{pin} moved to a new tie cell's LO", with_pin(design.module, name, pin, [bit], extra)


def other_clock_fault(design, results, port):
    tree = [key for key, result in results.items() if result.state in ("tree", "gated")]
    if not tree:
        return None
    name, pin = tree[-1]
    if port in design.module.directions:
        depth = design.tree_nets(port)
        bit = max(depth, key=lambda bit: (depth[bit], show(bit)))
        where = f"{show(bit)} of the {port} tree, depth {depth[bit]}"
    else:
        data = [bit for bit, driver in design.drivers.items()
                if driver[0] == "cell" and design.kind(driver[1]).sequential]
        if not data:
            raise CheckError(f"no port {port} and no register output to plant a fault on")
        bit = data[0]
        where = f"data net {show(bit)} (no port {port})"
    return (name, pin), f"{name}/{pin} moved to {where}", with_pin(design.module, name, pin, [bit])


def high_to_low_fault(design, results):
    tied = [key for key, result in results.items() if result.state == "high"]
    if not tied:
        return None
    name, pin = tied[0]
    bit = design.module.instances[name][1][pin][0]
    while bit[0] is not None and design.drivers[bit][0] == "assign":
        bit = design.drivers[bit][1]
    if bit[0] is None:
        planted = with_pin(design.module, name, pin, [(None, "0")])
        return (name, pin), f"{name}/{pin} tied to 1'b0 instead of 1'b1", planted
    _, tie, output = design.drivers[bit]
    pins = design.module.instances[tie][1]
    low = [other for other in design.kind(tie).pins if design.kind(tie).constant(other) == 0]
    if not low:
        raise CheckError(f"{tie} has no low output to plant a fault on")
    swapped = {key: value for key, value in pins.items() if key not in (output, low[0])}
    swapped[low[0]] = pins[output]
    if pins.get(low[0]):
        swapped[output] = pins[low[0]]
    planted = copy.copy(design.module)
    planted.instances = dict(design.module.instances)
    planted.instances[tie] = (design.module.instances[tie][0], swapped)
    return (name, pin), f"{tie}/{output} on {show(bit)} replaced by {low[0]}", planted


def with_gate_pin(design, key, role, bit):
    """The planted copy and text for a pin's clock gate with one pin moved to another net."""
    name, _ = design.gate_driver(design.module.instances[key[0]][1][key[1]][0])
    cell, pins = design.module.instances[name]
    kind = design.kind(name)
    pin = kind.clock_gate["clock"] if role == "clock" else \
        next((other for other, found in kind.gate_roles.items() if found == "clock_gate_test_pin"), None)
    if pin is None:
        return None
    return key, f"{name}/{pin} moved to {show(bit)}", with_pin(design.module, name, pin, [bit])


def gate_off_tree_fault(design, results):
    gated = [key for key, result in results.items() if result.state == "gated"]
    data = [bit for bit, driver in design.drivers.items() if driver[0] == "cell" and design.kind(driver[1]).sequential]
    if not gated or not data:
        return None
    fault = with_gate_pin(design, gated[0], "clock", data[0])
    return fault[0], fault[1] + " (a register output)", fault[2]


def gate_test_enable_fault(design, tested, port):
    if not tested or port not in design.module.directions:
        return None
    return with_gate_pin(design, tested[-1], "test", design.module.bits(port)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final routed netlist, flat")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and of the SRAM macros")
    parser.add_argument("--top", default="rapd")
    parser.add_argument("--clock", default="clk", help="the clock port that every SRAM port must be on")
    parser.add_argument("--other-clock", default="csr_clk", help="clock port whose tree a planted fault uses")
    parser.add_argument("--out", required=True, help="folder for the report")
    parser.add_argument("--scan-enable", default="scan_en", help="port that a planted fault puts on a gate's test enable")
    parser.add_argument("--faults", action="store_true",
                        help="also plant a tie low, a move to the other clock's tree, a high tie turned low, and on a "
                             "gated pin its gate's clock moved to a data net and its test enable moved to scan enable")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        for path in args.lib:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        cells = liberty.read(args.lib)
        module = read_netlist(args.netlist, args.top)
        if args.clock not in module.directions or module.directions[args.clock] != "input":
            raise CheckError(f"{args.netlist}: no input port {args.clock}")
        design = Design(module, cells)
        results = design.results(args.clock)
        lines, failed = report_lines(results, args.clock, args.netlist)
        print("\n".join(lines))
        status = 1 if failed else 0

        if args.faults:
            gated = [key for key, result in results.items() if result.state == "gated"]
            tested = [key for key in gated if design.test_enable(design.gate_driver(
                design.module.instances[key[0]][1][key[1]][0])[0])[1] != "no test enable"]
            faults = (("tie_low", tie_low_fault(design, results), True),
                      ("other_clock", other_clock_fault(design, results, args.other_clock), True),
                      ("high_to_low", high_to_low_fault(design, results), False),
                      ("gate_off_tree", gate_off_tree_fault(design, results), bool(gated)),
                      ("gate_test_enable", gate_test_enable_fault(design, tested, args.scan_enable), bool(tested)))
            missed = []
            for label, fault, required in faults:
                if fault is None and label.startswith("gate_") and not required:
                    continue
                if fault is None:
                    line = f"FAULT {label}: not planted, no SRAM clock pin is " + \
                        (f"on the {args.clock} tree" if label in ("tie_low", "other_clock") else
                         "tied high" if label == "high_to_low" else "gated")
                    if required:
                        missed.append(label)
                        line += ", FAIL"
                else:
                    key, text, planted = fault
                    result = Design(planted, cells).results(args.clock)[key]
                    caught = results[key].passed and not result.passed
                    line = f"FAULT {label}: {text}: {'caught' if caught else 'MISSED'}, {result.text}"
                    if not caught:
                        missed.append(label)
                print(line)
                lines.append(line)
            line = f"SRAM CLOCKS FAULTS {'MISSED: ' + ', '.join(missed) if missed else 'ALL CAUGHT'}"
            print(line)
            lines.append(line)
            if missed:
                status = 1
    except (CheckError, ValueError, OSError) as error:
        lines.append(f"SRAM CLOCKS FAIL {args.netlist}: {error}")
        print(lines[-1])
        status = 1

    try:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, REPORT), "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"SRAM CLOCKS FAIL: report not written: {error}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
