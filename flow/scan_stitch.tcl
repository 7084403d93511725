source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# FIRST PLACEMENT
# A quick placement gives the registers the places that the chains follow.
global_placement -density $scan(first_density)

# REGISTERS
proc db_insts {sta_cells} {
    set insts {}
    foreach cell $sta_cells {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            lappend insts $inst
        }
    }
    return $insts
}
set registers [db_insts [all_registers -edge_triggered -cells]]
set csr_registers [db_insts [all_registers -edge_triggered -cells -clock csr_clk]]
set falling [db_insts [all_registers -edge_triggered -cells -fall_clock [all_clocks]]]
foreach inst $registers {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
    }
    set domain($inst) clk
}
foreach inst $csr_registers {
    set domain($inst) csr_clk
}
foreach inst $falling {
    set negative($inst) 1
}
puts "SCAN [llength $registers] registers, [llength $csr_registers] on csr_clk, [llength $falling] on falling edges"

# UNITS
# The flops of one synchroniser are stitched stage after stage, so that a
# first stage feeds its second stage alone and never ends a chain.
array set unit_flops {}
proc synchroniser {name} {
    foreach pattern $::scan(synchronisers) {
        if {[string match $pattern [string map {\\ {}} $name]]} {
            return 1
        }
    }
    return 0
}
foreach inst $registers {
    set name [$inst getName]
    if {[synchroniser $name] && [regexp {^(.*)\[(\d+)\]([^\[]*)$} [string map {\\ {}} $name] -> head index tail]} {
        set key "$head#$tail"
        lappend unit_flops($key) [list $index $inst]
    } else {
        set unit_flops($name) [list [list 0 $inst]]
    }
}
set units {clk {} csr_clk {}}
set synchronisers 0
foreach key [array names unit_flops] {
    set flops {}
    foreach entry [lsort -integer -index 0 $unit_flops($key)] {
        lappend flops [lindex $entry 1]
    }
    if {[llength $flops] > 1} {
        incr synchronisers
    }
    dict lappend units $domain([lindex $flops 0]) $flops
}
puts "SCAN $synchronisers synchroniser groups kept in stage order"

# ORDER BY PLACE
# A serpentine over horizontal bands, so that consecutive flops sit close.
set bands [expr {4 * $scan(chains)}]
set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
proc place_key {unit} {
    set location [[lindex $unit 0] getLocation]
    set band [expr {int(([lindex $location 1] - [$::core yMin]) / $::band_height)}]
    set x [lindex $location 0]
    list $band [expr {$band % 2 ? -$x : $x}]
}
proc serpentine {units} {
    set keyed {}
    foreach unit $units {
        lappend keyed [list {*}[place_key $unit] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}
set clk_units [serpentine [dict get $units clk]]
set csr_units [serpentine [dict get $units csr_clk]]

# CHAINS
# Equal lengths; the csr_clk flops lead the last chain.
set total [llength $registers]
set chain_count $scan(chains)
for {set i 0} {$i < $chain_count} {incr i} {
    set target($i) [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
    set clk_part($i) {}
}
set last $scan(csr_chain)
set csr_length 0
foreach unit $csr_units {
    incr csr_length [llength $unit]
}
if {$csr_length > $target($last)} {
    error "$csr_length csr_clk flops do not fit into one chain of $target($last)"
}
set clk_target($last) [expr {$target($last) - $csr_length}]
set position 0
for {set i 0} {$i < $chain_count} {incr i} {
    if {$i != $last} {
        set clk_target($i) $target($i)
    }
}
set order [concat [lsearch -all -inline -not [lsort -integer [array names clk_target]] $last] $last]
foreach i $order {
    set length 0
    while {$position < [llength $clk_units] && ($length < $clk_target($i) || $i == $last)} {
        set unit [lindex $clk_units $position]
        lappend clk_part($i) $unit
        incr length [llength $unit]
        incr position
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}
proc pin_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Each part runs from the end nearer to where it is entered.
proc orient_part {units x y} {
    if {$units eq ""} {
        return {}
    }
    if {[distance [lindex $units end 0] $x $y] < [distance [lindex $units 0 0] $x $y]} {
        set units [lreverse $units]
    }
    # Falling-edge flops lead their chain.
    set leading {}
    set rest {}
    foreach unit $units {
        if {[info exists ::negative([lindex $unit 0])]} {
            lappend leading $unit
        } else {
            lappend rest $unit
        }
    }
    concat $leading $rest
}

# STITCHING
proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc bterm_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The port leaves the tie net, and a tie
# cell left without loads goes.
proc connect_output {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL"} {
        return
    }
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set inst [$iterm getInst]
            set busy 0
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {[$other isOutputSignal] && $other_net ne "NULL" && $other_net ne $old} {
                    set busy 1
                }
            }
            if {!$busy} {
                puts "SCAN removed tie [$inst getName] from $name"
                odb::dbInst_destroy $inst
            }
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

# ORDER OF EACH CHAIN
# The csr_clk part of the last chain runs from its scan input, and the clk
# part of every chain from where it is entered.
for {set i 0} {$i < $chain_count} {incr i} {
    lassign [pin_location "scan_in\[$i\]"] x y
    set csr_cells($i) {}
    if {$i == $last} {
        set csr_part [orient_part $csr_units $x $y]
        lassign [[lindex $csr_part end end] getLocation] x y
        set csr_cells($i) [concat {*}$csr_part]
    }
    set clk_order($i) [orient_part $clk_part($i) $x $y]
}

# CHAIN ENDS
# Each chain ends on a flop with an asynchronous reset, so that its scan
# output is known in functional mode as soon as the reset is asserted. The
# one nearest the end of the part is moved there. A part without one takes
# the nearest from a part that has two or more.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc reset_end {unit} {
    set inst [lindex $unit 0]
    if {[llength $unit] != 1 || [synchroniser [$inst getName]]} {
        return 0
    }
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![tied [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}
proc nearest {units x y} {
    set best ""
    foreach unit $units {
        set d [distance [lindex $unit 0] $x $y]
        if {$best eq "" || $d < $best_distance} {
            set best $unit
            set best_distance $d
        }
    }
    return $best
}
for {set i 0} {$i < $chain_count} {incr i} {
    set candidates($i) {}
    foreach unit $clk_order($i) {
        if {[reset_end $unit]} {
            lappend candidates($i) $unit
        }
    }
}
for {set i 0} {$i < $chain_count} {incr i} {
    lassign [[lindex $clk_order($i) end 0] getLocation] x y
    set end [nearest $candidates($i) $x $y]
    set from $i
    if {$end eq ""} {
        set spare {}
        for {set j 0} {$j < $chain_count} {incr j} {
            if {[llength $candidates($j)] > 1} {
                lappend spare {*}$candidates($j)
            }
        }
        set end [nearest $spare $x $y]
        if {$end eq ""} {
            error "no flop with an asynchronous reset is left to end chain $i"
        }
        for {set j 0} {$j < $chain_count} {incr j} {
            if {[lsearch -exact $candidates($j) $end] >= 0} {
                set from $j
            }
        }
    }
    set candidates($from) [lsearch -all -inline -exact -not $candidates($from) $end]
    set clk_order($from) [lsearch -all -inline -exact -not $clk_order($from) $end]
    lappend clk_order($i) $end
    set chain_end($i) [[lindex $end 0] getName]
    if {$from != $i} {
        puts "SCAN chain $i takes its end from chain $from"
    }
}

file mkdir $layout_dir/scan
set list [open $layout_dir/scan/chains.txt w]
puts $list "# chain, then one line a cell from scan_in to scan_out: instance, cell, clock (lockup: a latch, no shift stage)"
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    set scan_in "scan_in\[$i\]"
    set scan_out "scan_out\[$i\]"
    set cells $csr_cells($i)
    set clk_cells [concat {*}$clk_order($i)]

    set previous [bterm_net $scan_in]
    set lines {}
    set index 0
    foreach inst $cells {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q scan_${i}_$index]
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $domain($inst)]
        incr index
    }
    if {$cells ne "" && $clk_cells ne ""} {
        # LOCKUP LATCH
        # Open while csr_clk is low, so the clk flop after it takes the
        # last csr_clk flop's bit half a cycle late and holds.
        set last_flop [lindex $cells end]
        set latch [odb::dbInst_create $block [$db findMaster $scan(lockup_cell)] scan_lockup_$i]
        lassign [$last_flop getLocation] lx ly
        $latch setLocation $lx $ly
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
        set previous [output_net $latch Q scan_lockup_${i}_q]
        lappend lines [list [$latch getName] $scan(lockup_cell) lockup]
    }
    foreach inst $clk_cells {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q scan_${i}_$index]
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $domain($inst)]
        incr index
    }
    connect_output $scan_out $previous

    lappend lengths $index
    puts $list "chain $i $scan_in $scan_out $index"
    foreach line $lines {
        puts $list "  [string map {\\ {}} [join $line]]"
    }
    puts "SCAN chain $i: $index flops, [llength $cells] on csr_clk, ending on [string map {\\ {}} $chain_end($i)]"
}
close $list

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts [format "SCAN %d chains of %d to %d flops, spread %.1f%% of the mean" [llength $lengths] $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $mean}]]
if {[tcl::mathop::+ {*}$lengths] != $total} {
    error "chains hold [tcl::mathop::+ {*}$lengths] of $total flops"
}

global_connect
save_stage scan
