source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# FILL
filler_placement $finish(fillers)
global_connect
check_placement
if {$finish(metal_fill)} {
    density_fill -rules $platform_dir/fill.json
}

save_stage final
write_verilog -remove_cells [list $taps(cell) {*}$finish(fillers)] $layout_dir/final/$design(top).v
write_sdc $layout_dir/final/$design(top).sdc

# EXTRACTED TIMING
# The kit's rules at maximum and minimum RC, each for its corner.
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $layout_dir/final/$design(top).$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final/$design(top).$corner.spef
}
report_stage final none

# STATIC IR DROP
# An estimate at the slow corner's supply with the libraries' default activity
# and each SRAM at 6 mW: fed over the met5 pins, as sign-off feeds the block,
# and fed only at the ends of the met5 straps, as a top that reaches the
# block from its sides would.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $pdn(sram_power) -corner slow
    }
}
set stream [open $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib]
set library_head [read $stream 20000]
close $stream
if {![regexp {voltage_map\s*\(\s*"VPWR"\s*,\s*([0-9.]+)\s*\)} $library_head -> supply_volts]} {
    error "no VPWR voltage in the slow corner's cell library"
}
set die_east [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
foreach {net volts} [list $design(power_net) $supply_volts $design(ground_net) 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    set sources $layout_dir/final/$net.sources.csv
    set file [open $sources w]
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
                set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
                puts $file "2.0, $y, $pdn(met5_width), $volts"
                puts $file "[expr {$die_east - 2.0}], $y, $pdn(met5_width), $volts"
            }
        }
    }
    close $file
    with_output_to_variable at_pins {analyze_power_grid -net $net -corner slow -source_type FULL}
    with_output_to_variable at_edges {analyze_power_grid -net $net -corner slow -vsrc $sources}
    regexp {Percentage drop\s*:\s*([0-9.]+)} $at_pins -> pins_drop
    regexp {Percentage drop\s*:\s*([0-9.]+)} $at_edges -> edges_drop
    puts "GRID $net static IR drop ${pins_drop}% fed at its met5 pins, ${edges_drop}% fed at the strap ends"
}
