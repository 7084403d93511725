#!/usr/bin/env python3
"""Count the cells and area of each unit in a flat netlist whose names carry their instance path."""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_liberty(path, cells):
    text = open(path).read()
    starts = [(m.start(), m.group(1)) for m in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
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
            if len(functions) == 1 and re.fullmatch(r"\s*!?\(?\s*[A-Z]+\s*\)?\s*'?\s*", functions[0]):
                kind = "buffer"
            elif not functions:
                kind = "other"
        cells[name] = (float(area.group(1)) if area else 0.0, kind)


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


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

    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{args.netlist}: no module {args.top}")
    if re.search(r"\bmodule\s", text[module.end():]) or re.search(r"\bmodule\s", text[:module.start()]):
        sys.exit(f"{args.netlist}: not flat, more than one module")

    count = collections.Counter()
    area = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    unknown = set()
    macro_area = 0.0
    for match in INSTANCE.finditer(module.group(1)):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        if master not in cells:
            unknown.add(master)
            continue
        unit = unit_of(name, args.depth)
        count[unit] += 1
        area[unit] += cells[master][0]
        kinds[unit][cells[master][1]] += 1
        if cells[master][1] == "macro":
            macro_area += cells[master][0]
    if unknown:
        sys.exit(f"{args.netlist}: cells without Liberty: {' '.join(sorted(unknown))}")

    # TABLE
    columns = ["register", "buffer", "clock gate", "macro"]
    print(f"{'unit':34s} {'cells':>8s} {'area_um2':>12s} " + " ".join(f"{c:>10s}" for c in columns))
    for unit in sorted(count, key=lambda u: -count[u]):
        print(f"{unit:34s} {count[unit]:8d} {area[unit]:12.1f} " + " ".join(f"{kinds[unit][c]:10d}" for c in columns))
    total = collections.Counter()
    for unit in kinds:
        total.update(kinds[unit])
    print(f"{'total':34s} {sum(count.values()):8d} {sum(area.values()):12.1f} " + " ".join(f"{total[c]:10d}" for c in columns))
    print(f"{'standard cells':34s} {sum(count.values()) - total['macro']:8d} {sum(area.values()) - macro_area:12.1f}")
    print(f"{'macros':34s} {total['macro']:8d} {macro_area:12.1f}")


if __name__ == "__main__":
    main()
