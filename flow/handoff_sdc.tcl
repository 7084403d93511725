source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# CORNER
# The slow corner unless HANDOFF_CORNER names another, and the file that
# HANDOFF_SDC_OUT names, or the mode's file of the package.
set corner ss_100C_1v60
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
}
set sdc $handoff_dir/sdc/$design(top)_$mode.sdc
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
    set sdc $::env(HANDOFF_SDC_OUT)
}

# LIBRARIES
define_corners $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $::env(HANDOFF_DB)
read_spef $handoff_dir/spef/$design(top)_$corner.spef

# CONSTRAINTS
# The mode's SDC as sign-off reads it, port drivers included. Port delays
# are written against the register that sits at the mean clock arrival of
# this layout at this corner, so the written file reads with the netlist
# alone. That register differs from corner to corner, as the trees' delays
# scale apart.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
file mkdir [file dirname $sdc]
write_sdc $sdc

set file [open $sdc]
set text [read $file]
close $file
puts "HANDOFF $mode $corner [regexp -all -line {^set_input_delay} $text] input delays,\
    [regexp -all -line {^set_output_delay} $text] output delays,\
    [regexp -all -line {^set_case_analysis} $text] case settings"
