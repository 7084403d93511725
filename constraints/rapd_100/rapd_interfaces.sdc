# UNCERTAINTY
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# KIT
if {![info exists kit]} {
  set kit sky130
}
if {$kit eq "ihp"} {
  set port_driver sg13g2_buf_4
  set typical_only_cells {}
} else {
  set port_driver sky130_fd_sc_hd__buf_4
  set typical_only_cells [get_lib_cells */sky130_sram_*]
}

# DRIVERS AND LOADS
# The block's own timing views are written with no_port_drivers set, since a
# driver taken from the slow library would count in every arc of the others.
if {![info exists no_port_drivers]} {
  set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The sky130 SRAMs have a typical view only, so they take twice the derate.
if {[llength $typical_only_cells]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only_cells
  set_timing_derate -late 1.10 -cell_delay $typical_only_cells
}

# TRANSITION
# Data transitions are held to 1.0 ns at the slow corner, two thirds of the
# cells' own 1.5 ns, so that no delay is read from the edge of the tables.
# A tighter limit over the whole block cost about 10,000 buffers. The SRAM
# views limit their pins to 0.5 ns, except address and mask, whose 0.04 ns
# no cell meets: the flow's copy of the views gives every SRAM input 0.5 ns,
# and the ECO stage checks each one against it.
set_max_transition 1.0 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# STREAM IN
set clk_edge [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$clk_edge -max 5.0 $stream_inputs
set_input_delay {*}$clk_edge -min 0.0 $stream_inputs
set_output_delay {*}$clk_edge -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports s_axis_tready]

# REPORT OUT
set report_outputs [get_ports {m_axis_tdata* m_axis_tvalid}]
set_output_delay {*}$clk_edge -max 6.25 $report_outputs
set_output_delay {*}$clk_edge -min 0.0 $report_outputs
set_input_delay {*}$clk_edge -max 6.25 [get_ports m_axis_tready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports m_axis_tready]

# CONTROL
set csr_edge [at_mean_arrival csr_clk]
set control_inputs [get_ports -filter "direction == input" s_axil_*]
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$csr_edge -max 11.0 $control_inputs
set_input_delay {*}$csr_edge -min 0.0 $control_inputs
set_output_delay {*}$csr_edge -max 12.0 $control_outputs
set_output_delay {*}$csr_edge -min 0.0 $control_outputs

# TEST
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_edge -max 5.0 $test_inputs
set_input_delay {*}$clk_edge -min 0.0 $test_inputs
set_output_delay {*}$clk_edge -max 5.0 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]

# RESETS
# The zero input delays only name each reset pin's clock. The bound below
# replaces them.
set_input_delay {*}$clk_edge 0.0 [get_ports rst_n]
set_input_delay {*}$csr_edge 0.0 [get_ports csr_rst_n]

# rst_n and csr_rst_n assert asynchronously and are released through each
# domain's synchronizer. They carry no budget against a clock edge, but a
# bound of one clk period from the pin to every register they reach.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]

# Release is synchronized inside the block, so the pins have no removal or
# hold requirement against either clock.
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]
