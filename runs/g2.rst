g2: the grade met at sign-off, and the csr_clk tree one level deeper
=====================================================================

g2 is g1 with the hold multipliers of the test enables counted in the capturing clock's
cycles. It went through every stage of the flow in two and a half minutes on four
threads.

::

   STAGE place setup_wns_ns 0.746 setup_tns_ns 0.00 hold_wns_ns 0.142
   STAGE place congested gcell edges 1786
   STAGE cts setup_wns_ns 0.478 setup_tns_ns 0.00 hold_wns_ns 0.101
   STAGE route setup_wns_ns -0.238 setup_tns_ns -0.69 hold_wns_ns 0.108
   ROUTE violations 0, antenna nets 0
   STAGE final setup_wns_ns 0.190 setup_tns_ns 0.00 hold_wns_ns 0.061
   ECO 20 cells added, 228 nets routed again
   STAGE eco setup_wns_ns 0.190 setup_tns_ns 0.00 hold_wns_ns 0.105

Sign-off's slack, clocks, electrical and constraint checks passed (setup +0.489 ns at ss,
hold +0.100 ns at ff, every port budget met), and so did its size, placement, macros,
frozen, grid, routing, antenna, power and IR checks: 92.55 mW on the workload at tt and
0.038% of drop.

Clock latency
-------------

The grade must keep r12's clock latency within 0.25 ns at every corner, so that the top's
clock balance stays. Sign-off's mean arrival at the registers:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - r12 (so5)
     - g2
     - difference
   * - clk, ss
     - 3.870 ns
     - 4.038 ns
     - +0.168 ns
   * - clk, tt
     - 2.136 ns
     - 2.244 ns
     - +0.108 ns
   * - clk, ff
     - 1.426 ns
     - 1.501 ns
     - +0.075 ns
   * - csr_clk, ss
     - 1.738 ns
     - 2.050 ns
     - +0.312 ns
   * - csr_clk, tt
     - 0.962 ns
     - 1.124 ns
     - +0.162 ns
   * - csr_clk, ff
     - 0.639 ns
     - 0.750 ns
     - +0.111 ns

csr_clk missed at ss. Its 161 gated registers cover the same box as r12's 160
(x 1,430 to 1,677 um, y 1,575 to 1,738 um), and its gate and root stand within 20 um of
r12's, but the tree builder put three levels of clkbuf_16 under the gate where r12 has one
before the leaves, and padded the ungated branch with a chain of clkbuf_4 to match.
The clk tree came 0.26 ns later than r12's at the tree stage as well.

Tree trials
-----------

Two trials rebuilt the tree on g2's placement, each with one of the tree settings that
decide the number of levels, and were judged by ``flow/clock_report.tcl`` after the tree
stage (median arrival at ss, estimated wires):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk
     - csr_clk
     - setup after the tree
   * - r12
     - none
     - 4.242 ns
     - 1.907 ns
     - not comparable
   * - g2
     - none
     - 4.499 ns
     - 2.251 ns
     - +0.478 ns
   * - gc1
     - leaf clusters of 24 registers in place of 20
     - 4.335 ns
     - 1.910 ns
     - +0.501 ns
   * - gc2
     - leaf clusters up to 200 um across in place of 150 um
     - 5.197 ns
     - 2.264 ns
     - +0.012 ns

Fewer, larger leaf clusters let the builder drop the extra level under the csr_clk gate
and one level on the deepest clk branches. Wider clusters gave longer leaf wires, which
the builder balanced with more levels. The grade takes leaf clusters of 24 (g3); the
leaf buffers are clkbuf_16, which drive 24 registers within the clock slew limit.
