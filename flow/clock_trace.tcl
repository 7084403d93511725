# Clock path of named registers in a finished layout, stage by stage, at one
# corner: each buffer's place, its fanout and load, and the late arrival and
# delay at its output, with the register's early, late and mid arrival as
# the port latency report and sign-off's port skew take them. A report, not
# a check: it shows why a register's clock comes early or late.
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(TRACE_CORNER)
set corner_libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set corner_rc {ss max tt nom ff min}
if {![dict exists $corner_libraries $corner]} {
    error "unknown corner $corner: give one of [dict keys $corner_libraries]"
}
set library [dict get $corner_libraries $corner]
set database $layout_dir/eco/$design(top).odb

define_corners $library
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
foreach macro $design(srams) {
    read_liberty $::env(SRAM_LIB_DIR)/$macro.lib
}
read_db $database
set rules rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/$rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
proc place {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    set location [$inst getLocation]
    return [format "%.1f,%.1f" [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

proc ns {value} {
    return [format %.3f $value]
}

proc mid {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# The pin that carries the clock into a cell on the clock path: a clock
# gate's CLK, or a buffer's only input.
proc clock_input {inst} {
    set gate_clock [get_pins -quiet -of_objects $inst -filter "direction==input && lib_pin_name==CLK"]
    if {$gate_clock ne ""} {
        return $gate_clock
    }
    set input [get_pins -quiet -of_objects $inst -filter "direction==input"]
    if {[llength $input] != 1} {
        error "[get_full_name $inst] on a clock path has [llength $input] inputs and no CLK"
    }
    return $input
}

# Cells on the clock path of a register's clock pin, from the port on.
proc clock_path {clock_pin} {
    set cells {}
    set pin $clock_pin
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set inst [get_property $driver instance]
        set cells [linsert $cells 0 [list $inst $driver $net]]
        set pin [clock_input $inst]
    }
    return $cells
}

# Mean mid arrival over all registers of clk, the point that sign-off's port
# skew counts from.
# Registers are also grouped by the cell at TRACE_DEPTH on their path from
# the port, to show which branches of the tree come early or late.
set depth $::env(TRACE_DEPTH)
set mids {}
set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set value [mid $pin]
    lappend mids $value
    set path [clock_path $pin]
    if {[llength $path] >= $depth} {
        set branch [get_full_name [lindex $path [expr {$depth - 1}] 0]]
    } else {
        set branch "(none at depth $depth)"
    }
    dict lappend groups $branch $value
}
puts "TRACE corner $corner clk registers [llength $mids] mean mid arrival [ns [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]] ns"
foreach branch [lsort [dict keys $groups]] {
    set values [dict get $groups $branch]
    puts [format "TRACE branch %-34s at depth %d: %4d registers, mid arrival mean %s min %s max %s ns" $branch $depth \
        [llength $values] [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]]]
}

set registers $::env(TRACE_REGISTERS)
if {![llength $registers]} {
    error "TRACE_REGISTERS names no register"
}
foreach name $registers {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {$clock_pin eq ""} {
        error "no clock pin $name/CLK"
    }
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    puts "TRACE register $name at [place $name] early [ns $early] late [ns $late] mid [ns [expr {($early + $late) / 2}]] ns"
    set path [clock_path $clock_pin]
    if {![llength $path]} {
        error "no clock cell in front of $name"
    }
    foreach stage $path {
        lassign $stage inst driver net
        set sinks [llength [get_pins -of_objects $net -filter "direction==input"]]
        set out_late [get_property $driver arrival_max_rise]
        set in_late [get_property [clock_input $inst] arrival_max_rise]
        puts [format "TRACE   %-34s %-26s at %-16s fanout %2d late %s delay %s ns" \
            [get_full_name $inst] [get_property $inst ref_name] [place [get_full_name $inst]] $sinks \
            [ns $out_late] [ns [expr {$out_late - $in_late}]]]
    }
}
