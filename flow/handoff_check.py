#!/usr/bin/env python3
import argparse
import copy
import re
import sys

NORTH_TOLERANCE = 0.005               # um, between views and against the die edge

# Each planted fault and the check that must catch it.
FAULTS = {
    "lef_pin_missing": "lef/signal_pins",
    "lef_pin_extra": "lef/signal_pins",
    "lef_direction": "lef/directions",
    "lef_supply_use": "lef/supplies",
    "lef_pin_layer": "lef/pin_shapes",
    "lef_pin_south": "lef/pin_shapes",
    "lef_met5_obstruction": "lef/obstructions",
    "lib_pin_missing": "lib/signal_pins",
    "lib_direction": "lib/directions",
    "lib_supply_missing": "lib/supplies",
    "lib_clock": "lib/clocks",
    "lib_arc_removed": "lib/arcs",
    "lib_held_arc": "lib/arcs",
    "lib_shift_arc_removed": "lib/scan_arcs",
    "gds_twin_missing": "gds/drawing_twins",
    "gds_label_missing": "gds/labels",
    "gds_pin_moved": "gds/lef_agreement",
}


class Results:
    def __init__(self):
        self.items = []

    def check(self, name, ok, detail):
        self.items.append((name, bool(ok), detail))

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]

    def lines(self):
        return [f"{'PASS' if ok else 'FAIL'}  {name}: {detail}" for name, ok, detail in self.items]


def listed(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# RTL
def read_rtl_ports(path, top):
    """Signal pins of the top module, bit by bit, with their directions."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")
    for match in declaration.finditer(header.group(0)):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        high, low = int(high), int(low)
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: no ports found on {top}")
    return ports


# LEF
def read_lef(path):
    macros = {}
    macro = pin = None
    obstruction = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "class": None, "size": None, "pins": {}, "obstructions": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None and not obstruction:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif keyword == "OBS":
            obstruction = True
            layer = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if obstruction:
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            if layer is None:
                raise ValueError(f"{path}:{number}: RECT outside a layer")
            box = tuple(float(word) for word in words[1:5])
            if obstruction:
                macro["obstructions"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif keyword == "END" and len(words) == 1 and obstruction:
            obstruction = False
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
    return macros


def check_lef(results, lef, path, top, rtl, supplies, pin_layer, supply_layer, signal_layers):
    macro = lef.get(top)
    results.check("lef/macro", macro is not None and macro["class"] == "BLOCK" and macro["size"],
                  f"{path}: " + (f"MACRO {top}, CLASS {macro['class']}, SIZE {macro['size']}" if macro
                                 else f"no MACRO {top}"))
    if macro is None or macro["size"] is None:
        return
    width, height = macro["size"]
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    missing = set(rtl) - set(signals)
    extra = set(signals) - set(rtl)
    results.check("lef/signal_pins", not missing and not extra,
                  f"{len(signals)} signal pins against {len(rtl)} in the RTL"
                  + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the RTL {listed(extra)}" if extra else ""))

    wrong = [f"{name} {pin['direction']}" for name, pin in signals.items()
             if name in rtl and pin["direction"] != rtl[name].upper()]
    results.check("lef/directions", not wrong,
                  f"{len(signals) - len(wrong)} of {len(signals)} as in the RTL" + (f"; wrong: {listed(wrong)}" if wrong else ""))

    # Supplies: their use, and met5 straps over the full die width.
    problems = []
    straps = {}
    for name, use in supplies.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name} missing")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            problems.append(f"{name} USE {pin['use']} DIRECTION {pin['direction']}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {supply_layer}:
            problems.append(f"{name} on {listed(layers)}")
        straps[name] = sum(1 for layer, box in pin["shapes"]
                           if layer == supply_layer and box[0] <= 0 and box[2] >= width)
        if not straps[name]:
            problems.append(f"{name} has no strap across the die")
    others = set(pins) - set(signals) - set(supplies)
    if others:
        problems.append(f"other supply pins {listed(others)}")
    results.check("lef/supplies", not problems,
                  ", ".join(f"{name} {use} with {straps.get(name, 0)} full-width {supply_layer} straps"
                            for name, use in supplies.items()) + (f"; {'; '.join(problems)}" if problems else ""))

    # Signal pins: on the pin layer only, at the north edge.
    wrong = []
    for name, pin in signals.items():
        layers = {layer for layer, _ in pin["shapes"]}
        north = any(abs(box[3] - height) <= NORTH_TOLERANCE for _, box in pin["shapes"])
        if layers != {pin_layer} or not north:
            wrong.append(f"{name} on {listed(layers) or 'nothing'}{'' if north else ' off the north edge'}")
    results.check("lef/pin_shapes", not wrong,
                  f"{len(signals) - len(wrong)} of {len(signals)} signal pins on {pin_layer} at the north edge"
                  + (f"; {listed(wrong)}" if wrong else ""))

    blocked = set(macro["obstructions"])
    absent = set(signal_layers) - blocked
    results.check("lef/obstructions", not absent and supply_layer not in blocked,
                  f"obstructions on {listed(blocked, 10)}" + (f"; none on {listed(absent)}" if absent else "")
                  + (f"; {supply_layer} blocked, where the top continues the straps" if supply_layer in blocked else ""))


# LIBERTY
def read_liberty(path):
    """Cells by name, each with its pins, pg pins and clock pins."""
    cells = {}
    stack = []
    cell = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "pg_pins": {}, "clocks": set(), "arcs": {}}
                cells[name] = cell
            elif kind == "timing" and cell is not None:
                pin = next((label for group, label in reversed(stack) if group == "pin"), None)
                if pin is None:
                    raise ValueError(f"{path}:{number}: timing group outside a pin")
                arc = {"timing_type": None, "related_pin": None}
                cell["arcs"].setdefault(pin, []).append(arc)
            continue
        bare = re.sub(r'"[^"]*"', '""', line)
        opens, closes = bare.count("{"), bare.count("}")
        for _ in range(opens):
            stack.append(("", ""))
        for _ in range(closes):
            if not stack:
                raise ValueError(f"{path}:{number}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
        if opens or closes or cell is None or not stack:
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if not attribute:
            continue
        key, value = attribute.groups()
        kind, name = stack[-1]
        if kind == "timing" and key in ("timing_type", "related_pin"):
            cell["arcs"][next(label for group, label in reversed(stack) if group == "pin")][-1][key] = value
        elif kind == "pin" and key == "direction":
            cell["pins"][name] = value
        elif kind == "pin" and key == "clock" and value == "true":
            cell["clocks"].add(name)
        elif kind == "pg_pin" and key == "pg_type":
            cell["pg_pins"][name] = value
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells


def check_liberty(results, cells, path, top, rtl, supplies, clocks):
    cell = cells.get(top)
    name = path.rsplit("/", 1)[-1]
    if cell is None:
        results.check("lib/signal_pins", False, f"{name}: no cell {top}")
        return
    pins = cell["pins"]
    missing = set(rtl) - set(pins)
    extra = set(pins) - set(rtl)
    results.check("lib/signal_pins", not missing and not extra,
                  f"{name}: {len(pins)} pins against {len(rtl)} in the RTL"
                  + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the RTL {listed(extra)}" if extra else ""))

    wrong = [f"{pin} {direction}" for pin, direction in pins.items() if pin in rtl and direction != rtl[pin]]
    results.check("lib/directions", not wrong,
                  f"{name}: {len(pins) - len(wrong)} of {len(pins)} as in the RTL" + (f"; wrong: {listed(wrong)}" if wrong else ""))

    expected = {supply: f"primary_{use.lower()}" for supply, use in supplies.items()}
    results.check("lib/supplies", cell["pg_pins"] == expected,
                  f"{name}: pg pins {listed(f'{pin} {kind}' for pin, kind in cell['pg_pins'].items()) or 'none'}")

    results.check("lib/clocks", cell["clocks"] == set(clocks),
                  f"{name}: clock pins {listed(cell['clocks']) or 'none'}")


CHECK_TYPES = ("setup", "hold", "recovery", "removal")
EDGE_TYPES = ("rising_edge", "falling_edge", "combinational")


def timed(arcs, direction, clocks):
    """The kinds of arc that a pin has against a clock: setup, hold or edge."""
    kinds = set()
    for arc in arcs:
        kind = arc["timing_type"] or ""
        if arc["related_pin"] not in clocks:
            continue
        if direction == "input" and kind.startswith(("setup", "recovery")):
            kinds.add("setup")
        elif direction == "input" and kind.startswith(("hold", "removal")):
            kinds.add("hold")
        elif direction == "output" and kind in EDGE_TYPES:
            kinds.add("edge")
    return kinds


def check_arcs(results, cells, path, top, rtl, clocks, mode, held, tied, scan):
    """Every pin is timed against a clock, but pins held in the mode and outputs tied inside."""
    cell = cells.get(top)
    name = path.rsplit("/", 1)[-1]
    if cell is None:
        results.check("lib/arcs", False, f"{name}: no cell {top}")
        return
    held = set(held) if mode == "func" else set()
    untimed, extra = [], []
    counted = 0
    for pin, direction in sorted(rtl.items()):
        if pin in clocks:
            continue
        kinds = timed(cell["arcs"].get(pin, []), direction, clocks)
        if pin in held or pin in tied:
            if cell["arcs"].get(pin):
                extra.append(pin)
        elif not kinds:
            untimed.append(pin)
        else:
            counted += 1
    results.check("lib/arcs", not untimed and not extra,
                  f"{name} ({mode}): {counted} pins timed against {listed(clocks)}, {len(held | set(tied))} held or tied without arcs"
                  + (f"; no arcs on {listed(untimed)}" if untimed else "")
                  + (f"; arcs on held or tied {listed(extra)}" if extra else ""))
    if mode != "shift":
        return

    # Shift views: each scan input has setup and hold, each scan output an edge.
    wanted = [pin for pin in sorted(rtl)
              if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), pin) for pattern in scan)]
    short = []
    for pin in wanted:
        kinds = timed(cell["arcs"].get(pin, []), rtl[pin], clocks)
        need = {"setup", "hold"} if rtl[pin] == "input" else {"edge"}
        if not need <= kinds:
            short.append(f"{pin} without {'/'.join(sorted(need - kinds))}")
    results.check("lib/scan_arcs", wanted and not short,
                  f"{name}: {len(wanted) - len(short)} of {len(wanted)} scan pins with setup and hold or a clock edge"
                  + (f"; {listed(short)}" if short else ""))


# GDS
def read_gds(path, layers):
    """Pin boxes on the pin and drawing datatypes and labels of the top cell, by layer name."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu
    found = {}
    for name, (number, pin, drawing, label) in layers.items():
        entry = {"pins": [], "drawing": set(), "labels": {}}
        for datatype, key in ((pin, "pins"), (drawing, "drawing"), (label, "labels")):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if key == "labels" and shape.is_text():
                    entry["labels"][shape.text_string] = (round(shape.text_pos.x * scale, 4), round(shape.text_pos.y * scale, 4))
                elif key != "labels" and (shape.is_box() or shape.is_polygon()):
                    box = shape.bbox()
                    value = tuple(round(edge * scale, 4) for edge in (box.left, box.bottom, box.right, box.top))
                    if key == "pins":
                        entry["pins"].append(value)
                    else:
                        entry["drawing"].add(value)
        found[name] = entry
    return found


def check_gds(results, gds, path, rtl, supplies, pin_layer, supply_layer, lef, top):
    name = path.rsplit("/", 1)[-1]
    lonely = []
    for layer in (pin_layer, supply_layer):
        lonely += [f"{layer} {box}" for box in gds[layer]["pins"] if box not in gds[layer]["drawing"]]
    pins = len(gds[pin_layer]["pins"]) + len(gds[supply_layer]["pins"])
    results.check("gds/drawing_twins", pins and not lonely,
                  f"{name}: {pins - len(lonely)} of {pins} pin shapes also on the drawing datatype"
                  + (f"; alone: {listed(lonely, 3)}" if lonely else ""))

    labels = gds[pin_layer]["labels"]
    missing = set(rtl) - set(labels)
    extra = set(labels) - set(rtl)
    absent = set(supplies) - set(gds[supply_layer]["labels"])
    results.check("gds/labels", not missing and not extra and not absent,
                  f"{name}: {len(labels)} {pin_layer} pin labels against {len(rtl)} in the RTL, supplies "
                  f"{listed(set(supplies) & set(gds[supply_layer]['labels']))} on {supply_layer}"
                  + (f"; missing {listed(missing | absent)}" if missing or absent else "")
                  + (f"; not in the RTL {listed(extra)}" if extra else ""))

    # Each LEF pin shape is a pin box of the GDS, under its own label.
    macro = lef.get(top)
    if macro is None:
        results.check("gds/lef_agreement", False, f"no MACRO {top} to compare")
        return
    boxes = gds[pin_layer]["pins"]
    wrong = []
    for pin_name, pin in macro["pins"].items():
        if pin_name not in rtl:
            continue
        for layer, box in pin["shapes"]:
            match = [found for found in boxes if all(abs(a - b) <= NORTH_TOLERANCE for a, b in zip(found, box))]
            label = labels.get(pin_name)
            inside = match and label and match[0][0] <= label[0] <= match[0][2] and match[0][1] <= label[1] <= match[0][3]
            if layer != pin_layer or not inside:
                wrong.append(pin_name)
    results.check("gds/lef_agreement", not wrong,
                  f"{len(rtl) - len(set(wrong))} of {len(rtl)} LEF pin shapes drawn and labelled alike in the GDS"
                  + (f"; differ: {listed(set(wrong))}" if wrong else ""))


# FAULTS
def plant(fault, views, rtl, args):
    lef, libraries, gds = copy.deepcopy(views)
    pins = lef[args.top]["pins"]
    signal = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL")
    output = next(name for name in signal if rtl.get(name) == "output")
    first = next(iter(libraries))
    cell = libraries[first][args.top]
    shift = next(path for path in libraries if path in args.shift_lib) if args.shift_lib else first
    if fault == "lef_pin_missing":
        del pins[signal[0]]
    elif fault == "lef_pin_extra":
        pins["spare_in"] = copy.deepcopy(pins[signal[0]])
    elif fault == "lef_direction":
        pins[output]["direction"] = "INPUT"
    elif fault == "lef_supply_use":
        pins[next(name for name, pin in pins.items() if pin["use"] == "GROUND")]["use"] = "POWER"
    elif fault == "lef_pin_layer":
        pins[signal[1]]["shapes"] = [("met3", box) for _, box in pins[signal[1]]["shapes"]]
    elif fault == "lef_pin_south":
        pins[signal[2]]["shapes"] = [(layer, (box[0], 0.0, box[2], box[3] - box[1])) for layer, box in pins[signal[2]]["shapes"]]
    elif fault == "lef_met5_obstruction":
        lef[args.top]["obstructions"][args.supply_name] = [(0.0, 0.0) + lef[args.top]["size"]]
    elif fault == "lib_pin_missing":
        del cell["pins"][signal[0]]
    elif fault == "lib_direction":
        cell["pins"][output] = "input"
    elif fault == "lib_supply_missing":
        cell["pg_pins"].popitem()
    elif fault == "lib_clock":
        cell["clocks"].pop()
    elif fault == "lib_arc_removed":
        del cell["arcs"][output]
    elif fault == "lib_held_arc":
        cell["arcs"][args.held[0]] = copy.deepcopy(cell["arcs"][signal[0]])
    elif fault == "lib_shift_arc_removed":
        arcs = libraries[shift][args.top]["arcs"]
        arcs["scan_in[3]"] = [arc for arc in arcs["scan_in[3]"] if not arc["timing_type"].startswith("hold")]
    elif fault == "gds_twin_missing":
        entry = gds[args.pin_name]
        entry["drawing"].discard(entry["pins"][0])
    elif fault == "gds_label_missing":
        del gds[args.pin_name]["labels"][signal[3]]
    elif fault == "gds_pin_moved":
        entry = gds[args.pin_name]
        left, bottom, right, top = entry["pins"][5]
        entry["pins"][5] = (left + 9.2, bottom, right + 9.2, top)
    return lef, libraries, gds


def run_checks(views, args, rtl):
    lef, libraries, gds = views
    results = Results()
    results.check("rtl/signal_pins", len(rtl) == args.signal_pins,
                  f"{len(rtl)} signal pins on {args.top}, {args.signal_pins} in the specification")
    check_lef(results, lef, args.lef, args.top, rtl, args.supplies, args.pin_name, args.supply_name, args.blocked)
    for path, cells in libraries.items():
        check_liberty(results, cells, path, args.top, rtl, args.supplies, args.clock)
        mode = "shift" if path in args.shift_lib else "func"
        check_arcs(results, cells, path, args.top, rtl, args.clock, mode, args.held, args.tied, args.scan)
    if gds is not None:
        check_gds(results, gds, args.gds, rtl, args.supplies, args.pin_name, args.supply_name, lef, args.top)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signal-pins", type=int, required=True, help="the specification's count")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="a functional view")
    parser.add_argument("--shift-lib", action="append", default=[], help="a shift view")
    parser.add_argument("--held", action="append", default=[], help="an input held by case analysis in the functional mode")
    parser.add_argument("--tied", action="append", default=[], help="an output tied inside, which has no arcs")
    parser.add_argument("--scan", action="append", default=[], help="scan pins, * allowed, that shift views must time")
    parser.add_argument("--gds")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--supply", action="append", required=True, help="NET:POWER or NET:GROUND")
    parser.add_argument("--pin-layer", required=True, help="name:gds layer, e.g. met2:69")
    parser.add_argument("--supply-layer", required=True, help="name:gds layer, e.g. met5:72")
    parser.add_argument("--blocked", action="append", required=True, help="a layer that the LEF must block")
    parser.add_argument("--faults", action="store_true", help="also plant each fault and fail if one is missed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    args.supplies = dict(entry.split(":") for entry in args.supply)
    args.pin_name, pin_number = args.pin_layer.split(":")
    args.supply_name, supply_number = args.supply_layer.split(":")

    rtl = read_rtl_ports(args.rtl, args.top)
    lef = read_lef(args.lef)
    libraries = {path: read_liberty(path) for path in args.lib + args.shift_lib}
    gds = None
    if args.gds:
        # sky130 pin, drawing and label datatypes
        gds = read_gds(args.gds, {args.pin_name: (int(pin_number), 16, 20, 5),
                                  args.supply_name: (int(supply_number), 16, 20, 5)})
    views = (lef, libraries, gds)

    results = run_checks(views, args, rtl)
    lines = results.lines()
    missed = []
    if args.faults:
        lines.append("")
        for fault, check in FAULTS.items():
            if fault.startswith("gds") and gds is None:
                continue
            caught = run_checks(plant(fault, views, rtl, args), args, rtl).failed()
            ok = any(name == check for name in caught)
            if not ok:
                missed.append(fault)
            lines.append(f"{'caught' if ok else 'MISSED'}  fault {fault}: expected {check} to fail, failed {listed(set(caught)) or 'none'}")

    failed = results.failed()
    lines.append("")
    lines.append(f"{len(results.items) - len(failed)} passed, {len(failed)} failed"
                 + (f"; {len(missed)} planted faults missed" if missed else ""))
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or missed else 0


if __name__ == "__main__":
    sys.exit(main())
