so3: whole sign-off of layout r11
=================================

The whole sign-off ran on layout r11 at commit e6202f9, on the ECO stage's DEF and GDS and
the synthesized netlist of the frozen RTL, with ten jobs. It passed every check that
applies and recorded its figures in ``signoff.csv``. DRC took about 37 minutes of the run.

::

   PASS  structure    7 of 7 items passed, 36 s
   PASS  crossings    5 of 5 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 228 s
   PASS  bench        16 of 16 items passed, 298 s
   PASS  slack        45 of 45 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 614 s
   PASS  coverage     3 of 3 items passed, 682 s
   PASS  power        4 of 4 items passed, 689 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  mutants      2 of 2 items passed, 877 s
   PASS  lvs          12 of 12 items passed, 1246 s
   SIGNOFF PASS rapd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lines from the reports::

   drop/vccd1   0.0285 % (at most 3), 0.513 mV at u_plane_ram.u_macro (1095.03, 289.33)
   drop/vssd1   0.030222 % (at most 3), 0.544 mV at u_preamble_ram.u_macro (1724.49, 308.87)
   total        77.37 mW on the run test=workload, mode func, corner tt_025C_1v80
   port_skew/func/ss_100C_1v60/clk      0.094639 ns (at most 0.5), 0 of 326 port registers over
   port_skew/func/ss_100C_1v60/csr_clk  0.046124 ns (at most 0.75), 0 of 161 port registers over
   slew/func/tt_025C_1v80               99.845 ps (at most 150), 0 of 3265 pins over

The run before it, so2, was stopped during DRC. It had failed structure and crossings only
because the configuration did not yet list the lockup latch, the constant response bits and
the reset crossings; commit 826bb90 added them, and so3 passed both.

.. list-table::
   :header-rows: 1

   * - figure
     - so1 (r9, c051fdb)
     - so3 (r11, e6202f9)
   * - verdict
     - FAIL, 18 checks passed
     - PASS, 29 checks passed
   * - setup slack, ss_100C_1v60
     - +1.77 ns
     - +1.71 ns
   * - hold slack, ff_n40C_1v95
     - +0.090 ns
     - +0.096 ns
   * - parasitics
     - 137 nets without parasitics
     - all nets annotated
   * - logic, power, drop, gate simulation
     - could not read the netlist
     - pass
   * - static drop, worst rail
     - not run
     - 0.030%
   * - power
     - not run
     - 77.37 mW, of which SRAMs 42.07 mW
   * - mutants caught
     - not run
     - 93.3% of 30, 90% of 20 in control

Not checked by this run: the SRAMs' insides (black boxes for DRC and LVS), density rules
(sign-off's deck runs without them), and the SRAMs' timing and power beyond their
typical-only Liberty, so every path through an SRAM is an estimate.

A clean checkout of commit 924ea61 then ran ``make signoff`` end to end (run so4). It
rebuilt the synthesized netlist and the ECO stage's DEF byte for byte equal to those of
so3, gave SIGNOFF PASS with the record check comparing all 19 figures within 2% of
``signoff.csv``, and the project's own checks passed::

   PASS  drc          3 of 3 items passed, 2325 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rapd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)

The whole command took 49 minutes on ten jobs, most of it the DRC deck.

