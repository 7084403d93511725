include = "signoff/rapd.limits.toml"
design = "design.json"
related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/rapd/synth/rapd.v"
def = "build/rapd/eco/rapd.def"
gds = "build/rapd/eco/rapd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rapd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rapd_shift.sdc"]

# SRAMS
# Each SRAM counts exactly the specification's 6 mW: the run-time copy of its
# typical Liberty has no internal power, since sign-off adds the 6 mW on top.
# The LEF copies carry an antenna gate area on every input pin, which the
# kit's views lack, so the antenna check sees the nets into the macros.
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
# Scan ports carry the same 5 ns budget as the stream input, on both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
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
# Each reset pin asserts asynchronously and is released through its own
# domain's two-flop synchroniser; each domain also sees the other's reset
# through a synchroniser of its own.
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

# In shift mode test_mode bypasses the synchronisers, so the tester drives
# every reset directly while the clocks are stopped.
[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pins around the synchronisers; the tester holds them steady while it shifts"

# EXTRA RUNS
# The design file holds the twelve runs that a bench may have, so the runs
# that set ENABLE again while a window is processed and that use addresses
# that are not word aligned stand here, on the same bench.
[[extra_bench]]
top = "rapd_tb"
files = ["tb/rapd_tb_pkg.sv", "tb/rapd_axil_master.sv", "tb/rapd_stream_source.sv", "tb/rapd_record_sink.sv",
         "tb/rapd_tb.sv", "tb/rapd_clock_check.sv"]
plusargs = ["+test=reenable", "+test=unaligned"]
