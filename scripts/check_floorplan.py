#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets, and a compact
derivative to the layout that it is cut from."""
import argparse
import collections
import copy
import fnmatch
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
ROW_HEIGHT = 2.72                     # um, sky130_fd_sc_hd

# SPARE CELL PLACES
SPARE_SHARE = (0.012, 0.025)          # of the placed cells, taps, fill and decap aside
SPARE_STAGGER = {"a": 0.25, "b": 0.75}  # x of a band row's clusters in their column, as a share of the pitch
SPARE_BAND_GAP = 250.0                # um, at most between neighbours along a band row
SPARE_PIN_DEPTH = 60.0                # um, below the core's north edge
SPARE_PIN_REACH = 100.0               # um in x from the mean x of the group's pins
SPARE_MACRO_REACH = 30.0              # um, beyond the macro's halo and the cluster's gap
SPARE_SPREAD = 60.0                   # um, between the centres of any two cells of a cluster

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

# Faults planted only when the spare cells are checked.
SPARE_MUTATIONS = {
    "spare_cluster_dropped": "spare_count",
    "spare_master_swapped": "spare_count",
    "spare_band_shifted": "spare_places",
    "spare_pins_deep": "spare_places",
    "spare_macro_far": "spare_places",
    "spare_macro_other_edge": "spare_places",
    "spare_unfixed": "spare_fixed",
    "spare_cell_strayed": "spare_fixed",
    "spare_input_open": "spare_ties",
    "spare_reset_low": "spare_ties",
    "spare_output_used": "spare_ties",
    "spare_tie_foreign": "spare_ties",
    "spare_flop_chained": "spare_ties",
}

# Planted only when some spare cells are named as used.
SPARE_USED_MUTATIONS = {
    "spare_used_idle": "spare_ties",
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
    """Settings of a Tcl file, over those already read, as the flow sources them. A braced
    value is read to its matching brace, and a braced word in it stays one element."""
    settings = {} if settings is None else settings
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\((\w+)\)\s+(?=\S)", text, re.M):
        array, key = match.groups()
        start = match.end()
        if text[start] == "{":
            value = text[start + 1:braced_end(text, start, path)]
        else:
            value = re.match(r"\"[^\"]*\"|\S+", text[start:]).group(0).strip("{}\"")
        settings[f"{array}({key})"] = tcl_words(value)
    return settings


def braced_end(text, start, path):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"{path}: unbalanced braces after offset {start}")


def tcl_words(value):
    """Top-level words of a Tcl list, each braced word without its braces."""
    words, index = [], 0
    while index < len(value):
        if value[index].isspace():
            index += 1
        elif value[index] == "{":
            end = braced_end(value, index, "setting")
            words.append(value[index + 1:end].strip())
            index = end + 1
        else:
            end = re.compile(r"\s").search(value, index)
            end = end.start() if end else len(value)
            words.append(value[index:end])
            index = end
    return words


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


def read_macro_pins(paths):
    """Centre of the shapes of each signal pin of each SRAM, in its own frame."""
    places = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = macro.groups()
            places[name] = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                boxes = [[float(v) for v in box] for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2))]
                if not boxes:
                    sys.exit(f"{path}: pin {pin.group(1)} of {name} has no shapes")
                places[name][pin.group(1)] = (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)),
                                              sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))
    return places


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
def mutate(design, settings, name, macros, views):
    pins = design["pins"]
    if name in SPARE_MUTATIONS or name in SPARE_USED_MUTATIONS:
        mutate_spares(design, settings, name, macros, views)
    elif name == "pin_order":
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


def mutate_spares(design, settings, name, macros, views):
    components, nets = design["components"], design["nets"]
    clusters, _ = spare_clusters(components, spare_kinds(settings))

    def move(cluster, dx, dy):
        for cell in clusters[cluster].values():
            components[cell]["x"] += dx
            components[cell]["y"] += dy

    def net_of(inst, pin):
        return next(net for net, connections in nets.items() if (inst, pin) in connections)

    def rewire(inst, pin, net):
        old = net_of(inst, pin)
        nets[old] = [c for c in nets[old] if c != (inst, pin)]
        if net is not None:
            nets[net] = nets[net] + [(inst, pin)]

    if name == "spare_cluster_dropped":
        dropped = set(clusters["pins_report"].values())
        for cell in dropped:
            del components[cell]
        for net in list(nets):
            if net.startswith("spare_pins_report_tie_"):
                del nets[net]
            else:
                nets[net] = [c for c in nets[net] if c[0] not in dropped]
    elif name == "spare_master_swapped":
        components[clusters["band_a3"]["nand"]]["master"] = "sky130_fd_sc_hd__nand2_1"
    elif name == "spare_band_shifted":
        move("band_b5", 80.0, 0.0)
    elif name == "spare_pins_deep":
        move("pins_registers", 0.0, -80.0)
    elif name in ("spare_macro_far", "spare_macro_other_edge"):
        # Away from the plane's edge, or mirrored to its other edge.
        plane = sorted(m for m in macros if "u_plane_ram" in m)[0]
        box = macro_box(macros[plane], views["lefs"][0])
        cells = [components[cell] for cell in clusters["macro_plane"].values()]
        above = min(cell["y"] for cell in cells) >= box[3]
        for cell in cells:
            if name == "spare_macro_far":
                cell["y"] += 40.0 if above else -40.0
            else:
                cell["y"] = box[1] + box[3] - cell["y"] - ROW_HEIGHT
    elif name == "spare_unfixed":
        components[clusters["band_a7"]["mux"]]["status"] = "PLACED"
    elif name == "spare_cell_strayed":
        components[clusters["band_a9"]["buffer"]]["x"] += 100.0
    elif name == "spare_input_open":
        rewire(clusters["band_a2"]["nand"], "B", None)
    elif name == "spare_reset_low":
        rewire(clusters["band_a6"]["flop"], "RESET_B", "spare_band_a6_tie_low")
    elif name == "spare_output_used":
        net = design["pins"]["s_axis_tvalid"]["net"]
        nets[net] = nets[net] + [(clusters["band_a4"]["inv_a"], "Y")]
    elif name == "spare_tie_foreign":
        flop = sorted(inst for inst, c in components.items() if not inst.startswith("spare_")
                      and views["cells"].get(c["master"], (0, ""))[1] == "register"
                      and "D" in views["pins"].get(c["master"], {}))[0]
        rewire(flop, "D", "spare_band_a1_tie_low")
    elif name == "spare_flop_chained":
        rewire(clusters["band_a5"]["flop"], "SCD", design["pins"]["scan_in[0]"]["net"])
    elif name == "spare_used_idle":
        # The first cell named as used, with its outputs left open as in the base.
        used = sorted(cell for cell in components if cell.startswith("spare_") and is_used(cell, views["spares_used"]))[0]
        outputs = {pin for pin, direction in views["pins"][components[used]["master"]].items() if direction == "output"}
        for net in nets:
            nets[net] = [c for c in nets[net] if not (c[0] == used and c[1] in outputs)]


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
    parser.add_argument("--spares", action="store_true",
                        help="also check the spare cells: clusters and mix, places, fixed status and ties")
    parser.add_argument("--spares-used", metavar="NAMES", default="",
                        help="spare cells taken into use by an ECO (comma list of names or patterns): exempt from"
                             " the tie items, and each must drive a net, with no input open and no other cluster's"
                             " tie (with --spares)")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS) + sorted(REFERENCE_MUTATIONS) + sorted(COMPACT_MUTATIONS)
                        + sorted(SPARE_MUTATIONS) + sorted(SPARE_USED_MUTATIONS),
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
    if args.spares_used and not args.spares:
        sys.exit("--spares-used needs --spares")
    if args.spares:
        require_sections(design, args.def_file, ("COMPONENTS", "NETS"), compact=False)
        views["spares"] = True
        views["spares_used"] = [name.strip() for name in args.spares_used.split(",") if name.strip()]
        views["macro_pins"] = read_macro_pins(args.lef)
        mutations.update(SPARE_MUTATIONS)
        if views["spares_used"]:
            mutations.update(SPARE_USED_MUTATIONS)
        print("NOTE  spare cells checked" + (f", {', '.join(views['spares_used'])} in use" if views["spares_used"] else ""))
    if args.mutate and args.mutate not in mutations:
        needs = {**{name: "--compact-of" for name in COMPACT_MUTATIONS}, **{name: "--spares" for name in SPARE_MUTATIONS},
                 **{name: "--spares-used" for name in SPARE_USED_MUTATIONS}}
        sys.exit(f"fault {args.mutate} needs {needs.get(args.mutate, '--same-floorplan-as')}")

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
            print(f"{'CAUGHT' if caught else 'MISSED'}  fault {fault:22s} by {expected}")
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
        mutate(design, settings, fault, macros, views)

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
    chains, problems, on_chain, chain_nets = trace_chains(design, cells, pin_directions, lockup, chain_count)
    if design.get("shift_chain") and len(chains) > 1:
        moved = len(chains[0]) // 10
        chains[1].extend(chains[0][:moved])
        del chains[0][:moved]
    lengths = [len(chain) for chain in chains]
    flops = [name for name, c in components.items() if cells.get(c["master"], (0, ""))[1] == "register"
             and not c["master"].startswith(lockup)]
    # Unused spare flops stay off the chains, which spare_ties holds.
    spare_flops = [name for name in flops if "spares" in views and name.startswith("spare_") and name not in on_chain]
    flops = [name for name in flops if name not in spare_flops]
    off_chain = sorted(set(flops) - on_chain)
    if not problems and off_chain:
        problems.append(f"{len(off_chain)} flip-flops on no chain, such as {', '.join(off_chain[:3])}")
    balance = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    result.check("scan_chains", not problems and len(chains) == chain_count and balance <= CHAIN_BALANCE,
                 f"{len(chains)} chains of {', '.join(map(str, lengths))} flip-flops, spread {100 * balance:.1f}%"
                 f" (at most {100 * CHAIN_BALANCE:.0f}%), all {len(flops)} flip-flops on them"
                 + (f", {len(spare_flops)} spare flip-flops aside" if spare_flops else "")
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

    if "spares" in views:
        check_spares(result, design, settings, views, macros, boxes, core, chain_nets)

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


def require_sections(design, path, names=("COMPONENTS", "PINS", "SPECIALNETS", "NETS"), compact=True):
    """Refuse a layout of which a section the compact checks (or the named ones) read is missing
    or not read in full."""
    read = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]),
            "SPECIALNETS": len(design["special"]), "NETS": len(design["nets"])}
    for name in names:
        count = read[name]
        found = design["sections"].get(name)
        if found is None:
            sys.exit(f"{path}: no {name} section")
        if not found[0] == found[1] == count:
            sys.exit(f"{path}: {name} declares {found[0]}, holds {found[1]} statements, {count} read")
    if not compact:
        return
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


# SPARE CELLS
def spare_kinds(settings):
    """Master of each kind of cell in a spare cluster, from spares(cells)."""
    kinds = {}
    for entry in setting(settings, "spares(cells)", count=0):
        words = entry.split()
        if len(words) != 2:
            sys.exit(f"settings: spares(cells) entry '{entry}' is not a kind and a master")
        kinds[words[0]] = words[1]
    return kinds


def spare_clusters(components, kinds):
    """Spare cells by cluster and kind (spare_<cluster>_<kind>), and the spare_* names of no kind."""
    clusters, strays = collections.defaultdict(dict), []
    by_length = sorted(kinds, key=len, reverse=True)
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        kind = next((kind for kind in by_length if name.endswith("_" + kind) and len(name) > len("spare__") + len(kind)), None)
        if kind is None:
            strays.append(name)
        else:
            clusters[name[len("spare_"):-len(kind) - 1]][kind] = name
    return clusters, strays


def is_used(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def macro_box(macro, sizes):
    width, height = sizes[macro["master"]]
    if macro["orient"] in QUARTER_TURNS:
        width, height = height, width
    return [macro["x"], macro["y"], macro["x"] + width, macro["y"] + height]


def macro_cluster(name):
    """Name of a macro's spare cluster, as the spare-cell stage forms it from the instance name."""
    short = name.replace("\\", "")
    for part in (".u_macro", "u_", "_ram"):
        short = short.replace(part, "")
    return "macro_" + re.sub(r"[^A-Za-z0-9]+", "", short)


def macro_pin_edges(design, macros, boxes, pin_places):
    """North or south: the edge of each macro with most of its used signal pins (a tie goes north,
    as in the flow), with the count on each, by the LEF pin shapes in the placed orientation. A macro
    turned by a quarter has no such edge (None)."""
    components = design["components"]
    counts = {name: collections.Counter() for name in macros}
    for net, connections in design["nets"].items():
        if len(connections) < 2 or any(components.get(inst, {}).get("master", "").endswith("conb_1") for inst, _ in connections):
            continue
        for inst, pin in connections:
            if inst not in macros:
                continue
            macro = macros[inst]
            if macro["orient"] not in FLIPS_Y:
                continue
            places = pin_places.get(macro["master"], {})
            if pin not in places:
                sys.exit(f"no LEF shapes for pin {pin} of {macro['master']}")
            height = boxes[inst][3] - boxes[inst][1]
            y = height - places[pin][1] if FLIPS_Y[macro["orient"]] else places[pin][1]
            counts[inst]["north" if y > height / 2 else "south"] += 1
    return {name: (None if macros[name]["orient"] not in FLIPS_Y else "north" if found["north"] >= found["south"] else "south",
                   found) for name, found in counts.items()}


def mix_difference(mix, want):
    extra, short = mix - want, want - mix
    return ", ".join([f"{count} {master} too many" for master, count in sorted(extra.items())]
                     + [f"{count} {master} missing" for master, count in sorted(short.items())])


def listed(problems):
    return "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")


def check_spares(result, design, settings, views, macros, boxes, core, chain_nets):
    components, nets, cells = design["components"], design["nets"], views["cells"]
    kinds = spare_kinds(settings)
    clusters, strays = spare_clusters(components, kinds)
    spares = sorted(name for name in components if name.startswith("spare_"))
    used_patterns = views["spares_used"]
    used = [name for name in spares if is_used(name, used_patterns)]

    def width(name):
        master = components[name]["master"]
        if master not in cells:
            sys.exit(f"no Liberty area for {master} of {name}")
        return cells[master][0] / ROW_HEIGHT

    def cell_box(name):
        cell = components[name]
        return (cell["x"], cell["y"], cell["x"] + width(name), cell["y"] + ROW_HEIGHT)

    def placed(cluster):
        return [cell_box(name) for name in clusters[cluster].values() if components[name]["x"] is not None]

    # COUNT AND MIX
    columns = int(setting(settings, "spares(columns)"))
    groups = setting(settings, "spares(pin_groups)", count=0)
    group_pins = dict(zip(groups[::2], groups[1::2]))
    macro_clusters = {macro_cluster(name): name for name in macros}
    band = [f"band_{row}{column}" for row in SPARE_STAGGER for column in range(columns)]
    expected = band + [f"pins_{group}" for group in group_pins] + sorted(macro_clusters)
    want = collections.Counter(kinds.values())
    wrong = [f"cluster {cluster} missing" for cluster in expected if cluster not in clusters]
    wrong += [f"cluster {cluster} not in the settings" for cluster in sorted(set(clusters) - set(expected))]
    wrong += [f"{name} is of no kind in spares(cells)" for name in strays]
    for cluster in expected:
        if cluster in clusters:
            mix = collections.Counter(components[name]["master"] for name in clusters[cluster].values())
            if mix != want:
                wrong.append(f"{cluster}: {mix_difference(mix, want)}")
    excluded = {setting(settings, "taps(cell)")} | set(setting(settings, "finish(fillers)", count=0))
    logic = [name for name, c in components.items() if c["status"] != "UNPLACED" and c["master"] not in excluded
             and cells.get(c["master"], (0, ""))[1] != "macro"]
    unknown = sorted({components[name]["master"] for name in logic if components[name]["master"] not in cells})
    if unknown:
        wrong.append(f"no Liberty area for {', '.join(unknown[:4])}")
    logic_area = sum(cells.get(components[name]["master"], (0.0, ""))[0] for name in logic)
    spare_area = sum(cells.get(components[name]["master"], (0.0, ""))[0] for name in spares)
    share = len(spares) / len(logic) if logic else 0.0
    area_share = spare_area / logic_area if logic_area else 0.0
    figures = (f"{len(spares)} spare cells, {100 * share:.2f}% of the {len(logic)} placed cells (taps, fill and decap"
               f" aside; {100 * SPARE_SHARE[0]:.1f} to {100 * SPARE_SHARE[1]:.1f}%) and {spare_area:.0f} um2,"
               f" {100 * area_share:.2f}% of their {logic_area:.0f} um2")
    in_range = SPARE_SHARE[0] <= share <= SPARE_SHARE[1]
    if not in_range:
        wrong.append(f"share {100 * share:.2f}% outside {100 * SPARE_SHARE[0]:.1f} to {100 * SPARE_SHARE[1]:.1f}%")
    result.check("spare_count", not wrong,
                 f"{len(clusters)} clusters as the settings give (2 x {columns} across the band, {len(group_pins)} under"
                 f" pin groups, {len(macro_clusters)} at macros), each of the {sum(want.values())} cells of spares(cells)"
                 f" by master; {figures}" if not wrong else listed(wrong) + f"; {figures}")

    # PLACES
    wrong = []
    band_bottom = max(box[3] for box in boxes.values())
    pitch = (core[2] - core[0]) / columns
    tolerance = float(setting(settings, "spares(row_span)")) + float(setting(settings, "spares(search)"))
    worst_offset, worst_gap = 0.0, 0.0
    for row, stagger in SPARE_STAGGER.items():
        centres = [core[0]]
        for column in range(columns):
            cluster = f"band_{row}{column}"
            if cluster not in clusters:
                continue
            found = placed(cluster)
            if not found:
                wrong.append(f"{cluster} not placed")
                continue
            centre = (min(box[0] for box in found) + max(box[2] for box in found)) / 2
            offset = abs(centre - (core[0] + (column + stagger) * pitch))
            worst_offset = max(worst_offset, offset)
            if offset > tolerance:
                wrong.append(f"{cluster} at x {centre:.1f}, {offset:.1f} um from its place")
            if min(box[1] for box in found) < band_bottom - 1e-6 or max(box[3] for box in found) > core[3] + 1e-6:
                wrong.append(f"{cluster} at y {min(box[1] for box in found):.2f} to {max(box[3] for box in found):.2f},"
                             f" outside the band")
            centres.append(centre)
        centres.append(core[2])
        for west, east in zip(centres, centres[1:]):
            worst_gap = max(worst_gap, east - west)
            if east - west > SPARE_BAND_GAP:
                wrong.append(f"band row {row} has a gap of {east - west:.1f} um from x {west:.1f}")
    worst_pin, deepest = 0.0, 0.0
    for group, pattern in group_pins.items():
        cluster = f"pins_{group}"
        xs = [pin["x"] + (pin["box"][0] + pin["box"][2]) / 2 for name, pin in design["pins"].items()
              if fnmatch.fnmatchcase(name, pattern) and pin["x"] is not None and pin["box"]]
        if not xs:
            wrong.append(f"no placed pins match {pattern}")
            continue
        if cluster not in clusters:
            continue
        found = placed(cluster)
        mean = sum(xs) / len(xs)
        distance = max((abs((box[0] + box[2]) / 2 - mean) for box in found), default=0.0)
        worst_pin = max(worst_pin, distance)
        if not found or distance > SPARE_PIN_REACH:
            wrong.append(f"{cluster} {distance:.1f} um in x from the mean x {mean:.1f} of {pattern}")
        deepest = max([deepest] + [core[3] - box[1] for box in found])
        if found and (min(box[1] for box in found) < core[3] - SPARE_PIN_DEPTH or max(box[3] for box in found) > core[3] + 1e-6):
            wrong.append(f"{cluster} down to y {min(box[1] for box in found):.2f}, more than {SPARE_PIN_DEPTH} um"
                         f" below the core's north edge at {core[3]:.2f}")
    reach = float(setting(settings, "floorplan(halo)")) + float(setting(settings, "spares(macro_gap)")) + SPARE_MACRO_REACH
    edges = macro_pin_edges(design, macros, boxes, views["macro_pins"])
    sides, farthest = [], 0.0
    for cluster, macro in sorted(macro_clusters.items()):
        edge, counts = edges[macro]
        sides.append(f"{cluster[len('macro_'):]} {edge} ({counts['north']}/{counts['south']})")
        if cluster not in clusters:
            continue
        found, box = placed(cluster), boxes[macro]
        if edge is None:
            wrong.append(f"{macro} is {macros[macro]['orient']}, so its pin edge is not north or south")
            continue
        if edge == "north":
            near_edge = all(box[3] - 1e-6 <= cell[1] and cell[3] <= box[3] + reach + 1e-6 for cell in found)
            farthest = max([farthest] + [cell[3] - box[3] for cell in found])
        else:
            near_edge = all(box[1] - reach - 1e-6 <= cell[1] and cell[3] <= box[1] + 1e-6 for cell in found)
            farthest = max([farthest] + [box[1] - cell[1] for cell in found])
        inside = all(box[0] - 1e-6 <= cell[0] and cell[2] <= box[2] + 1e-6 for cell in found)
        if not found or not near_edge or not inside:
            wrong.append(f"{cluster} at x {min(c[0] for c in found):.1f} to {max(c[2] for c in found):.1f},"
                         f" y {min(c[1] for c in found):.2f} to {max(c[3] for c in found):.2f}; its macro spans x"
                         f" {box[0]:.1f} to {box[2]:.1f} with its pin edge ({edge}) at y {box[3 if edge == 'north' else 1]:.2f}"
                         if found else f"{cluster} not placed")
    if not clusters:
        wrong.append("no spare clusters")
    result.check("spare_places", not wrong,
                 f"band clusters in the band (y {band_bottom:.2f} to {core[3]:.2f}) within {worst_offset:.1f} um of their"
                 f" places (at most {tolerance:.0f}) at a pitch of {pitch:.1f} um, largest gap along a row or to the core"
                 f" edge {worst_gap:.1f} um (at most {SPARE_BAND_GAP:.0f}); pin clusters down to {deepest:.1f} um below"
                 f" the core's north edge (at most {SPARE_PIN_DEPTH:.0f}) and within {worst_pin:.1f} um in x of their pins'"
                 f" mean (at most {SPARE_PIN_REACH:.0f});"
                 f" macro clusters within {farthest:.1f} um beyond the pin edge (at most {reach:.0f}; used pins north/south:"
                 f" {', '.join(sides)})"
                 f" and inside the macro's x span" if not wrong else listed(wrong))

    # FIXED
    wrong = [f"{name} is {components[name]['status']}" for name in spares if components[name]["status"] != "FIXED"]
    widest = 0.0
    for cluster in sorted(clusters):
        centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in placed(cluster)]
        spread = max((((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5 for a in centres for b in centres), default=0.0)
        widest = max(widest, spread)
        if spread > SPARE_SPREAD:
            wrong.append(f"{cluster} spread over {spread:.1f} um")
    if not spares:
        wrong.append("no spare cells")
    result.check("spare_fixed", not wrong,
                 f"all {len(spares)} spare cells FIXED, the cells of a cluster at most {widest:.1f} um apart"
                 f" (at most {SPARE_SPREAD:.0f})" if not wrong else listed(wrong))

    # TIES
    # Nets of each spare pin. A planted fault may leave one pin on two nets.
    on_nets, inst_nets = collections.defaultdict(list), collections.defaultdict(set)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst.startswith("spare_"):
                on_nets[(inst, pin)].append(net)
                inst_nets[inst].add(net)
    tie_master = setting(settings, "spares(tie)")
    high_pins = set(setting(settings, "spares(high_pins)", count=0))
    tie_nets = {f"spare_{cluster}_tie_{level}" for cluster in clusters for level in ("low", "high")}
    wrong, inputs, high, flops = [], 0, 0, 0
    for cluster, members in sorted(clusters.items()):
        low_net, high_net = f"spare_{cluster}_tie_low", f"spare_{cluster}_tie_high"
        for net in (low_net, high_net):
            if net not in nets:
                wrong.append(f"no net {net}")
                continue
            foreign = [f"{inst} {pin}" for inst, pin in nets[net] if inst not in members.values()]
            if foreign:
                wrong.append(f"{net} holds {', '.join(foreign[:3])}")
        for kind, name in sorted(members.items()):
            if name in used:
                continue
            master = components[name]["master"]
            directions = views["pins"].get(master)
            if directions is None:
                wrong.append(f"no Liberty pins for {master} of {name}")
                continue
            for pin, direction in sorted(directions.items()):
                found = on_nets.get((name, pin), [])
                if master == tie_master:
                    want = {"LO": [low_net], "HI": [high_net]}.get(pin, [])
                    if found != want:
                        wrong.append(f"{name} {pin} on {', '.join(found) or 'no net'}, not {', '.join(want) or 'no net'}")
                elif direction == "input":
                    want = high_net if pin in high_pins else low_net
                    inputs += 1
                    high += pin in high_pins
                    if found != [want]:
                        wrong.append(f"{name} {pin} on {', '.join(found) or 'no net'}, not {want}")
                elif found:
                    wrong.append(f"output {name} {pin} on {', '.join(found)}")
            chained = sorted(inst_nets[name] & chain_nets)
            if chained:
                wrong.append(f"{name} on the scan chain net {chained[0]}")
            if cells.get(master, (0, ""))[1] == "register":
                flops += 1
    for pattern in used_patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in spares):
            wrong.append(f"used pattern {pattern} matches no spare cell")
    # A cell in use drives a net of the fix. Its inputs may keep constants
    # from its own cluster's tie cell (an AND-OR gate used as an OR), since a
    # metal-only fix has no other source of them.
    cluster_of = {name: cluster for cluster, members in clusters.items() for name in members.values()}
    for name in used:
        directions = views["pins"].get(components[name]["master"], {})
        own = {f"spare_{cluster_of.get(name)}_tie_low", f"spare_{cluster_of.get(name)}_tie_high"}
        # A diode has no output, so its pin on a net of the fix shows its use.
        pins = [pin for pin, direction in directions.items() if direction == "output"] or list(directions)
        driven = [net for pin in pins for net in on_nets.get((name, pin), []) if net not in tie_nets]
        if not driven:
            wrong.append(f"used {name} drives no net")
        open_inputs = [pin for pin, direction in sorted(directions.items()) if direction == "input" and not on_nets.get((name, pin))]
        if open_inputs:
            wrong.append(f"used {name} has {', '.join(open_inputs)} open")
        others = sorted((inst_nets[name] & tie_nets) - own)
        if others:
            wrong.append(f"used {name} on {', '.join(others)} of another cluster")
    if not clusters:
        wrong.append("no spare clusters")
    result.check("spare_ties", not wrong,
                 f"{inputs} inputs of the spare cells on their cluster's tie net ({high} RESET_B high, the rest low),"
                 f" no output but the tie cells' on a net, {len(tie_nets)} tie nets holding their own cluster's pins"
                 f" only, {flops} spare flip-flops on no scan chain net"
                 + (f"; {len(used)} cells in use, each driving a net with no input open and no other cluster's tie:"
                    f" {', '.join(used[:4])}{' and more' if len(used) > 4 else ''}"
                    if used_patterns else "") if not wrong else listed(wrong))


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


def next_stages(nets, loads, outputs, components, cells, lockup, passed):
    """The scan flops, lockup latches and scan outputs that these nets reach through buffers alone.
    The nets on the way are added to passed."""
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
    passed.update(seen)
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

    chains, problems, on_chain, chain_nets = [], [], set(), set()
    for index in range(chain_count):
        start = [net for net, found in drivers.items() if ("PIN", f"scan_in[{index}]") in found and loads[net]]
        if not start:
            problems.append(f"scan_in[{index}] drives no net: chains not stitched")
            continue
        chain, nets, end = [], list(start), None
        seen = set()
        while nets and end is None:
            hops = next_stages(nets, loads, outputs, components, cells, lockup, chain_nets)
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
    return chains, problems, on_chain, chain_nets


if __name__ == "__main__":
    main()
