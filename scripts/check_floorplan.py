#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets, and a compact
derivative to the layout that it is cut from."""
import argparse
import collections
import copy
import os
import re
import sys

import unit_cells

# PIN ORDER
# West to east along the north edge, each bus LSB first.
PIN_ORDER = [
    "s_axis_tdata", "s_axis_tvalid", "s_axis_tready", "clk", "rst_n",
    "m_axis_tdata", "m_axis_tvalid", "m_axis_tready", "csr_clk", "csr_rst_n",
    "s_axil_awaddr", "s_axil_awvalid", "s_axil_awready",
    "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid", "s_axil_wready",
    "s_axil_bresp", "s_axil_bvalid", "s_axil_bready",
    "s_axil_araddr", "s_axil_arvalid", "s_axil_arready",
    "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid", "s_axil_rready",
    "scan_en", "test_mode", "scan_in", "scan_out",
]

ASPECT = 1.3                          # unless the settings give floorplan(aspect)
ASPECT_TOLERANCE = 0.01
UTILISATION_TOLERANCE = 0.02          # absolute, around the settings' figure
CHAIN_BALANCE = 0.05                  # (longest - shortest) / longest
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
AREA_LIMIT = 3200000.0                # um2, the specification's die area; a sign-off goal, shown beside the item
POSITION_TOLERANCE = 0.005            # um, for places held to a reference's
QUARTER_TURNS = ["R90", "R270", "MX90", "MY90"]

# DEF orientations by their usual names
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
FLIPS_Y = {"R0": False, "MY": False, "MX": True, "R180": True}

# Each planted fault and the check that must catch it.
MUTATIONS = {
    "pin_order": "pin_order",
    "pin_edge": "pin_edge",
    "bank_orientation": "macro_orientation",
    "utilisation": "utilisation",
    "aspect": "outline",
    "blockage": "blockages",
    "halo": "halo",
    "chain_break": "scan_chains",
    "chain_balance": "scan_chains",
    "signal_layer": "routing_layers",
}

# Faults planted only when a reference layout is given.
REFERENCE_MUTATIONS = {
    "die_shifted": "same_outline",
    "pin_shifted": "same_pins",
    "pin_layer": "same_pins",
    "supply_strap": "same_pins",
    "macro_moved": "same_macros",
    "macro_turned": "same_macros",
}

# Faults planted only when the layout is checked as a compact derivative.
COMPACT_MUTATIONS = {
    "die_wider": "derived_die",
    "die_row_taller": "derived_die",
    "north_pin_shifted": "north_pins",
    "north_pins_swapped": "north_pins",
    "strap_half_pitch": "met5_straps",
    "strap_dropped": "met5_straps",
    "strap_short": "met5_straps",
    "macro_quarter_turn": "macro_turns",
    "met4_pitch": "met4_tracks",
    "met4_share": "met4_tracks",
}


class Results:
    def __init__(self):
        self.items = []

    def check(self, name, ok, detail):
        self.items.append((name, ok, detail))

    def failed(self):
        return [name for name, ok, _ in self.items if not ok]

    def show(self):
        for name, ok, detail in self.items:
            print(f"{'PASS' if ok else 'FAIL'}  {name:18s} {detail}")


# SETTINGS
def read_settings(path, settings=None):
    """Settings of a Tcl file, over those already read, as the flow sources them."""
    settings = {} if settings is None else settings
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\((\w+)\)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)", text, re.M):
        array, key, value = match.groups()
        settings[f"{array}({key})"] = value.strip("{}\"").split()
    return settings


def setting(settings, name, count=1):
    if name not in settings:
        sys.exit(f"settings: {name} is not set")
    value = settings[name]
    return value[0] if count == 1 and value else value


# DEF
def statements(section):
    return [s.strip() for s in section.split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(v) / scale for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / scale, int(y) / scale
        width = int(count_x) * int(step_x) / scale
        rows.append((x, y, x + width, y + 2.72))
    design["rows"] = rows

    # What each section declares against what was read of it, so that a
    # check which needs a section can refuse a layout without it.
    design["sections"] = {}

    def section(name):
        found = re.search(r"^" + name + r"\s+(\d+)\s*;(.*?)^END\s+" + name, text, re.M | re.S)
        design["sections"][name] = [int(found.group(1)), len(statements(found.group(2)))] if found else None
        return found.group(2) if found else ""

    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)] = (int(start) / scale, int(count), int(step) / scale)
    design["tracks"] = tracks

    components = {}
    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section("PINS")):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "box": [int(v) / scale for v in layer.groups()[1:]] if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "ports": [read_port(port, scale) for port in re.split(r"\+\s+PORT\b", rest)[1:] or [rest]],
        }
    design["pins"] = pins

    blockages = []
    for item in statements(section("BLOCKAGES")):
        if not item.startswith("- PLACEMENT"):
            continue
        for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            blockages.append([int(v) / scale for v in box.groups()])
    design["blockages"] = blockages

    nets = {}
    paths = collections.defaultdict(list)
    for item in statements(section("NETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        if use and use.group(1) not in ("SIGNAL", "CLOCK"):
            continue
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", rest)[1:]:
            paths[name].append(read_path(path))
    design["nets"] = nets
    design["paths"] = paths

    # The power grid's straps, as boxes. Rails (FOLLOWPIN), fill and vias
    # are left out.
    special = {}
    for item in statements(section("SPECIALNETS")):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        special[name] = [wire for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+", rest)[1:]
                         for wire in read_special_path(path, scale) if wire["shape"] == "STRIPE"]
    design["special"] = special
    return design


def read_port(text, scale):
    """Shapes, place and orientation of one port of a pin."""
    shapes = [(layer, tuple(int(v) / scale for v in box)) for layer, *box in re.findall(
        r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    return {
        "shapes": shapes,
        "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, ORIENT.get(place.group(3), place.group(3)))
        if place else None,
    }


def read_special_path(text, scale):
    """Layer, shape and box of each segment of one path of a special net."""
    match = re.match(r"(\S+)\s+(\d+)(.*)", text, re.S)
    if not match:
        return []
    layer, width, rest = match.groups()
    width = int(width) / scale
    shape = re.search(r"\+\s+SHAPE\s+(\S+)", rest)
    points, last = [], None
    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", rest):
        x = last[0] if x == "*" else int(x) / scale
        y = last[1] if y == "*" else int(y) / scale
        last = (x, y)
        points.append(last)
    wires = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if y1 == y2:
            box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
        else:
            box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
        wires.append({"layer": layer, "width": width, "shape": shape.group(1) if shape else None, "box": box})
    return wires


def read_path(text):
    """Layer, number of points and whether a patch rectangle is given, of one path of a routed net."""
    layer = text.split(None, 1)[0]
    rect = re.search(r"RECT\s*\([^)]*\)", text) is not None
    points = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", text))
    return layer, len(points), rect


def wire_layers(paths):
    """Layers that carry wires or patches of signal nets. A path of one point only places a via,
    which DEF names with the layer it starts from, so it counts for no layer."""
    return sorted({layer for found in paths.values() for layer, points, rect in found if points >= 2 or rect})


# LEF
def read_macro_lefs(paths):
    """Size of each SRAM, and the y of each port's data pins as a share of its height, in its own frame."""
    sizes, edges = {}, {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[name] = (width, height)
            ys = collections.defaultdict(list)
            for pin in re.finditer(r"PIN\s+(d(?:in|out)([01])\[\d+\])(.*?)END\s+\1", body, re.S):
                for box in re.finditer(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", pin.group(3)):
                    ys[int(pin.group(2))].append((float(box.group(1)) + float(box.group(2))) / 2)
            edges[name] = {port: sum(v) / len(v) / height for port, v in ys.items()}
    return sizes, edges


def read_routing_layer(path, name):
    """Minimum width of a routing layer of the technology LEF, and its spacing rule as
    (width from which it holds, spacing) pairs, from SPACING or the SPACINGTABLE's first column."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    layer = re.search(r"^LAYER\s+" + re.escape(name) + r"\s*$(.*?)^END\s+" + re.escape(name), text, re.M | re.S)
    if not layer:
        sys.exit(f"{path}: no layer {name}")
    body = layer.group(1)
    width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
    rules = []
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
    if table:
        rules = [(float(w), float(v)) for w, v in re.findall(r"WIDTH\s+(\S+)\s+(\S+)", table.group(1))]
    for spacing in re.finditer(r"^\s*SPACING\s+(\S+)\s*;", body, re.M):
        rules.append((0.0, float(spacing.group(1))))
    if not width or not rules:
        sys.exit(f"{path}: no width or spacing for {name}")
    return float(width.group(1)), sorted(rules)


def spacing_for(rules, width):
    """Spacing that a wire of this width needs to its neighbour."""
    return [spacing for from_width, spacing in rules if width >= from_width][-1]


def bus_bits(names, base):
    bits = []
    for name in names:
        match = re.fullmatch(re.escape(base) + r"(?:\[(\d+)\])?", name)
        if match:
            bits.append((int(match.group(1) or 0), name))
    return [name for _, name in sorted(bits)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# MUTATIONS
# Each plants one fault in what was read, to see the check that covers it fail.
def mutate(design, settings, name, macros):
    pins = design["pins"]
    if name == "pin_order":
        first, second = pins["s_axis_tdata[0]"], pins["s_axis_tdata[1]"]
        first["x"], second["x"] = second["x"], first["x"]
    elif name == "pin_edge":
        pins["m_axis_tvalid"]["y"] = design["die"][1]
    elif name == "bank_orientation":
        bank = sorted(m for m in macros if "u_bank_ram" in m)[0]
        design["components"][bank]["orient"] = "R180"
    elif name == "utilisation":
        settings["floorplan(utilisation)"] = ["0.35"]
    elif name == "aspect":
        design["die"][2] *= 1.1
    elif name == "blockage":
        design["blockages"] = []
    elif name == "halo":
        macro = design["components"][sorted(macros)[0]]
        design["rows"].append((macro["x"], macro["y"] - 2.72, macro["x"] + 20, macro["y"]))
    elif name == "chain_break":
        for net, connections in design["nets"].items():
            if ("PIN", "scan_in[0]") in connections:
                design["nets"][net] = [c for c in connections if c[0] == "PIN"]
    elif name == "chain_balance":
        design["shift_chain"] = True
    elif name == "signal_layer":
        net = pins["s_axis_tdata[0]"]["net"]
        design["paths"][net].append(read_path("met5 ( 100000 1700000 ) ( * 1660000 )"))
    elif name == "die_shifted":
        design["die"] = [design["die"][0] + 0.46, design["die"][1], design["die"][2] + 0.46, design["die"][3]]
    elif name == "pin_shifted":
        pin = pins["s_axis_tvalid"]
        x, y, orient = pin["ports"][0]["place"]
        pin["x"] = x + 0.46
        pin["ports"][0]["place"] = (x + 0.46, y, orient)
    elif name == "pin_layer":
        pin = pins["m_axis_tready"]
        pin["layer"] = "met3"
        pin["ports"][0]["shapes"] = [("met3", box) for _, box in pin["ports"][0]["shapes"]]
    elif name == "supply_strap":
        supply = sorted(pin_name for pin_name, pin in pins.items() if pin["use"] == "POWER")[0]
        pins[supply]["ports"][0]["shapes"].pop()
    elif name == "macro_moved":
        plane = sorted(m for m in macros if "u_plane_ram" in m)[0]
        design["components"][plane]["y"] += float(setting(settings, "floorplan(macro_pitch)"))
    elif name == "macro_turned":
        preamble = design["components"][sorted(m for m in macros if "u_preamble_ram" in m)[0]]
        preamble["orient"] = "R0" if preamble["orient"] != "R0" else "MX"
    elif name == "die_wider":
        # One site wider, with the settings and the met5 straps carried to the new east edge.
        east = design["die"][2]
        design["die"][2] += 0.46
        settings["floorplan(die_width)"] = [f"{design['die'][2] - design['die'][0]:.2f}"]
        for net in supply_nets(design):
            for centre in set(met5_straps(design, "PINS", net)) | set(met5_straps(design, "SPECIALNETS", net)):
                change_strap(design, net, centre, lambda box: (box[0], box[1], box[2] + 0.46, box[3])
                             if abs(box[2] - east) < 1e-6 else box)
    elif name == "die_row_taller":
        # One row taller to the north, with the settings and the signal pins carried to the
        # new north edge; the grid stays where it is laid from the core's south edge.
        design["die"][3] += 2.72
        settings["floorplan(die_height)"] = [f"{design['die'][3] - design['die'][1]:.2f}"]
        for pin in pins.values():
            if pin["use"] in ("SIGNAL", "CLOCK") and pin["y"] is not None:
                pin["y"] += 2.72
                for port in pin["ports"]:
                    x, y, orient = port["place"]
                    port["place"] = (x, y + 2.72, orient)
    elif name == "north_pin_shifted":
        pin = pins["s_axil_awaddr[3]"]
        x, y, orient = pin["ports"][0]["place"]
        pin["x"] = x + 0.46
        pin["ports"][0]["place"] = (x + 0.46, y, orient)
    elif name == "north_pins_swapped":
        first, second = pins["scan_en"], pins["test_mode"]
        first["x"], second["x"] = second["x"], first["x"]
        first["ports"], second["ports"] = second["ports"], first["ports"]
    elif name == "strap_half_pitch":
        net = sorted(supply_nets(design))[0]
        straps = sorted(met5_straps(design, "PINS", net))
        half = float(setting(settings, "pdn(met5_pitch)")) / 2
        change_strap(design, net, straps[len(straps) // 2], lambda box: (box[0], box[1] + half, box[2], box[3] + half))
    elif name == "strap_dropped":
        net = sorted(supply_nets(design))[-1]
        change_strap(design, net, max(met5_straps(design, "PINS", net)), lambda box: None)
    elif name == "strap_short":
        net = sorted(supply_nets(design))[0]
        west = design["die"][0]
        change_strap(design, net, min(met5_straps(design, "PINS", net)),
                     lambda box: (west + 10.0, box[1], box[2], box[3]) if box[2] > west + 10.0 else None)
    elif name == "macro_quarter_turn":
        design["components"][sorted(m for m in macros if "u_preamble_ram" in m)[0]]["orient"] = "R90"
    elif name == "met4_pitch":
        # Every other met4 strap of the power net left out, which doubles its pitch.
        net = sorted(supply_nets(design))[0]
        xs = sorted({(w["box"][0] + w["box"][2]) / 2 for w in design["special"][net] if w["layer"] == "met4"})
        dropped = set(xs[1::2])
        design["special"][net] = [w for w in design["special"][net]
                                  if not (w["layer"] == "met4" and (w["box"][0] + w["box"][2]) / 2 in dropped)]
    elif name == "met4_share":
        # Every met4 strap twice as wide, at the same pitch.
        for wires in design["special"].values():
            for wire in wires:
                if wire["layer"] == "met4":
                    box = wire["box"]
                    wire["width"] *= 2
                    wire["box"] = (box[0] - wire["width"] / 4, box[1], box[2] + wire["width"] / 4, box[3])


# SUPPLY STRAPS
def supply_nets(design):
    return {pin["net"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}


def port_shapes(port):
    """Shapes of a pin's port where they lie on the die."""
    if port["place"] is None or port["place"][2] != "R0":
        sys.exit(f"supply pin port placed {port['place']}: only R0 is read")
    x, y, _ = port["place"]
    return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in port["shapes"]]


def met5_straps(design, source, net):
    """The met5 straps of a supply net, from the supply pins' shapes (PINS) or the grid's
    wires (SPECIALNETS): centre y to (bottom, top, [(west, east), ...]), the shapes of
    one strap merged into the x spans they cover."""
    if source == "PINS":
        boxes = [box for pin in design["pins"].values() if pin["net"] == net and pin["use"] in ("POWER", "GROUND")
                 for port in pin["ports"] for layer, box in port_shapes(port) if layer == "met5"]
    else:
        boxes = [wire["box"] for wire in design["special"].get(net, []) if wire["layer"] == "met5"]
    by_y = collections.defaultdict(list)
    for box in boxes:
        by_y[(round(box[1], 4), round(box[3], 4))].append((box[0], box[2]))
    straps = {}
    for (bottom, top), spans in by_y.items():
        merged = []
        for west, east in sorted(spans):
            if merged and west <= merged[-1][1] + 1e-6:
                merged[-1] = (merged[-1][0], max(merged[-1][1], east))
            else:
                merged.append((west, east))
        if max(east - west for west, east in merged) > top - bottom:
            straps[round((bottom + top) / 2, 4)] = (bottom, top, merged)
    return straps


def change_strap(design, net, centre, change):
    """Apply change to each met5 box of the net's strap at this centre, in the pins and the
    grid alike; a box that change turns into None is left out."""
    def changed(boxes):
        kept = []
        for box in boxes:
            if abs((box[1] + box[3]) / 2 - centre) < 1e-6:
                box = change(box)
            if box is not None:
                kept.append(box)
        return kept
    for pin in design["pins"].values():
        if pin["net"] != net or pin["use"] not in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            x, y, _ = port["place"]
            others = [(layer, box) for layer, box in port["shapes"] if layer != "met5"]
            met5 = changed([(x + b[0], y + b[1], x + b[2], y + b[3]) for layer, b in port["shapes"] if layer == "met5"])
            port["shapes"] = others + [("met5", (b[0] - x, b[1] - y, b[2] - x, b[3] - y)) for b in met5]
    wires = design["special"].get(net, [])
    met5 = changed([wire["box"] for wire in wires if wire["layer"] == "met5"])
    design["special"][net] = [wire for wire in wires if wire["layer"] != "met5"] + [
        {"layer": "met5", "width": box[3] - box[1], "shape": "STRIPE", "box": box} for box in met5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings (Tcl); a later file overrides an earlier one, as in the flow")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilisation")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of cells and macros")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the SRAM macros")
    parser.add_argument("--top", default="rapd")
    parser.add_argument("--same-floorplan-as", metavar="DEF",
                        help="layout whose outline, pins and macros this one must repeat exactly")
    parser.add_argument("--compact-of", metavar="DEF",
                        help="layout (r12) from which this one is cut as a compact derivative: its width,"
                             " its height less whole met5 pitches, its pins and its met5 straps")
    parser.add_argument("--tech-lef", help="technology LEF, for the met4 width and spacing (with --compact-of);"
                        " by default the flow's, under $FLOW_HOME")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS) + sorted(REFERENCE_MUTATIONS) + sorted(COMPACT_MUTATIONS),
                        help="plant one fault before checking")
    parser.add_argument("--faults", action="store_true", help="also plant each fault in turn and require its check to fail")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        read_settings(path, settings)
    design = read_def(args.def_file)
    cells = {}
    for path in args.lib:
        unit_cells.read_liberty(path, cells)
    views = {
        "cells": cells,
        "pins": unit_cells.read_pin_directions(args.lib),
        "lefs": read_macro_lefs(args.lef),
        "synthesized_area": unit_cells.count_netlist(args.netlist, args.top, cells, depth=1)["area"],
    }
    mutations = dict(MUTATIONS)
    if args.same_floorplan_as:
        views["reference"] = read_def(args.same_floorplan_as)
        mutations.update(REFERENCE_MUTATIONS)
        print(f"NOTE  outline, pins and macros compared with {args.same_floorplan_as}")
    if args.compact_of:
        if args.same_floorplan_as:
            sys.exit("a compact derivative does not repeat its reference's floorplan: give --compact-of or --same-floorplan-as")
        tech_lef = args.tech_lef or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
        if not os.path.isfile(tech_lef):
            sys.exit(f"no technology LEF at {tech_lef}: give --tech-lef")
        require_sections(design, args.def_file)
        views["compact_of"] = read_def(args.compact_of)
        require_sections(views["compact_of"], args.compact_of)
        views["met4"] = read_routing_layer(tech_lef, "met4")
        mutations.update(COMPACT_MUTATIONS)
        print(f"NOTE  die, signal pins and met5 straps held to {args.compact_of}, less"
              f" {setting(settings, 'floorplan(met5_pitches_cut)')} met5 pitches; met4 rules of {tech_lef}")
    if args.mutate and args.mutate not in mutations:
        sys.exit(f"fault {args.mutate} needs {'--compact-of' if args.mutate in COMPACT_MUTATIONS else '--same-floorplan-as'}")

    if args.mutate:
        print(f"NOTE  fault {args.mutate} planted")
    result = run_checks(copy.deepcopy(design) if args.mutate else design, settings, views, args.mutate)
    result.show()
    failed = result.failed()
    print(f"FLOORPLAN CHECK {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")

    # FAULTS
    # Each fault must turn its passing check into a failing one.
    missed = []
    if args.faults:
        for fault, expected in mutations.items():
            planted = run_checks(copy.deepcopy(design), copy.deepcopy(settings), views, fault)
            caught = expected in planted.failed() and expected not in failed
            print(f"{'CAUGHT' if caught else 'MISSED'}  fault {fault:18s} by {expected}")
            if not caught:
                missed.append(fault)
        print(f"FLOORPLAN FAULTS {'MISSED: ' + ', '.join(missed) if missed else 'ALL CAUGHT'}")
    if failed or missed:
        sys.exit(1)


def run_checks(design, settings, views, fault):
    cells = views["cells"]
    pin_directions = views["pins"]
    macro_sizes, port_edges = views["lefs"]
    components = design["components"]
    macros = {name: c for name, c in components.items() if cells.get(c["master"], (0, ""))[1] == "macro"}
    if len(macros) != 7:
        sys.exit(f"expected 7 SRAM macros, found {len(macros)}")
    if fault:
        mutate(design, settings, fault, macros)

    result = Results()
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    # Fixed at RTL freeze, so the die must be the one the settings give.
    # A derivative's settings may give their own aspect.
    aspect = die_width / die_height
    target_aspect = float(setting(settings, "floorplan(aspect)")) if "floorplan(aspect)" in settings else ASPECT
    fixed = [float(setting(settings, "floorplan(die_width)")), float(setting(settings, "floorplan(die_height)"))]
    result.check("outline", abs(aspect - target_aspect) <= ASPECT_TOLERANCE
                 and abs(die_width - fixed[0]) < 0.005 and abs(die_height - fixed[1]) < 0.005,
                 f"die {die_width:.2f} x {die_height:.2f} um (settings {fixed[0]:.2f} x {fixed[1]:.2f}),"
                 f" {aspect:.3f}:1 with the long edge north (target {target_aspect}:1)")

    # UTILISATION
    # Synthesized cells and macros over the core, which the rows span.
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    synthesized_area = views["synthesized_area"]
    target = float(setting(settings, "floorplan(utilisation)"))
    utilisation = synthesized_area / core_area
    result.check("utilisation", abs(utilisation - target) <= UTILISATION_TOLERANCE,
                 f"{synthesized_area:.0f} um2 of synthesized cells and macros over a core of {core_area:.0f} um2:"
                 f" {100 * utilisation:.1f}% (target {100 * target:.0f} +- {100 * UTILISATION_TOLERANCE:.0f} points)")

    # KEEP-OUTS
    # Rows stay clear of every macro by the halo, and each channel between
    # neighbouring macros of a row is under a placement blockage.
    halo = float(setting(settings, "floorplan(halo)"))
    boxes = {}
    for name, macro in macros.items():
        if macro["master"] not in macro_sizes:
            sys.exit(f"no LEF for {macro['master']}")
        width, height = macro_sizes[macro["master"]]
        if macro["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        boxes[name] = [macro["x"], macro["y"], macro["x"] + width, macro["y"] + height]
    intruded = [name for name, box in boxes.items()
                if any(overlaps(row, [box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01])
                       for row in rows)]
    result.check("halo", not intruded,
                 f"rows kept {halo} um from every macro" if not intruded else f"rows within {halo} um of {', '.join(sorted(intruded))}")
    gaps = []
    for a in boxes:
        for b in boxes:
            box_a, box_b = boxes[a], boxes[b]
            if box_a[2] <= box_b[0] and min(box_a[3], box_b[3]) > max(box_a[1], box_b[1]):
                between = [x for x in boxes.values() if x[0] >= box_a[2] and x[2] <= box_b[0]
                           and min(x[3], box_a[3]) > max(x[1], box_a[1])]
                if not between and box_b[0] - box_a[2] > 0:
                    gaps.append((a, b, [box_a[2], max(box_a[1], box_b[1]), box_b[0], min(box_a[3], box_b[3])]))
    uncovered = [f"{a} | {b}" for a, b, gap in gaps if not any(overlaps(gap, blockage) for blockage in design["blockages"])]
    result.check("blockages", bool(gaps) and not uncovered,
                 f"{len(gaps)} channels between macros, each under a placement blockage" if not uncovered
                 else f"channels without a blockage: {'; '.join(uncovered)}")

    # PINS
    pins = design["pins"]
    signal_pins = [name for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")]
    expected = []
    for base in PIN_ORDER:
        bits = bus_bits(signal_pins, base)
        if not bits:
            sys.exit(f"no port {base} in the layout")
        expected.extend(bits)
    missing = sorted(set(signal_pins) - set(expected))
    off_edge = [name for name in expected if pins[name]["y"] is None
                or abs(pins[name]["y"] + pins[name]["box"][3] - die[3]) > 0.005]
    result.check("pin_edge", not off_edge and not missing,
                 f"all {len(expected)} signal pins on the north edge" if not off_edge and not missing
                 else f"off the north edge: {', '.join(off_edge[:8])}; not in the order: {', '.join(missing[:8])}")
    placed = [name for name in expected if pins[name]["x"] is not None]
    by_x = sorted(placed, key=lambda name: pins[name]["x"])
    wrong = [f"{want} at place {index} holds {got}" for index, (want, got) in enumerate(zip(expected, by_x)) if want != got]
    result.check("pin_order", not wrong and len(placed) == len(expected),
                 "west to east: stream in, report out, AXI4-Lite, test; each bus LSB first" if not wrong
                 else "; ".join(wrong[:4]))
    pin_layers = sorted({pins[name]["layer"] for name in expected})
    bad_pin_layers = [layer for layer in pin_layers if layer not in SIGNAL_LAYERS]

    # MACRO ORIENTATION
    # Banks stand in R0 with their read port (dout1) to the north. Every
    # other macro turns its busier port, by connected pins, to the north
    # where the channel is; at a tie either way serves.
    bank_names = sorted(name for name in macros if "u_bank_ram" in name)
    wrong = [f"{name} is {macros[name]['orient']}" for name in bank_names if macros[name]["orient"] != "R0"]
    if len(bank_names) != 4:
        wrong.append(f"{len(bank_names)} banks")
    used = used_port_pins(design, components, cells, macros)
    for name in sorted(set(macros) - set(bank_names)):
        macro = macros[name]
        if macro["orient"] not in FLIPS_Y:
            wrong.append(f"{name} is {macro['orient']}")
            continue
        edges = port_edges[macro["master"]]
        facing = [port for port in (0, 1) if (edges[port] > 0.5) != FLIPS_Y[macro["orient"]]]
        busiest = max(used[name].values())
        if not any(used[name][port] == busiest for port in facing):
            wrong.append(f"{name} ({macro['orient']}) turns port {1 - facing[0]} with {used[name][1 - facing[0]]}"
                         f" pins away from the channel and port {facing[0]} with {used[name][facing[0]]} to it")
    others = ", ".join(f"{name.split('.')[0]} {macros[name]['orient']}" for name in sorted(set(macros) - set(bank_names)))
    result.check("macro_orientation", not wrong, f"banks R0, {others}" if not wrong else "; ".join(wrong))

    # SCAN CHAINS
    chain_count = int(setting(settings, "scan(chains)"))
    # Repair may resize the lockup latch, so any drive of its cell counts.
    lockup = re.sub(r"_\d+$", "_", setting(settings, "scan(lockup_cell)"))
    chains, problems, on_chain = trace_chains(design, cells, pin_directions, lockup, chain_count)
    if design.get("shift_chain") and len(chains) > 1:
        moved = len(chains[0]) // 10
        chains[1].extend(chains[0][:moved])
        del chains[0][:moved]
    lengths = [len(chain) for chain in chains]
    flops = [name for name, c in components.items() if cells.get(c["master"], (0, ""))[1] == "register"
             and not c["master"].startswith(lockup)]
    off_chain = sorted(set(flops) - on_chain)
    if not problems and off_chain:
        problems.append(f"{len(off_chain)} flip-flops on no chain, such as {', '.join(off_chain[:3])}")
    balance = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    result.check("scan_chains", not problems and len(chains) == chain_count and balance <= CHAIN_BALANCE,
                 f"{len(chains)} chains of {', '.join(map(str, lengths))} flip-flops, spread {100 * balance:.1f}%"
                 f" (at most {100 * CHAIN_BALANCE:.0f}%), all {len(flops)} flip-flops on them"
                 if not problems else "; ".join(problems[:4]))

    # ROUTING LAYERS
    layers = setting(settings, "route(signal_layers)")
    used = wire_layers(design["paths"])
    bad_wires = sorted(set(used) - set(SIGNAL_LAYERS))
    vias = sum(1 for found in design["paths"].values() for _, points, rect in found if points == 1 and not rect)
    result.check("routing_layers", layers == "met1-met4" and not bad_pin_layers and not bad_wires,
                 f"settings {layers}, pins on {', '.join(pin_layers)}, "
                 + (f"signal wires on {', '.join(used)} ({vias} via statements not counted)" if used
                    else "no signal wires yet"))

    # SAME FLOORPLAN
    # A layout that takes the place of another in the top keeps its die, every
    # pin shape (the supply straps among them) and every macro exactly.
    if "reference" in views:
        same_floorplan(result, design, views["reference"], macros, cells)

    # COMPACT DERIVATIVE
    # The same netlist on a die cut from r12's by whole met5 pitches, so that
    # the top meets r12's pins and straps on it from either edge.
    if "compact_of" in views:
        compact_floorplan(result, design, views["compact_of"], settings, macros, boxes, views["met4"])

    return result


def require_sections(design, path):
    """Refuse a layout of which a section the compact checks read is missing or not read in full."""
    read = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]),
            "SPECIALNETS": len(design["special"]), "NETS": len(design["nets"])}
    for name, count in read.items():
        found = design["sections"].get(name)
        if found is None:
            sys.exit(f"{path}: no {name} section")
        if not found[0] == found[1] == count:
            sys.exit(f"{path}: {name} declares {found[0]}, holds {found[1]} statements, {count} read")
    blockages = design["sections"].get("BLOCKAGES")
    if blockages is None or blockages[0] != blockages[1]:
        sys.exit(f"{path}: BLOCKAGES {'missing' if blockages is None else f'declares {blockages[0]}, holds {blockages[1]}'}")
    if ("met4", "X") not in design["tracks"]:
        sys.exit(f"{path}: no met4 TRACKS X")
    if not any(wire["layer"] == "met5" for wires in design["special"].values() for wire in wires):
        sys.exit(f"{path}: no met5 straps in SPECIALNETS")


def near(places, place):
    """The entry of places (keyed by position) within the tolerance of place, if any."""
    for key, value in places.items():
        if abs(key - place) <= POSITION_TOLERANCE:
            return value
    return None


def compact_floorplan(result, design, reference, settings, macros, boxes, met4_rule):
    die, reference_die = design["die"], reference["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    reference_width, reference_height = reference_die[2] - reference_die[0], reference_die[3] - reference_die[1]

    # DIE FROM R12
    # r12's width, and its height less whole met5 pitches, from the same corner.
    cut = int(setting(settings, "floorplan(met5_pitches_cut)"))
    met5_pitch = float(setting(settings, "pdn(met5_pitch)"))
    want_height = reference_height - cut * met5_pitch
    area = width * height
    result.check("derived_die", abs(width - reference_width) <= POSITION_TOLERANCE
                 and abs(height - want_height) <= POSITION_TOLERANCE
                 and abs(die[0] - reference_die[0]) <= POSITION_TOLERANCE
                 and abs(die[1] - reference_die[1]) <= POSITION_TOLERANCE,
                 f"die {width:.2f} x {height:.2f} um from ({die[0]:.2f} {die[1]:.2f}); r12 {reference_width:.2f} x"
                 f" {reference_height:.2f} less {cut} x {met5_pitch} um is {reference_width:.2f} x {want_height:.2f};"
                 f" area {area:.0f} um2 ({area / 1e6:.3f} mm2), {'within' if area <= AREA_LIMIT else 'over'}"
                 f" the specification's {AREA_LIMIT:.0f} um2 (a sign-off goal)")

    # NORTH PINS
    # Every signal pin at r12's x, with r12's layer and shape, as deep from
    # the north edge as in r12, and in r12's order west to east.
    pins, reference_pins = design["pins"], reference["pins"]

    def signals(found):
        return [name for name, pin in found.items() if pin["use"] in ("SIGNAL", "CLOCK")]
    wrong = [f"{name} is not in both" for name in sorted(set(signals(pins)) ^ set(signals(reference_pins)))]
    depths = set()
    for name in sorted(set(signals(pins)) & set(signals(reference_pins))):
        pin, reference_pin = pins[name], reference_pins[name]
        if pin["x"] is None or reference_pin["x"] is None:
            wrong.append(f"{name} is not placed in both")
            continue
        if abs(pin["x"] - reference_pin["x"]) > POSITION_TOLERANCE:
            wrong.append(f"{name} at x {pin['x']:.3f}, r12 {reference_pin['x']:.3f}")
        depth, reference_depth = die[3] - pin["y"], reference_die[3] - reference_pin["y"]
        depths.add(round(depth, 3))
        if abs(depth - reference_depth) > POSITION_TOLERANCE:
            wrong.append(f"{name} {depth:.3f} um from the north edge, r12 {reference_depth:.3f}")
        shapes = [(port["shapes"], port["place"][2] if port["place"] else None) for port in pin["ports"]]
        reference_shapes = [(port["shapes"], port["place"][2] if port["place"] else None) for port in reference_pin["ports"]]
        if pin["layer"] != reference_pin["layer"] or shapes != reference_shapes:
            wrong.append(f"{name} on {pin['layer']} {pin['box']} in {len(pin['ports'])} ports,"
                         f" r12 on {reference_pin['layer']} {reference_pin['box']} in {len(reference_pin['ports'])}")

    def order(found):
        return sorted((name for name in signals(found) if found[name]["x"] is not None), key=lambda name: found[name]["x"])
    swapped = [f"{got} where r12 has {want}" for want, got in zip(order(reference_pins), order(pins)) if want != got]
    if swapped:
        wrong.append("west to east, " + ", ".join(swapped[:4]))
    layers = sorted({pins[name]["layer"] for name in signals(pins)})
    result.check("north_pins", not wrong,
                 f"all {len(signals(pins))} signal pins at r12's x (to {POSITION_TOLERANCE} um) on {', '.join(layers)}"
                 f" with r12's shapes, {', '.join(f'{d:.2f}' for d in sorted(depths))} um from the north edge as in r12,"
                 f" in r12's order west to east"
                 if not wrong else "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""))

    # MET5 STRAPS
    # The supply pins' straps and the grid's, each at one of r12's places of
    # its net measured from the south edge and at one measured from the north
    # edge, as wide as that r12 strap, and die edge to edge as it is. Every
    # place in the die that is r12's from both edges holds a strap; r12's
    # straps that fall in the die from one edge only have no place there.
    nets = sorted(supply_nets(reference))
    wrong, counts, held, one_edge = [], collections.Counter(), collections.Counter(), collections.Counter()
    for source in ("PINS", "SPECIALNETS"):
        for net in nets:
            straps, reference_straps = met5_straps(design, source, net), met5_straps(reference, source, net)
            if not reference_straps or not straps:
                wrong.append(f"no {net} met5 straps in {source} of {'r12' if not reference_straps else 'the layout'}")
                continue
            from_south = {centre - reference_die[1]: strap for centre, strap in reference_straps.items()}
            from_north = {reference_die[3] - centre: strap for centre, strap in reference_straps.items()}
            for centre, (bottom, top, spans) in sorted(straps.items()):
                south, north = near(from_south, centre - die[1]), near(from_north, die[3] - centre)
                if south is None or north is None:
                    wrong.append(f"{source} {net} strap at y {centre:.2f} is at no r12 place from the"
                                 f" {'south' if south is None else 'north'} edge")
                    continue
                if abs((top - bottom) - (south[1] - south[0])) > POSITION_TOLERANCE:
                    wrong.append(f"{source} {net} strap at y {centre:.2f} is {top - bottom:.3f} um wide,"
                                 f" r12 {south[1] - south[0]:.3f}")
                # Unbroken, and as far from each die edge as r12's, which is none.
                reference_spans = south[2]
                edge_to_edge = len(spans) == len(reference_spans) == 1 and all(
                    abs(gap) <= POSITION_TOLERANCE and abs(reference_gap) <= POSITION_TOLERANCE
                    for gap, reference_gap in ((spans[0][0] - die[0], reference_spans[0][0] - reference_die[0]),
                                               (die[2] - spans[0][1], reference_die[2] - reference_spans[0][1])))
                if not edge_to_edge:
                    wrong.append(f"{source} {net} strap at y {centre:.2f} spans"
                                 f" {', '.join(f'{w:.2f} to {e:.2f}' for w, e in spans)}, r12's"
                                 f" {', '.join(f'{w:.2f} to {e:.2f}' for w, e in south[2])}")
                counts[(source, net)] += 1
            places = set()
            for centre, (bottom, top, _) in reference_straps.items():
                for place in (die[1] + centre - reference_die[1], die[3] - (reference_die[3] - centre)):
                    if die[1] <= place - (top - bottom) / 2 and place + (top - bottom) / 2 <= die[3]:
                        if near(from_south, place - die[1]) is not None and near(from_north, die[3] - place) is not None:
                            places.add(round(place, 3))
                        elif source == "PINS":
                            one_edge[net] += 1
            missing = sorted(place for place in places if near(straps, place) is None)
            held[source] += len(places) - len(missing)
            if missing:
                wrong.append(f"{source} {net} has no strap at y {', '.join(f'{y:.2f}' for y in missing[:4])}"
                             + (f" and {len(missing) - 4} more" if len(missing) > 4 else "") + f", of r12's {len(places)} places")
    widths = sorted({round(strap[1] - strap[0], 3) for source in ("PINS", "SPECIALNETS") for net in nets
                     for strap in met5_straps(design, source, net).values()})
    result.check("met5_straps", not wrong,
                 "; ".join(f"{source} {', '.join(f'{counts[(source, net)]} {net}' for net in nets)}"
                           for source in ("PINS", "SPECIALNETS"))
                 + f": {', '.join(f'{w:.2f}' for w in widths)} um wide, die edge to edge, each at r12's place of its net"
                 f" from the south edge and from the north edge; all {held['PINS']} and {held['SPECIALNETS']} of r12's places"
                 f" that are so in the die held ({', '.join(f'{one_edge[net]} {net}' for net in nets)} r12 straps fall"
                 f" in the die from one edge only)"
                 if not wrong else "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""))

    # QUARTER TURNS
    # A macro stands in R0, MX, MY or R180, never turned by a quarter.
    turned = [f"{name} is {macro['orient']}" + (", a quarter turn" if macro["orient"] in QUARTER_TURNS else "")
              for name, macro in sorted(macros.items()) if macro["orient"] not in FLIPS_Y]
    result.check("macro_turns", not turned,
                 f"all {len(macros)} macros in {', '.join(sorted({m['orient'] for m in macros.values()}))}, none turned by a quarter"
                 if not turned else "; ".join(turned))

    # MET4 TRACKS
    # The grid's met4 straps over the logic band, the rows above the highest
    # macro, and the met4 tracks they take from signals: a track is taken when
    # a minimum-width wire on it would come nearer a strap than the spacing
    # the strap's width needs.
    top = max(box[3] for box in boxes.values())
    band_rows = [row for row in design["rows"] if row[1] >= top - 1e-6]
    if not band_rows:
        result.check("met4_tracks", False, f"no rows above the highest macro (top {top:.2f} um)")
        return
    band = [min(r[0] for r in band_rows), min(r[1] for r in band_rows),
            max(r[2] for r in band_rows), max(r[3] for r in band_rows)]
    straps = {}
    for net in nets:
        straps[net] = {}
        for wire in design["special"].get(net, []):
            box = wire["box"]
            if wire["layer"] == "met4" and box[3] - box[1] > box[2] - box[0] and box[1] < band[3] and box[3] > band[1] \
                    and band[0] <= (box[0] + box[2]) / 2 <= band[2]:
                centre = round((box[0] + box[2]) / 2, 4)
                straps[net][centre] = max(straps[net].get(centre, 0.0), round(box[2] - box[0], 4))
    met4_pitch = float(setting(settings, "pdn(met4_pitch)"))
    share_limit = float(setting(settings, "pdn(met4_track_share)"))
    pitches = {net: sorted({round(b - a, 3) for a, b in zip(sorted(found), sorted(found)[1:])}) for net, found in straps.items()}
    pitch_ok = all(len(straps[net]) > 1 and all(abs(p - met4_pitch) <= POSITION_TOLERANCE for p in pitches[net]) for net in nets)
    start, count, step = design["tracks"][("met4", "X")]
    wire_width, rules = met4_rule
    tracks = [start + index * step for index in range(count) if band[0] <= start + index * step <= band[2]]
    reach = {w: w / 2 + spacing_for(rules, w) + wire_width / 2 for found in straps.values() for w in found.values()}
    taken = [track for track in tracks if any(abs(track - centre) < reach[w] - 1e-6
                                              for found in straps.values() for centre, w in found.items())]
    share = len(taken) / len(tracks) if tracks else 1.0
    strap_widths = sorted({w for found in straps.values() for w in found.values()})
    result.check("met4_tracks", pitch_ok and share <= share_limit,
                 f"{sum(len(found) for found in straps.values())} straps over the logic band (y {band[1]:.2f} to {band[3]:.2f},"
                 f" x {band[0]:.2f} to {band[2]:.2f}): {', '.join(f'{len(straps[net])} {net}' for net in nets)},"
                 f" pitch {', '.join(f'{net} ' + '/'.join(f'{p:.2f}' for p in pitches[net]) for net in nets)} um"
                 f" (settings {met4_pitch}); {len(taken)} of the band's {len(tracks)} met4 tracks (pitch {step:.2f} um) taken,"
                 f" {100 * share:.1f}% (at most {100 * share_limit:.1f}%), a {wire_width} um wire kept"
                 f" {', '.join(f'{spacing_for(rules, w)}' for w in strap_widths)} um from a"
                 f" {', '.join(f'{w:.2f}' for w in strap_widths)} um strap")


def same_floorplan(result, design, reference, macros, cells):
    die, reference_die = design["die"], reference["die"]
    result.check("same_outline", die == reference_die,
                 f"die ({die[0]:.2f} {die[1]:.2f}) ({die[2]:.2f} {die[3]:.2f}) um"
                 + (" as in the reference" if die == reference_die else
                    f", reference ({reference_die[0]:.2f} {reference_die[1]:.2f}) ({reference_die[2]:.2f} {reference_die[3]:.2f})"))

    pins, reference_pins = design["pins"], reference["pins"]
    differ = sorted(set(pins) ^ set(reference_pins))
    wrong = [f"{name} is not in both" for name in differ]
    for name in sorted(set(pins) & set(reference_pins)):
        pin, reference_pin = pins[name], reference_pins[name]
        changed = [f"{field} {pin[field]}, reference {reference_pin[field]}" for field in ("net", "direction", "use")
                   if pin[field] != reference_pin[field]]
        if pin["ports"] != reference_pin["ports"]:
            changed.append(port_difference(pin["ports"], reference_pin["ports"]))
        if changed:
            wrong.append(f"{name}: {'; '.join(changed)}")

    def order(found):
        signals = [name for name, pin in found.items() if pin["use"] in ("SIGNAL", "CLOCK") and pin["x"] is not None]
        return sorted(signals, key=lambda name: (found[name]["x"], found[name]["y"]))
    if order(pins) != order(reference_pins):
        wrong.append("signal pins in another order")
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    shapes = sum(len(port["shapes"]) for name in supply for port in pins[name]["ports"])
    result.check("same_pins", not wrong,
                 f"{len(pins)} pins as in the reference: names, layers, shapes, places and order of"
                 f" {len(order(pins))} signal pins, {len(supply)} supply pins with {shapes} shapes"
                 if not wrong else "; ".join(wrong[:4]) + (f" and {len(wrong) - 4} more" if len(wrong) > 4 else ""))

    reference_macros = {name: c for name, c in reference["components"].items()
                        if cells.get(c["master"], (0, ""))[1] == "macro"}
    wrong = [f"{name} is not in both" for name in sorted(set(macros) ^ set(reference_macros))]
    for name in sorted(set(macros) & set(reference_macros)):
        macro, reference_macro = macros[name], reference_macros[name]
        changed = [field for field in ("master", "x", "y", "orient") if macro[field] != reference_macro[field]]
        if changed:
            wrong.append(f"{name} at ({macro['x']:.2f} {macro['y']:.2f}) {macro['orient']}, reference"
                         f" ({reference_macro['x']:.2f} {reference_macro['y']:.2f}) {reference_macro['orient']}"
                         if changed != ["master"] else f"{name} is {macro['master']}, reference {reference_macro['master']}")
    result.check("same_macros", not wrong,
                 f"{len(macros)} macros at the reference's places and orientations" if not wrong else "; ".join(wrong))


def port_difference(ports, reference_ports):
    """The first way in which the ports of a pin differ from the reference's."""
    def describe(port):
        layers = sorted({layer for layer, _ in port["shapes"]})
        place = port["place"]
        return (f"{len(port['shapes'])} shapes on {', '.join(layers) or 'no layer'}"
                + (f" at ({place[0]:.2f} {place[1]:.2f}) {place[2]}" if place else " not placed"))
    if len(ports) != len(reference_ports):
        return f"{len(ports)} ports, reference {len(reference_ports)}"
    for port, reference_port in zip(ports, reference_ports):
        if port != reference_port:
            text, reference_text = describe(port), describe(reference_port)
            return (f"{text}, reference {reference_text}" if text != reference_text
                    else f"{text} as the reference, with other shapes")
    return "ports differ"


def used_port_pins(design, components, cells, macros):
    """Signal pins of each macro port that reach another pin and are not tied to a constant."""
    used = {name: {0: 0, 1: 0} for name in macros}
    for net, connections in design["nets"].items():
        if len(connections) < 2:
            continue
        tied = any(components.get(inst, {}).get("master", "").endswith("conb_1") for inst, pin in connections)
        if tied:
            continue
        for inst, pin in connections:
            if inst in used:
                match = re.match(r"(?:din|dout|addr|wmask|csb|web|clk)([01])", pin)
                if match:
                    used[inst][int(match.group(1))] += 1
    return used


def next_stages(nets, loads, outputs, components, cells, lockup):
    """The scan flops, lockup latches and scan outputs that these nets reach through buffers alone."""
    stages, seen, queue = [], set(), list(nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stages.append(("end", pin))
                continue
            master = components[inst]["master"]
            if pin == "SCD":
                stages.append(("flop", inst))
            elif master.startswith(lockup) and pin == "D":
                stages.append(("latch", inst))
            elif cells.get(master, (0, ""))[1] == "buffer":
                queue.extend(outputs[inst])
    return stages


def trace_chains(design, cells, pin_directions, lockup, chain_count):
    """Follow each scan input through scan data pins, lockup latches and buffers to its scan output."""
    components = design["components"]
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = "input" if pin.startswith("scan_in") else "output"
                (drivers if direction == "input" else loads)[net].append((inst, pin))
                continue
            master = components.get(inst, {}).get("master")
            direction = pin_directions.get(master, {}).get(pin)
            (drivers if direction == "output" else loads)[net].append((inst, pin))
    outputs = collections.defaultdict(list)
    for net, driven in drivers.items():
        for inst, pin in driven:
            outputs[inst].append(net)

    chains, problems, on_chain = [], [], set()
    for index in range(chain_count):
        start = [net for net, found in drivers.items() if ("PIN", f"scan_in[{index}]") in found and loads[net]]
        if not start:
            problems.append(f"scan_in[{index}] drives no net: chains not stitched")
            continue
        chain, nets, end = [], list(start), None
        seen = set()
        while nets and end is None:
            hops = next_stages(nets, loads, outputs, components, cells, lockup)
            if len(hops) != 1:
                where = chain[-1] if chain else f"scan_in[{index}]"
                problems.append(f"chain {index} has {len(hops)} next stages after {where}")
                break
            kind, name = hops[0]
            if kind == "end":
                end = name
                break
            if name in seen:
                problems.append(f"chain {index} loops at {name}")
                break
            seen.add(name)
            if kind == "flop":
                chain.append(name)
            nets = outputs[name]
        if end is None:
            if not any(p.startswith(f"chain {index} ") for p in problems):
                problems.append(f"chain {index} reaches no scan output")
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"scan_in[{index}] ends at {end}")
        chains.append(chain)
        on_chain.update(chain)
    return chains, problems, on_chain


if __name__ == "__main__":
    main()
