source [file join [file dirname [info script]] setup.tcl]

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set lib $::env(HANDOFF_LIB)
set keep_derates [expr {[info exists ::env(HANDOFF_KEEP_DERATES)] && $::env(HANDOFF_KEEP_DERATES)}]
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
# The functional session of each corner extracts; the others read its file.
set spef $handoff_dir/spef/$design(top)_$corner.spef
if {$::env(HANDOFF_EXTRACT)} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
    write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# The mode's SDC without port drivers: a driver from the slow library would
# count in every arc of every corner's view.
set ::clock_tree_built 1
set no_port_drivers 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The top applies its own derate to the instance, so the block's 5% and the
# SRAMs' 10% are taken out here. Only the comparison view keeps them.
if {!$keep_derates} {
    unset_timing_derate
}

# The shift view leaves scan_en and test_mode free, as the flow does, so that
# both carry their setup and hold arcs to the scan flops and the reset
# bypass. The case analysis of the mode would remove those arcs.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# The comparison's derated view logs beside its own files, so that it adds
# nothing to the package after the manifest.
set log_dir $handoff_dir/logs
if {[info exists ::env(HANDOFF_LOG_DIR)]} {
    set log_dir $::env(HANDOFF_LOG_DIR)
}
set model_sdc $log_dir/[file rootname [file tail $lib]].sdc
file mkdir [file dirname $model_sdc]
write_sdc $model_sdc
set file [open $model_sdc]
set text [read $file]
close $file
set drivers [regexp -all -line {^\s*set_driving_cell} $text]
set derates [regexp -all -line {^\s*set_timing_derate} $text]
if {$drivers} {
    error "$model_sdc sets $drivers port drivers"
}
if {$derates && !$keep_derates} {
    error "$model_sdc keeps $derates derates"
}

# TIMING MODEL
file mkdir [file dirname $lib]
write_timing_model -library_name [file rootname [file tail $lib]] -cell_name $design(top) $lib

set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
puts "HANDOFF $mode $corner setup_wns_ns [format %.3f $setup] hold_wns_ns [format %.3f $hold]\
    derates $derates case_settings [regexp -all -line {^set_case_analysis} $text]"
