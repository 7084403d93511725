include = "signoff/rapd_100.limits.toml"
name = "rapd_100_eco3"
design = "rapd_100_eco3/design.json"
related_clocks = [["clk", "csr_clk"]]

# The netlist is the 100 MHz synthesis of the RTL with ECO 1's and ECO 3's
# patches; the layout is g3's with ECO 3's metal-only change.
[files]
synth = "build/rapd_100_eco3/synth/rapd.v"
def = "build/rapd_100_eco3/rapd.def"
gds = "build/rapd_100_eco3/rapd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rapd_100/rapd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rapd_100/rapd_shift.sdc"]

# Capture cycles of a scan test: scan_en is free, so its paths to the scan
# flops, clock gates and SRAM select gates are timed on both of its edges.
[[mode]]
name = "capture"
sdc = ["constraints/rapd_100/rapd_capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# SRAMS
# Each SRAM counts exactly the specification's 7.5 mW at 100 MHz: the
# run-time copy of its typical Liberty has no internal power, since sign-off
# adds the 7.5 mW on top.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/rapd_100/sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/rapd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/rapd_100/sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/rapd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/rapd_100/sram_lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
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
# ECO 3 changes metal only on g3's layout: the tie cell of the capture macro's
# clk1 was placed and routed with the base, and only its pin access changes.
[frozen]
start = "build/rapd_100/eco/rapd.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 3 moves one tie net's driver from the LO to the HI output of its own tie cell on g3's routed layout, by metal only, so the masks of the base layers stay"

# g3's ports, pins, pin order and outline are r12's, as run so8 showed, so
# keeping g3's keeps r12's.

# GOALS
# Clock latency at the registers, as the sign-off clocks check takes the
# mean of each clock, within 0.25 ns of r12's (run so5) at each corner, so
# the top's clock balance stays: clk 3.870, 2.136 and 1.426 ns, csr_clk
# 1.738, 0.962 and 0.639 ns at ss, tt and ff.
[[goal]]
figure = "clock_arrival_clk_func_ss_100C_1v60_ns"
min = 3.62
max = 4.12

[[goal]]
figure = "clock_arrival_clk_func_tt_025C_1v80_ns"
min = 1.886
max = 2.386

[[goal]]
figure = "clock_arrival_clk_func_ff_n40C_1v95_ns"
min = 1.176
max = 1.676

[[goal]]
figure = "clock_arrival_csr_clk_func_ss_100C_1v60_ns"
min = 1.488
max = 1.988

[[goal]]
figure = "clock_arrival_csr_clk_func_tt_025C_1v80_ns"
min = 0.712
max = 1.212

[[goal]]
figure = "clock_arrival_csr_clk_func_ff_n40C_1v95_ns"
min = 0.389
max = 0.889

# Metal only: no cell is added, removed, resized or moved, and the only net
# routed again is net23402, the tie net of u_capture_ram.u_macro/clk1 in
# g3's layout, whose driver moves from its tie cell's LO output to its HI output.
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

# Setup and hold within 10 ps and power within 0.01 mW of g3's figures in
# run so8: 0.471816 ns, 0.098605 ns and 92.554 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.46182
max = 0.48182

[[goal]]
figure = "hold_slack_ns"
min = 0.08861
max = 0.1086

[[goal]]
figure = "power_mw"
min = 92.544
max = 92.564
