#!/usr/bin/env python3
"""Run netlists from an unknown state through both resets and some traffic, and find unknown control outputs."""
import argparse
import os
import re
import sys
import time

import liberty
import simulation

END = re.compile(r"^XPROP END cycles (\d+) checks (\d+) unknown (\d+) wrong (\d+)$")
OUTPUT = re.compile(r"^XPROP OUTPUT (\S+) unknown (\d+)$")


class CheckError(Exception):
    pass


def run(args, label, netlist):
    models = simulation.sram_models(args.sram_model, os.path.join(args.out, "models"))
    log = os.path.join(args.out, f"{label}.log")
    output, seconds = simulation.run(args.simulator, args.model + models + [netlist, args.bench], "xprop_tb", [],
                                     log, args.timeout)
    findings = []
    summary = None
    outputs = {}
    for line in output.splitlines():
        if not line.startswith("XPROP"):
            continue
        match = END.match(line)
        if match:
            summary = tuple(map(int, match.groups()))
        elif OUTPUT.match(line):
            outputs[OUTPUT.match(line).group(1)] = int(OUTPUT.match(line).group(2))
        elif line.startswith(("XPROP X ", "XPROP WRONG ", "XPROP STALL ")):
            findings.append(line[6:])
        else:
            raise CheckError(f"line not understood in {log}: {line!r}")
    if summary is None:
        raise CheckError(f"the run of {label} ended without its summary, see {log}")
    cycles, checks, unknown, wrong = summary
    if checks == 0:
        raise CheckError(f"the run of {label} judged no output, see {log}")
    if sum(outputs.values()) != unknown:
        raise CheckError(f"the unknown outputs of {label} do not add up, see {log}")
    stalled = any(finding.startswith("STALL") for finding in findings)
    ok = unknown == 0 and wrong == 0 and not stalled
    line = (f"{'PASS' if ok else 'FAIL'}  {label}: {cycles} clk cycles, {checks} output checks, {unknown} unknown"
            + "".join(f", {name} {count}" for name, count in sorted(outputs.items()))
            + f", {wrong} wrong{', stalled' if stalled else ''}, {seconds:.0f} s")
    return ok, line, findings, outputs


# FAULT
# The register loses its asynchronous reset, which leaves a state register
# unknown for good.
def remove_reset(text, name, cells):
    match = re.search(r"(?m)^(\s*)(\S+)(\s+)(\\?" + re.escape(name) + r"\S*\s*\()", text)
    if not match:
        raise CheckError(f"no instance {name} in the netlist")
    kind = cells.get(match.group(2))
    if kind is None or kind.sequential != "ff" or not kind.asynchronous_pins():
        raise CheckError(f"{name} is no register with an asynchronous reset")
    pins = kind.asynchronous_pins()
    twin = None
    for candidate in cells.values():
        if (candidate.sequential == "ff" and not candidate.asynchronous_pins()
                and set(candidate.pins) == set(kind.pins) - set(pins)
                and candidate.state.get("next_state") == kind.state.get("next_state")
                and candidate.name.rsplit("_", 1)[-1] == kind.name.rsplit("_", 1)[-1]):
            twin = candidate
            break
    if twin is None:
        raise CheckError(f"no register like {kind.name} without its reset")
    end = text.index(";", match.end())
    body = text[match.start(4):end]
    for pin in pins:
        connection = r"\." + pin + r"\s*\([^()]*\)"
        body, count = re.subn(connection + r"\s*,\s*", "", body)
        if not count:
            body, count = re.subn(r",\s*" + connection, "", body)
        if not count:
            raise CheckError(f"{name}: no connection of {pin} found")
    mutated = text[:match.start(2)] + twin.name + match.group(3) + body + text[end:]
    return mutated, f"{name} as {twin.name}, without {' '.join(pins)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=PATH, one for each netlist")
    parser.add_argument("--model", action="append", required=True, help="cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--bench", default="tests/netlist/xprop_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells, for --faults")
    parser.add_argument("--fault-register", default="u_report.count_q[0]",
                        help="register that loses its reset in the faulty netlist")
    parser.add_argument("--faults", action="store_true",
                        help="also run the first netlist with one register's reset removed and require a failure")
    args = parser.parse_args()

    start = time.monotonic()
    status = 0
    try:
        os.makedirs(args.out, exist_ok=True)
        netlists = []
        for entry in args.netlist:
            label, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"--netlist {entry}: LABEL=PATH expected")
            netlists.append((label, path))
        lines = []
        clean = {}
        for label, path in netlists:
            ok, line, findings, outputs = run(args, label, path)
            clean[label] = (findings, outputs)
            lines.append(line)
            lines.extend(f"      {finding}" for finding in findings[:20])
            status |= not ok
        lines.append(f"XPROP {'FAIL' if status else 'PASS'} {len(netlists)} netlists")
        with open(os.path.join(args.out, "xprop.rpt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))

        # The faulty netlist must show an unknown output, or a failure, that
        # its clean run did not.
        if args.faults:
            cells = liberty.read(args.lib)
            for label, path in netlists:
                mutated, planted = remove_reset(open(path).read(), args.fault_register, cells)
                bad = os.path.join(args.out, f"fault_{label}.v")
                with open(bad, "w") as stream:
                    stream.write(mutated)
                _, line, findings, outputs = run(args, f"fault_{label}", bad)
                findings_before, outputs_before = clean[label]
                new = sorted(name for name in outputs if name not in outputs_before)
                new += [finding for finding in findings
                        if not finding.startswith("X ") and finding not in findings_before]
                print(f"FAULT {label}: {planted}: {'caught, ' + ', '.join(new[:4]) if new else 'MISSED'}")
                print(f"      {line}")
                status |= not new
        print(f"time {time.monotonic() - start:.0f} s")
        return 1 if status else 0
    except (CheckError, simulation.SimulationError, ValueError, OSError) as error:
        print(f"XPROP FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
