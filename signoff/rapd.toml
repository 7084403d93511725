include = "signoff/rapd.limits.toml"
design = "design.json"
related_clocks = [["clk", "csr_clk"]]

[files]
synth = "build/rapd/synth/rapd.v"
def = "build/rapd/final/rapd.def"
gds = "build/rapd/final/rapd.gds"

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
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib = "build/rapd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lib = "build/rapd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lib = "build/rapd/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib"
