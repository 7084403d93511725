# 100 MHZ GRADE WITH ECO 4
# Read after flow/settings.tcl in place of the grade's settings, which it
# reads first.
source [file join [file dirname [info script]] rapd_100.tcl]

# CLOCK TREE
# With ECO 4's netlist the grade's clusters of 24 gave a tree 14 to 18
# levels deep and clk 0.28 ns later than r12's at sign-off, over the top's
# 0.25 ns. Clusters of 16 put clk within 0.04 ns of r12's (run g4).
set cts(sink_cluster) 16

# PORT BUFFERS
# The placement's scan enable tree left the scan_en pin of layouts lp3 and
# g4 driving a 0.5 mm wire along the north edge, which the block's timing
# view gives only as a lumped pin load: the top timed the pin's driver up
# to 0.02 ns slower than flat timing. The error grows with the square of
# the wire's length, and the other inputs' loads lie within 0.12 mm of
# their pins, so the ECO stage buffers any input pin whose farthest load
# lies more than 200 um from it.
set route(port_wire) 200
