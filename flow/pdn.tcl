source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE GRID
# met1 rails, met4 straps north to south and met5 straps east to west. The
# met5 straps run out to the die edge and are the block's supply pins, which
# the top continues at the same pitch and offset.
set_voltage_domain -name CORE -power $design(power_net) -ground $design(ground_net)
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pdn(met4_pitch) -offset $pdn(met4_offset)
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) -offset $pdn(met5_offset) \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# Each SRAM has its vccd1 and vssd1 rings on met3 and met4. The core's met5
# straps cross the macros, and each crossing with a ring's met4 side gets vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $pdn(macro_halo)
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# GRID REPORT
# Pitch and offset of the met5 pins, as the top needs them.
foreach net [list $design(power_net) $design(ground_net)] {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        }
    }
    set centres [lsort -real -unique $centres]
    set pitch [expr {[llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : 0}]
    puts [format "GRID %s met5 straps: %d, width %.2f um, pitch %.2f um, first centre y %.2f um" \
        $net [llength $centres] $pdn(met5_width) $pitch [lindex $centres 0]]
}

foreach net [list $design(power_net) $design(ground_net)] {
    check_power_grid -net $net
}

save_stage pdn
