r1: first placement at a density of 0.55
========================================

The first run of the full netlist placed it timing driven at a target density of 0.55,
with no limit over the channel between the macro rows. Placement and the clock tree met
timing, and global routing failed after the tree.

::

   STAGE place setup_wns_ns 1.358 setup_tns_ns 0.00 hold_wns_ns 0.116
   STAGE cts setup_wns_ns 0.226 setup_tns_ns 0.00 hold_wns_ns 0.100
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion sat in the gap between the two middle banks, where 492 nets had to pass
through 296 tracks. The placer had packed the lanes close to the banks' write pins, so the
bank read and write buses crossed row 1 through that one gap. The clock root was put at the
centre of the registers, at (1123.5, 1215.4).

We tried next to spread the cells with routability-driven placement (t2).

.. list-table::
   :header-rows: 1

   * - figure
     - r1
   * - WNS after placement
     - +1.36 ns
   * - nets through the middle gap
     - 492 on 296 tracks
   * - global route
     - failed

Nothing after global routing was run.
