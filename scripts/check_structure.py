#!/usr/bin/env python3
"""Hold a gate-level netlist to the reset rules of registers at SRAM pins and across clock domains."""
import argparse
import json
import os
import re
import subprocess
import sys

import liberty

# Address, data, mask, select and write enable of the kits' SRAMs
SRAM_PINS = r"^(csb|web|wmask|addr|din)\d+$|^[AB]_(MEN|WEN|REN|ADDR|DIN|BM)$"
CONSTANTS = {"0": 0, "1": 1}


class CheckError(Exception):
    pass


# NETLIST
def write_json(netlist, libs, top, out, yosys, timeout):
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_verilog {netlist}; hierarchy -check -top {top}; write_json {out}"
    log = out + ".log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run([yosys, "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CheckError(f"{yosys} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"reading the netlist took over {timeout} s, see {log}")
    if result.returncode != 0 or not os.path.exists(out):
        raise CheckError(f"the netlist could not be read (exit {result.returncode}), see {log}")


class Design:
    def __init__(self, path, top, cells):
        modules = json.load(open(path))["modules"]
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        module = modules[top]
        self.cells = {}
        self.kinds = {}
        self.drivers = {}
        self.inputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.drive(bit, ("port", name, index))
        for name, instance in module["cells"].items():
            kind = cells.get(instance["type"])
            if kind is None:
                raise CheckError(f"cell {name} of type {instance['type']} is in no Liberty file")
            self.cells[name] = instance["connections"]
            self.kinds[name] = kind
            for pin, bits in instance["connections"].items():
                direction = kind.pins.get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {instance['type']} has no pin {pin}")
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.drive(bit, (name, pin, index))
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not net.get("hide_name") or bit not in self.names:
                    self.names.setdefault(bit, name)

    def drive(self, bit, driver):
        if bit in CONSTANTS:
            return
        if bit in self.drivers:
            raise CheckError(f"net {bit} has two drivers: {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def pin_bits(self, cell, pin):
        return self.cells[cell].get(pin, [])

    def constant(self, bit, depth=0):
        """0 or 1 where a net is tied, through buffers and inverters."""
        if bit in CONSTANTS:
            return CONSTANTS[bit]
        driver = self.drivers.get(bit)
        if driver is None or driver[0] == "port" or depth > 16:
            return None
        cell, pin, _ = driver
        kind = self.kinds[cell]
        value = kind.constant(pin)
        if value is not None:
            return value
        source = kind.buffer_input(pin)
        if source is None:
            return None
        value = self.constant(self.pin_bits(cell, source)[0], depth + 1)
        if value is None:
            return None
        inverted = kind.functions[pin].count("!") + kind.functions[pin].count("'")
        return value ^ (inverted % 2)


# CLOCK DOMAINS
def clock_domain(design, bit, clocks, seen=0):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    if seen > 64:
        raise CheckError(f"clock net {design.names.get(bit, bit)} has no source within 64 cells")
    driver = design.drivers.get(bit)
    if driver is None:
        raise CheckError(f"clock net {design.names.get(bit, bit)} is undriven or constant")
    if driver[0] == "port":
        if driver[1] not in clocks:
            raise CheckError(f"clock net {design.names.get(bit, bit)} comes from port {driver[1]}, no clock")
        return driver[1]
    cell, pin, _ = driver
    kind = design.kinds[cell]
    if kind.clock_gate is not None and pin == kind.clock_gate["output"]:
        return clock_domain(design, design.pin_bits(cell, kind.clock_gate["clock"])[0], clocks, seen + 1)
    source = kind.buffer_input(pin)
    if source is not None:
        return clock_domain(design, design.pin_bits(cell, source)[0], clocks, seen + 1)
    raise CheckError(f"clock net {design.names.get(bit, bit)} is driven by {cell} ({kind.name}), "
                     "neither a buffer nor a clock gate")


# FAN-IN
class Cones:
    """Registers whose outputs reach a net through combinational cells only."""

    def __init__(self, design, registers):
        self.design = design
        self.index = {name: number for number, name in enumerate(registers)}
        self.registers = registers
        self.memo = {}

    def inputs_of(self, cell):
        kind = self.design.kinds[cell]
        bits = []
        for pin, direction in kind.pins.items():
            if direction == "input":
                bits.extend(self.design.pin_bits(cell, pin))
        return bits

    def sources(self, start):
        stack = [(start, False)]
        on_path = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo and not expanded:
                continue
            driver = self.design.drivers.get(bit)
            if bit in CONSTANTS or driver is None or driver[0] == "port":
                self.memo[bit] = 0
                continue
            cell = driver[0]
            kind = self.design.kinds[cell]
            if cell in self.index:
                self.memo[bit] = 1 << self.index[cell]
                continue
            if kind.macro or kind.clock_gate is not None or kind.constant(driver[1]) is not None:
                self.memo[bit] = 0
                continue
            inputs = self.inputs_of(cell)
            if expanded:
                on_path.discard(bit)
                value = 0
                for source in inputs:
                    value |= self.memo.get(source, 0)
                self.memo[bit] = value
                continue
            if bit in on_path:
                raise CheckError(f"combinational loop through {cell}")
            on_path.add(bit)
            stack.append((bit, True))
            for source in inputs:
                if source not in self.memo:
                    if source in on_path:
                        raise CheckError(f"combinational loop through {cell}")
                    stack.append((source, False))
        return self.memo[start]

    def names(self, value):
        found = []
        number = 0
        while value:
            if value & 1:
                found.append(self.registers[number])
            value >>= 1
            number += 1
        return found


# CHECKS
def asynchronous_controls(design, cell):
    """Clear and preset pins that are not tied to their inactive level."""
    kind = design.kinds[cell]
    active = []
    for pin, level in kind.asynchronous_pins().items():
        bits = design.pin_bits(cell, pin)
        if not bits:
            continue
        value = design.constant(bits[0])
        if value is None or value == level:
            active.append(f"{pin}={design.names.get(bits[0], bits[0])}")
    return active


def analyse(design, clocks, sram_pins):
    registers = sorted(name for name, kind in design.kinds.items() if kind.sequential)
    domain = {}
    for name in registers:
        pin = design.kinds[name].clock_pin()
        if pin is None:
            raise CheckError(f"{name} ({design.kinds[name].name}) has no single clock pin")
        domain[name] = clock_domain(design, design.pin_bits(name, pin)[0], clocks)
    cones = Cones(design, registers)

    # sinks: register data pins, clock gate enables, macro inputs; each with its domain
    sinks = []
    macro_pins = []
    for name, kind in sorted(design.kinds.items()):
        if kind.sequential:
            for pin in kind.data_pins():
                sinks.append((name, pin, domain[name]))
        elif kind.clock_gate is not None:
            gate_domain = clock_domain(design, design.pin_bits(name, kind.clock_gate["clock"])[0], clocks)
            for pin in kind.clock_gate["enables"]:
                sinks.append((name, pin, gate_domain))
        elif kind.macro:
            macro_domains = {clock_domain(design, design.pin_bits(name, pin)[0], clocks)
                             for pin in kind.clock_pins if design.pin_bits(name, pin)
                             and design.constant(design.pin_bits(name, pin)[0]) is None}
            if len(macro_domains) != 1:
                raise CheckError(f"macro {name} is clocked from {sorted(macro_domains) or 'no clock'}")
            macro_domain = macro_domains.pop()
            for pin, direction in kind.pins.items():
                if direction == "input" and pin not in kind.clock_pins:
                    sinks.append((name, pin, macro_domain))
                    if re.match(sram_pins, pin):
                        macro_pins.append((name, pin))

    sram_sources = {}
    for macro, pin in macro_pins:
        for bit in design.pin_bits(macro, pin):
            for register in cones.names(cones.sources(bit)):
                sram_sources.setdefault(register, set()).add(f"{macro}/{pin}")

    crossing_sources = {}
    for cell, pin, sink_domain in sinks:
        for bit in design.pin_bits(cell, pin):
            for register in cones.names(cones.sources(bit)):
                if domain[register] != sink_domain:
                    crossing_sources.setdefault(register, set()).add(f"{cell}/{pin}")
    return registers, domain, sram_sources, crossing_sources, len(macro_pins)


def check(args, netlist, label, cells):
    os.makedirs(args.out, exist_ok=True)
    json_path = os.path.join(args.out, f"{label}.json")
    write_json(netlist, args.lib, args.top, json_path, args.yosys, args.timeout)
    design = Design(json_path, args.top, cells)
    registers, domain, sram_sources, crossing_sources, pin_count = analyse(design, args.clock, args.sram_pins)
    if not registers:
        raise CheckError("the netlist holds no registers")
    if not sram_sources:
        raise CheckError("no register reaches an SRAM pin, so the SRAM pins were not found")

    lines = []
    failures = []
    counts = {clock: sum(1 for name in registers if domain[name] == clock) for clock in args.clock}
    lines.append(f"registers {len(registers)} ({', '.join(f'{clock} {count}' for clock, count in counts.items())})")
    for title, group in (("at SRAM pins", sram_sources), ("read by the other clock domain", crossing_sources)):
        bad = 0
        for register in sorted(group):
            controls = asynchronous_controls(design, register)
            if controls:
                bad += 1
                sinks = sorted(group[register])
                failures.append(f"{register} ({design.kinds[register].name}, {domain[register]}) {title} has "
                                f"asynchronous {' '.join(controls)}; reaches {sinks[0]}"
                                + (f" and {len(sinks) - 1} more" if len(sinks) > 1 else ""))
        lines.append(f"registers {title}: {len(group)} checked, {bad} with an asynchronous reset or set")
    lines.append(f"SRAM pins traced: {pin_count}")
    for register in sorted(crossing_sources):
        sinks = sorted(crossing_sources[register])
        lines.append(f"  crossing {register} ({domain[register]}) -> {sinks[0]}"
                     + (f" and {len(sinks) - 1} more" if len(sinks) > 1 else ""))
    return lines, failures, design


# FAULTS
# A copy of the netlist in which one register of a group gets an
# asynchronous reset from its own domain's reset net.
def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"(?m)^\s*(\S+)\s+" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        raise CheckError(f"instance {name} not found in the netlist text")
    end = text.index(";", match.end())
    return match.start(1), match.end(1), end


def plant(design, cells, group, domain, netlist, out):
    kinds = design.kinds
    text = open(netlist).read()
    for register in sorted(group):
        kind = kinds[register]
        if asynchronous_controls(design, register):
            continue
        twin = None
        for candidate in cells.values():
            extra = set(candidate.pins) - set(kind.pins)
            levels = candidate.asynchronous_pins() if candidate.sequential == "ff" else {}
            if (candidate.sequential == "ff" and len(extra) == 1 and set(levels) == extra
                    and set(kind.pins) <= set(candidate.pins)
                    and candidate.state.get("next_state") == kind.state.get("next_state")
                    and candidate.state.get("clocked_on") == kind.state.get("clocked_on")
                    and not kind.asynchronous_pins()):
                twin = (candidate, extra.pop())
                break
        tied = [pin for pin in kind.asynchronous_pins() if design.pin_bits(register, pin)]
        if twin is None and not tied:
            continue
        pin = twin[1] if twin else tied[0]
        # reset text from another register of the domain whose pin is live
        donor_text = None
        for other in sorted(kinds):
            if other != register and kinds[other].sequential == "ff" and domain.get(other) == domain[register]:
                for other_pin in asynchronous_controls(design, other):
                    if other_pin.split("=")[0] == pin:
                        start, _, end = instance_span(text, other)
                        found = re.search(r"\." + pin + r"\s*\(([^()]*)\)", text[start:end])
                        if found:
                            donor_text = found.group(1).strip()
                            break
            if donor_text:
                break
        if not donor_text:
            continue
        start, type_end, end = instance_span(text, register)
        body = text[type_end:end]
        if twin:
            body = re.sub(r"\(\s*\.", f"(.{pin}({donor_text}), .", body, count=1)
            mutated = text[:start] + twin[0].name + body + text[end:]
        else:
            body = re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({donor_text})", body, count=1)
            mutated = text[:start] + kind.name + body + text[end:]
        with open(out, "w") as stream:
            stream.write(mutated)
        return f"{register} given {pin}({donor_text})"
    raise CheckError("no register of the group could be given an asynchronous reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of cells and macros")
    parser.add_argument("--top", default="rapd")
    parser.add_argument("--clock", action="append", help="clock ports (default clk and csr_clk)")
    parser.add_argument("--sram-pins", default=SRAM_PINS, help="regular expression of the SRAM input pins")
    parser.add_argument("--out", required=True, help="folder for the JSON netlist and the report")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for reading the netlist")
    parser.add_argument("--faults", action="store_true",
                        help="also give one register of each group an asynchronous reset and require a failure")
    args = parser.parse_args()
    args.clock = args.clock or ["clk", "csr_clk"]

    try:
        for path in [args.netlist] + args.lib:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        cells = liberty.read(args.lib)
        lines, failures, design = check(args, args.netlist, "netlist", cells)
        report = lines + [f"FAIL {failure}" for failure in failures]
        report.append(f"STRUCTURE {'FAIL' if failures else 'PASS'} {args.netlist}")
        with open(os.path.join(args.out, "structure.rpt"), "w") as stream:
            stream.write("\n".join(report) + "\n")
        print("\n".join(line for line in report if not line.startswith("  ")))
        status = 1 if failures else 0

        if args.faults:
            registers, domain, sram_sources, crossing_sources, _ = analyse(design, args.clock, args.sram_pins)
            for label, group in (("sram_reset", sram_sources), ("crossing_reset", crossing_sources)):
                bad_netlist = os.path.join(args.out, f"fault_{label}.v")
                planted = plant(design, cells, group, domain, args.netlist, bad_netlist)
                _, fault_failures, _ = check(args, bad_netlist, f"fault_{label}", cells)
                caught = any(failure.startswith(planted.split(" ")[0] + " ") for failure in fault_failures)
                print(f"FAULT {label}: {planted}: {'caught' if caught else 'MISSED'}"
                      + (f" ({fault_failures[0]})" if caught else ""))
                if not caught:
                    status = 1
        return status
    except (CheckError, ValueError, OSError) as error:
        print(f"STRUCTURE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
