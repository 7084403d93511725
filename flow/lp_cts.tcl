source [file join [file dirname [info script]] setup.tcl]
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked ahead
# of the registers that take their read data half a cycle later. Their clock
# pins leave the clock nets for the build and join the tree afterwards.
# Balanced as sinks, the port gates at the south macros' pins put 1.3 ns on
# every register's latency.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![regexp {^clk[01]$} [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }

        # A port clock gate that drives this pin alone takes the pin's place:
        # its clock input leaves the tree and joins it beside a leaf, as the
        # pin did in r12, and the gate stays at the pin.
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *dlclkp* [[[$other getInst] getMaster] getName]]} {
                set driver [$other getInst]
            }
        }
        if {$driver ne "" && [llength [$net getITerms]] == 2} {
            set iterm [$driver findITerm CLK]
            set net [$iterm getNet]
        }
        set sinks {}
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {![$master isBlock] && [[$other getMTerm] getName] eq "CLK" && ![string match *dlclkp* [$master getName]]} {
                lappend sinks $other
            }
        }
        if {$sinks eq ""} {
            puts "CLOCK [$inst getName]/[[$iterm getMTerm] getName] stays on [$net getName], which clocks no register"
            continue
        }
        lappend sram_pins [list $iterm $net $sinks]
        $iterm disconnect
    }
}

# TREE ROOTS
# Each clock enters at its north edge pin, where a root buffer takes it
# from the port's driver; the tree is built below that buffer.
set core [$block getCoreArea]
set roots {}
foreach clock {clk csr_clk} {
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[$core yMax] / double($dbu) - $cts(root_depth)}]
    set port_net [[$block findBTerm $clock] getNet]
    set root [insert_buffer -buffer_cell $cts(root_buffer) -net [get_nets [$port_net getName]] \
        -location [list $x $y] -buffer_name ${clock}_root_buffer -net_name ${clock}_root]

    lappend roots [$block findInst [get_full_name $root]]
    puts [format "CLOCK %s: root %s at (%.1f %.1f), %d registers" $clock [get_full_name $root] $x $y \
        [llength [all_registers -clock $clock -edge_triggered]]]
}

# CLOCK GATES
# Each unit's registers sit behind one clock gate, and the placer leaves the
# gates in a heap near the middle, up to 700 um from the centre of their
# registers. The tree below a gate starts from the gate, so each gate moves
# to the centre of the registers it clocks.
if {$cts(gates_at_sinks)} {
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        set x [expr {round($sum_x / $count)}]
        set y [expr {round($sum_y / $count)}]
        puts [format "CLOCK gate %s moved from (%.1f %.1f) to the centre of its %d registers (%.1f %.1f)" \
            [$inst getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] $count \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        $inst setLocation $x $y
    }
}
detailed_placement

# The tree builder moved the root buffer towards the middle of its sinks and
# buffered the port wire to it, three levels and 0.9 ns before the tree. The
# roots stay single and where they were legalised, by their pins.
foreach root $roots {
    $root setPlacementStatus FIRM
    $root setDoNotTouch 1
}

# TREES
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(sink_cluster) -sink_clustering_max_diameter $cts(sink_diameter) \
    {*}$::env(CTS_ARGS)

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer of
# its net that stands nearest, fed from the same branch, so it is clocked
# with those registers without loading their leaf. It alone drives the wire
# to the pin, up to 960 um for the south row, so it is the strongest clock
# buffer.
set copies 0
foreach entry $sram_pins {
    lassign $entry iterm net sinks
    lassign [centre $iterm] x y
    set best ""
    foreach leaf [lsort -unique [lmap sink $sinks {$sink getNet}]] {
        lassign [centre [$leaf getFirstOutput]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set driver [[$best getFirstOutput] getInst]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[$driver getMaster] getName] ni $cts(buffers) || [[$driver findITerm A] getNet] eq "NULL"} {
        $iterm connect $best
        puts [format "CLOCK %s on leaf %s, %.0f um away" $name [$best getName] [expr {double($best_distance) / $dbu}]]
        continue
    }
    set copy [odb::dbInst_create $block [$db findMaster $cts(sram_buffer)] clkbuf_sram_$copies]
    set copy_net [odb::dbNet_create $block clknet_sram_$copies]
    incr copies
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    $iterm connect $copy_net
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    puts [format "CLOCK %s on %s beside %s, %.0f um away" $name [$copy getName] [$driver getName] \
        [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# TIMING BEHIND THE TREE
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)

set_placement_padding -masters $place(padded_masters) -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

save_stage cts
report_stage cts
