source [file join [file dirname [info script]] setup.tcl]

set corner $::env(LATENCY_CORNER)
set corner_libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_rc {ss max tt nom ff min}
if {![dict exists $corner_libraries $corner]} {
    error "unknown corner $corner: give one of [dict keys $corner_libraries]"
}
set library [dict get $corner_libraries $corner]
set database $layout_dir/eco/$design(top).odb
if {[info exists ::env(LATENCY_DB)] && $::env(LATENCY_DB) ne ""} {
    set database $::env(LATENCY_DB)
}

# LIBRARIES
# One corner a session. The SRAMs have a typical view only, which stands in
# at every corner.
define_corners $library
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $database

# PARASITICS
set rules rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/$rules -for_timing

# CONSTRAINTS
# The functional SDC as sign-off reads it, derates and port drivers included.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers on a timing path from a signal input or to a signal output.
# Clock, reset and scan ports are left out, so a chain's first and last
# registers count only where a functional port reaches them too. Clock
# gates and SRAMs on port paths are no port registers. The walk also ends
# at antenna diodes and at gates whose output the case analysis holds, and
# these are listed with the clock gates.
set left_out {clk csr_clk rst_n csr_rst_n scan_en test_mode scan_in* scan_out*}
set left_out_ports [lmap port [get_ports $left_out] {get_full_name $port}]
set ports 0
set reached {}
foreach port [get_ports *] {
    if {[get_full_name $port] in $left_out_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    incr ports
    foreach cell $cells {
        if {[get_full_name $cell] ne ""} {
            dict set reached [get_full_name $cell] 1
        }
    }
}

# LATENCY
# A register's latency is midway between the early and the late arrival of
# the rising clock edge at its clock pin, with the SDC's derates. Beside the
# port registers, the mean over all registers of the clock is given, which
# is the point that the port budgets count from.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set lines {}
foreach clock {clk csr_clk} {
    set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    if {$edge != 0} {
        error "$clock rises at $edge, not at 0"
    }
    set port_latencies {}
    set all_latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set value [latency $pin]
        lappend all_latencies $value
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $reached $name]} {
            lappend port_latencies $value
            dict unset reached $name
        }
    }
    if {![llength $port_latencies]} {
        error "no port register on $clock"
    }
    lappend lines [format "LATENCY %s %s registers %d mean %.3f min %.3f max %.3f all_registers %d all_mean %.3f ns" \
        $clock $corner [llength $port_latencies] [mean $port_latencies] \
        [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies] \
        [llength $all_latencies] [mean $all_latencies]]
}

# REPORT
set file [open $::env(LATENCY_REPORT) w]
puts $file "CORNER $corner $library, parasitics $rules"
puts $file "LAYOUT $database"
puts $file "SDC $::env(LAYOUT_SDC)"
puts $file "PORTS $ports, left out [llength $left_out_ports]: $left_out"
puts $file "OTHER [dict size $reached] cells on port paths that are no rising-edge register: [lsort [dict keys $reached]]"
foreach line $lines {
    puts $file $line
    puts $line
}
close $file
