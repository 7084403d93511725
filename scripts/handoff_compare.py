#!/usr/bin/env python3
"""Port slacks of the block's Liberty in a wrapper against flat timing of its layout."""
import argparse
import csv
import math
import re
import sys


class CompareError(Exception):
    pass


# LIBERTY
def liberty_pins(path, cell):
    """Pins of one cell in a Liberty file, in file order, with their direction and timing groups."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        raise CompareError(f"{path}: no cell {cell}")
    pins = {}
    stack = []
    position = start.end()
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|values\s*\(([^;]*)\)\s*;',
                             text[position:]):
        kind, entry, label = stack[-1] if stack else ("cell", None, None)
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            if group == "pin":
                pin = {"direction": entry["direction"] if kind == "bus" else None, "timing": []}
                pins[name] = pin
                stack.append(("pin", pin, name))
            elif group == "bus":
                stack.append(("bus", {"direction": None}, name))
            elif group == "timing" and kind == "pin":
                timing = {"timing_type": None, "related_pin": None, "tables": {}}
                entry["timing"].append(timing)
                stack.append(("timing", timing, None))
            elif kind == "timing":
                stack.append(("table", entry, group))
            else:
                stack.append(("other", None, group))
        elif match.group(0) == "}":
            if not stack:
                break
            stack.pop()
        elif match.group(3):
            key, value = match.group(3), match.group(4).strip()
            if kind == "timing" and key in ("timing_type", "related_pin"):
                entry[key] = value
            elif kind in ("pin", "bus") and key == "direction":
                entry["direction"] = value
        elif match.group(5) is not None and kind == "table":
            rows = re.findall(r'"([^"]*)"', match.group(5))
            entry["tables"][label] = [[float(value) for value in row.split(",")] for row in rows]
    if not pins:
        raise CompareError(f"{path}: cell {cell} has no pins")
    return pins


def arc_value(pins, pin, timing_type, table, path):
    """The first entry (smallest slews and load) of one table of one arc."""
    for timing in pins.get(pin, {"timing": []})["timing"]:
        if timing["timing_type"] == timing_type and table in timing["tables"]:
            return timing["related_pin"], timing["tables"][table][0][0]
    raise CompareError(f"{path}: no {timing_type} {table} on pin {pin}")


# WRAPPER
def write_wrapper(args):
    pins = liberty_pins(args.lib, args.cell)
    buses = {}
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output"):
            continue
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if index is not None:
            entry["bits"].append(index)
    ports = []
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        ports.append((entry["direction"], width, base))
    with open(args.out, "w") as stream:
        stream.write(f"module {args.top} (\n")
        stream.write(",\n".join(f"  {direction} {width}{base}" for direction, width, base in ports))
        stream.write("\n);\n")
        stream.write(f"  {args.cell} u_{args.cell} (\n")
        stream.write(",\n".join(f"    .{base}({base})" for _, _, base in ports))
        stream.write("\n  );\nendmodule\n")
    print(f"{args.out}: {args.top} with {len(ports)} ports around one {args.cell}")
    return 0


# CONSTRAINTS
def write_wrapper_sdc(args):
    arrivals = {}
    with open(args.references) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if args.plain:
                arrivals[row["pin"]] = (float(row["plain_ns"]), float(row["plain_ns"]))
            else:
                arrivals[row["pin"]] = (float(row["early_ns"]), float(row["late_ns"]))
    text = open(args.written).read().replace("\\\n", " ")
    out = []
    moved = dropped = 0
    freed = 0
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if command == "current_design":
            continue
        if command == "set_case_analysis" and args.free:
            # A port that the view was written with free is left free here
            # too; any other case setting stays.
            held = re.search(r"\[get_ports \{([^}]+)\}\]", line)
            if held and held.group(1) in args.free:
                freed += 1
                continue
        if command == "set_timing_derate" and args.plain:
            dropped += 1
            continue
        if command == "set_timing_derate" and "get_lib_cells" in line:
            # The SRAMs' own derate: their cells are inside the block's view.
            dropped += 1
            continue
        reference = re.search(r"\s-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if command not in ("set_input_delay", "set_output_delay") or not reference:
            if "get_pins" in line:
                raise CompareError(f"{args.written}: an inner pin that the wrapper lacks: {line.strip()}")
            out.append(line)
            continue
        pin = reference.group(1)
        if pin not in arrivals:
            raise CompareError(f"{args.written}: no arrival for reference pin {pin}")
        early, late = arrivals[pin]
        line = line[:reference.start()] + line[reference.end():]
        words = line.split()
        delay = float(words[1])
        sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
        for side in sides:
            # An input's data leaves the reference pin's clock edge, late for
            # setup and early for hold. An output's data is captured there,
            # early for setup and late for hold, so its delay shrinks.
            if command == "set_input_delay":
                value = delay + (late if side == "-max" else early)
            else:
                value = delay - (early if side == "-max" else late)
            rest = [word for word in words[2:] if word not in ("-min", "-max")]
            out.append(" ".join([command, f"{value:.6f}", side] + rest))
            moved += 1
    unmatched = sorted(set(args.free) - {port for port in args.free
                                         if re.search(r"set_case_analysis \S+ \[get_ports \{" + re.escape(port) + r"\}\]", text)})
    if unmatched:
        raise CompareError(f"{args.written}: no case setting on {', '.join(unmatched)} to leave out")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"{args.out}: {moved} port delays moved to the clock pins, {dropped} derates left out"
          + (f", {freed} case settings left out" if args.free else ""))
    return 0


# DERATE
def show_arcs(args):
    plain = liberty_pins(args.plain, args.cell)
    derated = liberty_pins(args.derated, args.cell)
    lines = [f"{'pin':<20} {'arc':<14} {'related':<8} {'table':<16} {'without':>9} {'with':>9} {'change':>8}"]
    for entry in args.arc:
        pin, timing_type, table = entry.split(":")
        related, without = arc_value(plain, pin, timing_type, table, args.plain)
        _, with_derate = arc_value(derated, pin, timing_type, table, args.derated)
        lines.append(f"{pin:<20} {timing_type:<14} {related:<8} {table:<16} {without:>9.4f} {with_derate:>9.4f} "
                     f"{with_derate - without:>+8.4f}")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


# SIGN-OFF SLACKS
def signoff_slacks(args):
    """Worst setup and hold slack of each port from sign-off's table of timed paths."""
    ports = {}
    with open(args.facts) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or len(words) < 7:
                continue
            side, slack, end, start = words[1], float(words[4]), words[5], words[6]
            for name in (end, start):
                if "/" in name:
                    continue
                direction = "output" if name == end else "input"
                entry = ports.setdefault(name, {"direction": direction, "max": math.inf, "min": math.inf})
                entry[side] = min(entry[side], slack)
    if not ports:
        raise CompareError(f"{args.facts}: no port paths")
    with open(args.out, "w") as stream:
        stream.write("port\tdirection\tsetup_ns\thold_ns\n")
        for name, entry in sorted(ports.items()):
            stream.write(f"{name}\t{entry['direction']}\t{entry['max']}\t{entry['min']}\n".replace("inf", "INF"))
    print(f"{args.out}: {len(ports)} ports from {args.facts}")
    return 0


# COMPARISON
def read_slacks(path, columns):
    slacks = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = set(columns) | {"port", "direction"}
        if not reader.fieldnames or not missing <= set(reader.fieldnames):
            raise CompareError(f"{path}: columns {reader.fieldnames}, needs {sorted(missing)}")
        for row in reader:
            if row["direction"] not in ("input", "output"):
                continue
            values = []
            for column in columns:
                text = row[column].strip()
                try:
                    values.append(math.inf if text == "INF" else float(text))
                except ValueError:
                    raise CompareError(f"{path}: port {row['port']}: unreadable {column} '{text}'")
            slacks[row["port"]] = (row["direction"], *values)
    if not slacks:
        raise CompareError(f"{path}: no port slacks")
    return slacks


def interface(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(flat, top, tolerance):
    """Rows of (port, check, flat, top, difference) and the ports that either side lacks."""
    rows = []
    missing = sorted(set(flat) ^ set(top))
    for port in sorted(set(flat) & set(top)):
        for index, check in ((1, "setup"), (2, "hold")):
            a, b = flat[port][index], top[port][index]
            if math.isinf(a) and math.isinf(b):
                continue
            difference = math.inf if math.isinf(a) or math.isinf(b) else b - a
            rows.append((port, flat[port][0], check, a, b, difference))
    beyond = [row for row in rows if not abs(row[5]) <= tolerance]
    return rows, beyond, missing


def summary_lines(rows, tolerance):
    """Worst flat slack and the spread of the difference for each bus and check."""
    groups = {}
    for port, direction, check, a, b, difference in rows:
        groups.setdefault((interface(port), direction, check), []).append((a, b, difference))
    lines = [f"{'ports':<18} {'dir':<6} {'check':<6} {'bits':>4} {'flat worst':>10} {'top worst':>10} "
             f"{'top-flat min':>12} {'max':>8} {'beyond':>6}"]
    for (name, direction, check), values in sorted(groups.items()):
        differences = [value[2] for value in values]
        lines.append(f"{name:<18} {direction:<6} {check:<6} {len(values):>4} {min(v[0] for v in values):>10.3f} "
                     f"{min(v[1] for v in values):>10.3f} {min(differences):>+12.3f} {max(differences):>+8.3f} "
                     f"{sum(1 for d in differences if not abs(d) <= tolerance):>6}")
    return lines


def run_compare(args):
    flat = read_slacks(args.flat, args.flat_columns.split(","))
    top = read_slacks(args.top, ["setup_ns", "hold_ns"])
    rows, beyond, missing = compare(flat, top, args.tolerance)
    known = dict(entry.split("=", 1) for entry in args.known)
    explained = [row for row in beyond if row[0] in known]
    beyond = [row for row in beyond if row[0] not in known]
    unused = sorted(set(known) - {row[0] for row in explained})
    lines = [f"flat: {args.flat} ({args.flat_columns})", f"top:  {args.top}", f"tolerance {args.tolerance * 1000:.0f} ps on every port slack", ""]
    lines += summary_lines(rows, args.tolerance)
    lines.append("")
    for port, direction, check, a, b, difference in explained:
        lines.append(f"KNOWN  {port} {direction} {check}: flat {a:.3f}, top {b:.3f}, top-flat {difference:+.3f} ns; {known[port]}")
    for port in unused:
        lines.append(f"UNUSED  {port}: listed as a known difference but within the tolerance or not timed")
    for port, direction, check, a, b, difference in beyond:
        lines.append(f"BEYOND  {port} {direction} {check}: flat {a:.3f}, top {b:.3f}, top-flat {difference:+.3f} ns")
    for port in missing:
        lines.append(f"MISSING  {port}: in {'flat' if port in flat else 'top'} timing only")

    missed = []
    if args.faults:
        # A slack moved by twice the tolerance, and a lost port, must fail.
        lines.append("")
        port = sorted(set(flat) & set(top))[0]
        moved = dict(top)
        entry = list(moved[port])
        entry[1] += 2 * args.tolerance
        moved[port] = tuple(entry)
        caught = any(row[0] == port for row in compare(flat, moved, args.tolerance)[1])
        lines.append(f"{'caught' if caught else 'MISSED'}  fault: {port} setup moved by {2 * args.tolerance:.3f} ns")
        if not caught:
            missed.append("moved")
        lost = dict(top)
        del lost[port]
        caught = bool(compare(flat, lost, args.tolerance)[2])
        lines.append(f"{'caught' if caught else 'MISSED'}  fault: {port} left out of the top")
        if not caught:
            missed.append("lost")

    failed = bool(beyond or missing or missed or unused)
    lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'}  {len(rows)} port slacks compared, {len(beyond)} beyond "
                 f"{args.tolerance * 1000:.0f} ps, {len(explained)} known differences, {len(missing)} ports on one side only"
                 + (f", {len(missed)} planted faults missed" if missed else ""))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a wrapper netlist around the Liberty cell")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    sdc = commands.add_parser("sdc", help="move the written SDC's port delays to the clock pins")
    sdc.add_argument("--written", required=True)
    sdc.add_argument("--references", required=True, help="early and late arrival of each reference pin")
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--plain", action="store_true", help="leave out every derate, with the arrivals timed without them")
    sdc.add_argument("--free", action="append", default=[],
                     help="a port whose case setting is left out, as the view was written with it free")

    arcs = commands.add_parser("arcs", help="one table entry of some arcs in two views")
    arcs.add_argument("--plain", required=True)
    arcs.add_argument("--derated", required=True)
    arcs.add_argument("--cell", required=True)
    arcs.add_argument("--arc", action="append", required=True, help="PIN:TIMING_TYPE:TABLE")
    arcs.add_argument("--report", required=True)

    facts = commands.add_parser("signoff", help="port slacks from sign-off's table of timed paths")
    facts.add_argument("--facts", required=True)
    facts.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="flat against top port slacks")
    check.add_argument("--flat", required=True)
    check.add_argument("--top", required=True)
    check.add_argument("--flat-columns", default="setup_ns,hold_ns", help="setup and hold columns of the flat file")
    check.add_argument("--tolerance", type=float, required=True, help="ns")
    check.add_argument("--report", required=True)
    check.add_argument("--faults", action="store_true", help="also plant a moved slack and a lost port")
    check.add_argument("--known", action="append", default=[], help="PORT=REASON, a difference with a known cause")

    args = parser.parse_args()
    run = {"wrapper": write_wrapper, "sdc": write_wrapper_sdc, "arcs": show_arcs, "signoff": signoff_slacks,
           "compare": run_compare}[args.command]
    try:
        return run(args)
    except (CompareError, OSError, ValueError) as error:
        print(f"handoff_compare {args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
