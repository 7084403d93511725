# 100 MHZ GRADE
# Read after flow/settings.tcl. The floorplan, pins, grid, scan and clock
# tree settings are release 1.1's, so the grade drops into the same place
# of the top.

# PLACEMENT, CLOCK TREE, ROUTING
# Setup repair margin. On layout r12 the flow's margin of 0 gave +0.971 ns
# at sign-off and 0.6 ns gave +1.869 ns, so sign-off reads about 0.97 ns
# better than the flow at margin 0 and gains 1.5 ns per ns of margin.
set place(setup_margin) 0.3
set cts(setup_margin) 0.3
set route(setup_margin) 0.3

# CLOCK TREE
# r12's method and settings but for the leaf clusters. With clusters of 20
# the grade's tree under the csr_clk gate took one level more than r12's,
# and clk came 0.26 ns later than r12's after the tree; clusters of 24 put
# both within 0.1 ns of r12's, so the top's clock balance stays.
set cts(sink_cluster) 24

# POWER GRID
set pdn(sram_power) 0.0075             ;# W each at 100 MHz, for the drop estimate
