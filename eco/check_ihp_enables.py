#!/usr/bin/env python3
"""Prove that no memory enable of the IHP netlist can be active while scan_en is 1."""
import argparse
import os
import re
import subprocess
import sys
import time

CELL = re.compile(r"(?m)^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
INSTANCE = re.compile(r"(?m)^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ENABLE = re.compile(r"[AB]_MEN")
BIST_ENABLE = re.compile(r"[AB]_BIST_EN")
PROBE = re.compile(r"^PROBE (\w+)$")
RESULT = re.compile(r"^SAT proof finished - (no model found: SUCCESS!|model found: FAIL!)$")
IMPORTED = re.compile(r"^Imported (\d+) cells to SAT database\.$")


class CheckError(Exception):
    pass


class CountError(CheckError):
    pass


# NETLIST
def macro_cells(paths):
    names = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        names.update(CELL.findall(open(path).read()))
    if not names:
        raise CheckError("the macro Liberty files name no cell")
    return names


def enable_pins(text, macros):
    """(instance, pin, connection, kind) for every memory enable and BIST enable."""
    pins = []
    for match in INSTANCE.finditer(text):
        if match.group(1) not in macros:
            continue
        body = text[match.end():text.index(";", match.end())]
        for pin, connection in PIN.findall(body):
            for kind, pattern in (("enable", ENABLE), ("bist", BIST_ENABLE)):
                if pattern.fullmatch(pin):
                    if not connection:
                        raise CheckError(f"{match.group(2)}/{pin} is unconnected")
                    pins.append((match.group(2).lstrip("\\"), pin, connection, kind))
    return pins


def add_probes(text, top, pins):
    """The netlist with one wire of a plain name for each pin, so that the proof can name it."""
    module = re.search(r"(?m)^\s*module\s+" + re.escape(top) + r"\b", text)
    if not module:
        raise CheckError(f"no module {top} in the netlist")
    end = text.index("endmodule", module.end())
    probes = []
    lines = []
    for number, (_, _, connection, kind) in enumerate(pins):
        name = f"{kind}_probe_{number}"
        if re.search(r"\b" + name + r"\b", text):
            raise CheckError(f"the netlist already has a net {name}")
        probes.append(name)
        lines.append(f"  (* keep *) wire {name};\n  assign {name} = {connection} ;\n")
    return text[:end] + "".join(lines) + text[end:], probes


# PROOF
def prove(args, text, label, name, macros):
    """Report lines and the number of pins not proved."""
    pins = enable_pins(text, macros)
    enables = [pin for pin in pins if pin[3] == "enable"]
    if len(enables) != args.enables:
        raise CountError(f"{len(enables)} memory enable pins found, {args.enables} expected")
    probed, probes = add_probes(text, args.top, pins)
    netlist = os.path.join(args.out, f"{label}.v")
    with open(netlist, "w") as stream:
        stream.write(probed)

    # Cells that the Liberty reader cannot model (the clock gates) come in
    # as black boxes. Registers, latches, black boxes and macros are cut out,
    # so their outputs are free inputs of every proof, and so is the logic
    # outside the enables' cones. A cut only frees signals, so a wrong one
    # can fail a proof but never pass it.
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in args.lib]
    script += [f"read_liberty -lib -ignore_redef {lib}" for lib in args.lib]
    script += [f"read_liberty -lib {lib}" for lib in args.macro_lib]
    script += [f"read_verilog {netlist}", f"hierarchy -check -top {args.top}", "flatten -noscopeinfo",
               "delete t:$_*DFF* t:$_*DLATCH* t:$_SR_*", "delete c:* t:$_* %d",
               "select -set cones w:enable_probe_* w:bist_probe_* %u %ci*", "delete c:* @cones %d", "opt_clean"]
    for probe, (_, _, _, kind) in zip(probes, pins):
        condition = f"-set {args.scan_enable} 1 " if kind == "enable" else ""
        script += [f"log PROBE {probe}",
                   f"sat -timeout {args.sat_timeout} {condition}-prove {probe} 0 w:{probe} %ci*"]
    script_path = os.path.join(args.out, f"{label}.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    log = os.path.join(args.out, f"{label}.log")
    try:
        result = subprocess.run([args.yosys, "-q", "-l", log, "-s", script_path], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=args.timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise CheckError(f"{args.yosys} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the proof took over {args.timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"the proof stopped (exit {result.returncode}), see {log}")

    outcome = {}
    current = None
    cone = None
    for line in open(log):
        line = line.strip()
        probe = PROBE.match(line)
        imported = IMPORTED.match(line)
        proof = RESULT.match(line)
        if probe:
            current = probe.group(1)
            cone = None
        elif imported:
            cone = int(imported.group(1))
        elif proof and current is not None:
            outcome[current] = (proof.group(1).endswith("SUCCESS!"), cone)
            current = None

    lines = []
    failed = 0
    for probe, (instance, pin, _, kind) in zip(probes, pins):
        claim = f"0 while {args.scan_enable} is 1" if kind == "enable" else "0 in every state"
        if probe not in outcome:
            failed += 1
            lines.append(f"FAIL  {instance}/{pin}: {claim} undecided, see {log}")
        elif outcome[probe][0]:
            lines.append(f"PASS  {instance}/{pin}: {claim}, proved over {outcome[probe][1]} cells")
        else:
            failed += 1
            lines.append(f"FAIL  {instance}/{pin}: not {claim}, a counterexample is in {log}")
    macro_count = len({pin[0] for pin in pins})
    lines.append(f"ENABLES {'FAIL' if failed else 'PASS'} {len(enables)} memory enables and "
                 f"{len(pins) - len(enables)} BIST enables of {macro_count} macros, {failed} not proved, {name}")
    return lines, failed


# FAULTS
def or_scan_enable(text, macros, scan_enable):
    """The first memory enable also rises with scan_en, as an enable gated with OR instead of AND would."""
    for match in INSTANCE.finditer(text):
        if match.group(1) not in macros:
            continue
        end = text.index(";", match.end())
        body = text[match.end():end]
        pin = next((found for found in PIN.finditer(body) if ENABLE.fullmatch(found.group(1))), None)
        if pin is None:
            continue
        body = body[:pin.start(2)] + "enable_fault" + body[pin.end(2):]
        mutated = text[:match.end()] + body + text[end:]
        endmodule = mutated.index("endmodule", match.end())
        mutated = (mutated[:endmodule] + f"  wire enable_fault;\n  assign enable_fault = {pin.group(2)} | "
                   f"{scan_enable};\n" + mutated[endmodule:])
        name = match.group(2).lstrip("\\") + "/" + pin.group(1)
        return mutated, f"{name} ORed with {scan_enable}", name + ":"
    raise CheckError("no memory enable to plant a fault on")


def drop_macro(text, macros):
    """The last macro instance removed, so one or two enables are missing."""
    found = [match for match in INSTANCE.finditer(text) if match.group(1) in macros]
    if not found:
        raise CheckError("no macro to remove")
    last = found[-1]
    end = text.index(";", last.end()) + 1
    return text[:last.start()] + text[end:], last.group(2).lstrip("\\") + " removed", "memory enable pins found"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="IHP gate-level netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the standard cells")
    parser.add_argument("--macro-lib", action="append", required=True, help="Liberty of the memory macros")
    parser.add_argument("--top", default="rapd")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--enables", type=int, default=12, help="memory enable pins the netlist must have")
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sat-timeout", type=int, default=120, help="seconds for one proof")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for all proofs of one netlist")
    parser.add_argument("--faults", action="store_true",
                        help="also plant faults in the netlist and prove the netlists of --fault-netlist, "
                             "and require a failure of each")
    parser.add_argument("--fault-netlist", action="append", default=[],
                        help="with --faults, a netlist whose enables are not gated by scan_en")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        os.makedirs(args.out, exist_ok=True)
        for path in [args.netlist] + args.lib:
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        macros = macro_cells(args.macro_lib)
        text = open(args.netlist).read()
        lines, failed = prove(args, text, "netlist", args.netlist, macros)
        with open(os.path.join(args.out, "enables.rpt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if not line.startswith("PASS  ")))
        status = 1 if failed else 0

        if args.faults:
            planted = [("or_scan_enable", *or_scan_enable(text, macros, args.scan_enable)),
                       ("dropped_macro", *drop_macro(text, macros))]
            for label, mutated, change, expected in planted:
                try:
                    fault_lines, _ = prove(args, mutated, f"fault_{label}", label, macros)
                    found = [line[6:] for line in fault_lines if line.startswith("FAIL  ") and expected in line]
                except CountError as error:
                    found = [str(error)] if expected in str(error) else []
                print(f"FAULT {label}: {change}: {'caught, ' + found[0] if found else 'MISSED'}")
                if not found:
                    status = 1
            for number, path in enumerate(args.fault_netlist):
                if not os.path.isfile(path):
                    raise CheckError(f"{path} does not exist")
                fault_lines, fault_failed = prove(args, open(path).read(), f"fault_netlist_{number}", path, macros)
                with open(os.path.join(args.out, f"fault_netlist_{number}.rpt"), "w") as stream:
                    stream.write("\n".join(fault_lines) + "\n")
                print(f"FAULT netlist {path}: "
                      + (f"caught, {fault_failed} of {len(fault_lines) - 1} pins not proved" if fault_failed
                         else "MISSED"))
                if not fault_failed:
                    status = 1
        print(f"time {time.monotonic() - start:.0f} s")
        return status
    except (CheckError, ValueError, OSError) as error:
        print(f"ENABLES FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
