source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)

# LIBRARIES
define_corners ss_100C_1v60
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $::env(HANDOFF_DB)
read_spef $handoff_dir/spef/$design(top)_ss_100C_1v60.spef

# CONSTRAINTS
# The mode's SDC as sign-off reads it, port drivers included. Port delays
# are written against the register that sits at the mean clock arrival of
# this layout, so the written file reads with the netlist alone.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set sdc $handoff_dir/sdc/$design(top)_$mode.sdc
file mkdir [file dirname $sdc]
write_sdc $sdc

set file [open $sdc]
set text [read $file]
close $file
puts "HANDOFF $mode [regexp -all -line {^set_input_delay} $text] input delays,\
    [regexp -all -line {^set_output_delay} $text] output delays,\
    [regexp -all -line {^set_case_analysis} $text] case settings"
