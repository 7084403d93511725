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
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
# 6 mW at full activity at 80 MHz, scaled with the access rate
sky130_sram_2kbyte_1rw1r_32x512_8 = 7.5
sky130_sram_1kbyte_1rw1r_32x256_8 = 7.5
sky130_sram_1kbyte_1rw1r_8x1024_8 = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 20.0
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

# 100 MHz grade: the outline, pins and macro places of release 1.1, 2,282.41 x 1,755.70 um
[[goal]]
figure = "die_area_um2"
max = 4007300
