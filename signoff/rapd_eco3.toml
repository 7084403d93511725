include = "signoff/rapd.limits.toml"
name = "rapd_eco3"
design = "rapd_eco3/design.json"
related_clocks = [["clk", "csr_clk"]]

# The netlist is the 80 MHz synthesis of the RTL with ECO 1's and ECO 3's
# patches; the layout is ECO 1's with ECO 3's metal-only change.
[vars]
layout = "build/rapd_eco3"

[files]
synth = "build/rapd_eco3/synth/rapd.v"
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
lef = "build/rapd/sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/rapd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rapd/sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/rapd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/rapd/sram_lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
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
[[extra_bench]]
top = "rapd_tb"
files = ["tb/rapd_tb_pkg.sv", "tb/rapd_axil_master.sv", "tb/rapd_stream_source.sv", "tb/rapd_record_sink.sv",
         "tb/rapd_tb.sv", "tb/rapd_clock_check.sv"]
plusargs = ["+test=reenable", "+test=unaligned"]

# FROZEN
# ECO 3 changes metal only on ECO 1's layout: the tie cell of the capture macro's
# clk1 was placed and routed with the base, and only its pin access changes.
[frozen]
start = "build/rapd_eco1/rapd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 3 moves one tie net's driver from the LO to the HI output of its own tie cell on ECO 1's layout's routed layout, by metal only, so the masks of the base layers stay"

# GOALS
# Metal only: no cell is added, removed, resized or moved, and the only net
# routed again is net24770, the tie net of u_capture_ram.u_macro/clk1 in
# ECO 1's layout, whose driver moves from its tie cell's LO output to its HI output.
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

# Setup and hold within 10 ps and power within 0.01 mW of ECO 1's figures in
# run so7: 1.86845 ns, 0.10535 ns and 74.2477 mW.
[[goal]]
figure = "setup_slack_ns"
min = 1.85845
max = 1.87845

[[goal]]
figure = "hold_slack_ns"
min = 0.09535
max = 0.11535

[[goal]]
figure = "power_mw"
min = 74.2377
max = 74.2577

# The static drop of ECO 1's layout in run so7.
[[goal]]
figure = "ir_drop_pct"
max = 0.031
