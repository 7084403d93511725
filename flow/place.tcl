source [file join [file dirname [info script]] setup.tcl]
load_stage scan

set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Timing driven, from the places the chains were stitched on.
set_placement_padding -masters $place(padded_masters) -left 1 -right 1
global_placement -timing_driven -skip_initial_place -density $place(density)

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_timing -setup -setup_margin $place(setup_margin)

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect

save_stage place
report_stage place

# CONGESTION ESTIMATE
# A global route on the placed cells, for its overflow alone.
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $layout_dir/place/congestion.rpt
