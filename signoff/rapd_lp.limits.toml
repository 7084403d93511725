kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
# The block's share of the 3% at its met5 pins; the top keeps the rest
ir_drop_pct = 1.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 12.0]

[[goal]]
figure = "bench_iteration_cycles"
max = 18000

[[goal]]
figure = "bench_window_cycles"
max = 81920

# Low-power revision of the 80 MHz grade on r12's outline: 2,282.41 x 1,755.70 um
[[goal]]
figure = "die_area_um2"
max = 4007300

# Logic and clock at most 28.96 mW on the workload at tt, 10% under the
# 80 MHz grade's 32.2 mW, with each SRAM counted at 6 mW
[[goal]]
figure = "power_mw"
max = 71.0
