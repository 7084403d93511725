source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Every edge-triggered register becomes the kit's scan flop of the same kind
# and drive (dfxtp_2 to sdfxtp_2 and so on). The new cell keeps the old name
# and every connection; its enable joins scan_en, and its scan input is
# joined when the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^sky130_fd_sc_hd__(e?df)} $name {sky130_fd_sc_hd__s\1} twin_name]} {
        return ""
    }
    return [$::db findMaster $twin_name]
}

set swapped 0
set already 0
array set kinds {}
foreach register [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        incr already
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq "" || $twin eq "NULL"} {
        error "no scan flop for [$inst getName] ([$master getName])"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            if {[$twin findMTerm $pin] eq "NULL"} {
                error "[$twin getName] has no pin $pin of [$master getName]"
            }
            lappend connections $pin $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable

    incr swapped
    incr kinds([$master getName]->[$twin getName])
}

foreach kind [lsort [array names kinds]] {
    puts "SCAN $kind: $kinds($kind)"
}
puts "SCAN swapped $swapped registers, $already were scan flops already"

global_connect
save_stage scan_swap
