#!/usr/bin/env python3
"""Draws the placement of a DEF into a small PNG, with cells coloured by the unit they belong to."""
import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order follows the data path. Inserted cells that find no unit keep "none".
UNITS = [
    ("capture", "capture", 0x33a02c),
    ("fft", "FFT engine (lanes, crossbar, twiddle)", 0x1f78b4),
    ("correlator", "correlator", 0xff7f00),
    ("peak", "peak and estimate", 0x6a3d9a),
    ("cancel", "cancellation", 0xe31a1c),
    ("report", "report", 0x17becf),
    ("control", "control, registers and resets", 0xe7298a),
    ("memory", "memory wrappers (read registers, ties)", 0x505050),
    ("clock", "clock tree and clock gates", 0x000000),
    ("spare", "spare cells for metal-only fixes", 0xffd700),
    ("none", "inserted, no unit on its nets", 0xb4b4b4),
]
UNIT_NAMES = [
    ("spare", re.compile(r"^spare_")),
    ("clock", re.compile(r"^(clkbuf|clkload|(csr_)?clk_root_buffer|u_\w+_clock_gate\.)")),
    ("memory", re.compile(r"^u_\w+_ram(\[\d+\])?\.")),
    ("capture", re.compile(r"^u_capture\.")),
    ("fft", re.compile(r"^u_fft\.")),
    ("correlator", re.compile(r"^u_correlator\.")),
    ("peak", re.compile(r"^u_peak\.")),
    ("cancel", re.compile(r"^u_cancel\.")),
    ("report", re.compile(r"^u_report\.")),
    ("control", re.compile(r"^(u_ctrl\.|u_csr\.|u_\w*reset_(sync|seen)\.|(csr_)?reset_active)")),
]
PORT_UNITS = [("s_axis_", "capture"), ("m_axis_", "report"), ("s_axil_", "control")]
SKIPPED_MASTERS = re.compile(r"__(tapvpwrvgnd|fill|decap)_")
CLOCK_MASTERS = re.compile(r"__(s?dlclkp)_")
MACRO_FILL = 0xdcdcdc
MACRO_FRAME = 0x505050
PIN_COLOUR = 0x900000
TEXT_COLOUR = 0x000000

# Pin groups labelled above the north edge
PIN_GROUPS = [
    ("s_axis_", "samples in"),
    ("m_axis_", "records out"),
    ("s_axil_", "registers"),
    ("scan_", "scan"),
]


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+(OUTPUT|INOUT)", pin.group(2)):
                    outputs.add(plain(pin.group(1)))
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), block, outputs)
    return masters


def section(text, keyword, path):
    start = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, re.M)
    end = re.search(rf"^\s*END\s+{keyword}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path} has no complete {keyword} section")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line, so it is not a placed DEF")
    units = float(units.group(1))
    die = [float(value) / units for value in die.groups()]

    # Components
    declared, body = section(text, "COMPONENTS", path)
    components = {}
    unplaced = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", body):
        name, master, options = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", options)
        if not place:
            unplaced.append(name)
            continue
        components[name] = (master, float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
    if len(components) + len(unplaced) != declared:
        fail(f"{path} declares {declared} components but {len(components) + len(unplaced)} were parsed")
    if unplaced:
        fail(f"{path} has {len(unplaced)} unplaced components (first {plain(unplaced[0])})")

    # Pins
    pins = []
    if re.search(r"^\s*PINS\s+\d+", text, re.M):
        _, body = section(text, "PINS", path)
        for match in re.finditer(r"-\s+(\S+)([^;]*);", body):
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            if place and not re.search(r"\+\s*USE\s+(POWER|GROUND)", match.group(2)):
                pins.append((plain(match.group(1)), float(place.group(1)) / units, float(place.group(2)) / units))

    # Nets as lists of (instance, pin); routing after the first "+" is not read
    declared, body = section(text, "NETS", path)
    nets = []
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))*)", body, re.M):
        members = re.findall(r"\(\s*([^()\s]+)\s+([^()\s]+)\s*\)", match.group(2))
        nets.append([(instance, plain(pin)) for instance, pin in members])
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets but {len(nets)} were parsed")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return design.group(1) if design else "design", die, components, pins, nets


def unit_of(name, master):
    if CLOCK_MASTERS.search(master):
        return "clock"
    name = plain(name)
    for unit, pattern in UNIT_NAMES:
        if pattern.match(name):
            return unit
    return None


def attribute(components, masters, nets):
    """Gives each cell without a unit name the unit of the cells it drives, else of its driver, its other
    neighbours, its port or the clock tree, by majority."""
    units = {name: unit_of(name, master) for name, (master, *_) in components.items()}
    drives = {}
    loads = {}
    net_drivers = []
    net_loads = []
    net_ports = []
    for index, members in enumerate(nets):
        drivers = []
        sinks = []
        ports = []
        for instance, pin in members:
            if instance == "PIN":
                ports.append(pin)
                continue
            if instance not in components:
                fail(f"net member {plain(instance)} is not among the components")
            if pin in masters[components[instance][0]][3]:
                drivers.append(instance)
                drives.setdefault(instance, []).append(index)
            else:
                sinks.append(instance)
                loads.setdefault(instance, []).append(index)
        net_drivers.append(drivers)
        net_loads.append(sinks)
        net_ports.append(ports)

    # Macros and the clock tree vote only in the last rule
    def voter(instance):
        unit = units[instance]
        return unit not in (None, "clock") and not masters[components[instance][0]][2]

    def by_sinks(cell):
        return [units[s] for net in drives.get(cell, ()) for s in net_loads[net] if voter(s)]

    def by_driver(cell):
        return [units[d] for net in loads.get(cell, ()) for d in net_drivers[net] if voter(d)]

    def by_neighbours(cell):
        return [units[s] for net in loads.get(cell, ()) for s in net_loads[net] if s != cell and voter(s)]

    def by_port(cell):
        names = [port for net in drives.get(cell, []) + loads.get(cell, []) for port in net_ports[net]]
        return [unit for name in names for prefix, unit in PORT_UNITS if name.startswith(prefix)]

    def by_clock(cell):
        members = [m for net in drives.get(cell, []) + loads.get(cell, []) for m in net_drivers[net] + net_loads[net]]
        return ["clock" for member in members if units[member] == "clock"]

    # Downstream first, so buffer chains resolve toward the cells they feed
    pending = [name for name, unit in units.items()
               if unit is None and not SKIPPED_MASTERS.search(components[name][0])]
    inserted = len(pending)
    rules = [by_sinks, by_driver, by_neighbours, by_port, by_clock]
    for phase in range(len(rules)):
        while pending:
            found = {}
            for cell in pending:
                for rule in rules[:phase + 1]:
                    votes = rule(cell)
                    if votes:
                        found[cell] = Counter(votes).most_common(1)[0][0]
                        break
            if not found:
                break
            units.update(found)
            pending = [cell for cell in pending if cell not in found]
    for cell in pending:
        units[cell] = "none"
    return units, inserted, len(pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", help="caption under the legend (default: design and DEF path)")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design, die, components, pins, nets = read_def(args.def_file)
    for master, *_ in components.values():
        if master not in masters:
            fail(f"no LEF size for {master}")
    units, inserted, unattributed = attribute(components, masters, nets)

    # Frame in pixels, converted to microns once the scale is known
    margin = 10
    top_band = 22
    legend_band = 130
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    pixel = 1.0 / scale
    frame = db.DBox(die[0] - margin * pixel, die[1] - legend_band * pixel,
                    die[2] + margin * pixel, die[3] + top_band * pixel)
    height = round(frame.height() * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    # Later layers are drawn on top
    styles = [("macro", MACRO_FILL, MACRO_FRAME)]
    styles += [(unit, colour, colour) for unit, _, colour in reversed(UNITS)]
    styles += [("die", None, 0x000000), ("pin", PIN_COLOUR, PIN_COLOUR), ("text", TEXT_COLOUR, TEXT_COLOUR)]
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}

    def label(text, x, y, centred=False):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        if centred:
            shape.halign = db.HAlign.HAlignCenter
            shape.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(shape)

    # Cells and macros
    counts = Counter()
    drawn = 0
    for name, (master, x, y, orient) in components.items():
        if SKIPPED_MASTERS.search(master):
            continue
        width, height_cell, block, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height_cell = height_cell, width
        box = db.DBox(x, y, x + width, y + height_cell)
        if block:
            top.shapes(layers["macro"]).insert(box)
            label(re.sub(r"\.u_macro$", "", plain(name)), box.center().x, box.center().y, centred=True)
            counts["macro"] += 1
            continue
        top.shapes(layers[units[name]]).insert(box)
        counts[units[name]] += 1
        drawn += 1
    if drawn == 0:
        fail(f"{args.def_file} places no standard cells")

    # Pins and their groups
    for _, x, y in pins:
        edges = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}
        edge = min(edges, key=edges.get)
        if edge in ("north", "south"):
            box = db.DBox(x - 3, y - 12, x + 3, y) if edge == "north" else db.DBox(x - 3, y, x + 3, y + 12)
        else:
            box = db.DBox(x - 12, y - 3, x, y + 3) if edge == "east" else db.DBox(x, y - 3, x + 12, y + 3)
        top.shapes(layers["pin"]).insert(box)
    for prefix, text in PIN_GROUPS:
        group = [x for name, x, y in pins if name.startswith(prefix) and y >= die[3] - 1]
        if group:
            label(text, (min(group) + max(group)) / 2, die[3] + top_band * pixel / 2, centred=True)
    top.shapes(layers["die"]).insert(db.DBox(*die))

    # Legend, three columns under the die
    entries = [(unit, text) for unit, text, _ in UNITS]
    entries.insert(-2, ("macro", "SRAM macro, labelled by instance"))
    entries.append(("pin", "signal pins"))
    rows = (len(entries) + 2) // 3
    column_width = (die[2] - die[0]) / 3
    for index, (layer, text) in enumerate(entries):
        x = die[0] + (index // rows) * column_width
        y = die[1] - (12 + 18 * (index % rows + 1)) * pixel
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + 14 * pixel, y + 10 * pixel))
        label(text, x + 20 * pixel, y)
    notes = [f"Inserted and top-level cells ({inserted}) take the unit of the cells they drive, else of their driver."
             f" Grey: {unattributed}.",
             args.title or f"{design} from {args.def_file}"]
    for line, text in enumerate(notes):
        label(text, die[0], die[1] - (12 + 18 * (rows + line + 1) + 4) * pixel)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-font", "0")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, fill, frame_colour in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        props.name = name
        props.frame_color = frame_colour
        if fill is None:
            props.dither_pattern = 1
        else:
            props.fill_color = fill
            props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)

    share = 100.0 * unattributed / inserted if inserted else 0.0
    print(f"{args.out}: {args.width} x {height}, "
          + ", ".join(f"{counts[unit]} {unit}" for unit, _, _ in UNITS + [("macro", "", 0)] if counts[unit])
          + f"; {unattributed} of {inserted} cells without a unit name left unattributed ({share:.1f}%)")


if __name__ == "__main__":
    sys.exit(main())
