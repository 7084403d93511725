t3b: a density limit over the channel
=====================================

This trial kept routability-driven placement at 0.35 and added a placement blockage with
a maximum density of 20% over the channel between the macro rows, for global placement
only. The limit leaves room in the channel for the write and read registers, and keeps
the lanes in the north band over the banks.

::

   STAGE place setup_wns_ns 1.182 setup_tns_ns 0.00 hold_wns_ns 0.107
   STAGE place congested gcell edges 613

.. list-table::
   :header-rows: 1

   * - figure
     - t2
     - t3b
   * - WNS after placement
     - +1.01 ns
     - +1.18 ns
   * - congested gcell edges
     - 2,543
     - 613

The limit was kept (floorplan(channel_density), committed in fcd7093). It is removed
after global placement, since later checks would take it for a hard blockage over the
taps. The clock tree and routing were run next in r3.
