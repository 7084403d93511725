#!/usr/bin/env python3
"""Run every bench run on two netlists, keep the records that leave m_axis, and compare them run by run."""
import argparse
import json
import os
import random
import re
import sys
import time

import simulation

RECORD = re.compile(r"^RECORD (\d+) ([0-9a-fxz]{16})$")


class CheckError(Exception):
    pass


def bench_runs(design_path):
    """Bench files, top and each run's name and plusargs from the design file."""
    if not os.path.isfile(design_path):
        raise CheckError(f"{design_path} does not exist")
    design = json.load(open(design_path))
    try:
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        runs = []
        for entry in bench["plusargs"]:
            plusargs = entry.split()
            name = ",".join(arg.lstrip("+") for arg in plusargs)
            runs.append((name, plusargs + [f"+period_ns={period}"]))
        return bench["files"], bench["top"], runs
    except (KeyError, IndexError, TypeError) as error:
        raise CheckError(f"{design_path}: bench section incomplete ({error})")


def file_name(run):
    return re.sub(r"[^A-Za-z0-9_.,=-]", "_", run)


# CAPTURE
def invert_output(text, port):
    """The netlist with one output bit inverted at the port."""
    connection = re.compile(r"\(\s*" + re.escape(port) + r"\s*\)")
    if not connection.search(text):
        raise CheckError(f"no connection to {port} in the netlist")
    text = connection.sub("(fault_inverted_net)", text)
    end = text.rindex("endmodule")
    return text[:end] + f"  wire fault_inverted_net;\n  assign {port} = ~fault_inverted_net;\n" + text[end:]


def capture(args):
    bench_files, bench_top, runs = bench_runs(args.design)
    if args.runs:
        wanted = args.runs.split(";")
        runs = [run for run in runs if run[0] in wanted]
        if len(runs) != len(wanted):
            raise CheckError(f"runs {args.runs} are not all in the bench")
    os.makedirs(args.out, exist_ok=True)
    netlist = args.netlist
    if args.invert_output:
        netlist = os.path.join(args.out, "fault_netlist.v")
        with open(netlist, "w") as stream:
            stream.write(invert_output(open(args.netlist).read(), args.invert_output))
    models = simulation.sram_models(args.sram_model, os.path.join(args.out, "models"))
    files = args.model + models + [netlist] + bench_files + [args.monitor]

    results = {}
    status = 0
    for name, plusargs in runs:
        log = os.path.join(args.out, file_name(name) + ".log")
        result = {"plusargs": plusargs, "records": [], "passed": False}
        try:
            output, seconds = simulation.run(args.simulator, files, "rapd_record_monitor", plusargs, log,
                                             args.timeout)
            result["seconds"] = round(seconds, 1)
            verdicts = []
            for line in output.splitlines():
                if line.startswith("RECORD"):
                    match = RECORD.match(line)
                    if not match:
                        raise CheckError(f"line not understood in {log}: {line!r}")
                    result["records"].append([int(match.group(1)), match.group(2)])
                elif line.startswith("BENCH"):
                    verdicts.append(line)
            if verdicts and verdicts[-1] == "BENCH PASS" and not any("FAIL" in line for line in verdicts):
                result["passed"] = True
            else:
                result["reason"] = next((line for line in verdicts if "FAIL" in line), "no BENCH PASS")
        except (simulation.SimulationError, CheckError) as error:
            result["reason"] = str(error)
        results[name] = result
        status |= not result["passed"]
        print(f"{'PASS' if result['passed'] else 'FAIL'}  {args.label} {name}: {len(result['records'])} records, "
              f"{result.get('seconds', 0):.0f} s" + (f", {result['reason']}" if not result["passed"] else ""), flush=True)
    with open(os.path.join(args.out, "records.json"), "w") as stream:
        json.dump({"label": args.label, "netlist": netlist, "runs": results}, stream, indent=1)
    return status


# COMPARE
def compare_runs(reference, other):
    """Lines and failures of a run-by-run comparison of two captures."""
    lines = []
    failures = 0
    compared = 0
    names = list(reference["runs"]) + [name for name in other["runs"] if name not in reference["runs"]]
    for name in names:
        first = reference["runs"].get(name)
        second = other["runs"].get(name)
        problems = []
        equal_records = False
        if first is None or second is None:
            problems.append(f"run missing on {reference['label'] if first is None else other['label']}")
        else:
            for result, label in ((first, reference["label"]), (second, other["label"])):
                if not result["passed"]:
                    problems.append(f"run failed on {label}: {result.get('reason', '')}")
            failed_runs = len(problems)
            first_records = first["records"]
            second_records = second["records"]
            if len(first_records) != len(second_records):
                problems.append(f"{len(first_records)} records on {reference['label']}, "
                                f"{len(second_records)} on {other['label']}")
            for index, (a, b) in enumerate(zip(first_records, second_records)):
                if a[1] != b[1]:
                    problems.append(f"record {index} differs: {a[1]} and {b[1]}")
                    break
                if a[0] != b[0]:
                    problems.append(f"record {index} leaves at clk edge {a[0]} and {b[0]}")
                    break
            equal_records = len(problems) == failed_runs
            compared += min(len(first_records), len(second_records))
        failures += bool(problems)
        count = len(first["records"]) if first else 0
        lines.append(f"{'FAIL' if problems else 'PASS'}  {name}: {count} records"
                     + (" equal" if equal_records else "") + "".join(f", {problem}" for problem in problems))
    return lines, failures, compared


def load(folder):
    path = os.path.join(folder, "records.json")
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    return json.load(open(path))


def compare(args):
    reference = load(args.reference)
    other = load(args.other)
    lines, failures, compared = compare_runs(reference, other)
    if not reference["runs"]:
        raise CheckError("no run was captured")
    lines.append(f"IHP {'FAIL' if failures else 'PASS'} {len(lines)} runs, {compared} records compared, "
                 f"{failures} runs differ or failed ({other['label']} against {reference['label']})")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    status = 1 if failures else 0

    # A capture from a faulty netlist must differ in the data of a record.
    if args.fault_capture:
        planted = load(args.fault_capture)
        runs = {name: reference["runs"][name] for name in planted["runs"] if name in reference["runs"]}
        fault_lines, _, _ = compare_runs(dict(reference, runs=runs), planted)
        caught = bool(planted["runs"]) and all(re.search(r"record \d+ differs: \S{16} and ", line)
                                               for line in fault_lines)
        print(f"FAULT {planted['label']} ({planted['netlist']}): {'caught' if caught else 'MISSED'}")
        print("\n".join(f"      {line}" for line in fault_lines))
        status |= not caught

    # A record with one bit flipped, and a record lost, must each fail.
    if args.faults:
        generator = random.Random(1)
        busiest = max(other["runs"], key=lambda name: len(other["runs"][name]["records"]))
        if not other["runs"][busiest]["records"]:
            raise CheckError("no records to plant a fault in")
        for fault in ("flipped_bit", "lost_record"):
            planted = json.loads(json.dumps(other))
            records = planted["runs"][busiest]["records"]
            if fault == "flipped_bit":
                index = generator.randrange(len(records))
                bit = generator.randrange(64)
                records[index][1] = f"{int(records[index][1], 16) ^ (1 << bit):016x}"
                what = f"bit {bit} of record {index} of {busiest}"
            else:
                records.pop()
                what = f"last record of {busiest}"
            _, fault_failures, _ = compare_runs(reference, planted)
            print(f"FAULT {fault} ({what}): {'caught' if fault_failures else 'MISSED'}")
            status |= not fault_failures
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("capture", help="run the bench on one netlist and keep its records")
    run.add_argument("--label", required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--design", default="design.json")
    run.add_argument("--model", action="append", required=True, help="cell models")
    run.add_argument("--sram-model", action="append", default=[], help="SRAM models")
    run.add_argument("--monitor", default="tests/netlist/record_monitor.sv")
    run.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    run.add_argument("--out", required=True)
    run.add_argument("--runs", help="run names, separated by ';' (default: all)")
    run.add_argument("--timeout", type=int, default=1200, help="seconds a run")
    run.add_argument("--invert-output", help="run a copy of the netlist with this output bit inverted")
    check = commands.add_parser("compare", help="compare two captures run by run")
    check.add_argument("--reference", required=True, help="capture folder of the reference netlist")
    check.add_argument("--other", required=True, help="capture folder of the other netlist")
    check.add_argument("--report", required=True)
    check.add_argument("--faults", action="store_true", help="also plant a flipped bit and a lost record")
    check.add_argument("--fault-capture", help="capture folder of a faulty netlist, whose records must differ")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        if args.command == "capture":
            if not os.path.isfile(args.netlist):
                raise CheckError(f"{args.netlist} does not exist")
            status = capture(args)
        else:
            status = compare(args)
        print(f"time {time.monotonic() - start:.0f} s")
        return status
    except (CheckError, simulation.SimulationError, ValueError, OSError) as error:
        print(f"IHP FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
