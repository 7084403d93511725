source [file join [file dirname [info script]] setup.tcl]

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set lef $::env(HANDOFF_DIR)/$design(top).lef
file mkdir [file dirname $lef]

# ABSTRACT
# Every layer that holds metal is blocked over the whole die, pins aside.
write_abstract_lef -bloat_occupied_layers $lef

# The writer also blocks met5, where the block has nothing but its supply
# straps, and those are pins. The top continues the straps across the block,
# which a met5 obstruction would forbid, so that layer is taken out.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set section ""
set dropped 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "OBS"} {
        set section obs
    } elseif {$section ne "" && $first eq "END"} {
        set section ""
    } elseif {$section ne "" && $first eq "LAYER"} {
        set section [expr {[lindex $words 1] eq "met5" ? "met5" : "obs"}]
    }
    if {$section eq "met5"} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} {
    error "$lef has no met5 obstruction to take out"
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "HANDOFF abstract [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um,\
    [llength [$block getBTerms]] pins, met5 obstruction of [expr {$dropped - 1}] shapes taken out"
