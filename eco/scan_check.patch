diff -ru a/scripts/check_scan.py b/scripts/check_scan.py
--- a/scripts/check_scan.py	2026-12-21 02:41:58.099565371 +0000
+++ b/scripts/check_scan.py	2026-12-21 02:50:30.284474055 +0000
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
-"""Shift a pattern through every scan chain of the final netlist and check its delay."""
+"""Shift a pattern through every scan chain of the final netlist, check its delay, and check that no SRAM
+port is selected in shift or at the exit from it."""
 import argparse
 import os
 import random
@@ -12,6 +13,11 @@
 
 INSTANCE = re.compile(r"(?m)^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
 SHIFT = re.compile(r"^SHIFT (\d+) ([01xzXZ]+)$")
+SELECT_PIN = re.compile(r"^SELECT PIN (\d+) (\S+)$")
+SELECTED = re.compile(r"^SELECTED (\w+) (\d+) ([01xzXZ]+)$")
+SELECT_PHASE = re.compile(r"^SELECT (\w+) (\d+) edges (\d+) selected$")
+RESET_IMAGE = re.compile(r"^RESET IMAGE (\d+) unknown bits loaded as random$")
+PHASES = ("shift", "unload", "load", "exit")
 
 
 class CheckError(Exception):
@@ -73,6 +79,40 @@
     return instances
 
 
+def sram_selects(path, cells, srams):
+    """Select pins of the SRAM macros: instance/pin -> True where the pin is tied high."""
+    text = open(path).read()
+    ties = {name for name, kind in cells.items() if any(kind.constant(pin) is not None for pin in kind.pins)}
+    tied_high = {"1'b1", "1'h1"}
+    selects = {}
+    for match in INSTANCE.finditer(text):
+        kind, name = match.group(1), match.group(2).lstrip("\\")
+        if kind not in srams and kind not in ties:
+            continue
+        body = text[match.end():text.index(";", match.end())]
+        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
+            if kind in srams and re.fullmatch(r"csb\d+", pin):
+                selects[f"{name}/{pin}"] = net
+            elif kind in ties and cells[kind].constant(pin) == 1:
+                tied_high.add(net)
+    if not selects:
+        raise CheckError(f"{path} holds no select pin of the SRAM macros {', '.join(sorted(srams))}")
+    return {pin: net in tied_high for pin, net in selects.items()}
+
+
+def compare_selects(selects, monitored, expected):
+    driven = sorted(pin for pin, tied in selects.items() if not tied)
+    if sorted(monitored) != driven:
+        unmonitored = sorted(set(driven) - set(monitored))
+        unknown = sorted(set(monitored) - set(driven))
+        raise CheckError(f"the bench and the netlist differ on the SRAM selects: {len(unmonitored)} driven and not "
+                         f"checked ({', '.join(unmonitored[:3])}), {len(unknown)} checked and not driven "
+                         f"({', '.join(unknown[:3])})")
+    if len(driven) != expected:
+        raise CheckError(f"{len(driven)} driven SRAM selects, {expected} expected")
+    return len(selects) - len(driven)
+
+
 def compare_lists(chains, instances):
     registers = {name for name, kind in instances.items() if kind.sequential == "ff"}
     listed = {name for chain in chains for name in chain["registers"]}
@@ -91,7 +131,7 @@
 
 
 
-def shift(args, netlist, chains, out, label):
+def shift(args, netlist, chains, out, label, extra=()):
     os.makedirs(out, exist_ok=True)
     width = len(chains)
     cycles = max(chain["length"] for chain in chains) + args.compare
@@ -103,12 +143,17 @@
             stream.write("".join(str(bits[index]) for index in reversed(range(width))) + "\n")
     models = simulation.sram_models(args.sram_model, os.path.join(out, "models"))
     plusargs = [f"+cycles={cycles}", f"+pattern={os.path.abspath(pattern_path)}", f"+period_ns={args.period}"]
+    plusargs += [f"+length{chain['index']}={chain['length']}" for chain in chains] + list(extra)
     output, seconds = simulation.run(args.simulator, args.model + models + [netlist, args.bench], "scan_shift_tb",
                                      plusargs, os.path.join(out, f"{label}.log"), args.timeout)
 
     observed = {}
     ended = False
+    selects = {"pins": {}, "phases": {}, "first": {}, "unknown_bits": None, "finished": False}
     for line in output.splitlines():
+        if line.startswith("SELECT") or line.startswith("RESET IMAGE") or line == "SCAN SEQUENCE END":
+            read_select_line(line, selects)
+            continue
         if line.startswith("SHIFT END"):
             ended = line == f"SHIFT END {cycles}"
             continue
@@ -134,7 +179,59 @@
         delays = [delay for delay in range(1, cycles - args.compare // 2)
                   if all(seen[k] == str(sent[k - delay]) for k in range(delay, cycles))]
         results.append((index, length, delays, len(expected), errors))
-    return results, seconds
+    return results, selects, seconds
+
+
+# SRAM SELECTS
+def read_select_line(line, selects):
+    pin = SELECT_PIN.match(line)
+    selected = SELECTED.match(line)
+    phase = SELECT_PHASE.match(line)
+    image = RESET_IMAGE.match(line)
+    if pin:
+        selects["pins"][int(pin.group(1))] = pin.group(2)
+    elif selected:
+        selects["first"].setdefault(selected.group(1), (int(selected.group(2)), selected.group(3).lower()))
+    elif phase:
+        selects["phases"][phase.group(1)] = (int(phase.group(2)), int(phase.group(3)))
+    elif image:
+        selects["unknown_bits"] = int(image.group(1))
+    elif line == "SCAN SEQUENCE END":
+        selects["finished"] = True
+    else:
+        raise CheckError(f"line not understood in the simulation log: {line!r}")
+
+
+def judge_selects(selects, chains, cycles, phases=PHASES):
+    """Report lines and the failed phases. A missing or short phase stops the check."""
+    names = [selects["pins"].get(index) for index in range(len(selects["pins"]))]
+    if not names or None in names:
+        raise CheckError("the bench listed no select pins, or not in order")
+    if not selects["finished"]:
+        raise CheckError("the simulation stopped before the exit edge")
+    longest = max(chain["length"] for chain in chains)
+    expected = {"shift": cycles, "unload": longest, "load": longest, "exit": 1}
+    lines = []
+    failed = []
+    for phase in phases:
+        if phase not in selects["phases"]:
+            raise CheckError(f"the bench gave no select result for the {phase} phase")
+        edges, selected = selects["phases"][phase]
+        if edges != expected[phase]:
+            raise CheckError(f"{edges} edges checked in the {phase} phase, {expected[phase]} expected")
+        noun = "edge" if edges == 1 else "edges"
+        if selected:
+            failed.append(f"{phase} {selected} of {edges} {noun}")
+            cycle, bits = selects["first"][phase]
+            low = [names[index] for index, bit in enumerate(reversed(bits)) if bit != "1"]
+            text = (f"FAIL  selects in {phase}: {edges} {noun}, {selected} with a port selected, first in cycle "
+                    f"{cycle}: {', '.join(low[:3])}{f' and {len(low) - 3} more' if len(low) > 3 else ''}")
+        else:
+            text = f"PASS  selects in {phase}: {edges} {noun}, none selected"
+        if phase == "load" and selects["unknown_bits"] is not None:
+            text += f", {selects['unknown_bits']} bits that reset leaves unknown loaded as random"
+        lines.append(text)
+    return lines, failed
 
 
 # FAULTS
@@ -185,15 +282,24 @@
     parser.add_argument("--compare", type=int, default=256, help="bits compared on the shortest chain")
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation")
+    parser.add_argument("--selects", type=int, default=13, help="SRAM select pins driven by logic")
     parser.add_argument("--faults", action="store_true", help="also shift through faulty netlists and require failures")
+    parser.add_argument("--fault-netlist", action="append", default=[],
+                        help="with --faults, a netlist that selects an SRAM in shift and must fail the select check")
     args = parser.parse_args()
 
     start = time.monotonic()
     try:
         chains = read_chains(args.chains)
-        instances = netlist_instances(args.netlist, liberty.read(args.lib))
+        cells = liberty.read(args.lib)
+        srams = {os.path.splitext(os.path.basename(path))[0] for path in args.sram_model}
+        instances = netlist_instances(args.netlist, cells)
         registers = compare_lists(chains, instances)
-        results, seconds = shift(args, args.netlist, chains, args.out, "shift")
+        select_pins = sram_selects(args.netlist, cells, srams)
+        results, selects, seconds = shift(args, args.netlist, chains, args.out, "shift")
+        cycles = max(chain["length"] for chain in chains) + args.compare
+        tied = compare_selects(select_pins, selects["pins"].values(), args.selects)
+        select_lines, select_failed = judge_selects(selects, chains, cycles)
         failed = 0
         lines = []
         for index, length, delays, compared, errors in results:
@@ -201,9 +307,13 @@
             failed += not ok
             lines.append(f"{'PASS' if ok else 'FAIL'}  chain {index}: {length} registers, delay "
                          f"{'/'.join(map(str, delays)) or 'none'}, {compared} bits compared, {errors} wrong")
+        lines += select_lines
+        failed += len(select_failed)
         lockups = sum(len(chain["lockups"]) for chain in chains)
+        edges = sum(edges for edges, _ in selects["phases"].values())
         lines.append(f"SCAN {'FAIL' if failed else 'PASS'} {len(chains)} chains, {registers} registers, "
-                     f"{lockups} lockup latches, shift {seconds:.0f} s")
+                     f"{lockups} lockup latches, {len(selects['pins'])} SRAM selects ({tied} tied high left out) "
+                     f"at {edges} edges, simulation {seconds:.0f} s")
         with open(os.path.join(args.out, "scan.rpt"), "w") as stream:
             stream.write("\n".join(lines) + "\n")
         print("\n".join(lines))
@@ -217,12 +327,31 @@
                 bad = os.path.join(args.out, f"fault_{label}.v")
                 with open(bad, "w") as stream:
                     stream.write(mutated)
-                fault_results, _ = shift(args, bad, chains, args.out, f"fault_{label}")
+                fault_results, _, _ = shift(args, bad, chains, args.out, f"fault_{label}")
                 wrong = [f"chain {index} delay {'/'.join(map(str, delays)) or 'none'} for {length}"
                          for index, length, delays, _, errors in fault_results if errors or delays != [length]]
                 print(f"FAULT {label}: {planted}: {'caught, ' + '; '.join(wrong) if wrong else 'MISSED'}")
                 if not wrong:
                     status = 1
+
+            # Leaving shift straight from the chain data, with no reset-state load
+            _, fault_selects, _ = shift(args, args.netlist, chains, args.out, "fault_skip_reset_load",
+                                        ["+skip_reset_load"])
+            _, fault_failed = judge_selects(fault_selects, chains, cycles, ("shift", "exit"))
+            caught = [text for text in fault_failed if text.startswith("exit")]
+            print(f"FAULT skip_reset_load: exit from the shifted data: {'caught, ' + caught[0] if caught else 'MISSED'}")
+            if not caught:
+                status = 1
+
+            for number, path in enumerate(args.fault_netlist):
+                compare_selects(sram_selects(path, cells, srams), selects["pins"].values(), args.selects)
+                _, fault_selects, _ = shift(args, path, chains, args.out, f"fault_netlist_{number}")
+                fault_lines, fault_failed = judge_selects(fault_selects, chains, cycles)
+                with open(os.path.join(args.out, f"fault_netlist_{number}.rpt"), "w") as stream:
+                    stream.write("\n".join(fault_lines) + "\n")
+                print(f"FAULT netlist {path}: {'caught, selected in ' + '; '.join(fault_failed) if fault_failed else 'MISSED'}")
+                if not fault_failed:
+                    status = 1
         print(f"time {time.monotonic() - start:.0f} s")
         return status
     except (CheckError, simulation.SimulationError, ValueError, OSError) as error:
diff -ru a/tests/netlist/scan_shift_tb.sv b/tests/netlist/scan_shift_tb.sv
--- a/tests/netlist/scan_shift_tb.sv	2026-12-21 02:41:58.096011611 +0000
+++ b/tests/netlist/scan_shift_tb.sv	2026-12-21 02:42:16.792467119 +0000
@@ -4,21 +4,35 @@
 
   localparam int CHAINS = 8;
   localparam int MAX_CYCLES = 8192;
+  localparam int SELECTS = 13;
+  localparam int RESET_CYCLES = 16;
+  localparam int LISTED = 4;                // selected edges printed in each phase
 
   real               period_ns = 40.0;
   int                cycles;
   string             pattern_file;
   logic              clk = 0;
   logic              csr_clk = 0;
+  logic              rst_n = 1;
+  logic              csr_rst_n = 1;
+  logic              scan_en = 1;
   logic [CHAINS-1:0] scan_in = '0;
   wire  [CHAINS-1:0] scan_out;
   logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
+  logic [CHAINS-1:0] image [0:MAX_CYCLES-1];
+  int                length [CHAINS];
+  int                unload_cycles;
+  int                offset;
+  logic              bit_value;
+  int                unknown_bits;
+  int                edges;
+  int                selected_edges;
 
   rapd dut (
     .clk            (clk),
-    .rst_n          (1'b1),
+    .rst_n          (rst_n),
     .csr_clk        (csr_clk),
-    .csr_rst_n      (1'b1),
+    .csr_rst_n      (csr_rst_n),
     .s_axis_tdata   (32'd0),
     .s_axis_tvalid  (1'b0),
     .s_axis_tready  (),
@@ -42,12 +56,58 @@
     .s_axil_rresp   (),
     .s_axil_rvalid  (),
     .s_axil_rready  (1'b0),
-    .scan_en        (1'b1),
+    .scan_en        (scan_en),
     .test_mode      (1'b1),
     .scan_in        (scan_in),
     .scan_out       (scan_out)
   );
 
+  // SRAM SELECTS
+  // Every used select pin, active low. The capture macro's csb1 is tied
+  // high and left out.
+  wire [SELECTS-1:0] select_n = {
+    dut.\u_preamble_ram.u_macro .csb1,
+    dut.\u_preamble_ram.u_macro .csb0,
+    dut.\u_plane_ram.u_macro .csb1,
+    dut.\u_plane_ram.u_macro .csb0,
+    dut.\u_bank_ram[3].u_macro .csb1,
+    dut.\u_bank_ram[3].u_macro .csb0,
+    dut.\u_bank_ram[2].u_macro .csb1,
+    dut.\u_bank_ram[2].u_macro .csb0,
+    dut.\u_bank_ram[1].u_macro .csb1,
+    dut.\u_bank_ram[1].u_macro .csb0,
+    dut.\u_bank_ram[0].u_macro .csb1,
+    dut.\u_bank_ram[0].u_macro .csb0,
+    dut.\u_capture_ram.u_macro .csb0
+  };
+  string select_names [SELECTS] = '{
+    "u_capture_ram.u_macro/csb0",
+    "u_bank_ram[0].u_macro/csb0", "u_bank_ram[0].u_macro/csb1",
+    "u_bank_ram[1].u_macro/csb0", "u_bank_ram[1].u_macro/csb1",
+    "u_bank_ram[2].u_macro/csb0", "u_bank_ram[2].u_macro/csb1",
+    "u_bank_ram[3].u_macro/csb0", "u_bank_ram[3].u_macro/csb1",
+    "u_plane_ram.u_macro/csb0", "u_plane_ram.u_macro/csb1",
+    "u_preamble_ram.u_macro/csb0", "u_preamble_ram.u_macro/csb1"
+  };
+
+  // Called an eighth of a period before a rising edge, when the selects
+  // hold the values that the macros take at that edge. An unknown select
+  // counts as selected.
+  task automatic check_selects(string phase, int cycle);
+    edges++;
+    if (select_n !== '1) begin
+      selected_edges++;
+      if (selected_edges <= LISTED)
+        $display("SELECTED %s %0d %b", phase, cycle, select_n);
+    end
+  endtask
+
+  task automatic end_phase(string phase);
+    $display("SELECT %s %0d edges %0d selected", phase, edges, selected_edges);
+    edges = 0;
+    selected_edges = 0;
+  endtask
+
   // CLOCKS
   // One generator toggles both, so their edges coincide as in shift mode.
   initial begin
@@ -59,23 +119,107 @@
     end
   end
 
-  // SHIFT
-  // Each pattern word is applied on a falling edge, and scan_out is printed
-  // an eighth of a period before the next rising edge.
+  // Each cycle starts on a falling edge, where the inputs change. scan_out
+  // and the selects are read an eighth of a period before the next rising
+  // edge.
   initial begin
     if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
         || cycles < 1 || cycles > MAX_CYCLES) begin
       $display("SHIFT ERROR: +cycles=1..%0d and +pattern=FILE are needed", MAX_CYCLES);
       $finish;
     end
+    unload_cycles = 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
+          || length[chain] < 1 || length[chain] > cycles) begin
+        $display("SHIFT ERROR: +length%0d=1..%0d is needed", chain, cycles);
+        $finish;
+      end
+      if (length[chain] > unload_cycles)
+        unload_cycles = length[chain];
+    end
     $readmemb(pattern_file, pattern, 0, cycles - 1);
+    for (int pin = 0; pin < SELECTS; pin++)
+      $display("SELECT PIN %0d %s", pin, select_names[pin]);
+
+    // SHIFT
     for (int k = 0; k < cycles; k++) begin
       scan_in = pattern[k];
       #(period_ns * 3 / 8);
       $display("SHIFT %0d %b", k, scan_out);
+      check_selects("shift", k);
       #(period_ns * 5 / 8);
     end
     $display("SHIFT END %0d", cycles);
+    end_phase("shift");
+
+    // The planted fault leaves shift straight from the chain data, the
+    // exit that the reset-state load is there to prevent.
+    if (!$test$plusargs("skip_reset_load")) begin
+
+      // FUNCTIONAL RESET
+      // test_mode bypasses the reset synchronizers, so the resets act
+      // directly. Selects are not checked here, since the state entered
+      // from is the random chain data.
+      scan_en = 0;
+      rst_n = 0;
+      csr_rst_n = 0;
+      #(period_ns * RESET_CYCLES);
+
+      // UNLOAD
+      // Back in shift before the resets rise, so no functional edge sees
+      // them high.
+      scan_en = 1;
+      scan_in = pattern[0];
+      #(period_ns / 8);
+      rst_n = 1;
+      csr_rst_n = 1;
+      #(period_ns / 4);
+      for (int k = 0; k < unload_cycles; k++) begin
+        if (k > 0) begin
+          scan_in = pattern[k];
+          #(period_ns * 3 / 8);
+        end
+        image[k] = scan_out;
+        check_selects("unload", k);
+        #(period_ns * 5 / 8);
+      end
+      end_phase("unload");
+
+      // LOAD
+      // Each chain takes its reset image in its last cycles. Registers that
+      // reset leaves unknown get random data, as a tester would load.
+      unknown_bits = 0;
+      for (int k = 0; k < unload_cycles; k++) begin
+        for (int chain = 0; chain < CHAINS; chain++) begin
+          offset = unload_cycles - length[chain];
+          bit_value = k < offset ? ~pattern[k][chain] : image[k - offset][chain];
+          if (bit_value !== 1'b0 && bit_value !== 1'b1) begin
+            unknown_bits++;
+            bit_value = 1'($urandom);
+          end
+          scan_in[chain] = bit_value;
+        end
+        #(period_ns * 3 / 8);
+        check_selects("load", k);
+        #(period_ns * 5 / 8);
+      end
+      $display("RESET IMAGE %0d unknown bits loaded as random", unknown_bits);
+      end_phase("load");
+    end
+
+    // EXIT
+    // Both resets fall and scan_en drops in the low phase after the last
+    // shift edge; the next rising edge is the first with scan_en at 0.
+    rst_n = 0;
+    csr_rst_n = 0;
+    #(period_ns / 8);
+    scan_en = 0;
+    #(period_ns / 4);
+    check_selects("exit", 0);
+    end_phase("exit");
+    #(period_ns * 5 / 8);
+    $display("SCAN SEQUENCE END");
     $finish;
   end
 endmodule
