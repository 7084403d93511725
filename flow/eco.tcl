source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

proc sram_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# Places the new and resized cells, routes every net on a cell that is new,
# resized or moved, and fills and extracts the layout again.
proc place_and_route_changes {before} {
    global block layout_dir design place route finish platform_dir rules_dir

    # Only new and resized cells move: the rest is locked while they are legalised.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $place(padded_masters) -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Nets on a new, resized or moved cell lose their wires and are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
    global_route -end_incremental

    # ROUTE
    set bottom [lindex [split $route(signal_layers) -] 0]
    set top [lindex [split $route(signal_layers) -] 1]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $layout_dir/eco/drc.rpt

    # Rerouted long nets can break the antenna rules again.
    if {[check_antennas] > 0} {
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $layout_dir/eco/drc.rpt
    }

    # FILL
    # Fill cells may abut the tie cells, so their padding is dropped first.
    set_placement_padding -masters $place(padded_masters) -left 0 -right 0
    filler_placement $finish(fillers)
    global_connect
    check_placement
    if {$finish(metal_fill)} {
        density_fill -rules $platform_dir/fill.json
    }

    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $layout_dir/eco/$design(top).$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $layout_dir/eco/$design(top).$corner.spef
    }
}

# STARTING POINT
# The finished layout's extracted parasitics, one file for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final/$design(top).$corner.spef
}
report_stage eco_start none
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set before [cell_places]

# REPAIR
set_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)

# A hold buffer can land at the far end of a long net, such as one to an
# SRAM pin, and break its transition limit.
repair_design
place_and_route_changes $before

# PORT BUFFERS
# An input pin whose net runs far to its loads puts that wire's whole
# capacitance on the pin, and the block's timing view can carry it only as
# a lumped load, so the top times the pin's driver slower than flat timing
# does. Each input pin, clocks aside, with a load farther than
# route(port_wire) gets a buffer at the pin, and its net is held. This is a
# pass of its own, after the repair: with the decap cells out the repair
# pads narrow hold endpoints into the free area, 795 hold buffers on lp4
# against 7 with them in.
if {$route(port_wire) > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {round(10.0 * $dbu)}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
            continue
        }
        set pin [$bterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set far 0.0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py))
                                / double($dbu)}]
            set far [expr {max($far, $distance)}]
        }
        if {$far <= $route(port_wire)} {
            continue
        }
        # The rows along the pin edge are full of decap cells, which the
        # fill after routing puts back.
        if {$buffered == 0} {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] in $finish(fillers)} {
                    odb::dbInst_destroy $inst
                }
            }
            set before [cell_places]
            global_route -start_incremental
        }
        set x [expr {min(max($px, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
        set y [expr {min(max($py, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
        regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ stem
        insert_buffer -buffer_cell $route(port_buffer) -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name ${stem}_port_buffer -net_name ${stem}_port
        $net setDoNotTouch 1
        puts [format "ECO input %s: farthest load %.0f um from the pin, %s at (%.1f %.1f)" [$bterm getName] $far \
            $route(port_buffer) $x $y]
        incr buffered
    }
    puts "ECO $buffered input pins buffered at the pin"
    if {$buffered > 0} {
        place_and_route_changes $before
    }
}

# SRAM PIN TRANSITIONS AND LOADS
# Sign-off holds the SRAM address and mask pins to the SDC's limit only, so
# every SRAM input is held to the views' own limit here. A weak repair
# buffer, a hold resize or a cell that legalisation moved far can leave a
# pin over a limit once extracted, which the estimate before routing does
# not show: the driver of each such pin is sized up to the next drive of
# its family, and the change is placed and routed. The decap and fill
# cells are taken out for that pass, since the first pass leaves no free
# site near any pin.
proc sram_pins_over {limit} {
    set over {}
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin [sram_input_pins] {
        set slew [get_property [get_pins $pin] slew_max]
        if {![string is double -strict $slew]} {
            error "no transition at $pin"
        }
        incr count
        if {$slew > $limit} {
            lappend over $pin
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    if {$count == 0} {
        error "no SRAM input pin found"
    }
    puts [format "ECO SRAM input transition at most %.3f ns over %d pins, at %s" $worst $count $worst_pin]
    return $over
}

# Pins that break the design's slew or capacitance limit, from the timer's
# report of violators.
proc limit_violators {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $report \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    puts "ECO [llength $pins] pins over the slew or capacitance limit"
    return $pins
}

# The cell that drives a pin's net, or the pin's own cell for an output.
proc driver_cell {name} {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $pin] != 1} {
        error "pin $name has no single cell driver"
    }
    return [get_cells -of_objects $pin]
}

proc stronger_cell {master} {
    global design
    if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    foreach lib_cell [get_lib_cells $family*] {
        set name [get_name $lib_cell]
        set size [string range $name [string length $family] end]
        set allowed 1
        foreach pattern $design(dont_use) {
            if {[string match $pattern $name]} {
                set allowed 0
            }
        }
        if {$allowed && [string is integer -strict $size] && $size > $drive && ($best eq "" || $size < $best_size)} {
            set best $name
            set best_size $size
        }
    }
    return $best
}

set over [concat [sram_pins_over $route(sram_pin_slew)] [limit_violators]]
for {set pass 1} {$pass <= 2 && [llength $over] > 0} {incr pass} {
    set drivers {}
    foreach pin $over {
        set cell [driver_cell $pin]
        dict set drivers [get_full_name $cell] $cell
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $finish(fillers)} {
            odb::dbInst_destroy $inst
        }
    }
    set before [cell_places]
    global_route -start_incremental
    foreach {name cell} $drivers {
        set master [get_property $cell ref_name]
        set stronger [stronger_cell $master]
        if {$stronger eq ""} {
            error "no stronger cell than $master for $name"
        }
        replace_cell $cell $stronger
        puts "ECO $name from $master to $stronger"
    }
    place_and_route_changes $before
    set over [concat [sram_pins_over $route(sram_pin_slew)] [limit_violators]]
}
if {[llength $over] > 0} {
    error "[llength $over] pins over the SRAM transition limit or the design's slew or capacitance limit: $over"
}

save_stage eco
write_verilog -remove_cells [list $taps(cell) {*}$finish(fillers)] $layout_dir/eco/$design(top).v
write_sdc $layout_dir/eco/$design(top).sdc
set antennas [check_antennas -report_file $layout_dir/eco/antenna.rpt]
puts "ECO violations [count_violations $layout_dir/eco/drc.rpt], antenna nets $antennas"
report_stage eco none
