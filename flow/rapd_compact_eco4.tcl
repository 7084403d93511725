# COMPACT DERIVATIVE WITH ECO 4
# Read after flow/settings.tcl in place of the derivative's settings, which
# it reads first.
source [file join [file dirname [info script]] rapd_compact_spares.tcl]

# CLOCK TREE
# With ECO 4's netlist clusters of 20 gave a tree 14 to 17 levels deep,
# clk 0.9 ns later than b3's at sign-off and a setup miss at the flow's
# margin. Clusters of 16 put clk 0.06 ns under b3's (run b4).
set cts(sink_cluster) 16
