# Checks of a placed database that sign-off's early run leaves out: every
# macro placed legally and every supply pin on a supply net. It also writes
# the placed netlist for the equivalence check.
foreach name {PLACED_DB PLACED_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

# MACROS
# Each macro is placed and fixed inside the core, on the manufacturing
# grid, unrotated, and overlaps no other macro.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend faults "no macros in the layout"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at ($x $y) is off the manufacturing grid of $grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# SUPPLIES
# Every power and ground pin of every instance is on a net of its kind.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr unconnected] <= 10} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins on no supply net"
}

# NETLIST
write_verilog $::env(PLACED_NETLIST)

foreach fault $faults {
    puts "PLACED FAIL $fault"
}
puts "PLACED [llength $macros] macros, [llength [$block getInsts]] instances, $unconnected unconnected supply pins"
if {[llength $faults]} {
    error "placed database fails [llength $faults] checks"
}
puts "PLACED CHECK PASS"
