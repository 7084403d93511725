# 100 MHZ GRADE WITH ECO 4
# Read after flow/settings.tcl in place of the grade's settings, which it
# reads first.
source [file join [file dirname [info script]] rapd_100.tcl]

# CLOCK TREE
# With ECO 4's netlist the grade's clusters of 24 gave a tree 14 to 18
# levels deep and clk 0.28 ns later than r12's at sign-off, over the top's
# 0.25 ns. Clusters of 16 put clk within 0.04 ns of r12's (run g4).
set cts(sink_cluster) 16
