r11: a clkbuf_16 for every SRAM clock pin
=========================================

r11 is r10 with a clkbuf_16 for each SRAM clock pin, beside the leaf buffer nearest to the
pin. The flow is that of 1a184d8, and every stage from the floorplan was rerun, since the
settings changed. Placement gave the same figures as in r10.

::

   CLOCK u_preamble_ram.u_macro/clk1 on clkbuf_sram_12 beside clkbuf_leaf_56_clk_root21704, 957 um away
   STAGE place setup_wns_ns 0.828 setup_tns_ns 0.00 hold_wns_ns 0.084
   STAGE place congested gcell edges 1432
   STAGE cts setup_wns_ns 0.214 setup_tns_ns 0.00 hold_wns_ns 0.100
   STAGE route setup_wns_ns 0.361 setup_tns_ns 0.00 hold_wns_ns 0.104
   ROUTE violations 0, antenna nets 0
   STAGE final setup_wns_ns 0.438 setup_tns_ns 0.00 hold_wns_ns 0.103
   GRID vccd1 static IR drop 0.15% fed at its met5 pins, 1.21% fed at the strap ends
   ECO 1 cells added, 20 nets routed again
   ECO violations 0, antenna nets 0
   STAGE eco setup_wns_ns 0.438 setup_tns_ns 0.00 hold_wns_ns 0.103

Global routing finished without overflow, and detailed routing with no violation. The
preamble's read clock pin now sees 0.316 ns of slew in the flow's extraction.

Sign-off ran equiv, rtl, structure, crossings, parasitics, slack, clocks, electrical,
routing, antenna, placement, macros and grid on the ECO stage's layout. Eleven passed.
Two failed on entries that the sign-off configuration lacks, not on the layout:

::

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_7
                      fail constant_output: 3 constant outputs not listed under [[allow]]
                      what = "constant_output": s_axil_bresp[0], s_axil_rresp[0], s_axil_rresp[1]
   FAIL  crossings    fail unlisted/func: 11 crossings with no [[crossing]] entry:
                      csr_rst_n (asynchronous) to u_csr_reset_sync.sync_q[0] (clk), ...

The lockup latch of chain 7 is the scan design's, the response bits are zero by the
specification (reads always answer OKAY, writes OKAY or SLVERR), and the crossings are the
reset pins into the reset synchronisers and the reset-seen synchronisers. Both checks could
not run on r9.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - setup, ss_100C_1v60
     - +1.711 ns
     - +1.710 ns
   * - hold, ff_n40C_1v95
     - +0.097 ns
     - +0.096 ns
   * - electrical
     - 1 pin over
     - passed
   * - worst SRAM clock pin slew, ss (flow)
     - 0.497 ns
     - 0.316 ns
   * - clk latency, ss
     - 4.32 ns
     - 4.32 ns
   * - spread of clk arrivals at registers, ss
     - 0.383 ns
     - 0.383 ns
   * - port skew
     - 0.099 ns
     - 0.095 ns
   * - utilisation (sign-off)
     - 49.58%
     - 49.56%
   * - wire length
     - 2,117,879 um
     - 2,125,311 um

The project's own four-state, scan shift, register structure and final floorplan checks
pass on the ECO stage's netlist and DEF. The spread of clk arrivals is wider than r9's
0.247 ns, between SRAM read registers at the bank and plane data pins; no check bounds it,
and hold holds +0.096 ns. Power, ir, gate simulation, the bench, DRC and LVS were not run.
