#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the final netlist and check its delay."""
import argparse
import os
import random
import re
import sys
import time

import liberty
import simulation

INSTANCE = re.compile(r"(?m)^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SHIFT = re.compile(r"^SHIFT (\d+) ([01xzXZ]+)$")


class CheckError(Exception):
    pass


# CHAIN LIST
def read_chains(path):
    """Chains in order of their scan_in index: (index, registers, lockups)."""
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} does not exist")
    chains = []
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", text)
        cell = re.fullmatch(r"  (\S+) (\S+) (clk|csr_clk|lockup)", text)
        if header:
            index, scan_in, scan_out, length = map(int, header.groups())
            if not index == scan_in == scan_out:
                raise CheckError(f"{path}:{number}: chain {index} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            current = {"index": index, "length": length, "registers": [], "lockups": [], "line": number}
            chains.append(current)
        elif cell and current is not None:
            name, _, clock = cell.groups()
            if clock == "lockup":
                current["lockups"].append(name)
            else:
                current["registers"].append(name)
        else:
            raise CheckError(f"{path}:{number}: line not understood: {text!r}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["registers"]) != chain["length"]:
            raise CheckError(f"{path}:{chain['line']}: chain {chain['index']} gives {chain['length']} registers "
                             f"and lists {len(chain['registers'])}")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    listed = [name for chain in chains for name in chain["registers"]]
    if len(set(listed)) != len(listed):
        raise CheckError(f"{path}: a register is listed twice")
    return sorted(chains, key=lambda chain: chain["index"])


def netlist_instances(path, cells):
    """Instance name -> Liberty cell, for the kit's cells in a flat netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} does not exist")
    instances = {}
    for match in INSTANCE.finditer(open(path).read()):
        kind = cells.get(match.group(1))
        if kind is not None:
            instances[match.group(2).lstrip("\\")] = kind
    if not instances:
        raise CheckError(f"{path} holds none of the Liberty cells")
    return instances


def compare_lists(chains, instances):
    registers = {name for name, kind in instances.items() if kind.sequential == "ff"}
    listed = {name for chain in chains for name in chain["registers"]}
    missing = sorted(registers - listed)
    unknown = sorted(listed - registers)
    if missing or unknown:
        raise CheckError(f"the chain list and the netlist differ: {len(missing)} registers on no chain "
                         f"({', '.join(missing[:3])}), {len(unknown)} listed but no register in the netlist "
                         f"({', '.join(unknown[:3])})")
    for chain in chains:
        for name in chain["lockups"]:
            if name not in instances or instances[name].sequential != "latch":
                raise CheckError(f"lockup {name} of chain {chain['index']} is no latch in the netlist")
    return len(registers)




def shift(args, netlist, chains, out, label):
    os.makedirs(out, exist_ok=True)
    width = len(chains)
    cycles = max(chain["length"] for chain in chains) + args.compare
    generator = random.Random(args.seed)
    pattern = [[generator.randrange(2) for _ in range(width)] for _ in range(cycles)]
    pattern_path = os.path.join(out, f"{label}_pattern.mem")
    with open(pattern_path, "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bits[index]) for index in reversed(range(width))) + "\n")
    models = simulation.sram_models(args.sram_model, os.path.join(out, "models"))
    plusargs = [f"+cycles={cycles}", f"+pattern={os.path.abspath(pattern_path)}", f"+period_ns={args.period}"]
    output, seconds = simulation.run(args.simulator, args.model + models + [netlist, args.bench], "scan_shift_tb",
                                     plusargs, os.path.join(out, f"{label}.log"), args.timeout)

    observed = {}
    ended = False
    for line in output.splitlines():
        if line.startswith("SHIFT END"):
            ended = line == f"SHIFT END {cycles}"
            continue
        if line.startswith("SHIFT"):
            match = SHIFT.match(line)
            if not match:
                raise CheckError(f"line not understood in the simulation log: {line!r}")
            if len(match.group(2)) != width:
                raise CheckError(f"scan_out has {len(match.group(2))} bits and the list {width} chains")
            observed[int(match.group(1))] = match.group(2)[::-1].lower()
    if not ended or sorted(observed) != list(range(cycles)):
        raise CheckError(f"the simulation stopped early ({len(observed)} of {cycles} cycles), see {out}/{label}.log")

    results = []
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        sent = [pattern[k][index] for k in range(cycles)]
        seen = [observed[k][index] for k in range(cycles)]
        expected = [str(sent[k - length]) for k in range(length, cycles)]
        got = seen[length:]
        errors = sum(1 for a, b in zip(expected, got) if a != b)
        delays = [delay for delay in range(1, cycles - args.compare // 2)
                  if all(seen[k] == str(sent[k - delay]) for k in range(delay, cycles))]
        results.append((index, length, delays, len(expected), errors))
    return results, seconds


# FAULTS
def instance_text(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        raise CheckError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def skip_stage(text, chain):
    """The middle register takes its predecessor's scan input, so the chain loses a stage."""
    position = chain["length"] // 2
    previous, register = chain["registers"][position - 1], chain["registers"][position]
    start, end = instance_text(text, previous)
    source = re.search(r"\.SCD\s*\(([^()]*)\)", text[start:end])
    start, end = instance_text(text, register)
    target = re.search(r"\.SCD\s*\(([^()]*)\)", text[start:end])
    if not source or not target:
        raise CheckError("no SCD connection to rewire")
    body = text[start:end]
    body = body[:target.start(1)] + source.group(1) + body[target.end(1):]
    return text[:start] + body + text[end:], f"{register} takes the scan input of {previous}"


def swap_outputs(text, first, second):
    marker = "\0"
    pattern = {port: re.compile(r"\(\s*scan_out\[" + str(port) + r"\]\s*\)") for port in (first, second)}
    if not all(len(expression.findall(text)) == 1 for expression in pattern.values()):
        raise CheckError("scan outputs are not driven by one connection each")
    text = pattern[first].sub(f"(scan_out[{marker}])", text)
    text = pattern[second].sub(f"(scan_out[{first}])", text)
    return text.replace(f"scan_out[{marker}]", f"scan_out[{second}]"), f"scan_out[{first}] and [{second}] swapped"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching stage")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--model", action="append", required=True, help="cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM models")
    parser.add_argument("--bench", default="tests/netlist/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period, ns")
    parser.add_argument("--compare", type=int, default=256, help="bits compared on the shortest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation")
    parser.add_argument("--faults", action="store_true", help="also shift through faulty netlists and require failures")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        chains = read_chains(args.chains)
        instances = netlist_instances(args.netlist, liberty.read(args.lib))
        registers = compare_lists(chains, instances)
        results, seconds = shift(args, args.netlist, chains, args.out, "shift")
        failed = 0
        lines = []
        for index, length, delays, compared, errors in results:
            ok = errors == 0 and delays == [length]
            failed += not ok
            lines.append(f"{'PASS' if ok else 'FAIL'}  chain {index}: {length} registers, delay "
                         f"{'/'.join(map(str, delays)) or 'none'}, {compared} bits compared, {errors} wrong")
        lockups = sum(len(chain["lockups"]) for chain in chains)
        lines.append(f"SCAN {'FAIL' if failed else 'PASS'} {len(chains)} chains, {registers} registers, "
                     f"{lockups} lockup latches, shift {seconds:.0f} s")
        with open(os.path.join(args.out, "scan.rpt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        status = 1 if failed else 0

        if args.faults:
            text = open(args.netlist).read()
            middle = chains[len(chains) // 2]
            for label, (mutated, planted) in (("skipped_stage", skip_stage(text, middle)),
                                               ("swapped_outputs", swap_outputs(text, 3, 4))):
                bad = os.path.join(args.out, f"fault_{label}.v")
                with open(bad, "w") as stream:
                    stream.write(mutated)
                fault_results, _ = shift(args, bad, chains, args.out, f"fault_{label}")
                wrong = [f"chain {index} delay {'/'.join(map(str, delays)) or 'none'} for {length}"
                         for index, length, delays, _, errors in fault_results if errors or delays != [length]]
                print(f"FAULT {label}: {planted}: {'caught, ' + '; '.join(wrong) if wrong else 'MISSED'}")
                if not wrong:
                    status = 1
        print(f"time {time.monotonic() - start:.0f} s")
        return status
    except (CheckError, simulation.SimulationError, ValueError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
