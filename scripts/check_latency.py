#!/usr/bin/env python3
"""Hold the port register clock latency of a layout to the reference layout's at every corner."""
import argparse
import os
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
LATENCY = re.compile(rf"LATENCY (\S+) (\S+) registers (\d+) mean {NUMBER} min {NUMBER} max {NUMBER}"
                     rf" all_registers (\d+) all_mean {NUMBER} ns")
HEADS = ("CORNER", "LAYOUT", "SDC", "PORTS", "OTHER", "LATENCY")


class CheckError(Exception):
    pass


# REPORTS
def read_report(label, text, corner, layout, clocks):
    """Clock -> (port registers, port mean, all-register mean) from one corner's report text."""
    if text is None:
        raise CheckError(f"{label}: report missing")
    if not text.strip():
        raise CheckError(f"{label}: report empty")
    found = {}
    heads = {}
    for number, line in enumerate(text.splitlines(), 1):
        head = line.split(" ", 1)[0]
        if head not in HEADS:
            raise CheckError(f"{label}:{number}: line not understood: {line!r}")
        heads[head] = line
        if head != "LATENCY":
            continue
        match = LATENCY.fullmatch(line)
        if not match:
            raise CheckError(f"{label}:{number}: latency line not understood: {line!r}")
        clock, line_corner, registers, mean, _, _, _, all_mean = match.groups()
        if line_corner != corner:
            raise CheckError(f"{label}:{number}: corner {line_corner}, expected {corner}")
        if clock in found:
            raise CheckError(f"{label}:{number}: {clock} given twice")
        if int(registers) == 0:
            raise CheckError(f"{label}:{number}: no port register on {clock}")
        found[clock] = (int(registers), float(mean), float(all_mean))
    if heads.get("CORNER", "").split(" ")[1:2] != [corner]:
        raise CheckError(f"{label}: corner line {heads.get('CORNER')!r}, expected corner {corner}")
    if heads.get("LAYOUT") != f"LAYOUT {layout}":
        raise CheckError(f"{label}: layout line {heads.get('LAYOUT')!r}, expected {layout}")
    missing = [clock for clock in clocks if clock not in found]
    if missing:
        raise CheckError(f"{label}: no latency of {', '.join(missing)}")
    return found


def read_text(path):
    return open(path).read() if os.path.isfile(path) else None


# COMPARISON
def compare(texts, args):
    """Lines of the comparison and the failures, given each report's text by (side, corner)."""
    lines, failures = [], []
    for corner in args.corner:
        try:
            reference = read_report(f"reference {corner}", texts["reference", corner], corner, args.reference_layout, args.clock)
            grade = read_report(f"grade {corner}", texts["grade", corner], corner, args.grade_layout, args.clock)
        except CheckError as error:
            failures.append(str(error))
            continue
        for clock in args.clock:
            registers, mean, all_mean = grade[clock]
            reference_registers, reference_mean, reference_all_mean = reference[clock]
            for label, value, target in (("port registers", mean, reference_mean), ("all registers", all_mean, reference_all_mean)):
                ok = abs(value - target) <= args.tolerance
                lines.append(f"{'PASS' if ok else 'FAIL'}  {clock:8s} {corner} {label:15s} {value:.3f} ns, reference"
                             f" {target:.3f} ns, difference {value - target:+.3f} (at most {args.tolerance})")
                if not ok:
                    failures.append(f"{clock} at {corner}, {label}: {value - target:+.3f} ns")
            lines.append(f"      {clock:8s} {corner} {registers} port registers, reference {reference_registers}")
    return lines, failures


# FAULTS
# Each plants one bad input in the grade's reports, which must fail.
def moved(text, reference, field):
    """The first clock's figure set 0.3 ns above the reference's."""
    clock = re.search(r"^LATENCY (\S+) ", text, re.M)
    target = clock and re.search(r"^LATENCY " + re.escape(clock.group(1)) + r" .* " + field + r" (-?[\d.]+)", reference, re.M)
    if not target:
        return text
    line = re.compile(r"^(LATENCY " + re.escape(clock.group(1)) + r" .* " + field + r" )(-?[\d.]+)", re.M)
    return line.sub(lambda match: match.group(1) + f"{float(target.group(1)) + 0.3:.3f}", text, count=1)


def plant(texts, fault, args):
    texts = {key: text or "" for key, text in texts.items()}
    first, middle, last = args.corner[0], args.corner[len(args.corner) // 2], args.corner[-1]
    if fault == "other_corner":
        texts["grade", first] = texts["reference", last]
    elif fault == "reference_as_grade":
        texts["grade", middle] = texts["reference", middle]
    elif fault == "moved_latency":
        texts["grade", middle] = moved(texts["grade", middle], texts["reference", middle], "mean")
    elif fault == "moved_budget_point":
        texts["grade", last] = moved(texts["grade", last], texts["reference", last], "all_mean")
    elif fault == "missing_clock":
        texts["grade", last] = "\n".join(line for line in texts["grade", last].splitlines()
                                         if not line.startswith(f"LATENCY {args.clock[-1]} "))
    elif fault == "missing_corner":
        texts["grade", middle] = None
    elif fault == "empty_report":
        texts["grade", first] = ""
    elif fault == "unparsed_line":
        texts["grade", first] = texts["grade", first].replace(" ns", " ps", 1)
    return texts


FAULTS = ["other_corner", "reference_as_grade", "moved_latency", "moved_budget_point", "missing_clock",
          "missing_corner", "empty_report", "unparsed_line"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", action="append", required=True, help="CORNER=REPORT of the reference layout")
    parser.add_argument("--grade", action="append", required=True, help="CORNER=REPORT of the layout checked")
    parser.add_argument("--reference-layout", required=True, help="database that the reference reports must name")
    parser.add_argument("--grade-layout", required=True, help="database that the checked reports must name")
    parser.add_argument("--corner", action="append", help="corners required (default ss, tt, ff)")
    parser.add_argument("--clock", action="append", help="clocks required (default clk, csr_clk)")
    parser.add_argument("--tolerance", type=float, default=0.25, help="ns")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--faults", action="store_true", help="also plant each fault and require the check to fail")
    args = parser.parse_args()
    args.corner = args.corner or ["ss", "tt", "ff"]
    args.clock = args.clock or ["clk", "csr_clk"]

    texts = {}
    for side, given in (("reference", args.reference), ("grade", args.grade)):
        paths = dict(item.split("=", 1) for item in given if "=" in item)
        if len(paths) != len(given):
            sys.exit(f"--{side} takes CORNER=REPORT, got {given}")
        for corner in args.corner:
            texts[side, corner] = read_text(paths[corner]) if corner in paths else None

    lines, failures = compare(texts, args)
    lines.append(f"LATENCY CHECK {'FAIL: ' + '; '.join(failures) if failures else 'PASS'}")
    status = 1 if failures else 0

    if args.faults:
        missed = []
        for fault in FAULTS:
            if fault == "reference_as_grade" and args.reference_layout == args.grade_layout:
                lines.append(f"SKIPPED fault {fault}: the layout checked is the reference")
                continue
            _, planted = compare(plant(texts, fault, args), args)
            new = [failure for failure in planted if failure not in failures]
            lines.append(f"{'CAUGHT' if new else 'MISSED'}  fault {fault:20s} {new[0] if new else ''}")
            if not new:
                missed.append(fault)
        lines.append(f"LATENCY FAULTS {'MISSED: ' + ', '.join(missed) if missed else 'ALL CAUGHT'}")
        status = 1 if missed else status

    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
