source [file join [file dirname [info script]] setup.tcl]
set stage $::env(REPORT_STAGE)

# LAYOUT AND PARASITICS
# The slow corner alone, with the stage's extracted parasitics.
define_corners slow
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $layout_dir/$stage/$design(top).odb
read_spef $layout_dir/$stage/$design(top).slow.spef
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PATH CLASSES
# The worst setup path of each class that limits the 100 MHz grade.
proc worst {name args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no path in class $name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "PATHS %-18s slack %7.3f ns  %s -> %s" $name $slack $start $end]
}

set lane_ends [get_pins -hierarchical u_fft.g_lane*/D]
set cancel_ends [get_pins -hierarchical u_cancel.*/D]
worst stream_input -from [get_ports {s_axis_tdata* s_axis_tvalid}]
worst stream_ready -to [get_ports s_axis_tready]
worst report_ready -from [get_ports m_axis_tready]
worst report_output -to [get_ports {m_axis_tdata* m_axis_tvalid}]
worst control_input -from [get_ports -filter "direction == input" s_axil_*]
worst control_output -to [get_ports -filter "direction == output" s_axil_*]
worst lanes -to $lane_ends
worst cancel -to $cancel_ends
worst peak_to_twiddle -from [get_pins -hierarchical u_correlator.peak_bin*/CLK] -to [get_pins -hierarchical u_fft.twiddle_index*/D]
