r4: first routed layout
=======================

With the clock roots under their pins, the scan_en tree and the lighter gaps, r4 routed
with no router violations and no antenna faults, and finished at +0.47 ns setup and
+0.10 ns hold. Sign-off's timing checks on it gave:

::

   PASS  slack        45 of 45 items passed
   FAIL  clocks       fail slew/func/tt_025C_1v80: 297.22 ps (at most 150),
                      u_capture_ram.read_q[8]$_DFF_P_/CLK; 7 of 3261 pins over
   FAIL  electrical   fail slew/func/ss_100C_1v60: 28 pins over;
                      worst rebuffer19788/A 0.9623 ns (at most 0.5)

The SRAM clock pins were held off the nets while the tree was built, and each was then
hung on the nearest leaf of its own net. That leaf then drove the wire to the SRAM as well
as its registers, and the clock edge at those registers slowed (u_capture_ram.read_q[8] at
297 ps). In r5 each SRAM clock pin gets a copy of that leaf buffer instead, so the leaf
keeps its own load. The 28 data pins over the slew limit, worst a repair buffer's input at
0.96 ns, were taken up in r5 and r6.

.. list-table::
   :header-rows: 1

   * - figure
     - r4
   * - setup, hold after finishing
     - +0.47 ns, +0.10 ns
   * - router violations
     - 0
   * - sign-off slack
     - passed
   * - sign-off clocks
     - failed, 7 pins at up to 297 ps
   * - sign-off electrical
     - failed, 28 slews
