#!/usr/bin/env python3
"""Copy a netlist without its idle spare flops, for the shift check, which wants every flop on a chain."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def idle(name, master, body):
    """A spare flop is idle while its clock is its cluster's tie-low net and its output drives nothing."""
    match = re.match(r"^(spare_\w+)_flop$", name)
    if not match or "__sdf" not in master:
        return False
    pins = dict(PIN.findall(body))
    return pins.get("CLK") == f"{match.group(1)}_tie_low" and not pins.get("Q")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    removed = []

    def drop(match):
        master, name, body = match.groups()
        if idle(name, master, body):
            removed.append(name)
            return ""
        return match.group(0)

    copy = INSTANCE.sub(drop, text)
    spares = len(re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s+spare_\w+_flop\b", text, re.M))
    if spares != len(removed) + sum(1 for line in copy.splitlines() if re.match(r"^\s*sky130_fd_sc_hd__sdf\w+\s+spare_\w+_flop\b", line)):
        sys.exit("idle spares: a spare flop was not parsed")
    with open(args.out, "w") as stream:
        stream.write(copy)
    print(f"SPARES {len(removed)} idle spare flops left out of {spares}, {spares - len(removed)} in use kept")


if __name__ == "__main__":
    main()
