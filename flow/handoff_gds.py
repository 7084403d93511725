#!/usr/bin/env python3
import argparse
import shutil
import sys

import klayout.db as db

# sky130 metals li1 to met5: pins on datatype 16, drawing on 20.
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def missing_twins(layout, top):
    """Pin shapes of the top cell that have no equal shape on the drawing datatype, by layer."""
    missing = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE or info.layer not in METAL_LAYERS:
            continue
        drawing = layout.find_layer(info.layer, DRAWING_DATATYPE)
        drawn = set()
        if drawing is not None:
            drawn = {shape.polygon for shape in top.shapes(drawing).each() if shape.is_box() or shape.is_polygon()}
        for shape in top.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon()):
                continue
            if shape.polygon not in drawn:
                missing.setdefault(info.layer, []).append(shape)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="signed-off layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    pins = sum(top.shapes(index).size() for index in layout.layer_indexes()
               if layout.get_info(index).datatype == PIN_DATATYPE and layout.get_info(index).layer in METAL_LAYERS)
    if not pins:
        sys.exit(f"{args.gds}: no pin shapes on datatype {PIN_DATATYPE}")

    # The top's wires can stop short of a pin that is drawn on the pin
    # datatype alone, so each one gets a twin on the drawing datatype.
    missing = missing_twins(layout, top)
    if not missing:
        shutil.copyfile(args.gds, args.out)
        print(f"{args.out}: copied unchanged, all {pins} pin shapes already on datatype {DRAWING_DATATYPE}")
        return 0

    added = 0
    for layer, shapes in missing.items():
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in shapes:
            top.shapes(drawing).insert(shape)
            added += 1
    layout.write(args.out)
    print(f"{args.out}: {added} of {pins} pin shapes copied to datatype {DRAWING_DATATYPE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
