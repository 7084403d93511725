# LOW-POWER REVISION OF THE 80 MHZ GRADE
# Read after flow/settings.tcl. r12's outline, pins, macro places and grid,
# with spare cells added after the chains and before global placement.

# SPARE CELLS
# The compact base's cluster, placed by r12's data flow: two staggered rows
# across the band, under each pin group and off the pin edge of each macro.
# Sixteen clusters a row give 42 clusters of 13 cells, about 1.9% of r12's
# 28,909 placed cells.
set spares(cells) {
    {inv_a sky130_fd_sc_hd__inv_2} {inv_b sky130_fd_sc_hd__inv_2}
    {nand sky130_fd_sc_hd__nand2_2} {nor sky130_fd_sc_hd__nor2_2}
    {andor sky130_fd_sc_hd__a21o_2} {orand sky130_fd_sc_hd__o21a_2}
    {mux sky130_fd_sc_hd__mux2_2} {tie sky130_fd_sc_hd__conb_1}
    {buffer sky130_fd_sc_hd__buf_8} {delay_a sky130_fd_sc_hd__dlygate4sd3_1}
    {delay_b sky130_fd_sc_hd__dlygate4sd3_1} {diode sky130_fd_sc_hd__diode_2}
    {flop sky130_fd_sc_hd__sdfrtp_1}
}
set spares(tie) sky130_fd_sc_hd__conb_1
set spares(padded) sky130_fd_sc_hd__conb_1
set spares(high_pins) {RESET_B}         ;# tied high; every other input low
set spares(columns) 16                  ;# band clusters a row, 141.4 um apart
set spares(band_rows) {0.3 0.7}         ;# heights in the band, as a share of its depth
set spares(pin_groups) {stream s_axis_* report m_axis_* registers s_axil_*}
set spares(pin_depth) 12.0              ;# um below the core's north edge
set spares(macro_gap) 4.0               ;# um beyond the macro's halo
set spares(row_span) 30.0               ;# um of one row that a cluster may take
set spares(search) 25.0                 ;# um above or below the cluster's place

# CLOCK TREE
# With ECO 4's netlist the tree under clusters of 20 came out 14 to 15
# levels deep and clk 0.5 ns later than r12's at sign-off. Clusters of 16
# gave 11 to 14 levels and clk within 0.01 ns of r12's (run lp3).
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
