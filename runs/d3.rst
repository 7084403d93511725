d3: the derivative's layout, and its whole sign-off so9
=======================================================

d3 is d2 with the tree settings that the trials of d2's record chose
(``flow/rapd_compact.tcl``): copies for every clock gate of more than 200 registers,
the root buffers held at their pins while the tree is built and released before
legalisation, and ``clkbuf_8`` and ``clkbuf_16`` alone in the tree. The floorplan,
grid, scan and placement are d1's. Its files were committed as d002412 and 24a6e9c; the
copies were moved into ``flow/gate_clones.tcl`` afterwards, and the layout rebuilt from
that file is byte for byte d3.

::

   CLOCK gate u_fft_clock_gate.u_gate: 1194 registers shared among 6 copies
   CLOCK 11 gate copies added
   [INFO CTS-0901]  Latency 4149.1 - 4273.2 ps, skew 124.2 ps
   STAGE cts setup_wns_ns 0.598 setup_tns_ns 0.00 hold_wns_ns 0.102
   STAGE route setup_wns_ns 0.689 setup_tns_ns 0.00 hold_wns_ns 0.109
   ROUTE violations 0, antenna nets 0
   ECO SRAM input transition at most 0.345 ns over 380 pins, at u_bank_ram\[0\].u_macro/addr1[3]
   STAGE eco setup_wns_ns 0.802 setup_tns_ns 0.00 hold_wns_ns 0.102

The port buffer of ``m_axis_tready`` is a ``buf_6`` again, and that path is no longer
among the worst.

Sign-off
--------

The whole sign-off so9 (configuration ``signoff/rapd_compact.toml`` of commit 4b3ccea,
without its goals, which were stated from its figures afterwards, run with
``--record``) passed every check in 41 minutes on ten jobs::

   PASS  equiv        6 of 6 items passed, 258 s
   PASS  frozen       2 of 2 items passed, 430 s
   PASS  slack        66 of 66 items passed, 751 s
   PASS  clocks       24 of 24 items passed, 1003 s
   PASS  rtl          6 of 6 items passed, 1082 s
   PASS  power        4 of 4 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 1249 s
   PASS  lvs          12 of 12 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 2430 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=21516 die_area_um2=3.1883e+06 core_area_um2=3.089e+06 cell_area_um2=3.1457e+05
            wire_length_um=2.5163e+06 power_mw=79.718 period_ns=12.5 setup_slack_ns=1.1122 hold_slack_ns=0.10218 ...
   SIGNOFF PASS rapd_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The equiv and rtl checks compare the routed netlist, with its eleven gate copies,
with the synthesized netlist and the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 with ECO 1 (so7)
     - d3 (so9)
   * - die
     - 2,282.41 x 1,755.70 um, 4.007 mm2
     - 2,282.41 x 1,396.90 um, 3.188 mm2
   * - setup slack, ss
     - +1.868 ns
     - +1.112 ns
   * - hold slack, ff
     - +0.105 ns
     - +0.102 ns
   * - power, workload at tt
     - 74.25 mW, clock 7.2 mW
     - 79.72 mW, clock 8.98 mW
   * - wire length
     - 2.067 m
     - 2.516 m
   * - static IR drop
     - 0.030%
     - 0.030% (``vssd1``, at ``u_preamble_ram``), 0.029% (``vccd1``)
   * - routed utilisation
     - 48.2%
     - 60.7%
   * - clk arrival at the registers, ss, tt, ff
     - 3.870, 2.136, 1.426 ns
     - 4.161, 2.314, 1.544 ns
   * - clk port register skew, ss
     - 0.054 ns
     - 0.079 ns

Worst path
----------

The worst setup path runs from the twiddle register ``u_fft.u_twiddle.re[1]`` to
lane 0's stage E5, +1.112 ns. The twiddle value fans out to both lanes' partial
products over 2.6 ns of buffers and wire, and the capturing register's gate copy comes
0.5 ns earlier than the launching one's (the clock paths part at the second level of the
tree). The path loses 0.76 ns against r12's +1.869 ns, under half of it, so it was not
changed.

Clock latency
-------------

The plan's aim was a mean ``clk`` arrival under 3.0 ns at ss. d3 reaches 4.161 ns,
0.29 ns later than r12. The clock report (``make compact-clock-report``) gives the
limits. The tree's branch points lie at the centre of all its sinks, which span the band
and the channel under the banks, so the second and third levels stand in the middle
bank gap (1,115, 898 and 1,185, 772 um) and the wire to the band turns back north 420 um.
Every branch is then balanced to the slowest, and the gate copies in the band carry up to
three delay cells (0.7 ns) in one place. The ``clk`` pin is at x = 410 um, 1,860 um from
the east end, fixed by r12's pin order. A shorter tree needs a trunk of our own along the
band with taps down the bank gaps, built before the tree and listed to the builder, with
the gated branches then balanced by us; that was not tried in this release.

Gate copies and equivalence
---------------------------

The project's equivalence check proved the placed netlist before the tree (CI), but left
the gate copies undecided on every netlist that holds them: the routed netlist, and the
placed database with the copies made again (``make compact-equivalence``), in each of
the five job settings that were tried (tools/excerpts.rst, Compact derivative). An
undecided proof is no pass, so the target stays out of ``make compact-checks`` and is
listed open. The copies rest on sign-off's equiv and rtl checks.
