include = "signoff/rapd_100.limits.toml"
name = "rapd_100_eco4"
design = "rapd_100_eco4/design.json"
related_clocks = [["clk", "csr_clk"]]

# The netlist is the 100 MHz synthesis of the RTL with ECO 1's, ECO 3's and
# ECO 4's patches, laid out anew with g3's stages and settings.
[vars]
layout = "build/rapd_100_eco4/eco"
sram_lef = "build/rapd_100_eco4/sram_lef"

[files]
synth = "build/rapd_100_eco4/synth/rapd.v"
def = "$layout/rapd.def"
gds = "$layout/rapd.gds"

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
reason = "register reset: asynchronous assertion, release through the csr_clk synchroniser, and the clk copy of ENABLE, held low by the clk synchroniser of the pin and by the csr_clk synchroniser's output until CTRL is cleared"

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
files = ["build/rapd_100_eco4/src/tb/rapd_tb_pkg.sv", "build/rapd_100_eco4/src/tb/rapd_axil_master.sv",
         "build/rapd_100_eco4/src/tb/rapd_stream_source.sv", "build/rapd_100_eco4/src/tb/rapd_record_sink.sv",
         "build/rapd_100_eco4/src/tb/rapd_tb.sv", "build/rapd_100_eco4/src/tb/rapd_clock_check.sv"]
plusargs = ["+test=reenable", "+test=unaligned", "+test=csr_reset_pulse_window", "+test=csr_reset_pulse_stream", "+test=reenable_quiet_stream"]

# FROZEN
# The grade is laid out anew, so the top keeps its pin channel, its balance
# and the neighbours' wiring only through g3's ports, pins and outline,
# which are r12's (run so8).
[frozen]
start = "build/rapd_100/eco/rapd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 4's grade is a new implementation of the released grade's function with two RTL mends; it replaces g3 at the top without a change there, so ports, pins, their order and the outline stay g3's"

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

# Power on the workload at tt. Layout r12 drew 74.24 mW at 80 MHz, 42 mW of
# it the SRAMs; its logic and clock scaled by 1.25 and the SRAMs at 7.5 mW
# each give 92.8 mW, and trial g2 of the grade read 92.55 mW. 2.5% is kept
# for the final netlist and its extraction.
[[goal]]
figure = "power_mw"
max = 95.0
