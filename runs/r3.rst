r3: clock tree on the t3b placement
===================================

r3 took the t3b placement through the clock tree and routing. The tree builder moved the
clk root to the centre of its registers, over the middle gap of row 1, setup went negative
after the tree, and global routing overflowed. scan_en left 1.29 ns of slew: its buffer
tree (buf_4, 24 loads each) had been built on the places of the first, quick placement and
kept out of repair, and the final placement had moved its loads away.

::

   CLOCK clk: root clk_root26273 at (1129.9 1302.1) for 3087 registers
   STAGE cts setup_wns_ns -0.452 setup_tns_ns -2.12 hold_wns_ns 0.100
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 5023.
   [ERROR GRT-0232] Routing congestion too high.

Each clock now enters at a root buffer 10 um below its north edge pin, and the tree is
built from there. scan_en gets its buffer tree after placement, from the final places, in
groups of 20 loads behind a buf_8. The gaps between macros, which hold few cells and no pins of their
own, lose 5% of their routing capacity instead of the rows' 15 to 45%. All three went
into fcd7093 and were first run in r4.

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r4
   * - clk root
     - (1129.9, 1302.1)
     - (410.1, 1733.5)
   * - WNS after the tree
     - -0.45 ns
     - +0.14 ns
   * - global route
     - overflow 5,023, failed
     - routed, 0 router violations
