r5: SRAM clock pins on copies of leaf buffers
=============================================

Each SRAM clock pin was taken off its net for the tree build and then hung on a copy of
the nearest leaf buffer of its own net, placed at the pin. The clock slew at the
registers came back within the limit.

::

   STAGE final setup_wns_ns 0.520 setup_tns_ns 0.00 hold_wns_ns 0.103
   PASS  clocks       16 of 16 items passed
   FAIL  electrical   fail slew/func/ss_100C_1v60: 37 pins over;
                      worst rebuffer1162/A 1.04 ns (at most 0.5)

The slew misses were nets of about 600 um that crossed the gaps between the macros to
reach the channel, with no buffer along them. We tried next a 400 um limit on unbuffered
wires at placement and at routing (r6).

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - sign-off clocks
     - 7 pins over
     - passed
   * - sign-off electrical
     - 28 slews
     - 37 slews
