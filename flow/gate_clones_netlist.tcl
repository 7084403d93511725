source [file join [file dirname [info script]] setup.tcl]
load_stage place

# The tree stage's gate copies on the placed database, written as a netlist
# for the equivalence check, since the routed netlist's repairs are beyond
# what that check decides.
source [file join [file dirname [info script]] gate_clones.tcl]
puts "CLOCK [clone_clock_gates $cts(clone_registers)] gate copies added"
write_verilog $::env(CLONED_NETLIST)
