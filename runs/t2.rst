t2: routability-driven placement at 0.35
========================================

This trial placed the netlist with routability-driven global placement at a target
density of 0.35, and stopped after the global route that estimates congestion.

::

   STAGE place setup_wns_ns 1.014 setup_tns_ns 0.00 hold_wns_ns 0.106
   STAGE place congested gcell edges 2543

The global route still found 2,543 congested gcell edges. About 4,000 lane cells were
placed below the banks, in the channel next to the write pins, so every bank read crossed
row 1. Spreading the cells alone does not keep the engine over the banks.

We kept the density of 0.35 with routability and looked for a way to hold the lanes in
the north band (t3, t3b).

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - t2
   * - WNS after placement
     - +1.36 ns
     - +1.01 ns
   * - congested gcell edges
     - global route failed
     - 2,543

The clock tree and routing were not run.
