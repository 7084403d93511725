source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_BASE)/$design(top).odb
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE)/$design(top).$corner.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $layout_dir/eco
file mkdir $out_dir

# BASE
# Every cell, its master and place, for the metal-only test at the end, and
# the slack of every endpoint for the comparison after the change.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc endpoint_slacks {} {
    set slacks {}
    set endpoints [concat [all_registers -data_pins] [get_pins -hierarchical */GATE] [all_outputs]]
    foreach pin $endpoints {
        set name [get_full_name $pin]
        foreach {check property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict set slacks $check|$name $slack
            }
        }
    }
    return $slacks
}
set base_slacks [endpoint_slacks]
# Each net's extracted capacitance at the slow corner, to tell the nets
# that a new wire runs beside.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc net_capacitances {} {
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.max.calibre
    set capacitances {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set capacitances [$net getName] [$net getTotalCapacitance]
        }
    }
    return $capacitances
}
set base_capacitances [net_capacitances]
set base_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set base_wires [$net getName] [[$net getWire] getLength]
    }
}

# NETLIST QUERIES
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# How far a new load would be from a net: the distance from the point to its
# nearest pin, so that a branch stays short and the net's other loads keep
# their timing.
proc reach {net near} {
    set best ""
    foreach iterm [$net getITerms] {
        set far [distance [centre [$iterm getInst]] $near]
        if {$best eq "" || $far < $best} {
            set best $far
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set far [distance [list [$box xMin] [$box yMin]] $near]
        if {$best eq "" || $far < $best} {
            set best $far
        }
    }
    return $best
}

# The place of a net's pin nearest a point, where a new load on it belongs.
proc nearest_pin {net near} {
    set best ""
    foreach iterm [$net getITerms] {
        set spot [centre [$iterm getInst]]
        if {$best eq "" || [distance $spot $near] < [distance $best $near]} {
            set best $spot
        }
    }
    return $best
}

# A register output or one of its buffered copies, whichever reaches nearest.
proc nearest_copy {net near} {
    set best [list $net [reach $net $near]]
    set frontier [list $net]
    while {$frontier ne ""} {
        set next {}
        foreach copy $frontier {
            foreach iterm [$copy getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [$master getName]]} {
                    continue
                }
                set output [net_of [$iterm getInst] X]
                lappend next $output
                set far [reach $output $near]
                if {$far < [lindex $best 1]} {
                    set best [list $output $far]
                }
            }
        }
        set frontier $next
    }
    return [lindex $best 0]
}

# LOGIC BY FUNCTION
# A point with no register or port of its own is found by what it computes:
# each net within a few gates of the sources is simulated on 64 random
# patterns and its response compared with the function that the RTL gives it.
set mask 0xFFFFFFFFFFFFFFFF
array set cell_functions {}
proc output_function {iterm} {
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![info exists ::cell_functions($key)]} {
        set function ""
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        if {$lib_pin ne ""} {
            set function [get_property $lib_pin function]
        }
        if {$function in {"" IQ IQ_N}} {
            set ::cell_functions($key) ""
        } else {
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
            set ::cell_functions($key) [string map {* & + | ! ~} $function]
        }
    }
    return $::cell_functions($key)
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc simulate {net depth} {
    global sim_values mask
    set name [$net getName]
    if {[info exists sim_values($name)]} {
        return $sim_values($name)
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || $depth <= 0} {
        return ""
    }
    set function [output_function $driver]
    if {$function eq ""} {
        return ""
    }
    array set value {}
    foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set input [$iterm getNet]
        if {$input eq "NULL"} {
            return ""
        }
        set bits [simulate $input [expr {$depth - 1}]]
        if {$bits eq ""} {
            return ""
        }
        set value([[$iterm getMTerm] getName]) $bits
    }
    set result [expr [string map {0x0 0} "($function) & $mask"]]
    set sim_values($name) $result
    return $result
}

# Nets that the sources reach through at most DEPTH gates.
proc reached_nets {sources depth} {
    set frontier $sources
    set reached {}
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set reached [[$output getNet] getName] [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $reached]
}

# Source patterns, 64 to a word: every combination where there are at most
# 14 sources, else words of random patterns whose share of ones runs from 2%
# to 98%, so that decodes of many bits see both of their values. A random
# half-and-half word alone almost never hits a decode.
proc source_words {names} {
    global mask
    set words {}
    if {[llength $names] <= 14} {
        set count [expr {max(1, (1 << [llength $names]) / 64)}]
        for {set word 0} {$word < $count} {incr word} {
            set values {}
            foreach name $names bit [lsearch -all $names *] {
                set bits 0
                for {set index 0} {$index < 64} {incr index} {
                    if {((($word << 6) + $index) >> $bit) & 1} {
                        set bits [expr {$bits | (1 << $index)}]
                    }
                }
                dict set values $name $bits
            }
            lappend words $values
        }
        return $words
    }
    foreach share {0.5 0.25 0.1 0.05 0.02 0.75 0.9 0.95 0.98} {
        for {set repeat 0} {$repeat < 4} {incr repeat} {
            set values {}
            foreach name $names {
                set bits 0
                for {set index 0} {$index < 64} {incr index} {
                    if {rand() < $share} {
                        set bits [expr {$bits | (1 << $index)}]
                    }
                }
                dict set values $name $bits
            }
            lappend words $values
        }
    }
    return $words
}

# Finds a net whose response to the sources is TARGET, a Tcl expression in
# the sources' names, or its complement, on every source word; returns the
# net and 1 if it is the complement. Of several, the one that reaches
# nearest NEAR.
proc find_function {label sources target near {depth 6}} {
    global sim_values mask
    set candidates [concat [dict values $sources] [reached_nets [dict values $sources] $depth]]
    set polarity {}
    set words [source_words [dict keys $sources]]
    foreach values $words {
        array unset sim_values
        array set source_value $values
        foreach {name net} $sources {
            set sim_values([$net getName]) [dict get $values $name]
        }
        set expected [expr "([regsub -all {[A-Za-z_][A-Za-z0-9_]*} $target {$source_value(&)}]) & $mask"]
        set complement [expr {~$expected & $mask}]
        set kept {}
        foreach net $candidates {
            set bits [simulate $net $depth]
            if {$bits eq "" || ($bits != $expected && $bits != $complement)} {
                continue
            }
            set inverted [expr {$bits == $complement && $bits != $expected}]
            set name [$net getName]
            if {[dict exists $polarity $name] && $expected != $complement} {
                if {[dict get $polarity $name] eq ""} {
                    dict set polarity $name $inverted
                } elseif {[dict get $polarity $name] != $inverted} {
                    continue
                }
            } elseif {![dict exists $polarity $name]} {
                dict set polarity $name [expr {$expected != $complement ? $inverted : ""}]
            }
            lappend kept $net
        }
        set candidates $kept
    }
    set best ""
    foreach net $candidates {
        set inverted [dict get $polarity [$net getName]]
        if {$inverted eq ""} {
            continue
        }
        set far [reach $net $near]
        if {$best eq "" || $far < [lindex $best 2]} {
            set best [list $net $inverted $far]
        }
    }
    if {$best eq ""} {
        error "no net computes $label"
    }
    puts [format "ECO %-14s is net %s%s, on %d patterns" $label [expr {[lindex $best 1] ? "not " : ""}] \
        [[lindex $best 0] getName] [expr {64 * [llength $words]}]]
    return [lrange $best 0 1]
}

# SPARE CELLS
# Each request takes the unused spare of that kind nearest the point. A taken
# cell leaves its ties and is no longer do-not-touch.
set used {}
set new_pins {}
proc take_spare {kind near} {
    global block used
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_*_$kind $name] || $name in $used} {
            continue
        }
        set far [distance [centre $inst] $near]
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $inst $far]
        }
    }
    if {$best eq ""} {
        error "no spare $kind left"
    }
    set inst [lindex $best 0]
    lappend used [$inst getName]
    $inst setDoNotTouch 0
    puts [format "ECO takes %-26s %.0f um from its point" [$inst getName] [expr {[lindex $best 1] / double($::dbu)}]]
    return $inst
}

proc tie_net {inst level} {
    regexp {^(spare_.*)_[a-z]+(_[ab])?$} [$inst getName] -> cluster
    set net [$::block findNet ${cluster}_tie_$level]
    if {$net eq "NULL"} {
        error "no tie net ${cluster}_tie_$level for [$inst getName]"
    }
    return $net
}

# Connects the named pins; a pin given as "low" or "high" goes to the cell's
# own tie net, and an output given a name gets a new net of that name.
set touched {}
proc wire {inst args} {
    global block touched
    foreach {pin target} $args {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] lost
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch $held
        }
        if {$target in {low high}} {
            set target [tie_net $inst $target]
        } elseif {![string match *_p_odb__dbNet $target]} {
            set name $target
            set target [$block findNet $name]
            if {$target eq "NULL"} {
                set target [odb::dbNet_create $block $name]
                dict set touched $name new
            }
        }
        set held [$target isDoNotTouch]
        $target setDoNotTouch 0
        $iterm connect $target
        $target setDoNotTouch $held
        if {![dict exists $touched [$target getName]]} {
            dict set touched [$target getName] gained
        }
        dict lappend ::new_pins [$target getName] $iterm
    }
}

proc output_to {inst pin name} {
    wire $inst $pin $name
    return [net_of $inst $pin]
}

# CLOCK LEAVES
# The nets below a clock gate, through its tree's buffers, that reach
# register clock pins.
proc clock_leaves {gates} {
    set leaves {}
    set frontier {}
    foreach gate $gates {
        lappend frontier [net_of $gate GCLK]
    }
    while {$frontier ne ""} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]} {
                dict set leaves [$net getName] $net
            } elseif {[regexp {__(clk)?(buf|inv)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $leaves]
}

proc nearest_net {nets near} {
    set best ""
    foreach net $nets {
        set far [distance [centre [[driver_iterm $net] getInst]] $near]
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $net $far]
        }
    }
    return [lindex $best 0]
}

proc gates_named {pattern} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {$gates eq ""} {
        error "no clock gate matches $pattern"
    }
    return $gates
}

# SCAN CHAINS
# A new flop takes the place in a chain between two neighbours clocked from
# the same leaves, nearest first, and its scan enable from the next one's.
set chain_file [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $chain_file]] \n]
close $chain_file

proc join_chain {flop leaves} {
    global chain_lines block
    set leaf_names [lmap net $leaves {$net getName}]
    set best ""
    set previous ""
    foreach line $chain_lines {
        if {![string match "  *" $line]} {
            set previous ""
            continue
        }
        set name [lindex $line 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            foreach candidate [$block getInsts] {
                if {[string map {\\ {}} [$candidate getName]] eq $name} {
                    set inst $candidate
                }
            }
        }
        set clock [$inst findITerm CLK]
        set on_leaf [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] in $leaf_names}]
        if {$previous ne "" && $on_leaf} {
            set far [expr {[distance [centre $previous] [centre $flop]] + [distance [centre $inst] [centre $flop]]}]
            if {$best eq "" || $far < [lindex $best 2]} {
                set best [list $previous $inst $far]
            }
        }
        set previous [expr {$on_leaf ? $inst : ""}]
    }
    if {$best eq ""} {
        error "no chain link between flops on the leaves of [$flop getName]"
    }
    lassign $best from to
    set scan_net [net_of $to SCD]
    wire $flop SCD $scan_net SCE [net_of $to SCE]
    wire $to SCD [net_of $flop Q]
    set name [string map {\\ {}} [$from getName]]
    set index [lsearch -exact [lmap line $chain_lines {lindex $line 0}] $name]
    if {$index < 0} {
        error "$name is in no chain"
    }
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "  [$flop getName] [[$flop getMaster] getName] [lindex [lindex $chain_lines $index] 2]"]
    puts "ECO [$flop getName] joins the chain between [$from getName] and [$to getName]"
}

# POINTS
set_routing
global_route -start_incremental
set capture_ready [register {u_capture.ready_q*}]
set enable_copy [register {enable_q*}]
set capture_reset [register {u_capture_reset_sync.sync_q\[1\]*}]
set read_bit [register {u_csr.rdata_q\[3\]*}]
set capture_gates [gates_named {u_capture_clock_gate.u_gate*}]
set csr_gates [gates_named {u_csr_clock_gate.u_gate*}]
set capture_point [centre $capture_ready]
set csr_point [centre [register {u_csr.w_held_q*}]]
set read_point [centre $read_bit]

proc q {pattern} {
    net_of [register $pattern] Q
}

set sources {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend sources port$bit [port_net "s_axil_awaddr\[$bit\]"] held$bit [q "u_csr.aw_addr_q\\\[$bit\\\]*"]
}
lappend sources held [q {u_csr.aw_held_q*}]
proc address_bit {bit} {
    return "(held & held$bit | ~held & port$bit)"
}
set high_bits [join [lmap bit {4 5 6 7 8 9 10 11} {address_bit $bit}] " | "]
set high_zero [find_function high_zero $sources "~($high_bits)" $csr_point]
set low_zero [find_function low_zero $sources "~([address_bit 0] | [address_bit 1])" $csr_point]
set bit2 [find_function address_bit2 $sources [address_bit 2] $csr_point]
set bit3_zero [find_function address_bit3 $sources "~[address_bit 3]" $csr_point]

set take [find_function write_take [list aw_held [q {u_csr.aw_held_q*}] w_held [q {u_csr.w_held_q*}] \
    awvalid [port_net s_axil_awvalid] wvalid [port_net s_axil_wvalid] \
    awready [q {u_csr.awready_q*}] wready [q {u_csr.wready_q*}]] \
    "(aw_held | awvalid & awready) & (w_held | wvalid & wready)" $csr_point]
set strobe [find_function write_strobe0 [list w_held [q {u_csr.w_held_q*}] stored [q {u_csr.w_strb_q\[0\]*}] \
    port [port_net {s_axil_wstrb[0]}]] "w_held & stored | ~w_held & port" $csr_point]
set data [find_function write_data3 [list w_held [q {u_csr.w_held_q*}] stored [q {u_csr.w_data_q\[3\]*}] \
    port [port_net {s_axil_wdata[3]}]] "w_held & stored | ~w_held & port" $csr_point]
set csr_reset [find_function csr_reset [list test_mode [port_net test_mode] reset [port_net csr_rst_n] \
    synced [q {u_csr_reset_sync.sync_q\[1\]*}]] "test_mode & reset | ~test_mode & synced" $csr_point]

set read_sources {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    lappend read_sources a$bit [port_net "s_axil_araddr\[$bit\]"]
}
set status_read [find_function status_read $read_sources \
    "~(a11 | a10 | a9 | a8 | a7 | a6 | a5 | a4 | a3 | a1 | a0) & a2" $read_point]
set stream_valid [find_function stream_valid [list valid [port_net s_axis_tvalid]] valid $capture_point 2]

# AND OF LITERALS
# Each literal is a net and a flag that the net is its complement. Pairs of
# complements meet in a NOR and pairs of true nets in a NAND, a true net and
# a complement in a mux, until one true net is left.
proc midpoint {nets near} {
    set x 0
    set y 0
    foreach net $nets {
        set best ""
        foreach iterm [$net getITerms] {
            set spot [centre [$iterm getInst]]
            if {$best eq "" || [distance $spot $near] < [distance $best $near]} {
                set best $spot
            }
        }
        incr x [lindex $best 0]
        incr y [lindex $best 1]
    }
    list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]
}

proc and_of {label literals near} {
    set count 0
    while {[llength $literals] > 1 || [lindex $literals 0 1]} {
        set true [lsearch -all -inline -index 1 $literals 0]
        set false [lsearch -all -inline -index 1 $literals 1]
        set name eco2_${label}_$count
        incr count
        set pair [lrange [concat $false $true] 0 1]
        if {[llength $false] < 2 && [llength $true] >= 2} {
            set pair [lrange $true 0 1]
        }
        set near [midpoint [lmap literal $pair {lindex $literal 0}] $near]
        if {[llength $false] >= 2} {
            set cell [take_spare nor $near]
            wire $cell A [lindex $false 0 0] B [lindex $false 1 0]
            set literals [concat $true [lrange $false 2 end] [list [list [output_to $cell Y $name] 0]]]
        } elseif {[llength $true] >= 2} {
            set cell [take_spare nand $near]
            wire $cell A [lindex $true 0 0] B [lindex $true 1 0]
            set literals [concat [lrange $true 2 end] $false [list [list [output_to $cell Y $name] 1]]]
        } elseif {[llength $true] == 1 && [llength $false] == 1} {
            set cell [take_spare mux $near]
            wire $cell S [lindex $false 0 0] A0 [lindex $true 0 0] A1 low
            set literals [list [list [output_to $cell X $name] 0]]
        } else {
            set cell [take_spare inv_a $near]
            wire $cell A [lindex $false 0 0]
            set literals [list [list [output_to $cell Y $name] 0]]
        }
    }
    return [lindex $literals 0 0]
}

# CLEAR REGISTER
# csr_clk: a STATUS write with WSTRB[0] and WDATA[3] set, cleared by the
# register domain's synchronized reset.
set clear_flop [take_spare flop $csr_point]
set clear_next [and_of clear_next [list $high_zero $low_zero $bit2 $bit3_zero $take $strobe $data $csr_reset] \
    [centre $clear_flop]]
set csr_leaves [clock_leaves $csr_gates]
wire $clear_flop D $clear_next CLK [nearest_net $csr_leaves [centre $clear_flop]]
set clear [output_to $clear_flop Q eco2_status_clear]
join_chain $clear_flop $csr_leaves

# STREAM-HELD REGISTER
# clk, behind the capture gate: set by a sample offered while the capture's
# ready register is low and ENABLE's copy is high, kept until a clear, and
# cleared by the capture's synchronized reset. A set wins over a clear.
set held_flop [take_spare flop $capture_point]
set near [centre $held_flop]
set capture_leaves [clock_leaves $capture_gates]

set clear_buffer [take_spare buffer [centre $clear_flop]]
wire $clear_buffer A $clear
set clear_late [output_to $clear_buffer X eco2_status_clear_far]

set enable_copy_net [nearest_copy [net_of $enable_copy Q] $near]
set offered [take_spare nand [nearest_pin $enable_copy_net $near]]
wire $offered A [lindex $stream_valid 0] B $enable_copy_net
set set_term [take_spare nor $near]
wire $set_term A [nearest_copy [net_of $capture_ready Q] $near] B [output_to $offered Y eco2_offered_n]
# A clear acts at its first clk edge only: the csr_clk pulse spans two, and a
# set at the first would otherwise be lost at the second.
set capture_reset_net [nearest_copy [net_of $capture_reset Q] $near]
set seen_flop [take_spare flop $near]
set seen_gate [take_spare orand [centre $seen_flop]]
wire $seen_gate A1 $clear_late A2 low B1 $capture_reset_net
wire $seen_flop D [output_to $seen_gate X eco2_clear_seen_d] CLK [nearest_net $capture_leaves [centre $seen_flop]]
set seen [output_to $seen_flop Q eco2_clear_seen]
join_chain $seen_flop $capture_leaves
set first_edge [take_spare mux $near]
wire $first_edge S $seen A0 $clear_late A1 low
set clear_now [output_to $first_edge X eco2_clear_now]

set keep [take_spare mux $near]
wire $keep S $clear_now A0 eco2_stream_held A1 low
set either [take_spare andor $near]
wire $either A1 [output_to $set_term Y eco2_held_set] A2 high B1 [output_to $keep X eco2_held_keep]
set reset_gate [take_spare orand $near]
wire $reset_gate A1 [output_to $either X eco2_held_next] A2 low B1 $capture_reset_net
wire $held_flop D [output_to $reset_gate X eco2_held_d] CLK [nearest_net $capture_leaves $near]
set held [output_to $held_flop Q eco2_stream_held]
join_chain $held_flop $capture_leaves

# The bit runs some 800 um east to the read data register, too far for the
# flop alone: a spare buffer beside it takes that branch.
set held_buffer [take_spare buffer [centre $held_flop]]
wire $held_buffer A $held
set held_far [output_to $held_buffer X eco2_stream_held_far]

# CAPTURE GATE
# The gate also opens for a clear and in the cycle after it, so that every
# clear reaches the bit and the seen register falls again.
set enable_net [net_of [lindex $capture_gates 0] GATE]
set opener [take_spare andor [centre [lindex $capture_gates 0]]]
wire $opener A1 $clear_late A2 high B1 $enable_net
set after [take_spare andor [centre [lindex $capture_gates 0]]]
wire $after A1 $seen A2 high B1 [output_to $opener X eco2_capture_enable_clear]
set enable_eco [output_to $after X eco2_capture_enable]
foreach gate $capture_gates {
    if {[[net_of $gate GATE] getName] ne [$enable_net getName]} {
        error "capture gate copies have different enables"
    }
    wire $gate GATE $enable_eco
}

# STATUS READ
# rdata[3] takes the bit when the read address is STATUS.
set old_read [net_of $read_bit D]
set reader [take_spare andor $read_point]
lassign $status_read select select_inverted
if {$select_inverted} {
    set masked [take_spare mux [nearest_pin $select $read_point]]
    wire $masked S $select A0 $held_far A1 low
    wire $reader A1 [output_to $masked X eco2_status_held] A2 high B1 $old_read
} else {
    wire $reader A1 $select A2 $held_far B1 $old_read
}
wire $read_bit D [output_to $reader X eco2_read_bit3]

proc plain_keys {names} {
    set plain {}
    foreach name [dict keys $names] {
        dict set plain [string map {\\ {}} $name] 1
    }
    return $plain
}

# TRANSITIONS AND LOADS
# A new branch can be too long for its driver, since the clusters stand some
# 200 um apart. The loads that the change put on such a net, and for a net
# of the change all loads beyond a few rows, move behind the spare buffer
# nearest the driver, or behind the two inverters of its cluster where the
# buffer is taken, until the estimate shows no violation.
proc violating_nets {} {
    estimate_parasitics -placement
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $object]
        if {$net ne "" && [dict exists [plain_keys $::touched] [get_full_name $net]]} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}

proc isolate {net_name} {
    global block used new_pins
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        foreach candidate [$block getNets] {
            if {[string map {\\ {}} [$candidate getName]] eq $net_name} {
                set net $candidate
            }
        }
    }
    set driver [driver_iterm $net]
    if {$net eq "NULL" || $driver eq ""} {
        error "no driver for $net_name"
    }
    set origin [centre [$driver getInst]]
    set own [string match spare_* [[$driver getInst] getName]]
    set moved {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {$own ? [distance [centre $load] $origin] > 20 * $::dbu : [lsearch -exact $used [$load getName]] >= 0} {
            lappend moved $iterm
        }
    }
    if {$moved eq ""} {
        error "$net_name breaks a limit with no load of the change to move"
    }
    if {[catch {take_spare buffer $origin} buffer]} {
        set first [take_spare inv_a $origin]
        regexp {^(spare_.*)_inv_a$} [$first getName] -> cluster
        set second [$block findInst ${cluster}_inv_b]
        lappend ::used [$second getName]
        $second setDoNotTouch 0
        wire $first A $net
        wire $second A [output_to $first Y eco2_isolated_[llength $::used]_n]
        set output [output_to $second Y eco2_isolated_[llength $::used]]
    } else {
        wire $buffer A $net
        set output [output_to $buffer X eco2_isolated_[llength $::used]]
    }
    foreach iterm $moved {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
    puts "ECO [llength $moved] loads of $net_name moved behind a spare buffer"
}

set isolated {}
proc repair_electrical {} {
    global isolated eco2
    for {set round 0} {$round < $eco2(max_isolations)} {incr round} {
        set nets [violating_nets]
        foreach name $isolated {
            set nets [lsearch -all -inline -not -exact $nets $name]
        }
        if {$nets eq ""} {
            break
        }
        isolate [lindex $nets 0]
        lappend isolated [lindex $nets 0]
    }
    if {[violating_nets] ne ""} {
        error "transition or load violations left on [violating_nets] with [llength $isolated] spare buffers"
    }
}
repair_electrical

# HOLD ON THE CLEAR
# The clear leaves csr_clk well ahead of the capture's leaves, so delay cells
# from the spare clusters go in front of its loads until the fast corner's
# hold slack there has the margin.
proc pin_slack {pin check} {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $check] 0]
    if {$path eq ""} {
        error "no $check path to $pin"
    }
    expr {1e9 * [$path slack]}
}

proc clear_hold {} {
    global held_flop seen_flop capture_gates
    estimate_parasitics -placement
    set worst [expr {min([pin_slack [$held_flop getName]/D min], [pin_slack [$seen_flop getName]/D min])}]
    foreach gate $capture_gates {
        set worst [expr {min($worst, [pin_slack [$gate getName]/GATE min])}]
    }
    return $worst
}

set delays 0
set hold [clear_hold]
while {$hold < $eco2(hold_margin)} {
    if {$delays == $eco2(max_delays)} {
        error [format "hold on the clear is %.3f ns after %d delay cells" $hold $delays]
    }
    set delay [take_spare delay_? $near]
    set loads [lmap iterm [$clear_late getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set clear_late [output_to $delay X eco2_status_clear_delay$delays]
    wire $delay A [net_of $clear_buffer X]
    foreach iterm $loads {
        wire [$iterm getInst] [[$iterm getMTerm] getName] $clear_late
    }
    set clear_buffer $delay
    incr delays
    set hold [clear_hold]
    puts [format "ECO clear hold %.3f ns after %d delay cells" $hold $delays]
}
repair_electrical
set hold [clear_hold]
puts [format "ECO clear hold %.3f ns with %d delay cells, estimated" $hold $delays]
if {$hold < 0} {
    error "hold on the clear is $hold ns after the transition repair"
}

# ROUTING
# A net that lost a pin loses its wires, since they still reach that pin. A
# net that only gained one keeps them, so that its other loads keep their
# timing, and gets a branch to the new pin. Metal fill is drawn again after
# the route.
proc destroy_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires [dict keys [dict filter $touched value lost]]

global_route -end_incremental
set bottom [lindex [split $route(signal_layers) -] 0]
set top [lindex [split $route(signal_layers) -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -output_drc $out_dir/drc.rpt
set wiring_faults [check_wiring]
puts "ECO wiring faults after the route: $wiring_faults"
if {$wiring_faults > 0} {
    error "the route left $wiring_faults wiring faults"
}
set rerouted [dict size $touched]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
# Nets that the router moved to make way, beyond those that the change names.
set moved_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![dict exists $base_wires $name]} {
        continue
    }
    if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != [dict get $base_wires $name]} {
        dict set moved_nets $name 1
    }
}
puts "ECO [dict size $moved_nets] other nets moved by the router"

# METAL FILL
# The base's fill stays, but for the shapes that a new or moved wire now
# runs over or beside; density fill then fills what is left open there.
set spacing [expr {round(0.3 * $dbu)}]
set bin [expr {round(20 * $dbu)}]
array set wire_bins {}
set shape [odb::dbShape]
set shape_walk [odb::dbWireShapeItr]
foreach name [concat [dict keys $touched] [dict keys $moved_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    $shape_walk begin [$net getWire]
    while {[$shape_walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set box [list [expr {[$shape xMin] - $spacing}] [expr {[$shape yMin] - $spacing}] \
            [expr {[$shape xMax] + $spacing}] [expr {[$shape yMax] + $spacing}]]
        foreach layer $layers {
            for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
                for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                    lappend wire_bins($layer,$bx,$by) $box
                }
            }
        }
    }
}
set fills_removed 0
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    set found 0
    for {set bx [expr {[$rect xMin] / $bin}]} {$bx <= [$rect xMax] / $bin && !$found} {incr bx} {
        for {set by [expr {[$rect yMin] / $bin}]} {$by <= [$rect yMax] / $bin && !$found} {incr by} {
            if {![info exists wire_bins($layer,$bx,$by)]} {
                continue
            }
            foreach box $wire_bins($layer,$bx,$by) {
                lassign $box x1 y1 x2 y2
                if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                    set found 1
                    break
                }
            }
        }
    }
    if {$found} {
        odb::dbFill_destroy $fill
        incr fills_removed
    }
}
set fills_before [llength [$block getFills]]
if {$finish(metal_fill)} {
    density_fill -rules $platform_dir/fill.json
}
puts "ECO $fills_removed fill shapes beside new or moved wires removed; [expr {[llength [$block getFills]] - $fills_before}] added again"

# METAL ONLY
# The same cells in the same places, fill cells included.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {$moved ne "" || [llength [$block getInsts]] != [dict size $before]} {
    error "the change is not metal only: [llength $moved] cells differ, [llength [$block getInsts]] against [dict size $before]"
}

# RESULTS
save_stage eco
write_verilog -remove_cells [list $taps(cell) {*}$finish(fillers)] $out_dir/$design(top).v
write_sdc $out_dir/$design(top).sdc
set chains [open $out_dir/chains.txt w]
set lengths {}
foreach line $chain_lines {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        set length($chain) 0
        set current $chain
    } elseif {[string match "  *" $line]} {
        if {[lindex $line 2] ne "lockup"} {
            incr length($current)
        }
    }
}
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+$} $line -> chain scan_in scan_out]} {
        set line "chain $chain $scan_in $scan_out $length($chain)"
    }
    puts $chains $line
}
close $chains

# Nets beside the new wires: their capacitance moved by over the share.
set eco_capacitances [net_capacitances]
set coupled {}
foreach {name value} $base_capacitances {
    if {[dict exists $touched $name] || [dict exists $moved_nets $name] || ![dict exists $eco_capacitances $name]} {
        continue
    }
    set after [dict get $eco_capacitances $name]
    if {abs($after - $value) > $eco2(coupling_ff) * 1e-15} {
        dict set coupled $name 1
    }
}
puts "ECO [dict size $coupled] other nets with their capacitance moved by over $eco2(coupling_ff) fF"

foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $out_dir/$design(top).$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$design(top).$corner.spef
}

# ELECTRICAL
# No pin over its transition, load or fanout limit, as in the base.
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical_violations [regexp -all {\(VIOLATED\)} $electrical]
puts "ECO $electrical_violations transition, load and fanout violations"
if {$electrical_violations > 0} {
    puts $electrical
    error "$electrical_violations transition, load or fanout violations after the change"
}

# SLACK AGAINST THE BASE
# Endpoints of the ECO's own cells are listed apart; every other endpoint
# must keep its setup and hold slack within the tolerance.
set report [open $out_dir/eco2.rpt w]
puts $report "spare cells used: [llength $used]"
foreach name [lsort $used] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  cell %-30s %-28s (%.1f %.1f)" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report "nets routed again: $rerouted"
foreach name [lsort [dict keys $touched]] {
    puts $report "  net [string map {\\ {}} $name] ([dict get $touched $name])"
}
puts $report "nets moved by the router: [dict size $moved_nets]"
foreach name [lsort [dict keys $moved_nets]] {
    puts $report "  net [string map {\\ {}} $name]"
}
# A path is the change's when a pin of its data or clock path is on a
# changed net or a spare cell taken into use.

proc path_through {key} {
    global used touched_plain moved_plain coupled_plain
    lassign [split $key |] check pin
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports $pin]
    }
    set path_end [lindex [find_timing_paths -to $object -path_delay [expr {$check eq "setup" ? "max" : "min"}]] 0]
    if {$path_end eq ""} {
        return "no path"
    }
    set pins [[$path_end path] pins]
    set clock_path [$path_end target_clk_path]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
        set pins [concat $pins [$clock_path pins]]
    }
    foreach path_pin $pins {
        set name [get_full_name $path_pin]
        if {[lsearch -exact $used [lindex [split $name /] 0]] >= 0} {
            return $name
        }
        set net [get_nets -quiet -of_objects $path_pin]
        if {$net eq ""} {
            continue
        }
        set net_name [string map {\\ {}} [get_full_name $net]]
        if {[dict exists $touched_plain $net_name]} {
            return $net_name
        }
        if {[dict exists $moved_plain $net_name]} {
            return "$net_name (moved by the router)"
        }
        if {[dict exists $coupled_plain $net_name]} {
            return "$net_name (beside a new wire)"
        }
    }
    return ""
}

set touched_plain [plain_keys $touched]
set moved_plain [plain_keys $moved_nets]
set coupled_plain [plain_keys $coupled]
set changed 0
set improved 0
set on_eco_paths 0
set worst_change 0.0
set eco_slacks [endpoint_slacks]
foreach key [dict keys $base_slacks] {
    if {![dict exists $eco_slacks $key]} {
        continue
    }
    set change [expr {[dict get $eco_slacks $key] - [dict get $base_slacks $key]}]
    if {abs($change) <= $eco2(slack_tolerance)} {
        continue
    }
    set through [path_through $key]
    if {$through ne ""} {
        incr on_eco_paths
        puts $report [format "touched %-6s %-60s %+.3f ns (base %.3f), through %s" {*}[split $key |] $change \
            [dict get $base_slacks $key] $through]
    } elseif {$change > 0} {
        incr improved
        puts $report [format "gained  %-6s %-60s %+.3f ns (base %.3f)" {*}[split $key |] $change [dict get $base_slacks $key]]
    } else {
        incr changed
        set worst_change [expr {max($worst_change, abs($change))}]
        puts $report [format "lost    %-6s %-60s %+.3f ns (base %.3f)" {*}[split $key |] $change [dict get $base_slacks $key]]
    }
}
foreach key [lsort [dict keys $eco_slacks]] {
    set pin [lindex [split $key |] 1]
    if {[lsearch -exact $used [lindex [split $pin /] 0]] >= 0} {
        puts $report [format "eco     %-6s %-60s %.3f ns" {*}[split $key |] [dict get $eco_slacks $key]]
    }
}
close $report
puts [format "ECO %d spare cells used, %d nets routed again, %d delay cells on the clear" [llength $used] $rerouted $delays]
puts [format "ECO %d endpoints on paths through the change moved by over %.0f ps" $on_eco_paths \
    [expr {1000 * $eco2(slack_tolerance)}]]
puts [format "ECO %d other endpoints lost over %.0f ps, at most %.1f ps; %d gained over it" $changed \
    [expr {1000 * $eco2(slack_tolerance)}] [expr {1000 * $worst_change}] $improved]
puts "ECO violations [count_violations $out_dir/drc.rpt], antenna nets $antennas"
report_stage eco none
if {$changed > 0} {
    error "$changed endpoints off the change's paths lost over $eco2(slack_tolerance) ns; see $out_dir/eco2.rpt"
}
