#!/usr/bin/env python3
"""Draws the placement of a DEF (macros, cells by kind, pins) into a small PNG."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell kinds by master name, first match wins, with colour and layer.
KINDS = [
    ("skip", re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_"), None),
    ("clock", re.compile(r"__(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp)"), 0xe08000),
    ("register", re.compile(r"__(s?df|s?edf|dlx)"), 0x2050c0),
    ("logic", re.compile(r"."), 0x70b0e0),
]
MACRO_COLOUR = 0x909090
PIN_COLOUR = 0xd00000


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                block = re.search(r"CLASS\s+BLOCK", match.group(2)) is not None
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), block)
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.S):
        name, master, x, y, orient = match.groups()
        components.append((master, float(x) / units, float(y) / units, orient))
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            pins.append((float(match.group(1)) / units, float(match.group(2)) / units))
    return die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, pins = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    for kind, _, colour in KINDS + [("macro", None, MACRO_COLOUR), ("pin", None, PIN_COLOUR), ("die", None, 0x000000)]:
        if colour is not None:
            layers[kind] = (layout.layer(len(layers) + 1, 0), colour)

    counts = {}
    for master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height, block = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if block else next(kind for kind, pattern, _ in KINDS if pattern.search(master))
        if kind == "skip":
            continue
        counts[kind] = counts.get(kind, 0) + 1
        top.shapes(layers[kind][0]).insert(db.DBox(x, y, x + width, y + height))
    for x, y in pins:
        top.shapes(layers["pin"][0]).insert(db.DBox(x - 3, y - 12, x + 3, y))
    top.shapes(layers["die"][0]).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for kind, (layer, colour) in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        props.name = kind
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"{args.out}: {args.width} x {height},", ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    sys.exit(main())
