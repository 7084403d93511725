# GATE COPIES
# A clock gate with more registers than the limit gets copies, and its
# registers are shared among them by place (k-means from equal slices in x),
# so that each copy's tree covers one region. Every copy takes the
# original's clock, enable and test enable, so each register keeps its
# enable.
proc register_groups {sinks count} {
    set points [lsort -integer -index 1 [lmap sink $sinks {
        set box [$sink getBBox]
        list $sink [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        set slice [lrange $points [expr {$group * [llength $points] / $count}] \
            [expr {($group + 1) * [llength $points] / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $slice {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        lappend centres [list [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point sink x y
            set best 0
            set best_distance ""
            for {set group 0} {$group < $count} {incr group} {
                lassign [lindex $centres $group] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centres [lmap group $members centre_before [lrange $centres 0 end] {
            if {![llength $group]} {
                set centre_before
            } else {
                list [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
            }
        }]
    }
    return [lmap group $members {lmap point $group {lindex $point 0}}]
}

proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend sinks $iterm
            }
        }
        set count [expr {int(ceil([llength $sinks] / double($limit)))}]
        if {$count < 2} {
            continue
        }
        set groups [register_groups $sinks $count]
        for {set group 1} {$group < $count} {incr group} {
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$group"]
            set copy_net [odb::dbNet_create $block "[$gated getName]_clone$group"]
            $copy_net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach sink [lindex $groups $group] {
                $sink disconnect
                $sink connect $copy_net
            }
            $copy setLocation {*}[$inst getLocation]
            $copy setPlacementStatus PLACED
            incr clones
        }
        puts "CLOCK gate [$inst getName]: [llength $sinks] registers shared among $count copies\
            ([join [lmap group $groups {llength $group}] {, }])"
    }
    return $clones
}
