source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# STARTING POINT
# The finished layout's extracted parasitics, one file for each corner.
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final/$design(top).$corner.spef
}
report_stage eco_start none
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
set_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)

# A hold buffer can land at the far end of a long net, such as one to an
# SRAM pin, and break its transition limit.
repair_design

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
set antennas [check_antennas -report_file $layout_dir/eco/antenna.rpt]

# FILL
# Fill cells may abut the tie cells, so their padding is dropped first.
set_placement_padding -masters $place(padded_masters) -left 0 -right 0
filler_placement $finish(fillers)
global_connect
check_placement
if {$finish(metal_fill)} {
    density_fill -rules $platform_dir/fill.json
}

save_stage eco
write_verilog -remove_cells [list $taps(cell) {*}$finish(fillers)] $layout_dir/eco/$design(top).v
write_sdc $layout_dir/eco/$design(top).sdc

foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $layout_dir/eco/$design(top).$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/eco/$design(top).$corner.spef
}
puts "ECO violations [count_violations $layout_dir/eco/drc.rpt], antenna nets $antennas"

# SRAM PIN TRANSITIONS
# Sign-off holds the SRAM address and mask pins to the SDC's limit only, so
# every SRAM input is held to the views' own limit here.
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
puts [format "ECO SRAM input transition at most %.3f ns over %d pins, at %s" $worst $sram_inputs $worst_pin]
if {$sram_inputs == 0 || $worst > $route(sram_pin_slew)} {
    error "SRAM input transition over $route(sram_pin_slew) ns, or no SRAM pin found"
}
report_stage eco none
