g1: the first build of the 100 MHz grade
========================================

g1 synthesized the patched RTL of release 1.1 at clk 10 ns and csr_clk 20 ns, with the
grade's flow constraints, and ran the flow's stages with r12's settings and a setup
margin of 0.3 ns in each repair (commit cdc4b12). It was stopped in the tree stage.

Synthesis
---------

Synthesis gave 23,122 cells, 1,606 more than the patched RTL at 12.5 ns, most of them in
the faster adders of the lanes, the correlator and cancellation. Its own estimate of the
layout read the clock as missed by 1.46 ns (the log lines are in ``tools/excerpts.rst``).
The estimate's latest path is the reset bound from ``csr_rst_n``, and the next the lane's
stage E4 (correlator product to ``diff_im_e4``, -1.34 ns). The same estimate gave +0.05 ns
for the patched RTL at 12.5 ns, where sign-off later read +1.87 ns, so it was taken as a
reason to look at placement, not to change the RTL.

Placement
---------

::

   STAGE place setup_wns_ns 0.465 setup_tns_ns 0.00 hold_wns_ns -9.415
   STAGE place congested gcell edges 1759

Setup was met at placement with every functional path class above +0.46 ns. Hold read
-9.4 ns from ``test_mode`` to the csr_clk registers and their reset pins. The flow
constraints time ``scan_en`` and ``test_mode`` over the tester's 40 ns, four clk cycles
and two csr_clk cycles, and moved hold back by 3 and 1 cycles. A hold multiplier counts
cycles of the launching clock unless told otherwise, so the csr_clk paths had their hold
edge moved by 10 ns instead of 20 ns, and the tree stage would have buffered every one of
them by 9 ns.

Fix
---

Both hold multipliers count cycles of the capturing clock (``-end``). The next build, g2,
read hold +0.142 ns at placement.
