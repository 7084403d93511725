#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its top module turned into wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port name, repeatable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # PORT LIST
    header = re.compile(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no module {args.top} with a port list")
    ports = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    # DECLARATIONS
    # The removed port keeps its drivers and loads as an inner wire.
    body_start = match.start(1)
    for port in args.port:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(text, body_start)
        if not found:
            sys.exit(f"{args.netlist}: no declaration of port {port}")
        wire = f"{found.group(1)}wire{found.group(2).replace('wire', '', 1)}{port};"
        text = text[:found.start()] + wire + text[found.end():]
        # A second declaration as a wire would now clash.
        duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?\\?" + re.escape(port) + r"\s*;\n", re.M)
        later = duplicate.search(text, found.start() + len(wire))
        if later:
            text = text[:later.start()] + text[later.end():]

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
