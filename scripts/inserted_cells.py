#!/usr/bin/env python3
"""Counts the cells that each layout stage added or removed, by step and by cell type."""
import argparse
import collections
import pathlib
import re
import sys

STAGES = ["floorplan", "scan", "place", "cts", "route", "eco"]

# Steps by the names that the flow and its scripts give new cells, first match wins.
STEPS = [
    ("port buffers", r"^(input|output)\d+$"),
    ("scan enable tree", r"^scan_en_buffer_"),
    ("scan lockup latches", r"^scan_lockup_"),
    ("SRAM clock buffers", r"^clkbuf_sram_"),
    ("clock tree", r"^(clkbuf_|clkinv_|clk_root_buffer|csr_clk_root_buffer|clone_)"),
    ("hold repair", r"^hold\d+$"),
    ("wire length repair", r"^(max_length|wire)\d+$"),
    ("slew and load repair", r"^(load_slew|max_cap|split|fanout)\d+$"),
    ("setup repair, buffers", r"^rebuffer\d+$"),
    ("setup repair, rebuilt logic", r"^remap\d+$"),
    ("antenna repair", r"^(ANTENNA|antbuf|antload)"),
    ("tie cells", r"^(tie|TIE)"),
]
SKIPPED = re.compile(r"__(tapvpwrvgnd|fill|decap)_")


def components(path):
    text = path.read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        if not SKIPPED.search(match.group(2)):
            cells[match.group(1)] = match.group(2).replace("sky130_fd_sc_hd__", "")
    declared = re.search(r"COMPONENTS\s+(\d+)", text[start:end + 1])
    if not cells or not declared:
        sys.exit(f"{path}: no cells read")
    return cells


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1).replace("sky130_fd_sc_hd__", "")] = float(size.group(1)) * float(size.group(2))
    return areas


def step_of(name, master):
    if master == "conb_1":
        return "tie cells"
    for step, pattern in STEPS:
        if re.search(pattern, name):
            return step
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="layout folder with one folder per stage")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for areas")
    parser.add_argument("--types", type=int, default=4, help="cell types listed per step")
    args = parser.parse_args()

    layout = pathlib.Path(args.layout)
    areas = lef_areas(args.lef)
    stages = [(stage, components(layout / stage / "rapd.def")) for stage in STAGES]
    synthesized = stages[0][1]

    def area(cells):
        missing = {master for master in cells.values() if master not in areas}
        if areas and missing - {"sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8",
                                "sky130_sram_1kbyte_1rw1r_8x1024_8"}:
            sys.exit(f"no LEF size for {sorted(missing)[:5]}")
        return sum(areas.get(master, 0.0) for master in cells.values() if not master.startswith("sky130_sram"))

    print(f"synthesized netlist at {stages[0][0]}: {len(synthesized)} cells"
          + (f", {area(synthesized):,.0f} um2" if areas else ""))
    totals = collections.Counter()
    for (before_stage, before), (stage, after) in zip(stages, stages[1:]):
        added = [name for name in after if name not in before]
        removed = [name for name in before if name not in after]
        resized = sum(1 for name in after if name in before and before[name] != after[name])
        print(f"\n{stage}: {len(after)} cells, {len(added)} added, {len(removed)} removed, {resized} resized"
              + (f", {area(after):,.0f} um2" if areas else ""))
        by_step = collections.defaultdict(collections.Counter)
        unknown = []
        for name in added:
            step = step_of(name, after[name])
            if step is None:
                unknown.append(name)
                continue
            by_step[step][after[name]] += 1
        removed_steps = collections.Counter(step_of(name, before[name]) or "synthesized cells" for name in removed)
        for step, types in sorted(by_step.items(), key=lambda item: -sum(item[1].values())):
            count = sum(types.values())
            totals[step] += count
            listed = ", ".join(f"{master} {number}" for master, number in types.most_common(args.types))
            print(f"  + {count:6d} {step}: {listed}")
        for step, count in removed_steps.most_common():
            totals[step] -= count
            print(f"  - {count:6d} {step}")
        if unknown:
            sys.exit(f"{stage}: {len(unknown)} new cells of no known step, such as {unknown[:5]}")

    final = stages[-1][1]
    kept = sum(1 for name in final if name in synthesized)
    print(f"\n{stages[-1][0]}: {len(final)} cells, of which {kept} from synthesis; net change by step:")
    for step, count in totals.most_common():
        print(f"  {count:+7d} {step}")


if __name__ == "__main__":
    main()
