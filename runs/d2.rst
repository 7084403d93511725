d2: clock gate copies by region
===============================

d2 is d1 with the derivative's tree stage (``flow/compact_cts.tcl``). Before the tree
is built, each clock gate with more than ``cts(clone_registers)`` registers (400 here)
gets copies, and its registers are shared among them by place: k-means from equal
slices in x, 20 rounds. Each copy takes the original's clock, enable and test enable,
and moves to the centre of its registers like every gate.

::

   CLOCK gate u_cancel_clock_gate.u_gate: 504 registers shared among 2 copies (332, 172)
   CLOCK gate u_correlator_clock_gate.u_gate: 444 registers shared among 2 copies (194, 250)
   CLOCK gate u_fft_clock_gate.u_gate: 1194 registers shared among 3 copies (247, 622, 325)
   [INFO CTS-0901]  Latency 4882.4 - 4997.5 ps, skew 115.1 ps
   STAGE cts setup_wns_ns 0.043 setup_tns_ns 0.00 hold_wns_ns 0.101
   STAGE eco setup_wns_ns 0.056 setup_tns_ns 0.00 hold_wns_ns 0.110

The tree came 0.8 ns earlier than d1's and the flow's ``test_mode`` paths met. Sign-off's
slack check alone (modes func, shift and capture) read setup +0.831 ns and hold
+0.098 ns, 1.04 ns short of r12's +1.869 ns. The worst path is ``m_axis_tready`` to the
report buffer's entries, whose port buffer the hold repair had turned into a delay cell::

   6.2500   11.2307 v input external delay
   1.2710   12.5180 v input24353/X (sky130_fd_sc_hd__dlygate4sd3_1)
            0.8306   slack (MET)

A hold path from the same port, to a register of a branch that comes late, got its
delay on the shared port buffer, and every setup path from the port paid for it. The
tree's top still took 1.6 ns through the moved root buffer.

Fix
---

Tree trials on d2's placement (below) chose smaller gate groups, a root buffer that
stays at its pin while the tree is built, and no ``clkbuf_4`` in the tree (run d3). With
the tree's branches closer in time, no hold repair landed on the port buffer again.

Tree trials
-----------

Each trial ran the derivative's tree stage on d2's placed database alone, with the
builder's latency and the flow's mean arrival over the ``clk`` registers at ss
(parasitics from placement). The columns are the builder's range, its skew, the flow's
mean and the stage's setup figure, which is set by ``test_mode`` paths.

.. list-table::
   :header-rows: 1

   * - trial
     - change from d2
     - builder, ns
     - skew, ps
     - mean, ns
     - stage WNS
   * - d2
     - registers per gate 400
     - 4.88 to 5.00
     - 115
     - 5.17
     - +0.043
   * - t200
     - 200
     - 4.38 to 4.48
     - 96
     - 4.66
     - +0.445
   * - tfix
     - 400, root held at its pin
     - 5.33 to 5.40
     - 78
     - not timed (legalisation failed on the held root; fixed by releasing it after the tree)
     - failed
   * - tfix200
     - 200, root held
     - 4.28 to 4.35
     - 67
     - 4.53
     - +0.644
   * - t100f
     - 100, root held
     - 4.53 to 4.61
     - 83
     - 4.79
     - +0.371
   * - t200d
     - 200, buffers up to 700 um apart
     - 4.51 to 4.63
     - 116
     - 4.80
     - +0.367
   * - ttool
     - no copies of ours, the builder's own gate copies
     - 5.17 to 5.23
     - 69
     - 5.48
     - -0.158
   * - tA
     - 200, root held, leaf clusters of 30 up to 200 um
     - 4.74 to 4.83
     - 90
     - 5.03
     - -0.051
   * - tB
     - 200, root held, non-default rule on every level
     - 4.28 to 4.35
     - 67
     - 4.53
     - +0.644
   * - tC
     - 200, root held, ``clkbuf_8`` and ``clkbuf_16`` only
     - 4.15 to 4.27
     - 124
     - 4.45
     - +0.598

Groups of 100 registers gave more gates than the upper tree could reach early, and
longer wires between tree cells or larger leaf clusters made each level slower. The
non-default rule changes nothing in an estimate from placement. tC is kept.
