r10: distinct names, chain ends on reset flops, fixed outline
=============================================================

r10 is the first layout of the frozen RTL, which added a reset synchroniser to the capture
(3,264 registers, 233,441 um2 of cells). It was run from synthesis with three changes to
the flow:

- Every cell that the flow inserts has a name apart from its net's: clkbuf_sram_N on
  clknet_sram_N, scan_en_buffer_L_N on scan_en_L_N, and CLOCK_root_buffer on CLOCK_root.
  Every stage now fails before it saves a database in which a cell shares its name with a
  net.
- Every scan chain ends on the flop with an asynchronous reset or set that lies nearest
  the end of its part, never on a synchroniser's flop. Chain 1 had none and took one from
  chain 2.
- The die is fixed at 2282.41 x 1755.70 um in the settings, which gives 45.3% starting
  utilisation.

::

   SCAN chain 1 takes its end from chain 2
   SCAN 8 chains of 407 to 409 flops, spread 0.5% of the mean
   STAGE place setup_wns_ns 0.828 setup_tns_ns 0.00 hold_wns_ns 0.084
   STAGE place congested gcell edges 1432
   STAGE cts setup_wns_ns 0.234 setup_tns_ns 0.00 hold_wns_ns 0.100
   STAGE route setup_wns_ns 0.534 setup_tns_ns 0.00 hold_wns_ns 0.106
   ROUTE violations 0, antenna nets 0
   STAGE eco setup_wns_ns 0.494 setup_tns_ns 0.00 hold_wns_ns 0.103

The netlist now reads in Yosys with the kit's Liberty, the four-state run and the scan
shift run of the netlist pass, and sign-off's parasitics, equiv and rtl checks pass. Of the
checks that were run, electrical failed on one pin:

::

   fail slew/func/ss_100C_1v60: 1 pins over; worst u_preamble_ram.u_macro/clk1 0.5208 ns (at most 0.5)

The preamble sits at the south-east, and no register of the clk tree stands near its read
port's clock pin, so the nearest leaf buffer was 957 um away. The clkbuf_8 beside it drove
0.121 pF, most of it wire, and gave 0.334 ns at its own output and 0.497 ns at the pin in
the flow's extraction. A clkbuf_16 in its place gave 0.351 ns at the pin, so every SRAM
clock pin gets a clkbuf_16 in r11.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
     - r10
   * - cells sharing a name with a net
     - 141
     - 0
   * - loaded nets without full parasitics
     - 137
     - 0
   * - unknown scan_out bits after reset
     - 7
     - 0
   * - sign-off setup, hold
     - +1.77 ns, +0.090 ns
     - +1.71 ns, +0.097 ns
   * - sign-off electrical
     - passed
     - 1 pin over

Structure and crossings failed on entries that the sign-off configuration lacks (see r11).
Power, ir, gate simulation, DRC and LVS were not run.
