r7: 120 um middle gap
=====================

With the middle gap at 120 um the layout routed clean and finished at +0.32 ns setup and
+0.09 ns hold. The ECO stage then repaired the extracted layout with long-wire buffering
and broke the SRAM read paths.

::

   STAGE final setup_wns_ns 0.319 setup_tns_ns 0.00 hold_wns_ns 0.089
   ECO 673 cells added, 2770 nets routed again
   STAGE eco setup_wns_ns -10.348 setup_tns_ns -494.73 hold_wns_ns 0.103

An SRAM drives its read data after the falling edge, so the register that takes them has
half a cycle, and the ECO's long-wire buffering broke those half-cycle paths. The ECO now
repairs without long-wire buffering, and each SRAM read register is moved to its data pin
after placement, so that the full-cycle wire lies behind it. Both were run in r8 and
committed in eb55a08.

.. list-table::
   :header-rows: 1

   * - figure
     - r7 finished
     - r7 ECO
   * - setup WNS
     - +0.32 ns
     - -10.35 ns
   * - setup TNS
     - 0
     - -494.73 ns
   * - cells added
     - none
     - 673
