source [file join [file dirname [info script]] setup.tcl]

set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_COMPARE_DIR)
file mkdir $out_dir

# LIBRARIES
define_corners $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/spef/$design(top)_$corner.spef

# CONSTRAINTS
# The grade's SDC of the mode as sign-off reads it, port drivers and derates
# included. The shift view was written with scan_en and test_mode free, so
# that it carries their arcs and those of both scan mux inputs; in that mode
# flat timing leaves them free too, and compares like with like.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
} elseif {$mode ne "func"} {
    error "unknown mode $mode: give func or shift"
}

# PORT SLACKS
# With the derates, as sign-off times the block, and without them, which
# leaves the abstract's own error.
proc port_slacks {} {
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {clk csr_clk} || $direction ni {input output}} {
            continue
        }
        dict set found $name [list $direction [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $found
}
set derated [port_slacks]

# REFERENCE PINS
# Each port delay of the written SDC counts from a register's clock pin. The
# wrapper has no such pin, so the early and late arrival of each one is
# written out and added to the delays there.
set file [open $::env(HANDOFF_WRITTEN_SDC)]
set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
set references {}
set file [open $out_dir/references.tsv w]
puts $file "pin\tearly_ns\tlate_ns\tplain_ns"
foreach words $reference_pins {
    regexp {\{([^\}]+)\}} $words -> name
    set vertex [lindex [[get_pins $name] vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    dict set references $name [list $vertex $early $late]
}
unset_timing_derate
set plain [port_slacks]
dict for {name values} $references {
    lassign $values vertex early late
    set middle [expr {([[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
                       + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]) / 2}]
    puts $file "$name\t[format %.6f [expr {1e9 * $early}]]\t[format %.6f [expr {1e9 * $late}]]\t[format %.6f [expr {1e9 * $middle}]]"
}
close $file

set file [open $out_dir/flat_ports.tsv w]
puts $file "port\tdirection\tsetup_ns\thold_ns\tsetup_plain_ns\thold_plain_ns"
dict for {name values} $derated {
    lassign $values direction setup hold
    lassign [dict get $plain $name] - setup_plain hold_plain
    puts $file "$name\t$direction\t$setup\t$hold\t$setup_plain\t$hold_plain"
}
close $file

# SRAMS ON PORT PATHS
# The instance derate at the top is the block's 5%. The SRAMs' 10% would
# matter there only if a port path passed through one.
set macro_pins [get_pins -of_objects [get_cells -hierarchical *u_macro]]
set through_inputs [llength [find_timing_paths -from [all_inputs] -to $macro_pins -path_delay min_max]]
set through_outputs [llength [find_timing_paths -from $macro_pins -to [all_outputs] -path_delay min_max]]

puts "HANDOFF flat $mode $corner [dict size $derated] ports, [llength $reference_pins] reference pins,\
    SRAM pins on $through_inputs input and $through_outputs output paths"
