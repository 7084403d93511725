# SPARE CELLS
# Clusters of unused cells for later metal-only fixes, fixed before global
# placement so that the placer flows around them. Every input is tied at the
# cluster's own tie cell and every output stays open. The flop has its clock
# low and its reset off, and joins no chain. Each cell and tie net is marked
# do-not-touch, the flop aside, so that no repair step resizes, buffers or
# removes them: a do-not-touch flop stops the tree builder.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# FIXED CELLS BY ROW
# Taps and macros' halos are already in place; the other cells still move.
array set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

proc site_free {y x1 x2} {
    if {![info exists ::taken($y)]} {
        return 1
    }
    foreach span $::taken($y) {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# One row after another, nearest first, each cell at the first free sites
# east of the cluster's start. The tie cell keeps a site clear on each side.
proc place_cluster {name x y} {
    global block db spares site_width row_height rows taken
    set reach [expr {round($spares(row_span) * $::dbu)}]
    set cells {}
    foreach entry $spares(cells) {
        lassign $entry kind master_name
        lappend cells [list $kind [$db findMaster $master_name]]
    }
    set candidates [lsort -real -index 0 [lmap row $rows {
        list [expr {abs([lindex $row 0] + $row_height / 2 - $y)}] {*}$row
    }]]
    set placed {}
    foreach candidate $candidates {
        lassign $candidate distance row_y row_x1 row_x2 orient
        if {$distance > $spares(search) * $::dbu || $cells eq ""} {
            break
        }
        if {$x < $row_x1 || $x > $row_x2} {
            continue
        }
        set start [expr {max($row_x1, $row_x1 + ($x - $reach / 2 - $row_x1) / $site_width * $site_width)}]
        set limit [expr {min($row_x2, $start + $reach)}]
        set cursor $start
        while {$cells ne ""} {
            lassign [lindex $cells 0] kind master
            set pad [expr {[$master getName] in $spares(padded) ? $site_width : 0}]
            set width [$master getWidth]
            set fit ""
            for {set at $cursor} {$at + $width + $pad <= $limit} {incr at $site_width} {
                if {[site_free $row_y [expr {$at - $pad}] [expr {$at + $width + $pad}]]} {
                    set fit $at
                    break
                }
            }
            if {$fit eq ""} {
                break
            }
            set inst [odb::dbInst_create $block $master spare_${name}_$kind]
            $inst setOrient $orient
            $inst setLocation $fit $row_y
            $inst setPlacementStatus FIRM
            lappend taken($row_y) [list [expr {$fit - $pad}] [expr {$fit + $width + $pad}]]
            lappend placed $inst
            set cursor [expr {$fit + $width + $pad}]
            set cells [lrange $cells 1 end]
        }
    }
    if {$cells ne ""} {
        error "spare cluster $name at ([expr {$x / $::dbu}] [expr {$y / $::dbu}]) has no room for [llength $cells] cells"
    }
    return $placed
}

# TIES
proc tie_cluster {name insts} {
    global block spares
    set tie ""
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq $spares(tie)} {
            set tie $inst
        }
    }
    set low [odb::dbNet_create $block spare_${name}_tie_low]
    set high [odb::dbNet_create $block spare_${name}_tie_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            $iterm connect [expr {[$mterm getName] in $spares(high_pins) ? $high : $low}]
        }
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# PLACES
# Across the logic band above the highest macros, in staggered rows at an
# even pitch over the whole core width.
set macros {}
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
set band_height [expr {[$core yMax] - $band_bottom}]
set pitch [expr {([$core xMax] - [$core xMin]) / double($spares(columns))}]
set places {}
foreach fraction $spares(band_rows) label {a b} shift {0.25 0.75} {
    for {set column 0} {$column < $spares(columns)} {incr column} {
        lappend places [list band_$label$column [expr {round([$core xMin] + ($column + $shift) * $pitch)}] \
            [expr {round($band_bottom + $fraction * $band_height)}]]
    }
}

# Under each pin group, just inside the north edge.
foreach {group pattern} $spares(pin_groups) {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {$xs eq ""} {
        error "no pins match $pattern"
    }
    lappend places [list pins_$group [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {[$core yMax] - round($spares(pin_depth) * $dbu)}]]
}

# Off the edge of each macro that holds most of its used signal pins, at
# their mean x.
foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set north {}
    set south {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {([$pin yMin] + [$pin yMax]) / 2 > $middle} {
            lappend north $pin_x
        } else {
            lappend south $pin_x
        }
    }
    set offset [expr {round(($spares(macro_gap) + $floorplan(halo)) * $dbu)}]
    if {[llength $north] >= [llength $south]} {
        set xs $north
        set y [expr {[$box yMax] + $offset}]
    } else {
        set xs $south
        set y [expr {[$box yMin] - $offset}]
    }
    regsub -all {[^A-Za-z0-9]+} [string map {.u_macro {} u_ {} _ram {}} [$inst getName]] {} short
    lappend places [list macro_$short [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] $y]
}

# INSERTION
set count 0
set area 0.0
foreach spot $places {
    lassign $spot name x y
    set insts [place_cluster $name $x $y]
    tie_cluster $name $insts
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr count [llength $insts]
    set first [[lindex $insts 0] getLocation]
    puts [format "SPARE cluster %-14s at (%.1f %.1f) um, %d cells" $name \
        [expr {[lindex $first 0] / double($dbu)}] [expr {[lindex $first 1] / double($dbu)}] [llength $insts]]
}

set logic 0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $taps(cell)} {
        continue
    }
    incr logic
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "SPARE %d clusters, %d cells, %.0f um2: %.2f%% of the %d cells and %.2f%% of their area, taps aside" \
    [llength $places] $count $area [expr {100.0 * $count / $logic}] $logic [expr {100.0 * $area / $logic_area}]]

global_connect
