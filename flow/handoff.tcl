source [file join [file dirname [info script]] setup.tcl]

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $corner_rc $corner]} {
    error "no extraction rules for corner $corner"
}

# LIBRARIES
# One corner a session. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top. The SRAMs have a typical
# view only, which stands in at every corner.
define_corners $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $::env(HANDOFF_DB)

# PARASITICS
set spef $handoff_dir/spef/$design(top)_$corner.spef
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
write_spef $spef
read_spef $spef

# CONSTRAINTS
# The functional SDC without port drivers: a driver from the slow library
# would count in every arc of every corner's view.
set ::clock_tree_built 1
set no_port_drivers 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set model_sdc $handoff_dir/logs/$design(top)_$corner.sdc
file mkdir [file dirname $model_sdc]
write_sdc $model_sdc
set file [open $model_sdc]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $file]]
close $file
if {$drivers} {
    error "$model_sdc sets $drivers port drivers"
}

# TIMING MODEL
set lib $handoff_dir/lib/$design(top)_$corner.lib
file mkdir [file dirname $lib]
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $lib

set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
puts "HANDOFF $corner setup_wns_ns [format %.3f $setup] hold_wns_ns [format %.3f $hold]"
