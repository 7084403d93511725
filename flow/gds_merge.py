#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the kit's cell and SRAM layouts."""
import argparse
import os
import sys

import klayout.db as db

# The platform's layer table has no entry for fill shapes, which would then
# land on layers of their own. The kit keeps metal fill on datatype 28 of
# these layers.
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def read_options(layers_file, lefs):
    technology = db.Technology()
    technology.load(layers_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    entries = config.layer_map.to_string().splitlines()
    entries += [f"{layer}.FILL : {spec}" for layer, spec in FILL_LAYERS.items()]
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, read_options(args.layers, args.lef))
    top = layout.top_cell()

    # CELL LAYOUTS
    # The DEF gives each cell and macro as an empty cell, which the kit's GDS
    # fills in by name.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for path in args.gds:
        layout.read(path)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell is None or cell.is_empty() and not cell.child_cells():
            missing.append(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(cell.cell_index(), -1)

    # PIN SHAPES
    # The top's router takes pins on the drawing datatype: copy them there.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in (67, 68, 69, 70, 71, 72):
            continue
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1

    layout.write(args.out)
    print(f"{args.out}: {len(placed)} cell types, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    sys.exit(main())
