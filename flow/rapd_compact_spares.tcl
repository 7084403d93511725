# COMPACT DERIVATIVE WITH SPARE CELLS
# Release 1.4's base: layout d3's settings, read first, with spare cells
# added after the chains and the repair margins below.
source [file join [file dirname [info script]] rapd_compact.tcl]

# SPARE CELLS
# One cluster holds what the likely fixes need: gates for a new term or
# enable, a mux, a buffer for about a millimetre of met3 or met4, delay cells
# for hold, a flop of the design's own scan type with asynchronous reset, an
# antenna diode and the tie cell. Clusters lie in two staggered rows across
# the band, under each pin group and off the pin edge of each macro.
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
set spares(columns) 11                  ;# band clusters a row, 205.6 um apart
set spares(band_rows) {0.3 0.7}         ;# heights in the band, as a share of its depth
set spares(pin_groups) {stream s_axis_* report m_axis_* registers s_axil_*}
set spares(pin_depth) 12.0              ;# um below the core's north edge
set spares(macro_gap) 4.0               ;# um beyond the macro's halo
set spares(row_span) 30.0               ;# um of one row that a cluster may take
set spares(search) 25.0                 ;# um above or below the cluster's place

# REPAIR MARGINS
# With d3's 0.6 ns the base's twiddle to lane paths came out at +0.72 ns at
# sign-off, 0.39 ns under d3's +1.11 ns: their launch and capture branches
# share the tree only down to its second level, so the derate takes about
# 0.3 ns more than the flow's margin allows for. The tree and route repairs
# aim at 1.0 ns.
set cts(setup_margin) 1.0
set route(setup_margin) 1.0
