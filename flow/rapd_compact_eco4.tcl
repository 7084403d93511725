# COMPACT DERIVATIVE WITH ECO 4
# Read after flow/settings.tcl in place of the derivative's settings, which
# it reads first.
source [file join [file dirname [info script]] rapd_compact_spares.tcl]

# CLOCK TREE
# With ECO 4's netlist clusters of 20 gave a tree 14 to 17 levels deep,
# clk 0.9 ns later than b3's at sign-off and a setup miss at the flow's
# margin. Clusters of 16 put clk 0.06 ns under b3's (run b4).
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

# CLOCK ROOT
# Under clusters of 16 the csr_clk tree came out one level deeper than b3's
# and 0.02 ns over the derivative's arrival goal at ss. The tree builder's
# own buffer on the csr_clk port net, in front of the flow's root buffer,
# is taken out. clk keeps its buffer, so that its arrival stays near b3's.
set cts(port_buffer_removed) {csr_clk}
