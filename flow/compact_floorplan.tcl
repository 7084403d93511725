source [file join [file dirname [info script]] setup.tcl]

read_technology
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $design(top)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_up {value step {offset 0.0}} { expr {$offset + ceil(($value - $offset) / $step - 1e-9) * $step} }
proc snap_down {value step {offset 0.0}} { expr {$offset + floor(($value - $offset) / $step + 1e-9) * $step} }

# Constants in the netlist get tie cells before anything is placed.
insert_tiecells

# AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "FLOORPLAN cell area %.0f um2, macro area %.0f um2 (%d macros)" $cell_area $macro_area [llength $macros]]

# OUTLINE
set margin $floorplan(core_margin)
set die_width $floorplan(die_width)
set die_height $floorplan(die_height)

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite unithd]
    if {$site ne "NULL"} {
        set site_width [um [$site getWidth]]
        set row_height [um [$site getHeight]]
    }
}

# MACROS BY NAME
proc macro_named {pattern} {
    set found {}
    foreach inst $::macros {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
set capture [macro_named {u_capture_ram}]
set plane [macro_named {u_plane_ram}]
set preamble [macro_named {u_preamble_ram}]
set banks [lsort -command {apply {{a b} {
    regexp {u_bank_ram\D*(\d+)} [$a getName] -> x
    regexp {u_bank_ram\D*(\d+)} [$b getName] -> y
    expr {$x - $y}
}}} [macro_named {u_bank_ram\D*\d+}]]
if {[llength $capture] != 1 || [llength $plane] != 1 || [llength $preamble] != 1 || [llength $banks] != 4} {
    error "expected one capture, plane and preamble SRAM and four banks, found\
        [llength $capture] [llength $plane] [llength $preamble] [llength $banks]"
}
if {[llength $macros] != 7} {
    error "expected 7 macros, found [llength $macros]"
}

# MACRO PORTS
# An SRAM pin counts as used when its net reaches another pin and is no
# constant, and a port when one of its data pins is. The busier port of each
# row 2 macro faces the channel.
proc port_of {mterm} {
    if {[regexp {^(din|dout|addr|wmask|csb|web|clk)([01])(\[\d+\])?$} [$mterm getName] -> kind port]} {
        return $port
    }
    return ""
}

proc used_pins {inst port {pattern *}} {
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[port_of $mterm] ne $port || ![string match $pattern [$mterm getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$others > 0 && !$tied} {
            incr count
        }
    }
    return $count
}

# Where the pins of one port lie in the LEF, in the macro's own frame:
# the edge of its data pins (north or south) and the side of its other pins.
proc port_edges {master port} {
    set data_y {}
    set side_x {}
    foreach mterm [$master getMTerms] {
        if {[port_of $mterm] ne $port} {
            continue
        }
        set box [$mterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[regexp {^d(in|out)} [$mterm getName]]} {
            lappend data_y $y
        } elseif {[$box xMin] <= 0 || [$box xMax] >= [$master getWidth]} {
            lappend side_x $x
        }
    }
    set mean_y [expr {[tcl::mathop::+ {*}$data_y] / [llength $data_y]}]
    set mean_x [expr {[tcl::mathop::+ {*}$side_x] / [llength $side_x]}]
    return [list [expr {$mean_y > [$master getHeight] / 2 ? "north" : "south"}] \
        [expr {$mean_x > [$master getWidth] / 2 ? "east" : "west"}]]
}

foreach inst $macros {
    set master [$inst getMaster]
    foreach port {0 1} {
        lassign [port_edges $master $port] edge side
        puts "FLOORPLAN [$inst getName] port $port: [used_pins $inst $port] pins used ([used_pins $inst $port d*] data),\
            data on the $edge edge, side pins $side"
    }
}

# CORE
set row2 [list $capture $plane $preamble]
set flush_height ""
foreach inst $row2 {
    set used0 [used_pins $inst 0]
    set used1 [used_pins $inst 1]
    set busy($inst) [expr {$used1 > $used0 ? 1 : 0}]
    set other_used($inst) [expr {[used_pins $inst [expr {1 - $busy($inst)}] d*] > 0}]
    if {!$other_used($inst) && $flush_height eq ""} {
        set flush_height [um [[$inst getMaster] getHeight]]
    }
}

# A macro flush with the south edge sets the core's lower edge: of the row
# positions just above the margin, the one that puts its top nearest the
# macro pitch is taken.
proc pitch_error {top} {
    set error [expr {fmod($top - $::floorplan(macro_top_offset), $::floorplan(macro_pitch))}]
    expr {min($error, $::floorplan(macro_pitch) - $error)}
}
set core_lx [snap_up $margin $site_width]
set core_ly [snap_up $margin $row_height]
if {$flush_height ne ""} {
    set best $core_ly
    for {set y $core_ly} {$y < $margin + 3 * $floorplan(macro_pitch)} {set y [expr {$y + $row_height}]} {
        if {[pitch_error [expr {$y + $flush_height}]] < [pitch_error [expr {$best + $flush_height}]] - 1e-6} {
            set best $y
        }
    }
    set core_ly $best
}
set core_ux [snap_down [expr {$die_width - $margin}] $site_width]
set core_uy [snap_down [expr {$die_height - $margin}] $row_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site unithd
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
foreach {name value} [list core_lx [$core xMin] core_ly [$core yMin] core_ux [$core xMax] core_uy [$core yMax]] {
    set $name [um $value]
}
puts [format "FLOORPLAN die %.3f x %.3f um (%.4f:1), core (%.3f %.3f) to (%.3f %.3f), %d rows" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_lx $core_ly $core_ux $core_uy [llength [$block getRows]]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "FLOORPLAN core %.0f um2, starting utilisation %.1f%% (target %.0f%%)" $core_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $floorplan(utilisation)}]]

# MACRO PLACEMENT
proc top_on_pitch {bottom height} {
    set top [snap_up [expr {$bottom + $height}] $::floorplan(macro_pitch) $::floorplan(macro_top_offset)]
    expr {$top - $height}
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "FLOORPLAN %-28s %-34s %-4s (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
        [[$inst getMaster] getName] $orient [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Row 2, west to east along the south edge. The first macro sits on the west
# edge, so it is mirrored in x where the side pins of its busy port would
# otherwise face that edge.
set x $core_lx
set row2_top 0.0
foreach inst $row2 {
    set master [$inst getMaster]
    set height [um [$master getHeight]]
    lassign [port_edges $master $busy($inst)] edge side
    set flip_y [expr {$edge eq "south"}]
    set flip_x [expr {$inst eq [lindex $row2 0] && $side eq "west"}]
    set orient [lindex {R0 MY MX R180} [expr {$flip_y * 2 + $flip_x}]]
    if {$other_used($inst)} {
        set y [top_on_pitch [expr {$core_ly + $floorplan(under_channel)}] $height]
    } else {
        set y $core_ly
    }
    place_sram $inst $x $y $orient
    set row2_top [expr {max($row2_top, $y + $height)}]
    set x [snap_up [expr {$x + [um [$master getWidth]] + $floorplan(macro_spacing)}] $site_width]
}
if {$x - $floorplan(macro_spacing) > $core_ux} {
    error "row 2 macros need [expr {$x - $floorplan(macro_spacing) - $core_lx}] um of [expr {$core_ux - $core_lx}]"
}

# Row 1: the banks side by side, centred, read port (dout1) to the north.
# The lanes sit over the middle of the row, so most nets between them and
# the channel pass between the two middle banks, which stand further apart.
set bank_master [[lindex $banks 0] getMaster]
lassign [port_edges $bank_master 1] read_edge read_side
if {$read_edge ne "north"} {
    error "bank read port is on the $read_edge edge of [$bank_master getName]"
}
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set gaps [list $floorplan(macro_spacing) $floorplan(centre_gap) $floorplan(macro_spacing)]
set row1_width [expr {4 * $bank_width + [tcl::mathop::+ {*}$gaps]}]
set x [snap_down [expr {($core_lx + $core_ux - $row1_width) / 2.0}] $site_width]
set bank_y [top_on_pitch [expr {$row2_top + $floorplan(bank_channel)}] $bank_height]
foreach inst $banks gap [concat $gaps 0] {
    place_sram $inst $x $bank_y R0
    set x [snap_up [expr {$x + $bank_width + $gap}] $site_width]
}
if {$x - $site_width > $core_ux} {
    error "row 1 needs $row1_width um of [expr {$core_ux - $core_lx}]"
}
set north_band [expr {$core_uy - $bank_y - $bank_height}]
puts [format "FLOORPLAN channel %.1f um, north band %.1f um" [expr {$bank_y - $row2_top}] $north_band]

# The band holds nearly every cell. Its depth is what the height cut left,
# so it is held to the plan's figure rather than to a share of the core.
set band_area [expr {$north_band * ($core_ux - $core_lx)}]
puts [format "FLOORPLAN north band %.0f um2, %.1f%% of it the synthesized cells" $band_area \
    [expr {100.0 * $cell_area / $band_area}]]
if {$north_band < $floorplan(min_band)} {
    error "north band of $north_band um is under the $floorplan(min_band) um that the logic needs"
}

# CHANNEL MOUTHS
# The gaps between macros carry address and write data wires. Soft
# blockages keep the placer's logic out of them; repair buffers may enter.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}

proc gaps_between {row mouth} {
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        set left [[lindex $row $i] getBBox]
        set right [[lindex $row [expr {$i + 1}]] getBBox]
        set y1 [expr {max([$left yMin], [$right yMin])}]
        set y2 [expr {min([$left yMax], [$right yMax])}]
        soft_blockage [um [$left xMax]] [expr {max([um $y1] - $mouth, $::core_ly)}] \
            [um [$right xMin]] [expr {min([um $y2] + $mouth, $::core_uy)}]
    }
}
gaps_between $banks $floorplan(mouth)
gaps_between $row2 $floorplan(mouth)

# CHANNEL DENSITY
# The channel under the banks holds their write pins and the row 2 macros'
# pins. Left free, the placer draws the lanes into it towards the write
# pins, and every bank read then crosses row 1 through the gaps. A low
# density limit keeps room there for the write and read registers only.
set channel [odb::dbBlockage_create $block [dbu $core_lx] [dbu [expr {$row2_top + $floorplan(halo)}]] \
    [dbu $core_ux] [dbu [expr {$bank_y - $floorplan(halo)}]]]
$channel setMaxDensity $floorplan(channel_density)

# TAPS
tapcell -distance $taps(distance) -tapcell_master $taps(cell) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# PINS
# All ports on the north edge, west to east, each bus LSB first. The top's
# met4 straps run out to the edge, so the pins take met2.
set pin_order {
    s_axis_tdata s_axis_tvalid s_axis_tready clk rst_n
    m_axis_tdata m_axis_tvalid m_axis_tready csr_clk csr_rst_n
    s_axil_awaddr s_axil_awvalid s_axil_awready
    s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
    s_axil_bresp s_axil_bvalid s_axil_bready
    s_axil_araddr s_axil_arvalid s_axil_arready
    s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
    scan_en test_mode scan_in scan_out
}
set ports {}
foreach name $pin_order {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> index bit]} {
            lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
        }
    }
    if {$bits eq ""} {
        error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_ports
    }
}
if {$signal_ports != [llength $ports]} {
    error "pin order names [llength $ports] of $signal_ports signal ports"
}

set track_pitch 0.46
set track_offset 0.23
set span [expr {$die_width - 2 * $pins(edge_margin)}]
set pin_pitch [snap_down [expr {$span / ([llength $ports] - 1)}] $track_pitch]
set x [snap_up [expr {($die_width - $pin_pitch * ([llength $ports] - 1)) / 2.0}] $track_pitch $track_offset]
set y [expr {$die_height - $pins(depth) / 2.0}]
foreach port $ports {
    place_pin -pin_name $port -layer $pins(layer) -location [list $x $y] -pin_size [list 0.28 $pins(depth)]
    set x [expr {$x + $pin_pitch}]
}
puts [format "FLOORPLAN %d pins on %s, north edge, pitch %.2f um, from x %.2f to %.2f" [llength $ports] \
    $pins(layer) $pin_pitch [expr {$x - $pin_pitch * [llength $ports]}] [expr {$x - $pin_pitch}]]

# SUPPLIES
foreach {pattern net kind} [list {^(VPWR|VPB|vccd1)$} $design(power_net) -power {^(VGND|VNB|vssd1)$} $design(ground_net) -ground] {
    add_global_connection -net $net -inst_pattern {.*} -pin_pattern $pattern $kind
}
global_connect

report_design_area
save_stage floorplan
