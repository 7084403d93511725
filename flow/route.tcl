source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals stay on met1 to met4 below the met5 supply straps. The lower
# layers lose more capacity, since pin access and the rails crowd them.
set_routing
set_placement_padding -masters $place(padded_masters) -left 1 -right 1
global_route -congestion_report_file $layout_dir/route/congestion.rpt \
    {*}[expr {$route(allow_congestion) ? "-allow_congestion" : ""}]

# ANTENNAS
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_antennas -report_file $layout_dir/route/antenna_global.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental
global_connect
report_stage route global_routing

# DETAILED ROUTE
detailed_route -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $route(signal_layers) -] 1] \
    -output_drc $layout_dir/route/drc.rpt
set antennas [check_antennas -report_file $layout_dir/route/antenna.rpt]
puts "ROUTE violations [count_violations $layout_dir/route/drc.rpt], antenna nets $antennas"

save_stage route
