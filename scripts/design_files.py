#!/usr/bin/env python3
"""Print the RTL files of the design in read order, for one kit's wrappers."""
import argparse
import json
import pathlib
import sys

WRAPPERS = {"sky130": "rtl/sky130/", "ihp": "rtl/ihp/"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", choices=sorted(WRAPPERS), default="sky130")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    design = pathlib.Path(args.design)
    if design.is_file():
        files = json.loads(design.read_text())["files"]
    else:
        # Before the design file lists them: package first, then the rest.
        package = [str(p) for p in sorted(pathlib.Path("rtl").glob("*_pkg.sv"))]
        others = [str(p) for p in sorted(pathlib.Path("rtl").glob("*.sv")) if str(p) not in package]
        files = package + others + [str(p) for p in sorted(pathlib.Path("rtl/sky130").glob("*.sv"))]

    # The IHP reference reads the same RTL with its own wrappers.
    files = [f.replace(WRAPPERS["sky130"], WRAPPERS[args.kit]) for f in files]
    missing = [f for f in files if not pathlib.Path(f).is_file()]
    if not files or missing:
        sys.exit("design files missing: " + (" ".join(missing) or "none listed"))
    print(" ".join(files))


if __name__ == "__main__":
    main()
