source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

proc report_slack {label} {
    set figures {}
    foreach {check corner} {max slow max fast min slow min fast} {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        lappend figures [format "%s_%s_ns %.3f" $kind $corner [worst_slack -$check -corner $corner]]
    }
    puts "ECO1 $label [join $figures {, }]"
}

proc microns {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# STARTING POINT
# Layout r12 as signed off, with its extracted parasitics.
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/eco/$design(top).$corner.spef
}
report_slack "r12 slack"

# Filler and decap cells have no signal pins, so the frozen comparison does
# not count them. All of them are taken out and placed again after routing,
# which frees sites for the new gates without moving any other cell.
set before {}
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $finish(fillers)} {
        odb::dbInst_destroy $inst
        incr fillers
    } else {
        dict set before [$inst getName] [list $master [$inst getLocation]]
    }
}
puts "ECO1 filler cells removed $fillers"

set_routing
global_route -start_incremental

# SCAN ENABLE TREE
# The tree holds inverter pairs as well as buffers, so each net's polarity is
# traced from the port, and only nets that carry scan_en itself can feed a
# gate.
set port_net [[$block findBTerm scan_en] getNet]
set inverted [dict create [$port_net getName] 0]
set pending [list $port_net]
set enable_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            continue
        }
        set output [[$inst getFirstOutput] getNet]
        set sense [expr {[dict get $inverted [$net getName]] ^ [get_property $cell is_inverter]}]
        dict set inverted [$output getName] $sense
        lappend pending $output
        if {!$sense} {
            lappend enable_nets $output
        }
    }
}
puts "ECO1 scan_en tree [expr {[dict size $inverted] - 1}] nets, [llength $enable_nets] of them true"

# SELECT PINS
# Every SRAM select that logic drives. A select tied off by a constant cell
# keeps its tie.
set expected_selects 13
set selects {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![string match csb* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        foreach other [[$driver getInst] getITerms] {
            if {[$other isInputSignal]} {
                lappend selects $iterm
                break
            }
        }
    }
}
if {[llength $selects] != $expected_selects} {
    error "found [llength $selects] driven SRAM selects, expected $expected_selects"
}

# SELECT GATES
# Each gate takes the old select net and scan_en, and drives the pin. It is
# put at the old driver and takes over that driver's wire to the pin, so it
# gets the driver's strength.
set gates {}
foreach iterm $selects {
    set macro [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    regexp {u_([a-z]+)_ram\\?\[?([0-9]*)} [$macro getName] -> unit index
    set old_net [$iterm getNet]
    set driver [[$old_net getFirstOutput] getInst]
    regexp {_([0-9]+)$} [[$driver getMaster] getName] -> strength
    set size 4
    foreach option {1 2 4} {
        if {$option >= $strength} {
            set size $option
            break
        }
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__or2_$size] \
        eco1_deselect_$unit${index}_$pin]
    set new_net [odb::dbNet_create $block eco1_$unit${index}_$pin]
    $iterm disconnect
    $iterm connect $new_net
    [$gate findITerm A] connect $old_net
    [$gate findITerm X] connect $new_net
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
    lappend gates $gate
}

# Each gate takes scan_en from the nearest true tree net that can carry one
# more branch: with it, the net must keep the flow's routing margin under its
# slew and load limits, so nets are tried in order of distance.
proc limit_room {net} {
    global route
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -net $net -digits 4
    }
    set rows [regexp -all -inline -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $text]
    if {![llength $rows]} {
        error "no slew or load limit reported on [$net getName]"
    }
    set room 1.0
    foreach {row limit value} $rows {
        set room [expr {min($room, 1.0 - $route(slew_margin) / 100.0 - $value / $limit)}]
    }
    return $room
}

foreach gate $gates {
    set input [$gate findITerm B]
    lassign [$input getAvgXY] found x y
    set ranked {}
    foreach net $enable_nets {
        set nearest ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend ranked [list $nearest $net]
    }
    set skipped 0
    foreach candidate [lsort -integer -index 0 $ranked] {
        lassign $candidate distance net
        $input connect $net
        estimate_parasitics -placement
        if {[limit_room $net] >= 0} {
            break
        }
        $input disconnect
        incr skipped
    }
    if {[$input getNet] eq "NULL"} {
        error "no scan_en tree net can drive [$gate getName]"
    }
    set source [[$net getFirstOutput] getInst]
    puts "ECO1 gate [$gate getName] [[$gate getMaster] getName] on [[[$gate findITerm A] getNet] getName],\
        scan_en from [$source getName] ([[$source getMaster] getName]) on [$net getName], [microns $distance] um away,\
        $skipped nearer nets without room"
}
set_dont_touch [lmap gate $gates { $gate getName }]

# HOLD
# The gates delay the old select paths and open one from scan_en, so hold is
# repaired only where a select pin falls under the flow's margin.
set hold_worst ""
foreach iterm $selects {
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$hold_worst eq "" || $slack < $hold_worst} {
        set hold_worst $slack
    }
}
puts [format "ECO1 hold at the SRAM selects at least %.3f ns before repair" $hold_worst]
if {$hold_worst < $cts(hold_margin)} {
    repair_timing -hold -hold_margin $cts(hold_margin)
}

# PLACEMENT
# Only the new cells move: every other cell is locked while they are legalised.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters $place(padded_masters) -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach gate $gates {
    lassign [$gate getLocation] x y
    puts "ECO1 placed [$gate getName] at [microns $x] [microns $y] um"
}

# Nets on a new cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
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
puts "ECO1 nets routed again [dict size $touched]: [lsort [dict keys $touched]]"
global_route -end_incremental

# METAL FILL
# Fill stays as released except along the nets to be routed: a fill shape
# closer to one of their guides than the fill rules' spacing to other shapes
# is taken out, and the gaps are filled again after routing.
set file [open $platform_dir/fill.json]
set space 0.0
foreach {match value} [regexp -all -inline {"space_to_non_fill":\s*([0-9.]+)} [read $file]] {
    set space [expr {max($space, $value)}]
}
close $file
set space [expr {round($space * $dbu)}]

# Guide areas are kept in bins of 20 um by layer, so that each fill shape is
# compared with the few guides around it.
set bin [expr {20 * $dbu}]
set areas {}
foreach net [dict values $touched] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lassign [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
            [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]] x1 y1 x2 y2
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                dict lappend areas [[$guide getLayer] getName],$column,$row [list $x1 $y1 $x2 $y2]
            }
        }
    }
}
set cleared 0
foreach shape [$block getFills] {
    set rect [$shape getRect]
    set layer [[$shape getTechLayer] getName]
    set near {}
    foreach column [lsort -unique [list [expr {[$rect xMin] / $bin}] [expr {[$rect xMax] / $bin}]]] {
        foreach row [lsort -unique [list [expr {[$rect yMin] / $bin}] [expr {[$rect yMax] / $bin}]]] {
            if {[dict exists $areas $layer,$column,$row]} {
                lappend near {*}[dict get $areas $layer,$column,$row]
            }
        }
    }
    foreach area $near {
        lassign $area x1 y1 x2 y2
        if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
            odb::dbFill_destroy $shape
            incr cleared
            break
        }
    }
}
puts "ECO1 metal fill shapes cleared along the new routes $cleared"

# ROUTE
set bottom [lindex [split $route(signal_layers) -] 0]
set top [lindex [split $route(signal_layers) -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco_dir/drc.rpt

# Rerouted long nets can break the antenna rules again.
set antenna_rounds 0
if {[check_antennas] > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco_dir/drc.rpt
    incr antenna_rounds
}
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]

# FILL
# Fill cells may abut the tie cells, so their padding is dropped first.
set_placement_padding -masters $place(padded_masters) -left 0 -right 0
filler_placement $finish(fillers)
global_connect
check_placement
if {$finish(metal_fill)} {
    density_fill -rules $platform_dir/fill.json
}

# START CELLS
# No cell of r12 may move, change or go.
set moved 0
set removed 0
set resized 0
dict for {name placed} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $placed master location
    incr resized [expr {[[$inst getMaster] getName] ne $master}]
    incr moved [expr {[$inst getLocation] ne $location}]
}
puts "ECO1 r12 cells moved $moved, removed $removed, resized $resized"
if {$moved || $removed || $resized} {
    error "the ECO changed cells of r12"
}
set added {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]] && $master ni $finish(fillers)} {
        dict incr added $master
    }
}
puts "ECO1 cells added [join [lmap {master count} $added { string cat "$count $master" }] {, }]"

# OUTPUTS
check_names
write_db $eco_dir/$design(top).odb
write_def $eco_dir/$design(top).def
write_verilog -remove_cells [list $taps(cell) {*}$finish(fillers)] $eco_dir/$design(top).v
write_sdc $eco_dir/$design(top).sdc

foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_dir/$design(top).$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/$design(top).$corner.spef
}
puts "ECO1 router violations [count_violations $eco_dir/drc.rpt], antenna nets $antennas after $antenna_rounds repair rounds"
report_slack "slack"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $eco_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $eco_dir/timing.rpt
foreach iterm $selects {
    report_checks -through [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -path_delay min_max \
        -format full_clock_expanded >> $eco_dir/timing.rpt
}
with_output_to_variable violators {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $eco_dir/timing.rpt a]
puts $file $violators
close $file
puts "ECO1 slew, load and fanout violations [regexp -all VIOLATED $violators]"

# SRAM PIN TRANSITIONS
# Every SRAM input is held to the views' own limit, as in the release flow.
set worst 0.0
set worst_pin ""
set sram_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin] slew_max]
        if {![string is double -strict $slew]} {
            error "no transition at $pin"
        }
        incr sram_inputs
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
}
puts [format "ECO1 SRAM input transition at most %.3f ns over %d pins, at %s" $worst $sram_inputs $worst_pin]
if {$sram_inputs == 0 || $worst > $route(sram_pin_slew)} {
    error "SRAM input transition over $route(sram_pin_slew) ns, or no SRAM pin found"
}
