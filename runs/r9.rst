r9: SRAM clock buffers beside their leaves, first whole sign-off
================================================================

r9 placed each SRAM clock copy beside the leaf buffer it copies. It routed with no router
violations or antenna faults and the ECO added 7 cells.

::

   STAGE place setup_wns_ns 1.341 setup_tns_ns 0.00 hold_wns_ns 0.073
   STAGE place congested gcell edges 1709
   STAGE cts setup_wns_ns 0.032 setup_tns_ns 0.00 hold_wns_ns 0.100
   STAGE route setup_wns_ns 0.298 setup_tns_ns 0.00 hold_wns_ns 0.101
   STAGE final setup_wns_ns 0.326 setup_tns_ns 0.00 hold_wns_ns 0.091
   STAGE eco setup_wns_ns 0.326 setup_tns_ns 0.00 hold_wns_ns 0.101

The first whole sign-off ran on this layout at c051fdb. Eighteen checks passed, among them
slack (setup +1.77 ns, hold +0.090 ns), clocks, electrical, routing, placement, macros,
grid, antenna, DRC and LVS. It found these faults of the layout:

- The netlist named 141 cells like nets: the 128 scan enable buffers and the 13 SRAM clock
  copies took the name of the net they drive. Yosys refused the netlist
  (``Cannot add cell `\clkbuf_leaf_11_clk_root23839_sram_68016' because a signal with the
  same name was already created``), so rtl, equiv, structure, crossings, power, ir and the
  final netlist's gate simulation could not run.
- 137 of 40,932 loaded nets had no or partial parasitics, the same nets.
- The four-state run of the project's own checks found scan_out[7:1] unknown after reset in
  functional mode. Chains 1 to 7 ended on data flops without reset.

The record check failed too, since runs/signoff.csv did not exist yet, and so did the
bench's reset_core run, which was mended in the RTL. The faults of the layout were mended
in r10.

.. list-table::
   :header-rows: 1

   * - figure
     - r9
   * - ECO setup, hold (flow)
     - +0.33 ns, +0.10 ns
   * - sign-off setup, hold
     - +1.77 ns, +0.090 ns
   * - area, utilisation
     - 1,928,314 um2, 49.4%
