#!/usr/bin/env python3
"""Count the cells and area of each unit in a flat netlist whose names carry their instance path."""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
COLUMNS = ["register", "buffer", "clock gate", "macro"]


def cell_bodies(path):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def read_liberty(path, cells):
    """Area and kind of each cell: register, clock gate, macro, buffer, logic or other."""
    for name, body in cell_bodies(path):
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        kind = "logic"
        if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
            kind = "register"
        elif re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "clock gate"
        elif re.search(r"\bmemory\s*\(", body) or re.search(r"\bis_macro_cell\s*:\s*true", body):
            kind = "macro"
        else:
            functions = re.findall(r'\bfunction\s*:\s*"([^"]*)"', body)
            if len(functions) == 1 and re.fullmatch(r"[\s()!']*[A-Z]+[\s()']*", functions[0]):
                kind = "buffer"
            elif not functions:
                kind = "other"
        cells[name] = (float(area.group(1)) if area else 0.0, kind)


def read_pin_directions(paths):
    """Direction of each pin of each cell, buses by bit."""
    directions = {}
    for path in paths:
        for name, body in cell_bodies(path):
            pins = {}
            for pin in PIN.finditer(body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            for bus in re.finditer(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\bpin\s*\(\s*"?\w+\[(\d+):(\d+)\]', body, re.M | re.S):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus.group(2))
                high, low = int(bus.group(3)), int(bus.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f"{bus.group(1)}[{bit}]"] = direction.group(1) if direction else "input"
            directions[name] = pins
    return directions


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def count_netlist(netlist, top, cells, depth):
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{netlist}: no module {top}")
    if re.search(r"\bmodule\s", text[module.end():]) or re.search(r"\bmodule\s", text[:module.start()]):
        sys.exit(f"{netlist}: not flat, more than one module")

    counts = {"count": collections.Counter(), "area": collections.Counter(),
              "kinds": collections.defaultdict(collections.Counter)}
    unknown = set()
    for match in INSTANCE.finditer(module.group(1)):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        if master not in cells:
            unknown.add(master)
            continue
        unit = unit_of(name, depth)
        counts["count"][unit] += 1
        counts["area"][unit] += cells[master][0]
        counts["kinds"][unit][cells[master][1]] += 1
    if unknown:
        sys.exit(f"{netlist}: cells without Liberty: {' '.join(sorted(unknown))}")
    totals = collections.Counter()
    for unit in counts["kinds"]:
        totals.update(counts["kinds"][unit])
    counts["totals"] = totals
    counts["macro_area"] = sum(cells[m][0] for m in re.findall(r"^\s*(\S+)\s", module.group(1), re.M)
                               if m in cells and cells[m][1] == "macro")
    return {"units": counts, "area": sum(counts["area"].values())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="rapd")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    counts = count_netlist(args.netlist, args.top, cells, args.depth)["units"]

    # TABLE
    count, area, kinds, totals = counts["count"], counts["area"], counts["kinds"], counts["totals"]
    print(f"{'unit':40s} {'cells':>8s} {'area_um2':>12s} " + " ".join(f"{c:>10s}" for c in COLUMNS))
    for unit in sorted(count, key=lambda u: -count[u]):
        print(f"{unit:40s} {count[unit]:8d} {area[unit]:12.1f} " + " ".join(f"{kinds[unit][c]:10d}" for c in COLUMNS))
    total_area = sum(area.values())
    print(f"{'total':40s} {sum(count.values()):8d} {total_area:12.1f} " + " ".join(f"{totals[c]:10d}" for c in COLUMNS))
    print(f"{'standard cells':40s} {sum(count.values()) - totals['macro']:8d} {total_area - counts['macro_area']:12.1f}")
    print(f"{'macros':40s} {totals['macro']:8d} {counts['macro_area']:12.1f}")


if __name__ == "__main__":
    main()
