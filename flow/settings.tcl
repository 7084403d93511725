# DESIGN
set design(top) rapd
set design(srams) {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}
set design(power_net) vccd1
set design(ground_net) vssd1
set design(dont_use) {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# FLOORPLAN
# The outline was fixed at RTL freeze from the measured area: 1.3:1, and
# 45.3% of the core taken by synthesized cells and macros.
set floorplan(die_width) 2282.41       ;# um
set floorplan(die_height) 1755.70      ;# um
set floorplan(utilisation) 0.45        ;# target for cells and macros over the core, before scan
set floorplan(core_margin) 10.0        ;# die edge to core, um
set floorplan(macro_spacing) 60.0      ;# between macros in a row
set floorplan(centre_gap) 120.0        ;# between the two middle banks, under the lanes
set floorplan(bank_channel) 100.0      ;# between the two macro rows
set floorplan(under_channel) 60.0      ;# below a row 2 macro whose other port is used
set floorplan(macro_pitch) 6.9         ;# macro top edges sit this far apart...
set floorplan(macro_top_offset) 0.8    ;# ...plus this much
set floorplan(halo) 5.0                ;# rows kept clear around macros, um
set floorplan(mouth) 20.0              ;# soft blockage beyond each channel end, um
set floorplan(channel_density) 20      ;# percent, between the macro rows

# PINS
set pins(layer) met2
set pins(edge_margin) 60.0             ;# north edge kept free at each corner, um
set pins(depth) 2.0                    ;# pin length into the die, um

# TAPS
set taps(cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set taps(distance) 14.0

# POWER GRID
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 41.4
set pdn(met4_offset) 20.7
set pdn(met5_width) 1.6
set pdn(met5_pitch) 27.6
set pdn(met5_offset) 13.8
set pdn(macro_halo) 2.0
set pdn(sram_power) 0.006              ;# W each, for the drop estimate

# SCAN
set scan(chains) 8
set scan(csr_chain) 7
set scan(lockup_cell) sky130_fd_sc_hd__dlxtn_1
set scan(synchronisers) {*reset_sync.* *reset_seen.*}  ;# flops stitched stage after stage
set scan(enable_buffer) sky130_fd_sc_hd__buf_8
set scan(enable_cluster) 20            ;# scan enable loads per leaf buffer
set scan(first_density) 0.55

# PLACEMENT
set place(density) 0.35
set place(routability) 1
set place(padded_masters) sky130_fd_sc_hd__conb_1
set place(setup_margin) 0.6
set place(max_wire) 400.0              ;# longest unbuffered wire, um
set place(keep_resize) 0.0            ;# placement keeps none of its own repairs
set place(functional_timing) 1        ;# scan_en and test_mode held at 0 while placing

# CLOCK TREE
set cts(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(root_depth) 10.0               ;# root buffer below the core's north edge, um
set cts(sram_buffer) sky130_fd_sc_hd__clkbuf_16
set cts(sink_cluster) 20
set cts(sink_diameter) 150
set cts(hold_margin) 0.1
set cts(setup_margin) 0.6
set cts(gates_at_sinks) 1
set cts(port_buffer_removed) {}         ;# clocks whose port net keeps only the flow's root buffer

# ROUTING
set route(signal_layers) met1-met4
set route(clock_layers) met3-met4
set route(adjustment) {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
set route(gap_adjustment) 0.05         ;# in the gaps between macros, which hold few cells
set route(allow_congestion) 0
set route(setup_margin) 0.6
set route(slew_margin) 20              ;# percent of the slew and load limits kept for extraction
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30
set route(sram_pin_slew) 0.5          ;# ns, the SRAM views' own limit
set route(port_wire) 0                 ;# um from an input pin to its farthest load, above which the ECO stage
                                       ;# buffers the pin; 0 buffers none
set route(port_buffer) sky130_fd_sc_hd__buf_8

# FINISHING
set finish(fillers) {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set finish(metal_fill) 1
