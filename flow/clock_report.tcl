source [file join [file dirname [info script]] setup.tcl]
set stage $::env(REPORT_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set spef $layout_dir/$stage/rapd.slow.spef
if {[file exists $spef]} {
    read_spef -corner slow $spef
    set parasitics "extracted (slow)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set block [ord::get_db_block]

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq ""} {
        error "no arrival at $pin"
    }
    return $value
}

# TREE BY LEVEL
# Every cell whose output drives a clock net is a tree cell. Levels count
# from the clock port; a register or macro clock pin is a sink at the level
# of the cell that drives it.
set report [open $layout_dir/$stage/clock_tree.rpt w]
puts $report "Clock trees of $stage at ss_100C_1v60, parasitics $parasitics, arrivals with the late derate\n"
foreach clock {clk csr_clk} {
    set net [[$block findBTerm $clock] getNet]
    set level 0
    set front [list $net]
    set sinks {}
    set total 0
    puts $report "CLOCK $clock"
    puts $report [format "%-6s %6s %8s %8s %8s  %s" level cells in_ns out_ns delay_ns types]
    while {[llength $front]} {
        incr level
        set cells {}
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set output [$inst getFirstOutput]
                if {[$master isBlock] || $output eq "NULL"} {
                    lappend sinks [list $level [$inst getName]/[[$iterm getMTerm] getName]]
                    continue
                }
                set pin_name [[$iterm getMTerm] getName]
                if {$pin_name ni {A CLK}} {
                    continue
                }
                if {[regexp {__(s?df|s?edf|dlx)} [$master getName]]} {
                    lappend sinks [list $level [$inst getName]/$pin_name]
                    continue
                }
                lappend cells [list $inst $iterm $output]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        if {![llength $cells]} {
            break
        }
        set types [dict create]
        set ins {}
        set outs {}
        foreach cell $cells {
            lassign $cell inst iterm output
            dict incr types [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
            lappend ins [arrival [$inst getName]/[[$iterm getMTerm] getName]]
            lappend outs [arrival [$inst getName]/[[$output getMTerm] getName]]
        }
        set delays [lmap in $ins out $outs {expr {$out - $in}}]
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set type_text [join [lmap {name count} [dict get $types] {string cat $name " " $count}] ", "]
        puts $report [format "%-6d %6d %4.2f-%-4.2f %4.2f-%-4.2f %8.3f  %s" $level [llength $cells] \
            [tcl::mathfunc::min {*}$ins] [tcl::mathfunc::max {*}$ins] \
            [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] $mean $type_text]
        incr total [llength $cells]
        set front [lsort -unique $next]
    }

    # SINKS
    set arrivals {}
    foreach sink $sinks {
        lassign $sink sink_level pin
        lappend arrivals [list [arrival $pin] $sink_level $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set count [llength $arrivals]
    set median [lindex $arrivals [expr {$count / 2}] 0]
    set depths [lmap entry $arrivals {lindex $entry 1}]
    puts $report [format "CLOCK %s: %d tree cells, %d sinks, sink levels %d to %d, latency min %.3f median %.3f max %.3f ns" \
        $clock $total $count [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
        [lindex $arrivals 0 0] $median [lindex $arrivals end 0]]
    puts $report "Latest sinks:"
    foreach entry [lrange [lreverse $arrivals] 0 9] {
        puts $report [format "  %.3f ns level %d %s" {*}$entry]
    }
    puts $report "Deepest sinks:"
    foreach entry [lrange [lsort -integer -decreasing -index 1 $arrivals] 0 4] {
        puts $report [format "  %.3f ns level %d %s" {*}$entry]
    }
    puts $report ""
    puts [format "CLOCK %s latency median %.3f max %.3f ns, %d tree cells, deepest sink level %d" \
        $clock $median [lindex $arrivals end 0] $total [tcl::mathfunc::max {*}$depths]]
}
close $report
