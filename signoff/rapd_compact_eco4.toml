include = "signoff/rapd_compact.limits.toml"
name = "rapd_compact_eco4"
design = "rapd_compact_eco4/design.json"
related_clocks = [["clk", "csr_clk"]]

# The netlist is the 80 MHz synthesis of the RTL with ECO 1's, ECO 2's,
# ECO 3's and ECO 4's patches, laid out anew with b3's stages, settings and
# spare cells.
[vars]
layout = "build/rapd_compact_eco4/eco"
sram_lef = "build/rapd_compact_eco4/sram_lef"

[files]
synth = "build/rapd_compact_eco4/synth/rapd.v"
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
reason = "register reset: asynchronous assertion, release through the csr_clk synchroniser, and the clk copy of ENABLE, held low by the clk synchroniser of the pin and by the csr_clk synchroniser's output until CTRL is cleared"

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
files = ["build/rapd_compact_eco4/src/tb/rapd_tb_pkg.sv", "build/rapd_compact_eco4/src/tb/rapd_axil_master.sv",
         "build/rapd_compact_eco4/src/tb/rapd_stream_source.sv", "build/rapd_compact_eco4/src/tb/rapd_record_sink.sv",
         "build/rapd_compact_eco4/src/tb/rapd_tb.sv", "build/rapd_compact_eco4/src/tb/rapd_clock_check.sv"]
plusargs = ["+test=reenable", "+test=unaligned", "+test=held_report", "+test=held_realrate", "+test=held_clear",
            "+test=held_set_wins", "+test=held_reenable", "+test=held_resets", "+test=held_clear_edge",
            "+test=csr_reset_pulse_window", "+test=csr_reset_pulse_stream", "+test=reenable_quiet_stream"]

# FROZEN
# The derivative is laid out anew, so the top keeps its pin channel and the
# neighbours' wiring through b3's ports, pins and outline, which ECO 2 and
# ECO 3 kept.
[frozen]
start = "build/rapd_compact/eco/rapd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 4's derivative is a new implementation of the released derivative's function with two RTL mends; it replaces it at the top without a change there, so ports, pins, their order and the outline stay b3's"

# GOALS
# Mean clock arrival at the registers, as the sign-off clocks check takes it,
# within 3% of release 1.3's routed layout in run so9 (clk 4.161, 2.314 and
# 1.544 ns, csr_clk 1.769, 0.983 and 0.655 ns at ss, tt and ff), so that the
# latency the top balances to holds, as for release 1.6's derivative. The
# plan's aim of 3.0 ns for clk at ss is not a goal.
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

# Power on the workload at tt. Run so9 read 79.72 mW, 5.5 mW over r12's
# 74.24 mW: 22% more wire in the shallower band and 1.8 mW more in the
# clock tree. 1.6% is kept for the final netlist and its extraction.
[[goal]]
figure = "power_mw"
max = 81.0
