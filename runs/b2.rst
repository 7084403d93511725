b2: spare clusters released while the tree is built
====================================================

b2 is b1 with the clusters set to placed before ``clock_tree_synthesis`` and fixed again
before legalisation (``flow/compact_cts.tcl``). The spare cells' places were the same
before and after the tree stage (all 416 compared in the DEFs).

::

   [INFO CTS-0901]  Latency 4324.8 - 4426.9 ps, skew 102.0 ps
   STAGE route setup_wns_ns 0.580 setup_tns_ns 0.00 hold_wns_ns 0.112
   ROUTE violations 0, antenna nets 0

Sign-off's slack, clocks and electrical checks (``--out build/signoff/s2_timing``) passed,
with a mean ``clk`` arrival of 4.238, 2.356 and 1.571 ns, within the goals, but::

   figures: period_ns=12.5 setup_slack_ns=0.71894 hold_slack_ns=0.10079

Cause
-----

The worst paths run from the twiddle table to lane 0's last adder stage. The twiddle
registers sit behind the FFT gate's third copy and are launched at 4.488 ns, and the lane
registers behind the gate itself capture at 4.027 ns a cycle later. The two branches
share the tree only down to its second level (1.49 ns of common path, 0.14 ns of
reconvergence credit), so the late and early derates take about 0.3 ns more than the
repairs' 0.6 ns margin leaves for. In d3 the same class ended at +1.04 ns. The class
loses 0.39 ns against d3 and misses the target of d3's slack less 0.2 ns.

Fix
---

The repairs after the tree and after global routing aim at 1.0 ns for the base
(``flow/rapd_compact_spares.tcl``), so that the class keeps d3's margin at sign-off:
run b3.
