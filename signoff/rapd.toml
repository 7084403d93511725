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
reason = "the SRAM views' 0.04 ns transition limit is met by no cell; the SDC holds these pins to 0.5 ns, the views' own default"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the layout flow after synthesis"
