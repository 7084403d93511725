e3: ECO 3 by metal only on ECO 1, g3 and ECO 2
================================================

e3 is ECO 3's stage (``flow/eco3.tcl``, ``make eco3-layout``) on the three routed
databases that release 1.5 ships: ECO 1's (``build/rapd_eco1``), g3's
(``build/rapd_100/eco``) and ECO 2's (``build/rapd_compact_eco2/eco``). It ties the
capture macro's unused ``clk1`` high by moving its tie net's driver from the
``sky130_fd_sc_hd__conb_1`` LO output to the same cell's HI output. Each stage takes
under 30 seconds.

Stage
-----

The three bases were routed alike at the tie cell, which sits above the capture macro at
(38.64, 440.64) um, about 420 um from ``clk1`` on the macro's south edge. The stage
drops the one path of the wire that lands on LO (the ``L1M1_PR`` via), moves the
driver, and lets the router connect HI. The router cuts the met1 run back over the tie
cell and adds a jog and a via to HI; on g3 and ECO 2 it also draws the two minimum-area
patches of the net's met3 vias afresh, shifted, and the stage puts the base's patches
back. The output of ECO 2's base::

   ECO3 tie net net29306 from u_capture_ram.u_macro_29314/LO to u_capture_ram.u_macro/clk1
   ECO3 wire of net29306: 26 paths, 1 on the LO pin dropped
   ECO3 dropped li1 ROUTED {point 39790 441150} {via L1M1_PR}
   ECO3 router violations 0, antenna nets 0
   ECO3 patch met3 ROUTED {point 3220 431035} {rect 40 -150 575 150} restored as rect -385 -150 385 150
   ECO3 patch met3 ROUTED {point 3220 20690} {rect 40 -150 575 150} restored as rect -385 -150 385 150
   ECO3 routed net29306: 25 paths kept, 1 cut back over the tie cell, 0 lost, 3 added, 1 on HI, 0 on LO
   ECO3 cut back met1 ROUTED {point 27370 441150} {point 39790 441150}
   ECO3 added met1 ROUTED {point 38870 441150} {point 38870 441830}
   ECO3 added met1 ROUTED {point 27370 441150} {point 38870 441150}
   ECO3 added li1 ROUTED {point 38870 441830} {via L1M1_PR}
   ECO3 other nets changed by the router: 0
   ECO3 fill shapes 314838 before, 0 removed beside the net, 314838 after
   ECO3 setup_slow 0.5772 ns, base 0.5772 ns
   ECO3 hold_fast 0.1009 ns, base 0.1009 ns

.. list-table::
   :header-rows: 1

   * - layout
     - base
     - tie net
     - paths kept
     - patches restored
     - other nets, cells, fill
     - worst slacks in the flow's timing
   * - ``build/rapd_eco3``
     - ECO 1
     - net24770
     - 27 of 28 (1 cut back)
     - 0
     - unchanged
     - equal to 0.1 ps
   * - ``build/rapd_100_eco3``
     - g3
     - net23402
     - 21 of 22 (1 cut back)
     - 2
     - unchanged
     - equal to 0.1 ps
   * - ``build/rapd_compact_eco3``
     - ECO 2
     - net29306
     - 25 of 26 (1 cut back)
     - 2
     - unchanged
     - equal to 0.1 ps

The project's rerouting check compares each DEF with its base's and finds only the tie
net changed: its LO pin replaced by HI of the same cell, 2 routing lines removed and 3
added. Its planted faults (another net moved, a cell moved, the base itself) are caught,
and it fails on ECO 2's DEF against b3's (89 other nets).

Sign-off
--------

so13 is the whole sign-off of ``rapd_compact_eco3`` without the release bars, at commit
ca9712b (42 minutes on 10 jobs): SIGNOFF PASS, 30 checks passed, figures recorded::

   PASS  equiv        6 of 6 items passed, 614 s
   PASS  lvs          12 of 12 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 2544 s
   PASS  goals        21 of 21 items passed, 0 s
   SIGNOFF PASS rapd_compact_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check gave 0 changes in base layers, ports, pins, pin order and outline,
and its goals read cells added, removed, resized and moved 0 and nets rerouted 1. Setup
+1.2194 ns, hold +0.11015 ns, 80.411 mW and 0.030% of drop are so12's to the last
digit.

so14 (``rapd_eco3``) and so15 (``rapd_100_eco3``) ran the checks that give the recorded
figures (lock, design, bench, size, placement, routing, power, slack, sdc, constrained,
exceptions) with ``--record``, one after the other, since a record run rewrites
``runs/signoff.csv``. so14 gave setup +1.8684 ns, hold +0.10535 ns and 74.248 mW, so7's
figures. The whole sign-offs of both are those of the release run.

Own checks
----------

``make eco3-checks``, ``grade-eco3-checks`` and ``compact-eco3-checks`` passed on the
three layouts at commit 69e0c95: register structure, scan shift with the SRAM select
watch (13 selects at 1 at every edge, the tied ``csb1`` left out), four-state,
floorplan, the 55 records of the 12 bench runs equal to the IHP netlist's (ECO 1's for
both grades, ECO 2's for the derivative, with its 7 extra runs), the IHP enable proof on
the 80 MHz grade, g3's port register latency within 0.049 ns of r12's, the SRAM clock
check and the rerouting check, each with its planted faults caught.

The SRAM clock check fails on each of release 1.4's four netlists on one pin, as
``make sram-clocks-release-1.4`` requires::

   FAIL u_capture_ram.u_macro/clk1: tied low by u_capture_ram.u_macro_24778/LO on net24770
   SRAM CLOCKS FAIL build/rapd_eco1/rapd.v: 1 of 14 clock pins neither on the clk tree nor tied high
   FAIL u_capture_ram.u_macro/clk1: tied low by u_capture_ram.u_macro_23410/LO on net23402
   FAIL u_capture_ram.u_macro/clk1: tied low by u_capture_ram.u_macro_29314/LO on net29306

(ECO 1, g3, and both b3 and ECO 2), and passes on the ECO 3 netlists::

   PASS u_capture_ram.u_macro/clk1: tied high by u_capture_ram.u_macro_29314/HI on net29306
   SRAM CLOCKS PASS build/rapd_compact_eco3/rapd.v: 14 clock pins, 13 on the clk tree, 1 tied high
   FAULT tie_low: u_bank_ram[0].u_macro/clk0 moved to net29282 (_1752__29290/LO): caught, tied low by _1752__29290/LO on net29282
   FAULT other_clock: u_preamble_ram.u_macro/clk1 moved to clknet_leaf_7_csr_clk_root33262 of the csr_clk tree, depth 6: caught
   FAULT high_to_low: u_capture_ram.u_macro_29314/HI on net29306 replaced by LO: caught

What stays unchecked
--------------------

No simulation shows the open word line or its fix, since the kit's Verilog model acts
only on clock edges; the fix rests on the macro's SPICE netlist, read and not simulated.
The full-die pictures of the ECO 3 layouts are those of their bases, since the change is
under a micron of metal at one cell.
