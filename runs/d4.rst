d4: a second clk root for the sinks under the banks, not kept
=============================================================

d4 is d3 with ``cts(channel_root)`` set (commit feb779b). The ``clk`` sinks whose pin
lies under the banks' top edge (y = 1,035.8 um) leave the root net for a second root
buffer beside the first on the port net, so the tree builder builds them a tree of their
own, and the band's tree no longer has its branch points in the middle bank gap (run
record d3, Clock latency)::

   CLOCK 80 clk sinks under the banks' top edge (y 1035.8 um) on clk_channel_root
   [INFO CTS-0901]  Latency 3670.5 - 3771.0 ps, skew 100.5 ps
   STAGE cts setup_wns_ns 1.050 setup_tns_ns 0.00 hold_wns_ns 0.101
   ROUTE violations 0, antenna nets 0
   STAGE eco setup_wns_ns 0.432 setup_tns_ns 0.00 hold_wns_ns 0.105

In the trial on d2's placement the split at the banks' bottom edge moved 79 sinks and
gave 3.90 to 3.98 ns; at the top edge one gate copy in the middle gap moved too, and the
band's tree rose out of the gap (3.67 to 3.77 ns).

The project's latency report on the routed layout gives a mean ``clk`` arrival of
3.597 ns at ss over all registers (d3: 4.105 ns), under r12's 3.87 ns but over the
plan's aim of 3.0 ns.

Sign-off
--------

The whole sign-off so10 was stopped after its timing and electrical checks::

   FAIL  electrical   25 of 28 items passed, 1022 s
         fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew26267/A 1.012 ns (at most 1), ANTENNA_49/DIODE 1.012 ns (at most 1)
   PASS  slack        66 of 66 items passed, 1023 s

Setup fell to +0.621 ns at ss, on the path from ``u_bank_ram[2].read_q[4]`` to
``u_correlator.product_re_sum[8]``, and lane 0's stage E4 to E5 gave +0.662 ns. The
bank read register sits on the band's tree, launched at 3.81 ns, and the correlator's
gate captures at 3.49 ns: the two branches part at the first level under the root
(common path 1.23 ns), so the late and early derates act on 2.6 ns of clock path each.
The class loses 1.25 ns of r12's +1.869 ns, more than half, and the fix at its cause is
a tree whose gated branches share more of their path, which was not built in this
release. A repair buffer on a diode's net also broke the 1 ns transition limit by
12 ps.

Fix
---

None in this release. ``cts(channel_root)`` stays in the tree stage, set to 0, and d3
is the derivative's layout.
