r6: 400 um wire limit at placement and routing
==============================================

Against the long gap crossings of r5, repair buffered every wire over 400 um, after
placement and again on the global routes. Global routing then failed in the middle gap,
which most nets between the lanes and the channel pass through.

::

   STAGE cts setup_wns_ns 0.369 setup_tns_ns 0.00 hold_wns_ns 0.101
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 3916.
   [ERROR GRT-0232] Routing congestion too high.

The limit stays at placement only (place(max_wire)), repair on the global routes keeps
20% of the slew and load limits in hand instead, and the two middle banks stand 120 um
apart instead of 60 um, since most nets between the lanes and the channel pass between
them (floorplan(centre_gap)). Both went into eb55a08 and were first run in r7.
