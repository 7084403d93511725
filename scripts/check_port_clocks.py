#!/usr/bin/env python3
"""Watch the clock and select of every SRAM port in a netlist run of the workload, and fail where a port's clock
stops after a selected edge or misses the core reset."""
import argparse
import json
import os
import re
import sys
import time

import check_sram_clocks as structure
import liberty
import simulation

REPORT = "port_clocks.rpt"
MONITOR_TOP = "rapd_port_clock_monitor"
CLOCK_PIN = re.compile(r"clk(\d+)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
TIME = r"(-?\d+\.\d+)"

PORT_FIELDS = ("edges", "selected", "deselected", "unknown_select", "after_burst", "reset_edges", "reset_deselected",
               "unknown_start", "unknown_late", "off_edge", "stops", "open", "level")
PORT_LINE = re.compile(r"^PORTCLK PORT (\S+) " + " ".join(f"{field}=([01xz]|\\d+)" for field in PORT_FIELDS) + "$")
STOP_LINE = re.compile(rf"^PORTCLK STOP (\S+) {TIME} {TIME}$")
RESET_LINE = re.compile(rf"^PORTCLK RESET (\S+) {TIME} {TIME} (\d+) (\d+)$")
UNKNOWN_LINE = re.compile(rf"^PORTCLK UNKNOWN (\S+) {TIME} ([01xz])$")
OFF_LINE = re.compile(rf"^PORTCLK OFF (\S+) {TIME}$")
END_LINE = re.compile(rf"^PORTCLK END ports=(\d+) clk_edges=(\d+) reset_edges=(\d+) scan_edges=(\d+) last={TIME}$")


class CheckError(Exception):
    pass


# PORTS OF THE NETLIST
class Port:
    def __init__(self, instance, clock, select, state, text):
        self.instance = instance
        self.clock = clock
        self.select = select
        self.state = state        # clocked, high or low
        self.structure = text
        self.counts = None
        self.stops = []
        self.resets = []
        self.unknown = []
        self.off = []

    @property
    def pin(self):
        return f"{self.instance}/{self.clock}"


def netlist_ports(netlist, libs, top, clock):
    for path in libs:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    if not os.path.isfile(netlist):
        raise CheckError(f"{netlist} does not exist")
    try:
        cells = liberty.read(libs)
        module = structure.read_netlist(netlist, top)
        if module.directions.get(clock) != "input":
            raise CheckError(f"{netlist}: no input port {clock}")
        design = structure.Design(module, cells)
        ports = []
        for name, pin, bits in design.sram_pins():
            cell, pins = module.instances[name]
            number = CLOCK_PIN.fullmatch(pin)
            select = f"csb{number.group(1)}" if number else None
            if select is None or select not in cells[cell].pins:
                raise CheckError(f"{name}: {cell} has no select pin for its clock pin {pin}")
            for connected in (pin, select):
                if len(pins.get(connected, [])) != 1:
                    raise CheckError(f"{name}/{connected} is not connected to one bit")
            result = design.trace(bits[0], clock)
            if result.state == "high":
                state = "high"
            elif result.text.startswith("tied low"):
                state = "low"
            else:
                state = "clocked"
            ports.append(Port(name, pin, select, state, result.text))
    except structure.CheckError as error:
        raise CheckError(str(error))
    return ports


# MONITOR
# The watcher takes the select as it stood before the time step of each
# port clock edge: in a zero-delay netlist the flop that drives csb can
# change it in the same time step as the edge that samples it.
WATCHER = """\
module rapd_port_watch #(
  parameter string PIN = "",
  parameter int    REPORTED = 20
) (
  input wire block_clk,
  input wire rst_n,
  input wire released,
  input wire port_clk,
  input wire csb
);
  timeunit 1ns;
  timeprecision 1ps;

  // SELECT BEFORE THE EDGE
  logic    select_held = 1'bx;
  logic    select_last = 1'bx;
  realtime select_time = -1.0;

  always @(csb) begin
    if ($realtime != select_time) begin
      select_held = select_last;
      select_time = $realtime;
    end
    select_last = csb;
  end

  // PORT CLOCK EVENTS
  logic    clock_last = 1'bx;
  bit      edge_seen = 0;
  logic    edge_select;
  realtime edge_time;
  int      off_edge = 0;
  int      unknown_start = 0;
  int      unknown_late = 0;

  always @(port_clk) begin
    if (clock_last === 1'b0 && port_clk === 1'b1) begin
      if (block_clk !== 1'b1 || edge_seen) begin
        off_edge++;
        if (off_edge <= REPORTED)
          $display("PORTCLK OFF %s %0.3f", PIN, $realtime);
      end else begin
        edge_seen = 1;
        edge_select = (select_time == $realtime) ? select_held : csb;
        edge_time = $realtime;
      end
    end else if ($realtime > 0 && (port_clk !== 1'b0 && port_clk !== 1'b1 || port_clk === 1'b1)) begin
      if (released) begin
        unknown_late++;
        if (unknown_late <= REPORTED)
          $display("PORTCLK UNKNOWN %s %0.3f %b", PIN, $realtime, port_clk);
      end else begin
        unknown_start++;
      end
    end
    clock_last = port_clk;
  end

  // ONE CLK CYCLE
  // Judged at the fall of clk, once every port edge of the rising edge has
  // been seen.
  bit      rose = 0;
  bit      reset_edge;
  realtime rise_time;
  int      edges = 0;
  int      selected = 0;
  int      deselected = 0;
  int      unknown_select = 0;
  int      after_burst = 0;
  int      reset_edges = 0;
  int      reset_deselected = 0;
  int      stops = 0;
  bit      after_select = 0;
  realtime select_edge_time;
  bit      in_reset = 0;
  realtime reset_start;
  realtime reset_end;
  int      reset_block_edges;
  int      reset_port_deselected;

  always @(posedge block_clk) begin
    rose = 1;
    reset_edge = (rst_n === 1'b0);
    rise_time = $realtime;
  end

  function automatic void close_reset();
    $display("PORTCLK RESET %s %0.3f %0.3f %0d %0d", PIN, reset_start, reset_end, reset_block_edges,
             reset_port_deselected);
    in_reset = 0;
  endfunction

  always @(negedge block_clk) begin
    if (rose) begin
      if (edge_seen) begin
        edges++;
        if (edge_select === 1'b0)
          selected++;
        else if (edge_select === 1'b1)
          deselected++;
        else
          unknown_select++;
        if (edge_select === 1'b1 && after_select)
          after_burst++;
        if (reset_edge) begin
          reset_edges++;
          if (edge_select === 1'b1)
            reset_deselected++;
        end
        after_select = (edge_select !== 1'b1);
        select_edge_time = edge_time;
      end else if (after_select) begin
        stops++;
        if (stops <= REPORTED)
          $display("PORTCLK STOP %s %0.3f %0.3f", PIN, rise_time, select_edge_time);
        after_select = 0;
      end

      if (reset_edge) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_start = rise_time;
          reset_block_edges = 0;
          reset_port_deselected = 0;
        end
        reset_block_edges++;
        reset_end = rise_time;
        if (edge_seen && edge_select === 1'b1)
          reset_port_deselected++;
      end else if (in_reset) begin
        close_reset();
      end
    end
    rose = 0;
    edge_seen = 0;
  end

  final begin
    if (in_reset)
      close_reset();
    $display("PORTCLK PORT %s edges=%0d selected=%0d deselected=%0d unknown_select=%0d after_burst=%0d reset_edges=%0d reset_deselected=%0d unknown_start=%0d unknown_late=%0d off_edge=%0d stops=%0d open=%0d level=%b",
             PIN, edges, selected, deselected, unknown_select, after_burst, reset_edges, reset_deselected,
             unknown_start, unknown_late, off_edge, stops, after_select, port_clk);
  end
endmodule
"""


def reference(name):
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


def monitor_text(ports, bench_top, dut, clock, reset, scan_enable):
    root = f"bench.{dut}"
    lines = [WATCHER, f"module {MONITOR_TOP};", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             f"  {bench_top} bench ();", ""]
    lines += ["  // CLK EDGES AND THE FIRST RELEASE OF THE CORE RESET",
              "  int      clk_edges = 0;", "  int      reset_edges = 0;", "  int      scan_edges = 0;",
              "  bit      reset_seen = 0;", "  bit      released = 0;", "  realtime last_edge = 0.0;", "",
              f"  always @(posedge {root}.{clock}) begin",
              "    clk_edges++;", "    last_edge = $realtime;",
              f"    if ({root}.{reset} === 1'b0) begin", "      reset_edges++;", "      reset_seen = 1;",
              "    end else if (reset_seen) begin", "      released = 1;", "    end",
              f"    if ({root}.{scan_enable} !== 1'b0)", "      scan_edges++;", "  end", "",
              "  final",
              f"    $display(\"PORTCLK END ports={len(ports)} clk_edges=%0d reset_edges=%0d scan_edges=%0d "
              "last=%0.3f\", clk_edges, reset_edges, scan_edges, last_edge);", "", "  // PORTS"]
    for index, port in enumerate(ports):
        instance = f"{root}.{reference(port.instance)}"
        lines += [f"  rapd_port_watch #(.PIN(\"{port.pin}\")) watch_{index} (",
                  f"    .block_clk ({root}.{clock}),", f"    .rst_n     ({root}.{reset}),",
                  "    .released  (released),", f"    .port_clk  ({instance}.{port.clock}),",
                  f"    .csb       ({instance}.{port.select})", "  );", ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# WORKLOAD RUN
def bench_run(design_path, run):
    if not os.path.isfile(design_path):
        raise CheckError(f"{design_path} does not exist")
    design = json.load(open(design_path))
    try:
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        for entry in bench["plusargs"]:
            plusargs = entry.split()
            if ",".join(arg.lstrip("+") for arg in plusargs) == run:
                return bench["files"], bench["top"], plusargs + [f"+period_ns={period}"]
    except (KeyError, IndexError, TypeError) as error:
        raise CheckError(f"{design_path}: bench section incomplete ({error})")
    raise CheckError(f"{design_path}: the bench has no run {run}")


def read_output(output, ports, log):
    by_pin = {port.pin: port for port in ports}
    summary = None
    verdicts = []

    def port_of(pin):
        if pin not in by_pin:
            raise CheckError(f"{log}: the monitor reports pin {pin}, which the netlist has not")
        return by_pin[pin]

    for line in output.splitlines():
        if line.startswith("BENCH"):
            verdicts.append(line)
        if not line.startswith("PORTCLK"):
            continue
        if match := PORT_LINE.match(line):
            port = port_of(match.group(1))
            if port.counts is not None:
                raise CheckError(f"{log}: pin {port.pin} is reported twice")
            values = match.groups()[1:]
            port.counts = {field: (int(value) if value.isdigit() and field != "level" else value)
                           for field, value in zip(PORT_FIELDS, values)}
        elif match := STOP_LINE.match(line):
            port_of(match.group(1)).stops.append((float(match.group(2)), float(match.group(3))))
        elif match := RESET_LINE.match(line):
            port_of(match.group(1)).resets.append((float(match.group(2)), float(match.group(3)),
                                                   int(match.group(4)), int(match.group(5))))
        elif match := UNKNOWN_LINE.match(line):
            port_of(match.group(1)).unknown.append((float(match.group(2)), match.group(3)))
        elif match := OFF_LINE.match(line):
            port_of(match.group(1)).off.append(float(match.group(2)))
        elif match := END_LINE.match(line):
            if summary is not None:
                raise CheckError(f"{log}: two summaries")
            summary = {"ports": int(match.group(1)), "clk_edges": int(match.group(2)),
                       "reset_edges": int(match.group(3)), "scan_edges": int(match.group(4)),
                       "last": float(match.group(5))}
        else:
            raise CheckError(f"{log}: line not understood: {line!r}")

    if summary is None:
        raise CheckError(f"the run ended without the monitor's summary, see {log}")
    missing = [port.pin for port in ports if port.counts is None]
    if summary["ports"] != len(ports) or missing:
        raise CheckError(f"{log}: no counts for {', '.join(missing) or 'some ports'}")
    if summary["clk_edges"] == 0:
        raise CheckError(f"{log}: the trace is empty, clk never rose")
    if not verdicts or verdicts[-1] != "BENCH PASS" or any("FAIL" in line for line in verdicts):
        failure = next((line for line in verdicts if "FAIL" in line), "no BENCH PASS")
        raise CheckError(f"the workload run did not pass the testbench ({failure}), see {log}")
    return summary


# JUDGEMENT
def listed(items, limit, line, more, kind):
    """Failure lines for the first items, and one line for the rest."""
    lines = [line(item) for item in items[:limit]]
    if more > len(lines):
        lines.append(f"{more - len(lines)} more {kind} not listed")
    return lines


def judge(port, summary, limit):
    """Report line and failure lines of one port."""
    counts = port.counts
    share = 100.0 * counts["edges"] / summary["clk_edges"]
    figures = (f"{counts['edges']} edges ({share:.1f}% of clk), {counts['selected']} selected, "
               f"{counts['after_burst']} deselected after a burst, {counts['reset_edges']} in reset "
               f"({counts['reset_deselected']} with csb at 1)")
    if counts["unknown_select"]:
        figures += f", {counts['unknown_select']} with csb unknown"
    if counts["unknown_start"]:
        figures += f", {counts['unknown_start']} unknown clock events before the first release"
    if counts["open"]:
        figures += ", selected at the last clk edge of the run"

    if port.state != "clocked":
        clean = counts["edges"] == 0 and not counts["off_edge"] and not counts["unknown_late"]
        if port.state == "high" and clean and counts["level"] == "1":
            return f"TIED {port.pin}: {port.structure}, no edges in the run", []
        if port.state == "high":
            problem = (f"tied high in the netlist, yet {counts['edges']} edges and level {counts['level']} at the "
                       "end of the run")
        else:
            problem = f"case (b), {port.structure}, so its select register keeps its power-up state"
        return f"FAIL {port.pin}: {figures}", [problem]

    problems = []
    if counts["edges"] == 0 and not counts["off_edge"]:
        problems.append(f"never clocked in the whole run, level {counts['level']} at the end")
    problems += listed(port.stops, limit, lambda stop: f"case (a), no edge at the clk edge of {stop[0]:.3f} ns after "
                       f"the selected edge at {stop[1]:.3f} ns", counts["stops"], "stops (case (a))")
    missed = [reset for reset in port.resets if not reset[3]]
    problems += [f"case (b), no edge with csb at 1 in the core reset from {start:.3f} to {end:.3f} ns "
                 f"({edges} clk edges)" for start, end, edges, _ in missed]
    if not port.resets:
        problems.append("case (b), no core reset with clk running to judge")
    problems += listed(port.unknown, limit, lambda event: f"clock {event[1]} at {event[0]:.3f} ns after the core "
                       "reset was released", counts["unknown_late"], "unknown clock events")
    problems += listed(port.off, limit, lambda moment: f"rising edge at {moment:.3f} ns, away from a clk rising edge",
                       counts["off_edge"], "edges away from clk")
    return f"{'FAIL' if problems else 'PASS'} {port.pin}: {figures}", problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and of the SRAM macros")
    parser.add_argument("--top", default="rapd")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n", help="core reset pin, active low")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--design", default="design.json", help="design description that names the bench")
    parser.add_argument("--run", default="test=workload", help="bench run, by name")
    parser.add_argument("--dut", default="dut", help="instance of the design in the bench")
    parser.add_argument("--model", action="append", required=True, help="cell models")
    parser.add_argument("--sram-model", action="append", default=[], help="SRAM models")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--listed", type=int, default=5, help="failures listed for each port and case")
    args = parser.parse_args()

    start = time.monotonic()
    lines = []
    status = 1
    try:
        os.makedirs(args.out, exist_ok=True)
        ports = netlist_ports(args.netlist, args.lib, args.top, args.clock)
        bench_files, bench_top, plusargs = bench_run(args.design, args.run)
        monitor = os.path.join(args.out, "port_clock_monitor.sv")
        with open(monitor, "w") as stream:
            stream.write(monitor_text(ports, bench_top, args.dut, args.clock, args.reset, args.scan_enable))
        models = simulation.sram_models(args.sram_model, os.path.join(args.out, "models"))
        log = os.path.join(args.out, "workload.log")
        output, seconds = simulation.run(args.simulator, args.model + models + [args.netlist] + bench_files + [monitor],
                                         MONITOR_TOP, plusargs, log, args.timeout)
        summary = read_output(output, ports, log)
        if summary["scan_edges"]:
            raise CheckError(f"{args.scan_enable} was not 0 at {summary['scan_edges']} clk edges of the run")

        failures = []
        failed = []
        for port in ports:
            line, problems = judge(port, summary, args.listed)
            lines.append(line)
            failures += [f"FAIL {port.pin}: {problem}" for problem in problems]
            if problems:
                failed.append(port)
        lines += failures
        clocked = sum(port.state == "clocked" for port in ports)
        tied = sum(port.state == "high" for port in ports)
        resets = sorted({(start_ns, end_ns) for port in ports for start_ns, end_ns, _, _ in port.resets})
        shown = resets if len(resets) <= 3 else resets[:2] + [None] + resets[-1:]
        reset_text = ", ".join("..." if reset is None else f"{reset[0]:.3f} to {reset[1]:.3f} ns" for reset in shown)
        reset_text = f"{len(resets)} reset{'' if len(resets) == 1 else 's'}: {reset_text}" if resets else "no reset"
        lines.append(f"run {args.run}: {summary['clk_edges']} clk edges to {summary['last']:.3f} ns, "
                     f"{summary['reset_edges']} of them with {args.reset} low ({reset_text}), "
                     f"{args.scan_enable} 0 at every edge, {seconds:.0f} s")
        stops = sum(port.counts["stops"] for port in ports)
        missed = sum(1 for port in ports if port.state == "clocked" for reset in port.resets if not reset[3])
        first = min(((stop[0], port.pin) for port in ports for stop in port.stops), default=None)
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"PORT CLOCKS {verdict} {args.netlist}: {len(ports)} ports, {clocked} clocked, {tied} tied high, "
                     f"{len(failed)} failing, {stops} stops after a selected edge"
                     + (f" (first at {first[0]:.3f} ns on {first[1]})" if first else "")
                     + f", {missed} resets without a deselected edge")
        status = 1 if failed else 0
    except (CheckError, simulation.SimulationError, ValueError, OSError) as error:
        lines.append(f"PORT CLOCKS FAIL {args.netlist}: {error}")

    lines.append(f"time {time.monotonic() - start:.0f} s")
    print("\n".join(lines))
    try:
        with open(os.path.join(args.out, REPORT), "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"PORT CLOCKS FAIL: report not written: {error}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
