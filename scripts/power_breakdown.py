#!/usr/bin/env python3
"""Split sign-off's instance power of a layout by unit and by class."""
import argparse
import collections
import re
import sys

# UNITS
# The first rule that matches an instance name wins. Cells that the layout
# added without a hierarchical name are given to the units they serve.
UNIT_RULES = [
    ("capture", r"(u_capture|u_capture_clock_gate|u_capture_reset_sync|capture_tail)\b"),
    ("FFT lanes", r"u_fft\.g_lane\["),
    ("crossbar", r"u_fft\.u_xbar\b"),
    ("FFT control and twiddles", r"(u_fft|u_fft_clock_gate)\b"),
    ("correlator", r"(u_correlator|u_correlator_clock_gate)\b"),
    ("peak and cancel", r"(u_peak|u_peak_clock_gate|u_cancel|u_cancel_clock_gate)\b"),
    ("report", r"(u_report|u_report_clock_gate)\b"),
    ("registers", r"(u_csr|u_csr_clock_gate|u_csr_reset_sync|u_csr_reset_seen|csr_reset_active)\b"),
    ("control and resets", r"(u_ctrl|u_ctrl_clock_gate|u_reset_sync|u_core_reset_seen|reset_active)\b"),
    ("memory wrappers", r"(u_bank_ram|u_plane_ram|u_preamble_ram|u_capture_ram|eco\d+_deselect)"),
    ("scan", r"(scan_en_buffer|scan_lockup)"),
    ("ports", r"(input|output)\d+$"),
    ("spare cells", r"spare_"),
    ("fill and taps", r"(FILLER|TAP_|PHY_)"),
]
UNITS = [name for name, _ in UNIT_RULES]
CLASSES = ["clock network", "SRAM clock pins", "register clock pins", "registers", "combinational"]

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df\w+|s?edf\w+|dl\w*x\w+|dlr\w+|dfb\w+)$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|dlybuf\w*)_\d+$")
SRAM = re.compile(r"sky130_sram_\w+$")
SRAM_CLOCK_PIN = re.compile(r"clk[01]$")
TYPICAL_SLEW_INDEX = 3          # 0.122 ns, the clock tree's slew at its leaves
LIBERTY_ENERGY = "13.8 pJ (32x512), 9.59 pJ (32x256), 9.39 pJ (8x1024), selected or not"


class BreakdownError(Exception):
    pass


def unit_of(name):
    for unit, pattern in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    return None


# INPUTS
def read_instances(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise BreakdownError(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], float(fields[5]))
    if not power:
        raise BreakdownError(f"{path}: no instances")
    return power


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


def read_activity(path):
    """Pin name with '.' before the pin -> transitions a second."""
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = line_pattern.match(line)
            if not match:
                raise BreakdownError(f"{path}:{number}: not understood")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_clock_energy(path, cells):
    """Cell -> mean internal energy in pJ of one transition at its clock pin."""
    energy = {}
    text = open(path).read()
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            raise BreakdownError(f"{path}: no cell {cell}")
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        match = re.search(r'pin \("(CLK|CLK_N|GATE|GATE_N)"\) \{.*?internal_power \(\) \{(.*?)\n {12}\}', body, re.S)
        if not match:
            raise BreakdownError(f"{path}: {cell} has no clock pin energy")
        values = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r' \("\w+"\) \{.*?values\("([^"]+)"\)', match.group(2), re.S)
            if not table:
                raise BreakdownError(f"{path}: {cell} has no {kind} at its clock pin")
            values.append(float(table.group(1).split(",")[TYPICAL_SLEW_INDEX]))
        energy[cell] = (sum(values) / 2, match.group(1))
    return energy


# CLOCK NETWORK
def clock_network(instances, roots):
    """Instances that drive clock nets, and the registers each one clocks."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    network = {}
    frontier = list(roots)
    seen = set(frontier)
    drivers_of = {}
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            output = None
            if CLOCK_GATE.match(cell) and pin == "CLK":
                output = pins.get("GCLK")
            elif BUFFER.match(cell) and pin == "A":
                output = pins.get("X", pins.get("Y"))
            if output is None:
                continue
            network[name] = output
            drivers_of[output] = name
            if output not in seen:
                seen.add(output)
                frontier.append(output)
    return network, loads


def sinks_below(name, network, loads, instances, memo):
    """Unit -> count of register and SRAM clock pins below a clock cell."""
    if name in memo:
        return memo[name]
    counts = collections.Counter()
    memo[name] = counts
    for load, pin in loads[network[name]]:
        if load == name:
            continue
        if load in network:
            counts.update(sinks_below(load, network, loads, instances, memo))
        else:
            counts[unit_of(load) or "control and resets"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run read")
    parser.add_argument("--lib", required=True, help="typical cell Liberty")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeat)")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--base", help="breakdown.rpt of the layout to compare with")
    parser.add_argument("--sram-saving", type=float, help="least saving of the SRAM estimate against --base, percent")
    args = parser.parse_args()
    if (args.base is None) != (args.sram_saving is None):
        parser.error("--base and --sram-saving go together")

    try:
        power = read_instances(args.instances)
        instances = read_netlist(args.netlist)
        activity = read_activity(args.activity)
    except (OSError, BreakdownError) as error:
        print(f"BREAKDOWN ERROR {error}")
        return 1

    missing = [name for name in instances if name not in power and not SRAM.match(instances[name][0])]
    if missing:
        print(f"BREAKDOWN ERROR {len(missing)} netlist instances have no power, {missing[0]} first")
        return 1
    # Fill, decap and tap cells are in the layout but not in its netlist.
    extra = [name for name in power if name not in instances and unit_of(name) != "fill and taps"]
    if extra:
        print(f"BREAKDOWN ERROR {len(extra)} instances of the power report are not in the netlist, {extra[0]} first")
        return 1

    network, loads = clock_network(instances, args.clock or ["clk", "csr_clk"])
    sequential_cells = sorted({cell for cell, _ in instances.values() if SEQUENTIAL.match(cell)})
    try:
        energy = read_clock_energy(args.lib, sequential_cells)
    except (OSError, BreakdownError) as error:
        print(f"BREAKDOWN ERROR {error}")
        return 1

    # DATA CELLS WITHOUT A UNIT
    # A buffer, hold or repair cell belongs to the unit of what it drives,
    # found through any further such cells.
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"):
                drivers[net] = name
    resolved = {}

    def data_unit(name, depth=0):
        if name in resolved:
            return resolved[name]
        resolved[name] = None
        unit = unit_of(name)
        if unit is None and depth < 40:
            cell, pins = instances[name]
            votes = collections.Counter()
            for pin, net in pins.items():
                if drivers.get(net) != name:
                    continue
                for load, _ in loads[net]:
                    if load == name:
                        continue
                    load_unit = data_unit(load, depth + 1)
                    if load_unit:
                        votes[load_unit] += 1
            if not votes:
                for pin, net in pins.items():
                    driver = drivers.get(net)
                    if driver and driver != name:
                        driver_unit = unit_of(driver)
                        if driver_unit:
                            votes[driver_unit] += 1
            unit = votes.most_common(1)[0][0] if votes else None
        resolved[name] = unit
        return unit

    # SPLIT
    table = collections.defaultdict(float)
    unplaced = []
    memo = {}
    clock_pin_watts = 0.0
    clocked = collections.Counter()
    full_rate = collections.Counter()
    clock_rate = max(activity.get(clock, 0.0) for clock in (args.clock or ["clk", "csr_clk"]))
    for name, (cell, total) in power.items():
        if name in network:
            outputs = [(load, pin) for load, pin in loads[network[name]] if load != name]
            kind = "SRAM clock pins" if outputs and all(
                SRAM.match(instances[load][0]) for load, _ in outputs) else "clock network"
            counts = sinks_below(name, network, loads, instances, memo)
            weight = sum(counts.values())
            if weight == 0:
                table[("control and resets", kind)] += total
                continue
            for unit, count in counts.items():
                table[(unit, kind)] += total * count / weight
            continue
        unit = data_unit(name) if name in instances else unit_of(name)
        if unit is None:
            unplaced.append(name)
            unit = "control and resets"
        if SEQUENTIAL.match(cell):
            pin_energy, pin = energy[cell]
            key = f"{name}.{pin}"
            if key not in activity:
                print(f"BREAKDOWN ERROR no activity for the clock pin {key}")
                return 1
            clock_part = min(total, pin_energy * 1e-12 * activity[key])
            clock_pin_watts += clock_part
            table[(unit, "register clock pins")] += clock_part
            table[(unit, "registers")] += total - clock_part
            clocked[unit] += 1
            if activity[key] >= 0.99 * clock_rate:
                full_rate[unit] += 1
        else:
            table[(unit, "combinational")] += total

    logic = sum(total for cell, total in power.values())

    # SRAM PORTS
    # Edges at each macro clock pin over the clk port's, at 3 mW a port at
    # full activity: the project's estimate, beside the macros' Liberty energy.
    ports = []
    for name, (cell, pins) in sorted(instances.items()):
        if not SRAM.match(cell):
            continue
        for pin in sorted(pins):
            if SRAM_CLOCK_PIN.match(pin):
                key = f"{name}.{pin}"
                if key not in activity:
                    print(f"BREAKDOWN ERROR no activity for the SRAM clock pin {key}")
                    return 1
                ports.append((key, cell, activity[key] / activity["clk"]))
    if len(ports) != 14:
        print(f"BREAKDOWN ERROR {len(ports)} SRAM clock pins, not 14")
        return 1

    import os
    os.makedirs(args.out, exist_ok=True)
    lines = [f"power breakdown of {args.label}", ""]
    lines.append(f"logic and clock {logic * 1e3:.3f} mW from {len(power)} instances")
    lines.append(f"register clock pins estimated from the typical Liberty's clock pin energy at "
                 f"0.122 ns and each pin's toggle rate")
    lines.append("")
    width = max(len(unit) for unit in UNITS) + 2
    lines.append("unit".ljust(width) + "".join(f"{kind:>22}" for kind in CLASSES) + f"{'total':>12}{'share':>8}"
                 + f"{'registers':>11}{'at full rate':>14}")
    for unit in UNITS:
        values = [table[(unit, kind)] for kind in CLASSES]
        total = sum(values)
        lines.append(unit.ljust(width) + "".join(f"{value * 1e3:>22.3f}" for value in values)
                     + f"{total * 1e3:>12.3f}{100 * total / logic:>7.1f}%"
                     + f"{clocked[unit]:>11}{full_rate[unit]:>14}")
    sums = [sum(table[(unit, kind)] for unit in UNITS) for kind in CLASSES]
    lines.append("all".ljust(width) + "".join(f"{value * 1e3:>22.3f}" for value in sums)
                 + f"{sum(sums) * 1e3:>12.3f}{100 * sum(sums) / logic:>7.1f}%"
                 + f"{sum(clocked.values()):>11}{sum(full_rate.values()):>14}")
    lines.append("")
    lines.append(f"instances given to control and resets for want of a unit: {len(unplaced)}")
    lines.append("")
    lines.append("SRAM ports, estimate at 3 mW a port at full activity")
    estimate = 0.0
    for key, cell, share in ports:
        estimate += 3.0 * share
        lines.append(f"  {key:<40} {cell:<36} edges {share:7.4f} of clk   {3.0 * share:6.3f} mW")
    lines.append(f"SRAM estimate {estimate:.3f} mW")
    lines.append(f"SRAM Liberty energy a port a clock edge, typical: {LIBERTY_ENERGY}")
    status = 0
    if args.base:
        try:
            found = re.findall(r"^SRAM estimate (\S+) mW$", open(args.base).read(), re.M)
        except OSError as error:
            found = []
            print(f"BREAKDOWN ERROR {error}")
        if len(found) != 1:
            print(f"BREAKDOWN ERROR no SRAM estimate in {args.base}")
            return 1
        base = float(found[0])
        saving = 100.0 * (base - estimate) / base
        verdict = "PASS" if saving >= args.sram_saving else "FAIL"
        lines.append(f"{verdict} SRAM estimate {estimate:.3f} mW, {saving:.1f}% under the base's {base:.3f} mW "
                     f"(at least {args.sram_saving:g}%)")
        status = 0 if verdict == "PASS" else 1
    open(os.path.join(args.out, "breakdown.rpt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(sum(sums) - logic) > 1e-6 * max(logic, 1e-3):
        print(f"BREAKDOWN ERROR classes add up to {sum(sums) * 1e3:.3f} mW, not {logic * 1e3:.3f} mW")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
