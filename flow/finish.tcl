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
