include = "signoff/rapd_compact.limits.toml"
name = "rapd_compact_eco3"
design = "rapd_compact_eco3/design.json"
related_clocks = [["clk", "csr_clk"]]

# The netlist is the 80 MHz synthesis of the RTL with ECO 1's, ECO 2's and
# ECO 3's patches; the layout is ECO 2's with ECO 3's metal-only change.
[vars]
layout = "build/rapd_compact_eco3"
sram_lef = "build/rapd_compact/sram_lef"

[files]
synth = "build/rapd_compact_eco3/synth/rapd.v"
def = "$layout/rapd.def"
gds = "$layout/rapd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rapd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rapd_shift.sdc"]

# Capture cycles of a scan test: scan_en is free, so its paths to the scan
# flops, clock gates and SRAM select gates are timed on both of its edges.
[[mode]]
name = "capture"
sdc = ["eco/rapd_capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# SRAMS
# Each SRAM counts exactly the specification's 6 mW: the run-time copy of its
# typical Liberty has no internal power, since sign-off adds the 6 mW on top.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/rapd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/rapd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$sram_lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "build/rapd/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib"

# PORTS
# Scan ports carry the same 5 ns budget as the stream input in every mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns transition limit is met by no cell; the flow holds these pins to 0.5 ns, the limit of the views' other pins, and its ECO stage fails above it"

# SCAN
# Equivalence compares functional mode only. The SRAM deselect with scan_en
# at 1 is checked by the project's shift simulation.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the layout flow after synthesis"

# NETLIST
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the csr_clk head and the clk flops of scan chain 7"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "the block answers only OKAY and SLVERR to writes and only OKAY to reads, so these bits are always 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: asynchronous assertion, release through the clk synchronisers of the core and the capture, and the csr_clk copy that gives CORE_RESET"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
modes = ["func"]
reason = "register reset: asynchronous assertion, release through the csr_clk synchroniser, and the clk copy that holds ENABLE low"

# In both test modes test_mode bypasses the synchronisers, so the tester
# drives every reset directly and holds it steady around the clock pulses.
[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode routes the reset pins around the synchronisers; the tester holds them steady while it shifts and captures"

# EXTRA RUNS
# The main bench holds its twelve runs, so the runs of STATUS[3] join the
# re-enable and unaligned-address runs here, beside the idle clock checker.
[[extra_bench]]
top = "rapd_tb"
files = ["build/rapd_compact_eco3/src/tb/rapd_tb_pkg.sv", "build/rapd_compact_eco3/src/tb/rapd_axil_master.sv",
         "build/rapd_compact_eco3/src/tb/rapd_stream_source.sv", "build/rapd_compact_eco3/src/tb/rapd_record_sink.sv",
         "build/rapd_compact_eco3/src/tb/rapd_tb.sv", "build/rapd_compact_eco3/src/tb/rapd_clock_check.sv"]
plusargs = ["+test=reenable", "+test=unaligned", "+test=held_report", "+test=held_realrate", "+test=held_clear",
            "+test=held_set_wins", "+test=held_reenable", "+test=held_resets", "+test=held_clear_edge"]

# FROZEN
# ECO 3 changes metal only on ECO 2's layout: the tie cell of the capture macro's
# clk1 was placed and routed with the base, and only its pin access changes.
[frozen]
start = "build/rapd_compact_eco2/eco/rapd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 3 moves one tie net's driver from the LO to the HI output of its own tie cell on ECO 2's layout's routed layout, by metal only, so the masks of the base layers stay"

# GOALS
# Mean clock arrival at the registers, as the sign-off clocks check takes it,
# within 3% of the routed layout's figures in run so9 (clk 4.161, 2.314 and
# 1.544 ns, csr_clk 1.769, 0.983 and 0.655 ns at ss, tt and ff), so that the
# latency the top balances to holds. The plan's aim of 3.0 ns for clk at ss
# is not a goal.
[[goal]]
figure = "clock_arrival_clk_func_ss_100C_1v60_ns"
max = 4.29

[[goal]]
figure = "clock_arrival_clk_func_tt_025C_1v80_ns"
max = 2.39

[[goal]]
figure = "clock_arrival_clk_func_ff_n40C_1v95_ns"
max = 1.59

[[goal]]
figure = "clock_arrival_csr_clk_func_ss_100C_1v60_ns"
max = 1.83

[[goal]]
figure = "clock_arrival_csr_clk_func_tt_025C_1v80_ns"
max = 1.02

[[goal]]
figure = "clock_arrival_csr_clk_func_ff_n40C_1v95_ns"
max = 0.68

# Metal only: no cell is added, removed, resized or moved, and the only net
# routed again is net29306, the tie net of u_capture_ram.u_macro/clk1 in
# ECO 2's layout, whose driver moves from its tie cell's LO output to its HI output.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

# Setup and hold within 10 ps and power within 0.01 mW of ECO 2's figures in
# run so12: 1.21941 ns, 0.110151 ns and 80.4112 mW.
[[goal]]
figure = "setup_slack_ns"
min = 1.20941
max = 1.22941

[[goal]]
figure = "hold_slack_ns"
min = 0.10015
max = 0.12015

[[goal]]
figure = "power_mw"
min = 80.4012
max = 80.4212

# The static drop of ECO 2's layout in run so12.
[[goal]]
figure = "ir_drop_pct"
max = 0.0305
