lassign $argv kit_dir out_dir
set macros [lrange $argv 2 end]
set gate_area 0.06

file mkdir $out_dir
foreach macro $macros {
    set in [open $kit_dir/$macro.lef]
    set text [read $in]
    close $in

    # The kit's SRAM LEFs give no antenna values, so long nets into the
    # macros would pass the router's check unprotected. Every input pin
    # gets a gate area, and the flow repairs those nets like any other.
    set count [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA $gate_area ;" text]
    if {$count == 0} {
        error "$macro: no input pin found"
    }

    set out [open $out_dir/$macro.lef w]
    puts -nonewline $out $text
    close $out
    puts "$macro: antenna gate area on $count input pins"
}
