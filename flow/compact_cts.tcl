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
        set sinks {}
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {![$master isBlock] && [[$other getMTerm] getName] eq "CLK"} {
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
foreach clock {clk csr_clk} {
    set pin [[$block findBTerm $clock] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {[$core yMax] / double($dbu) - $cts(root_depth)}]
    set port_net [[$block findBTerm $clock] getNet]
    set root [insert_buffer -buffer_cell $cts(root_buffer) -net [get_nets [$port_net getName]] \
        -location [list $x $y] -buffer_name ${clock}_root_buffer -net_name ${clock}_root]
    set root_buffer($clock) [$block findInst [get_full_name $root]]
    if {$cts(root_fixed)} {
        $root_buffer($clock) setPlacementStatus FIRM
    }
    puts [format "CLOCK %s: root %s at (%.1f %.1f), %d registers" $clock [get_full_name $root] $x $y \
        [llength [all_registers -clock $clock -edge_triggered]]]
}

# GATE CLONES
# The engine's gate clocks 1,194 registers spread over the whole width of
# the band and along the channel, and a single tree below it set the depth
# of every other branch. Each gate with more than cts(clone_registers)
# registers is copied, its registers shared among the copies by region
# (flow/gate_clones.tcl).
source [file join [file dirname [info script]] gate_clones.tcl]
puts "CLOCK [clone_clock_gates $cts(clone_registers)] gate copies added"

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

# CHANNEL ROOT
# The tree builder puts its branch points at the centre of all sinks. The
# sinks under the banks' top edge (SRAM read registers, and gate copies in
# the channel) drew that centre into the middle bank gap, so the wire to
# the band went down and back up. They take a second root buffer beside
# the first, on the same port net, and so a tree of their own.
if {$cts(channel_root)} {
    set banks_top ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *bank_ram* [$inst getName]]} {
            set top [[$inst getBBox] yMax]
            if {$banks_top eq "" || $top < $banks_top} {
                set banks_top $top
            }
        }
    }
    set root_net [[$root_buffer(clk) findITerm X] getNet]
    set channel_root [odb::dbInst_create $block [$db findMaster $cts(root_buffer)] clk_channel_root_buffer]
    set channel_net [odb::dbNet_create $block clk_channel_root]
    $channel_net setSigType CLOCK
    [$channel_root findITerm A] connect [[$root_buffer(clk) findITerm A] getNet]
    [$channel_root findITerm X] connect $channel_net
    $channel_root setLocation {*}[$root_buffer(clk) getLocation]
    $channel_root setPlacementStatus [expr {$cts(root_fixed) ? "FIRM" : "PLACED"}]
    set root_buffer(clk_channel) $channel_root
    set moved 0
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] eq $root_buffer(clk)} {
            continue
        }
        if {[lindex [centre $iterm] 1] < $banks_top} {
            $iterm disconnect
            $iterm connect $channel_net
            incr moved
        }
    }
    puts [format "CLOCK %d clk sinks under the banks' top edge (y %.1f um) on clk_channel_root" $moved \
        [expr {$banks_top / double($dbu)}]]
    detailed_placement
}

# TREES
# SPARE CELLS
# The tree builder keeps its cells off fixed instances over a wider area
# than they cover: with the spare clusters fixed, its first branch went into
# the middle bank gap and the tree came out 0.2 ns later. The clusters are
# released while the tree is built and fixed again before legalisation.
set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
    }
}

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(sink_cluster) -sink_clustering_max_diameter $cts(sink_diameter) \
    {*}$::env(CTS_ARGS)

foreach root [array names root_buffer] {
    $root_buffer($root) setPlacementStatus PLACED
}

# PORT BUFFERS OF THE TREE BUILDER
# The tree builder puts a root buffer of its own on each clock's port net,
# in front of the flow's root buffer, which already takes the clock at the
# pin: a stage of delay that isolates nothing more. For each clock in
# cts(port_buffer_removed) that buffer is taken out, and the port drives
# the flow's root buffer directly.
foreach clock $cts(port_buffer_removed) {
    set port_net [[$block findBTerm $clock] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        error "clock $clock: its port net [$port_net getName] has [llength $loads] loads, not the tree builder's buffer alone"
    }
    set builder_buffer [[lindex $loads 0] getInst]
    set builder_net [[$builder_buffer findITerm X] getNet]
    set root_input [$root_buffer($clock) findITerm A]
    if {$builder_net eq "NULL" || [$root_input getNet] ne $builder_net || [llength [$builder_net getITerms]] != 2} {
        error "clock $clock: [$builder_buffer getName] does not drive the root buffer [$root_buffer($clock) getName] alone"
    }
    set name [$builder_buffer getName]
    set master [[$builder_buffer getMaster] getName]
    $root_input disconnect
    odb::dbInst_destroy $builder_buffer
    odb::dbNet_destroy $builder_net
    $root_input connect $port_net
    puts "CLOCK $clock: the tree builder's $name ($master) taken off the port net, which now drives [$root_buffer($clock) getName]"
}
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}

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
