r12: the layout without the surplus buffers, and so5
=====================================================

r12 takes the frozen RTL through a new synthesis and every layout stage with the
decisions of p12 and c12: data transitions held to 1.0 ns and every SRAM input to
0.5 ns, no repair kept from global placement, each clock gate at the centre of its
registers and leaf clusters up to 150 um.

Setup margin
------------

Without the upsizing that the old limit forced, the first build of these settings
(commit 5716eb7) gave sign-off setup +0.971 ns and hold +0.100 ns in a run of the slack,
structure, crossings, equivalence and RTL checks, all passed. Its worst path runs through
a chain of six full adders of drive 1 in lane 0. Two trials repaired setup with a margin
in each of placement, tree and routing, and were timed by sign-off's slack check alone:

.. list-table::
   :header-rows: 1

   * - trial
     - setup margin
     - placed cells
     - setup, ss
     - hold, ff
   * - first build
     - 0
     - 27,136
     - +0.971 ns
     - +0.100 ns
   * - s1
     - 1.0 ns
     - not counted
     - +1.726 ns
     - +0.088 ns
   * - s2
     - 0.6 ns
     - 28,909
     - +1.869 ns
     - +0.106 ns

s1's larger margin moved more cells and left less hold. The flow took s2's margin (commit
6175b05), and a build of that commit on the default four threads gave a DEF identical to
s2's: that is r12.

::

   STAGE place setup_wns_ns 1.271 setup_tns_ns 0.00 hold_wns_ns 0.060
   STAGE place congested gcell edges 1870
   STAGE cts setup_wns_ns 0.242 setup_tns_ns 0.00 hold_wns_ns 0.100
   STAGE route setup_wns_ns 0.394 setup_tns_ns 0.00 hold_wns_ns 0.110
   ROUTE violations 0, antenna nets 0
   ECO 7 cells added, 28 nets routed again
   ECO SRAM input transition at most 0.340 ns over 380 pins, at u_bank_ram\[1\].u_macro/addr0[1]
   STAGE eco setup_wns_ns 0.351 setup_tns_ns 0.00 hold_wns_ns 0.104

The flow's own worst paths start at ``scan_en``, which it leaves free, so its figures
sit below sign-off's, where ``scan_en`` is held by case analysis.

Cells
-----

``make layout-reports`` gives the cells that each step added, net of what later stages
removed (taps, fill and decap aside, antenna diodes counted):

.. list-table::
   :header-rows: 1

   * - step
     - r11
     - r12
   * - setup repair, buffers
     - +12,215
     - +2,155
   * - setup repair, rebuilt logic
     - +4,617
     - +2,448
   * - slew and load repair
     - +491
     - +2,045
   * - wire length repair
     - +191
     - +16
   * - clock tree and SRAM clock buffers
     - +993
     - +506
   * - hold repair
     - +674
     - +422
   * - port buffers, tie cells, scan enable tree, lockup latch
     - +413
     - +430
   * - antenna repair
     - +82
     - +183
   * - synthesized cells removed
     - -2,938
     - -741
   * - synthesized netlist
     - 22,374
     - 21,445
   * - placed cells
     - 39,112
     - 28,909

Each group over about 1,000 cells in r12 has a timing or electrical cause. The slew and
load repair holds the 1.0 ns limit at ss on nets that synthesis left with drive-1 cells
and placement stretched. The setup repair's buffers and rebuilt cones buy the 0.6 ns
margin, most of them in the lanes, the cancellation and the correlator, whose arithmetic
runs through full adders of 1.1 ns each at ss. The rebuilt logic replaces synthesized
cones (741 synthesized cells were removed), so it is not all added area.

Whole sign-off so5
------------------

The whole sign-off ran on r12 at commit bbda236, with ten jobs and
``--record``, and passed::

   PASS  slack        45 of 45 items passed, 860 s
   PASS  clocks       16 of 16 items passed, 1110 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1204 s
   PASS  mutants      2 of 2 items passed, 1365 s
   PASS  drc          3 of 3 items passed, 2645 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rapd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup/func/ss_100C_1v60   1.8688 ns, u_correlator.peak_bin[1]$_DFFE_PP0P_/Q to u_fft.twiddle_index[7]$_DFFE_PP_/D
   hold/func/ff_n40C_1v95    0.10637 ns, u_fft.fold_second_lag[4]$_DFF_P_/Q to u_correlator.lag_f1[2]$_DFF_P_/SCD
   port_skew/func/ss_100C_1v60/clk   0.053808 ns (at most 0.5), mean 3.87; 0 of 325 port registers over
   total        74.24 mW on the run test=workload, mode func, corner tt_025C_1v80
   drop/vssd1   0.030167 % (at most 3), 0.543 mV at u_preamble_ram.u_macro (1724.49, 308.87)
   die_area_um2 4.0072e+06 (at most 4.0073e+06)

The project's own checks passed on r12 in the same tree: register structure on both
netlists, all eight chains shifted, no unknown output in the four-state runs, the final
floorplan, and the IHP netlist (35,218 cells under the new constraints) with the same 55
records as the sky130 netlist over the twelve runs.

.. list-table::
   :header-rows: 1

   * - figure
     - r11, so3
     - r12, so5
   * - placed cells (sign-off's count)
     - 39,105
     - 28,902
   * - cell area
     - 359,904 um2
     - 306,878 um2
   * - power, workload at tt
     - 77.37 mW (SRAMs 42.07)
     - 74.24 mW (SRAMs 42.04)
   * - setup slack, ss
     - +1.710 ns
     - +1.869 ns
   * - hold slack, ff
     - +0.096 ns
     - +0.106 ns
   * - clk at the port registers, ss / tt / ff
     - 4.32 / not recorded / 1.59 ns
     - 3.87 / 2.14 / 1.43 ns
   * - csr_clk at the port registers, ss
     - 1.96 ns
     - 1.74 ns
   * - port register skew, clk, ss
     - 0.095 ns
     - 0.054 ns
   * - clock slew at a register, tt
     - 99.8 ps
     - 96.7 ps
   * - static drop, worst rail
     - 0.030%
     - 0.030%
   * - wire length
     - 2,125,310 um
     - 2,065,669 um
   * - coverage, lines and branches
     - 97.7%, 97.5%
     - 97.7%, 97.5%
   * - mutants caught, all and control
     - 93.3%, 90%
     - 100%, 90% (93.3%, 90% by the main bench alone)
   * - DRC, LVS
     - 0, clean
     - 0, clean

Not checked by this run: the SRAMs' insides, the density rules, and the SRAMs' timing
and power beyond their typical-only Liberty. The bench took 40.1 s over its twelve runs,
at sign-off's guide of 40 s, while other runs shared the machine.
