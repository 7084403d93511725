source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)/$design(top).odb
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE)/$design(top).$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $layout_dir
file mkdir $out_dir
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set tolerance 0.010                    ;# ns that the worst setup or hold slack may move

proc worst_slacks {} {
    set slacks {}
    foreach {check corner} {max slow max fast min slow min fast} {
        dict set slacks [expr {$check eq "max" ? "setup" : "hold"}]_$corner [worst_slack -$check -corner $corner]
    }
    return $slacks
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# BASE
set base_slacks [worst_slacks]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        dict set base_wires [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set base_fills [llength [$block getFills]]

# TIE NET
# The clock pin's net must have the tie cell's low output as its only other
# pin, and the same cell's high output must be free.
set macro [$block findInst u_capture_ram.u_macro]
if {$macro eq "NULL"} {
    error "no capture macro u_capture_ram.u_macro"
}
set clock_pin [$macro findITerm clk1]
set net [$clock_pin getNet]
if {$net eq "NULL"} {
    error "u_capture_ram.u_macro/clk1 is on no net"
}
set net_name [$net getName]
set others [lsearch -all -inline -not -exact [$net getITerms] $clock_pin]
if {[llength [$net getBTerms]] || [llength $others] != 1} {
    error "$net_name drives [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}] pins beside clk1"
}
set low [lindex $others 0]
set tie [$low getInst]
set tie_master [[$tie getMaster] getName]
if {$tie_master ne "sky130_fd_sc_hd__conb_1" || [[$low getMTerm] getName] ne "LO"} {
    error "$net_name is driven by [$tie getName]/[[$low getMTerm] getName] ($tie_master), not by a tie cell's LO"
}
set high [$tie findITerm HI]
if {[$high getNet] ne "NULL"} {
    error "[$tie getName]/HI already drives [[$high getNet] getName]"
}
puts "ECO3 tie net $net_name from [$tie getName]/LO to u_capture_ram.u_macro/clk1"

# WIRE
# The router writes every segment, via and patch as a path of its own. The
# paths that land on the low output are dropped and the rest is written
# back unchanged, so the wire to the clock pin stays as it was.
proc decode_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} {
                    lappend paths $path
                }
                set path [list [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend path [list point {*}[$decoder getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend path [list point_ext {*}[$decoder getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend path [list via [[$decoder getTechVia] getName]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend path [list rect {*}[$decoder getRect]]
            } \
            default {
                error "wire of [[$wire getNet] getName]: opcode $opcode is not one the router writes"
            }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    return $paths
}

proc encode_paths {net paths} {
    set tech [[ord::get_db] getTech]
    set old [$net getWire]
    if {$old ne "NULL"} {
        odb::dbWire_destroy $old
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        $encoder newPath [$tech findLayer [lindex $path 0]] [lindex $path 1]
        foreach item [lrange $path 2 end] {
            set args [lrange $item 1 end]
            switch -- [lindex $item 0] {
                point { $encoder addPoint {*}$args }
                point_ext { $encoder addPoint {*}$args }
                via { $encoder addTechVia [$tech findVia [lindex $args 0]] }
                rect { $encoder addRect {*}$args }
            }
        }
    }
    $encoder end
}

proc on_box {path box} {
    foreach item [lrange $path 2 end] {
        if {[lindex $item 0] in {point point_ext}} {
            lassign [lrange $item 1 2] x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set pin [lindex [[$low getMTerm] getMPins] 0]
set pin_layer [[[lindex [$pin getGeometry] 0] getTechLayer] getName]
set low_box [$low getBBox]
set base_paths [decode_paths [$net getWire]]
set kept {}
set dropped {}
foreach path $base_paths {
    if {[lindex $path 0] eq $pin_layer && [on_box $path $low_box]} {
        lappend dropped $path
    } else {
        lappend kept $path
    }
}
puts "ECO3 wire of $net_name: [llength $base_paths] paths, [llength $dropped] on the LO pin dropped"
if {[llength $dropped] == 0} {
    error "no path of $net_name lands on [$tie getName]/LO"
}
foreach path $dropped {
    puts "ECO3 dropped $path"
}

# DRIVER
# Global routing marks the net as changed; the detailed router then routes
# only the access from the high output to the wire that is left.
set_routing
global_route -start_incremental
encode_paths $net $kept
$low disconnect
$high connect $net
global_route -end_incremental
set bottom [lindex [split $route(signal_layers) -] 0]
set top [lindex [split $route(signal_layers) -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out_dir/drc.rpt
set violations [count_violations $out_dir/drc.rpt]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "ECO3 router violations $violations, antenna nets $antennas"
if {$violations || $antennas} {
    error "the route left $violations violations and $antennas antenna nets"
}

# ROUTED NET
# The router may cut back a kept segment that ran over the tie cell, but
# every part of the old wire outside the cell must still be drawn, one path
# at least must land on the high output, and none on the low one.
proc outside_parts {path box} {
    if {[llength $path] != 4 || [lindex $path 2 0] ne "point" || [lindex $path 3 0] ne "point"} {
        return [expr {[on_box $path $box] ? {} : [list [list whole $path]]}]
    }
    lassign [lrange [lindex $path 2] 1 2] x1 y1
    lassign [lrange [lindex $path 3] 1 2] x2 y2
    if {$x1 == $x2} {
        lassign [list x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
            axis fixed from to across_min across_max along_min along_max
    } elseif {$y1 == $y2} {
        lassign [list y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] [$box yMin] [$box yMax] [$box xMin] [$box xMax]] \
            axis fixed from to across_min across_max along_min along_max
    } else {
        return [list [list whole $path]]
    }
    if {$fixed < $across_min || $fixed > $across_max || $to < $along_min || $from > $along_max} {
        return [list [list $axis $fixed $from $to]]
    }
    set parts {}
    if {$from < $along_min} {
        lappend parts [list $axis $fixed $from $along_min]
    }
    if {$to > $along_max} {
        lappend parts [list $axis $fixed $along_max $to]
    }
    return $parts
}

proc covered {layer part paths} {
    lassign $part axis fixed from to
    foreach path $paths {
        if {[lindex $path 0] ne $layer || [llength $path] != 4 || [lindex $path 2 0] ne "point" || [lindex $path 3 0] ne "point"} {
            continue
        }
        lassign [lrange [lindex $path 2] 1 2] x1 y1
        lassign [lrange [lindex $path 3] 1 2] x2 y2
        if {$axis eq "x" && $x1 == $fixed && $x2 == $fixed && min($y1, $y2) <= $from && max($y1, $y2) >= $to} {
            return 1
        }
        if {$axis eq "y" && $y1 == $fixed && $y2 == $fixed && min($x1, $x2) <= $from && max($x1, $x2) >= $to} {
            return 1
        }
    }
    return 0
}

# The router draws the net's minimum-area patches afresh, and may shift a
# patch on a via that it did not move; the base's own patch goes back there.
set routed_paths [decode_paths [$net getWire]]
set base_patches {}
foreach path $kept {
    if {[llength $path] == 4 && [lindex $path 3 0] eq "rect" && $path ni $routed_paths} {
        dict set base_patches [lrange $path 0 2] $path
    }
}
set restored 0
set routed_paths [lmap path $routed_paths {
    set key [lrange $path 0 2]
    if {[llength $path] == 4 && [lindex $path 3 0] eq "rect" && $path ni $kept && [dict exists $base_patches $key]} {
        puts "ECO3 patch $path restored as [lindex [dict get $base_patches $key] 3]"
        incr restored
        set path [dict get $base_patches $key]
        dict unset base_patches $key
    }
    set path
}]
if {$restored} {
    encode_paths $net $routed_paths
    set routed_paths [decode_paths [$net getWire]]
}
set tie_box [$tie getBBox]
set cut {}
set lost {}
foreach path $kept {
    if {$path in $routed_paths} {
        continue
    }
    lappend cut $path
    foreach part [outside_parts $path $tie_box] {
        if {[lindex $part 0] eq "whole" || ![covered [lindex $path 0] $part $routed_paths]} {
            lappend lost $path
            break
        }
    }
}
set high_box [$high getBBox]
set added {}
set on_high 0
set on_low 0
foreach path $routed_paths {
    if {$path ni $kept} {
        lappend added $path
    }
    if {[lindex $path 0] eq $pin_layer} {
        incr on_high [on_box $path $high_box]
        incr on_low [on_box $path $low_box]
    }
}
puts "ECO3 routed $net_name: [llength $kept] paths kept, [llength $cut] cut back over the tie cell,\
    [llength $lost] lost, [llength $added] added, $on_high on HI, $on_low on LO"
foreach path $cut {
    puts "ECO3 cut back $path"
}
foreach path $added {
    puts "ECO3 added $path"
}
if {[llength $lost] || !$on_high || $on_low} {
    error "the route of $net_name did not keep its wire outside the tie cell and move its access from LO to HI"
}

# OTHER NETS
set moved_nets {}
foreach other [$block getNets] {
    set name [$other getName]
    if {$name eq $net_name} {
        continue
    }
    set wire [$other getWire]
    set now {}
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        set now [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set was [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : {}}]
    if {$now ne $was} {
        lappend moved_nets $name
    }
}
puts "ECO3 other nets changed by the router: [llength $moved_nets]"
if {[llength $moved_nets]} {
    error "the router changed [llength $moved_nets] other nets, such as [lrange $moved_nets 0 4]"
}

# METAL FILL
# Fill that a new shape of the net now touches or runs beside is removed;
# density fill then fills what is left open, and only if any was removed.
set spacing [expr {round(0.3 * $dbu)}]
set boxes {}
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
$walk begin [$net getWire]
while {[$walk next $shape]} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
        set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
        lappend boxes [list $layer [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
            [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
    }
}
set fills_removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    foreach box $boxes {
        lassign $box box_layer x1 y1 x2 y2
        if {$layer eq $box_layer && [$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
            odb::dbFill_destroy $fill
            incr fills_removed
            break
        }
    }
}
if {$fills_removed && $finish(metal_fill)} {
    density_fill -rules $platform_dir/fill.json
}
puts "ECO3 fill shapes $base_fills before, $fills_removed removed beside the net, [llength [$block getFills]] after"

# METAL ONLY
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
    error "the change is not metal only: [llength $changed] cells differ, [llength [$block getInsts]] against [dict size $before]"
}

# RESULTS
check_names
write_db $out_dir/$design(top).odb
write_def $out_dir/$design(top).def
write_verilog -remove_cells [list $taps(cell) {*}$finish(fillers)] $out_dir/$design(top).v
write_sdc $out_dir/$design(top).sdc
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/$design(top).$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$design(top).$corner.spef
}

# SLACK AGAINST THE BASE
set report [open $out_dir/eco3.rpt w]
puts $report "tie net: $net_name"
puts $report "tie cell: [$tie getName] ($tie_master) at ([microns [lindex [$tie getLocation] 0]] [microns [lindex [$tie getLocation] 1]])"
puts $report "driver: LO to HI"
puts $report "paths dropped at LO: [llength $dropped]"
foreach path $dropped {
    puts $report "  $path"
}
puts $report "paths kept: [llength $kept], of which cut back over the tie cell: [llength $cut]"
foreach path $cut {
    puts $report "  $path"
}
puts $report "paths added: [llength $added]"
foreach path $added {
    puts $report "  $path"
}
puts $report "patches restored: $restored"
puts $report "other nets changed: [llength $moved_nets]"
puts $report "fill shapes removed: $fills_removed"
set worst_change 0.0
dict for {name value} [worst_slacks] {
    set change [expr {$value - [dict get $base_slacks $name]}]
    set worst_change [expr {max($worst_change, abs($change))}]
    puts $report [format "%-11s %.4f ns, base %.4f ns, %+.4f ns" $name $value [dict get $base_slacks $name] $change]
    puts [format "ECO3 %s %.4f ns, base %.4f ns" $name $value [dict get $base_slacks $name]]
}
close $report
if {$worst_change > $tolerance} {
    error [format "a worst slack moved by %.4f ns against the base" $worst_change]
}
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical_violations [regexp -all {\(VIOLATED\)} $electrical]
puts "ECO3 $electrical_violations transition, load and fanout violations"
if {$electrical_violations > 0} {
    error "$electrical_violations transition, load or fanout violations after the change"
}
