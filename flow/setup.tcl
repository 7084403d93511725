set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}

foreach name {LAYOUT_DIR LAYOUT_SDC LAYOUT_THREADS SRAM_LIB_DIR SRAM_LEF_DIR PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set_thread_count $::env(LAYOUT_THREADS)

# LIBRARIES
# The SRAMs have a typical view only, so it stands in at both corners.
proc read_libraries {} {
    global cell_lib_dir design
    define_corners slow fast
    read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach macro $design(srams) {
        read_liberty -corner slow $::env(SRAM_LIB_DIR)/$macro.lib
        read_liberty -corner fast $::env(SRAM_LIB_DIR)/$macro.lib
    }
}

# Run-time copies of the SRAM LEFs carry antenna gate areas (flow/sram_lef.tcl).
proc read_technology {} {
    global platform_dir design
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach macro $design(srams) {
        read_lef $::env(SRAM_LEF_DIR)/$macro.lef
    }
}

proc read_constraints {} {
    global platform_dir design
    if {![info exists ::clock_tree_built]} {
        set ::clock_tree_built 0
    }
    read_sdc $::env(LAYOUT_SDC)
    source $platform_dir/setRC.tcl
    set_dont_use $design(dont_use)
}

# STAGES
proc load_stage {stage} {
    global layout_dir design
    read_libraries
    read_db $layout_dir/$stage/$design(top).odb
    read_constraints
}

# A netlist in which a cell and a net share a name can't be read by every
# tool, so a stage that makes one fails before it saves.
proc check_names {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] 1
    }
    set clashes {}
    foreach inst [$block getInsts] {
        if {[dict exists $nets [$inst getName]]} {
            lappend clashes [$inst getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] cells share their name with a net, such as [lrange $clashes 0 4]"
    }
}

proc save_stage {stage} {
    global layout_dir design
    check_names
    set folder $layout_dir/$stage
    file mkdir $folder
    write_db $folder/$design(top).odb
    write_def $folder/$design(top).def
}

# ROUTING LAYERS
# The gaps between neighbouring macros hold few cells and no pins of their
# own, so they lose less capacity than the rows.
proc set_routing {} {
    global route
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
    foreach {layer adjustment} $route(adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    foreach left $macros {
        foreach right $macros {
            set y1 [expr {max([$left yMin], [$right yMin])}]
            set y2 [expr {min([$left yMax], [$right yMax])}]
            if {[$left xMax] >= [$right xMin] || $y1 >= $y2} {
                continue
            }
            set between 0
            foreach other $macros {
                if {[$other xMin] >= [$left xMax] && [$other xMax] <= [$right xMin]
                        && min([$other yMax], $y2) > max([$other yMin], $y1)} {
                    set between 1
                }
            }
            if {$between} {
                continue
            }
            set region [list [expr {[$left xMax] / double($dbu)}] [expr {$y1 / double($dbu)}] \
                [expr {[$right xMin] / double($dbu)}] [expr {$y2 / double($dbu)}]]
            foreach {layer adjustment} $route(adjustment) {
                set_global_routing_region_adjustment $region -layer $layer -adjustment $route(gap_adjustment)
            }
        }
    }
}

# REPORTS
proc report_stage {stage {parasitics placement}} {
    global layout_dir
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
    set report $layout_dir/$stage/timing.rpt
    file mkdir [file dirname $report]
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
    puts "STAGE $stage setup_wns_ns [format %.3f $setup] setup_tns_ns [format %.2f $tns]\
        hold_wns_ns [format %.3f $hold]"
    report_design_area
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc count_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
