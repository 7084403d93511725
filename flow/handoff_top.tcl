set out_dir $::env(HANDOFF_COMPARE_DIR)

# DESIGN
# A wrapper with the block's ports wired straight to one instance of its
# Liberty cell, and the cell library for the port drivers of the SDC.
read_liberty $::env(HANDOFF_CELL_LIB)
read_liberty $::env(HANDOFF_BLOCK_LIB)
read_verilog $out_dir/wrapper.v
link_design $::env(HANDOFF_WRAPPER)

# CONSTRAINTS
# The written SDC with the reference pins' arrivals added to the port
# delays. Its 5% derate is the one that the top applies to the instance.
read_sdc $::env(HANDOFF_TOP_SDC)

# PORT SLACKS
# The worst path from each input and to each output. A port under case
# analysis has none, as in flat timing.
proc worst {side direction port} {
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set slack INF
    foreach end [find_timing_paths $from_to $port -path_delay $side] {
        set value [get_property $end slack]
        if {$slack eq "INF" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

set file [open $::env(HANDOFF_TOP_PORTS) w]
puts $file "port\tdirection\tsetup_ns\thold_ns"
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk csr_clk} || $direction ni {input output}} {
        continue
    }
    puts $file "$name\t$direction\t[worst max $direction $port]\t[worst min $direction $port]"
    incr ports
}
close $file
puts "HANDOFF top $ports ports, [llength [get_cells *]] instance"
