#!/usr/bin/env python3
"""Hold a metal-only change to one named net: compare a routed DEF with its base's."""

import argparse
import random
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


SECTIONS = ("DIEAREA", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")


def read_def(path):
    text = Path(path).read_text()
    sections = {}
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    sections["DIEAREA"] = die.group(0)
    for name in SECTIONS[1:]:
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        sections[name] = match.group(1)
    nets = {}
    for statement in re.split(r"(?m)^    - ", sections["NETS"])[1:]:
        head = statement.split(None, 1)
        if not statement.rstrip().endswith(";") or len(head) < 2:
            raise CheckError(f"{path}: unparsed net statement {statement[:80]!r}")
        nets[head[0]] = statement
    if not nets:
        raise CheckError(f"{path}: no nets")
    sections["NETS"] = nets
    return sections


def net_parts(statement):
    """The pins of a net, and its routing as a set of lines."""
    body = statement.rstrip().rstrip(";")
    pins_end = body.find("+")
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", body[:pins_end] if pins_end >= 0 else body))
    routing = []
    for line in body[pins_end:].splitlines() if pins_end >= 0 else []:
        line = line.strip()
        line = re.sub(r"^\+ ROUTED ", "NEW ", line)
        if line:
            routing.append(line)
    return pins, sorted(routing)


def compare(base, changed, net):
    """Every difference between two routed DEFs, and the named net's own."""
    faults = []
    for name in SECTIONS[:-1]:
        if base[name] != changed[name]:
            faults.append(f"section {name} differs")
    names = set(base["NETS"]) | set(changed["NETS"])
    differing = sorted(name for name in names if base["NETS"].get(name) != changed["NETS"].get(name))
    others = [name for name in differing if name != net]
    if others:
        faults.append(f"{len(others)} other nets differ, such as {', '.join(others[:5])}")
    notes = []
    if net not in base["NETS"] or net not in changed["NETS"]:
        faults.append(f"net {net} is missing from a layout")
        return faults, notes
    if net not in differing:
        faults.append(f"net {net} is unchanged")
        return faults, notes
    base_pins, base_routing = net_parts(base["NETS"][net])
    pins, routing = net_parts(changed["NETS"][net])
    if base_pins != pins:
        gone = [pin for pin in base_pins if pin not in pins]
        new = [pin for pin in pins if pin not in base_pins]
        notes.append(f"net {net}: pins {' '.join('/'.join(pin) for pin in gone)} replaced by {' '.join('/'.join(pin) for pin in new)}")
        if len(gone) != 1 or len(new) != 1 or gone[0][0] != new[0][0]:
            faults.append(f"net {net}: its pins change beyond one driver pin of the same cell")
    kept = len(set(base_routing) & set(routing))
    notes.append(f"net {net}: {kept} routing lines kept, {len(set(base_routing) - set(routing))} removed, "
                 f"{len(set(routing) - set(base_routing))} added")
    return faults, notes


def plant(changed, net, rng):
    """Copies of the changed layout with a fault each: another net moved, a cell moved, the net left as it was."""
    names = [name for name in sorted(changed["NETS"]) if name != net and "ROUTED" in changed["NETS"][name]]
    other = rng.choice(names)
    moved_net = dict(changed, NETS=dict(changed["NETS"]))
    moved_net["NETS"][other] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 10} {m.group(2)} )",
                                      changed["NETS"][other], count=1)
    moved_cell = dict(changed)
    moved_cell["COMPONENTS"] = re.sub(r"PLACED \( (\d+) ", lambda m: f"PLACED ( {int(m.group(1)) + 460} ",
                                      changed["COMPONENTS"], count=1)
    return [(f"net {other} moved", moved_net), ("a cell moved", moved_cell)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the base layout")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF after the change")
    parser.add_argument("--net", required=True, help="the one net that the change may route again")
    parser.add_argument("--out", required=True, help="report folder")
    parser.add_argument("--faults", action="store_true", help="plant faults in copies and require each to fail")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    status = 0
    try:
        base = read_def(args.base)
        changed = read_def(args.layout)
        faults, notes = compare(base, changed, args.net)
        lines += notes + [f"FAULT {fault}" for fault in faults]
        if faults:
            status = 1
        if args.faults:
            planted = plant(changed, args.net, random.Random(3)) + [("the base itself", base)]
            for label, layout in planted:
                caught, _ = compare(base, layout, args.net)
                lines.append(f"planted fault {label}: {'caught' if caught else 'MISSED'}")
                if not caught:
                    status = 1
        lines.append(f"REROUTED {'PASS' if status == 0 else 'FAIL'}: only {args.net} differs from the base"
                     if status == 0 else f"REROUTED FAIL")
    except (CheckError, OSError) as error:
        lines.append(f"REROUTED FAIL: {error}")
        status = 1
    text = "\n".join(lines) + "\n"
    (out / "rerouted.rpt").write_text(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
