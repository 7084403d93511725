# SETTINGS
set kit $::env(SYNTH_KIT)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}

# SOURCES
read_rtl -top rapd {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and polarity and are neither merged nor
# dropped when constant, so the netlist pairs with the RTL register by
# register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Logic is optimised across module borders, and each cell is then grouped
# into its module so that the flat netlist names its unit.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# CLOCK GATES
# Instantiated gates stay, including those whose enable is constant. They
# are found by their gated clock pin, which no other cell has.
set gates [get_cells -of_objects [get_pins -hierarchical */GCLK]]
if {![llength $gates]} {
  error "no clock gate instances found"
}
foreach gate $gates {
  if {![string match $::env(SYNTH_CLOCK_GATE) [get_property $gate ref_name]]} {
    error "[get_full_name $gate] is no clock gate of this kit"
  }
}
set_dont_touch $gates

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_checks -path_count 40 -group_path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.rpt
report_self_check > $out/self_check.rpt
report_estimate > $out/estimate.rpt

# NETLIST
write_netlist -flat -paths $out/rapd.v
