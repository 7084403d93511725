source [file join [file dirname [info script]] setup.tcl]
load_stage scan

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# GLOBAL PLACEMENT
# Timing driven, from the places the chains were stitched on. scan_en is
# left alone here and gets its own tree from the final places below.
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 1
set_placement_padding -masters $place(padded_masters) -left 1 -right 1
if {$place(functional_timing)} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
global_placement -timing_driven -skip_initial_place -density $place(density) \
    -keep_resize_below_overflow $place(keep_resize) \
    {*}[expr {$place(routability) ? "-routability_driven" : ""}]
if {$place(functional_timing)} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# The channel's density limit has shaped the placement; the checks of later
# steps would take it for a hard blockage over the tap cells.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SRAM READ REGISTERS
# An SRAM drives its read data after the falling edge, so the register that
# takes them has half a cycle. Each one is moved to its data pin, just off
# the macro's edge, and the full-cycle wire after it is left to repair.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset [expr {round(($floorplan(halo) + 3.0) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - $offset - $row_height : [$box yMax] + $offset}]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$load ne $iterm && [[$load getMTerm] getName] eq "D" && [[$register getMaster] findMTerm CLK] ne "NULL"} {
                $register setLocation $x $y
                incr moved
            }
        }
    }
}
puts "PLACE $moved SRAM read registers moved to their data pins"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are split into
# compact groups by place, each behind a buffer, level after level, until the
# port drives one group.
$enable_net setDoNotTouch 0
set buffer_master [$db findMaster $scan(enable_buffer)]
set level 0
while {[llength [$enable_net getITerms]] > $scan(enable_cluster)} {
    incr level
    set loads [$enable_net getITerms]
    set grid [expr {int(ceil(sqrt([llength $loads] / double($scan(enable_cluster)))))}]
    set cell_width [expr {([$core xMax] - [$core xMin]) / double($grid) + 1}]
    set cell_height [expr {([$core yMax] - [$core yMin]) / double($grid) + 1}]
    array unset groups
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set column [expr {int(($x - [$core xMin]) / $cell_width)}]
        set row [expr {int(($y - [$core yMin]) / $cell_height)}]
        lappend groups($column,$row) [list $x $iterm]
    }
    set count 0
    foreach key [lsort [array names groups]] {
        set members [lsort -integer -index 0 $groups($key)]
        for {set start 0} {$start < [llength $members]} {incr start $scan(enable_cluster)} {
            set group [lrange $members $start [expr {$start + $scan(enable_cluster) - 1}]]
            set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$count]
            set net [odb::dbNet_create $block scan_en_${level}_$count]
            set sum_x 0
            set sum_y 0
            foreach member $group {
                set iterm [lindex $member 1]
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $enable_net
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr count
        }
    }
    puts "SCAN scan_en level $level: $count buffers"
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $place(max_wire)
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_timing -setup -setup_margin $place(setup_margin)

# LEGALISATION
detailed_placement
check_placement -verbose
global_connect

save_stage place
report_stage place

# CONGESTION ESTIMATE
# A global route on the placed cells, for its overflow alone.
set_routing
global_route -allow_congestion -congestion_report_file $layout_dir/place/congestion.rpt
puts "STAGE place congested gcell edges [count_violations $layout_dir/place/congestion.rpt]"
