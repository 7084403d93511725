b1: spare cells in the compact derivative, with d3's tree
=========================================================

b1 is d3's flow (commit ae46b2b) with the spare-cell stage added after the chains are
stitched (``flow/compact_scan.tcl``, ``flow/spare_cells.tcl``). The stage fixed 32
clusters of 13 cells before global placement::

   SPARE cluster band_a0        at (46.5 1139.7) um, 13 cells
   ...
   SPARE cluster pins_registers at (1521.7 1370.9) um, 13 cells
   SPARE cluster macro_preamble at (1645.9 538.6) um, 13 cells
   SPARE 32 clusters, 416 cells, 3884 um2: 1.90% of the 21925 cells and 1.56% of their area, taps aside

Placement and route
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - d3
     - b1
   * - placement slack (flow), ns
     - +1.333
     - +0.689
   * - congested gcell edges after placement
     - 1,561
     - 1,868
   * - tree builder's ``clk`` latency, ns
     - 4.149 to 4.273
     - 4.540 to 4.674
   * - router violations
     - 0
     - 0

Placement repair ends at the flow's 0.6 ns margin, so its slack says little. Routing
was clean.

Sign-off's slack and clocks checks
----------------------------------

On the routed layout (slack and clocks only, ``--out build/signoff/s1_timing``)::

   PASS  slack        66 of 66 items passed, 145 s
   PASS  clocks       24 of 24 items passed, 230 s
   figures: period_ns=12.5 setup_slack_ns=1.0017 hold_slack_ns=0.11103

Setup is within 0.2 ns of d3's +1.112 ns, but the mean ``clk`` arrival is 4.544, 2.529
and 1.678 ns at ss, tt and ff, over the goals of 4.29, 2.39 and 1.59 ns.

Cause
-----

The tree's first branch buffer went to (1166, 938) um in the middle bank gap, 1,185 um
of wire from the root at the pin, and one half of the tree came back west from there to
the capture corner (d3: first branch at (686, 1262) um in the band). Two trees built on
b1's placement gave the cause:

.. list-table::
   :header-rows: 1

   * - spare clusters while the tree is built
     - latency, ns
     - first branch, um
   * - fixed (b1)
     - 4.540 to 4.674
     - (1166, 938)
   * - removed
     - 4.325 to 4.432
     - (830, 1248)
   * - left placed, not fixed
     - 4.325 to 4.427
     - (830, 1248)

The tree builder keeps its cells off fixed instances over a wider area than they cover,
so the fixed clusters alone cost 0.2 ns. The other 0.17 ns against d3 is the placement
that flowed around them.
