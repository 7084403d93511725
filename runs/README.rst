Layout runs
===========

Every layout run of ``rapd`` is listed below, failed and dropped ones too. Runs named
r went through the whole flow as far as it got, and runs named t were trials of the
placement that stopped there. Each run that decided something has a record of its own in
this folder.

The commit is the last one before the run ended. A ``+`` marks a flow with edits that were
not committed yet; the record says where they went. WNS, TNS and hold are the flow's own
figures at the slow corner (setup) and at both corners (hold), in ns, from the last stage
that reported timing. Congestion is the count of congested gcell edges in the global route
that follows placement, unless the router failed. DRC is the router's violation count after
detailed routing. Area is cells and macros of the routed layout before fill, over the core
of 3,901,257 um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow / congestion
     - DRC
     - area (um2)
   * - r1
     - 9534439+
     - global route failed
     - +0.23 (CTS)
     - 0
     - +0.10
     - GRT-0116: 492 nets over 296 tracks in the middle bank gap
     - not routed
     - not recorded
   * - t2
     - 9534439+
     - placement
     - +1.01
     - 0
     - +0.11
     - 2,543 edges
     - not routed
     - not recorded
   * - t3
     - not recorded
     - placement, dropped
     - -7.1
     - not recorded
     - not recorded
     - not measured
     - not routed
     - not recorded
   * - t3b
     - 9c4f249+
     - placement
     - +1.18
     - 0
     - +0.11
     - 613 edges
     - not routed
     - not recorded
   * - r3
     - c6023d8+
     - global route failed
     - -0.45 (CTS)
     - -2.12
     - +0.10
     - GRT-0232: overflow 5,023
     - not routed
     - not recorded
   * - r4
     - 6c462ed+
     - finished
     - +0.47
     - 0
     - +0.10
     - 663 edges
     - 0
     - not recorded
   * - r5
     - b281f38+
     - finished
     - +0.52
     - 0
     - +0.10
     - 673 edges
     - 0
     - not recorded
   * - r6
     - 5290ef0+
     - global route failed
     - +0.37 (CTS)
     - 0
     - +0.10
     - GRT-0232: overflow 3,916
     - not routed
     - not recorded
   * - r7
     - 5290ef0+
     - ECO
     - -10.35
     - -494.73
     - +0.10
     - 1,667 edges
     - 0
     - not recorded
   * - r8
     - dfcb1b4+
     - ECO
     - +0.32
     - 0
     - +0.10
     - 1,709 edges
     - 0
     - not recorded
   * - r9
     - eb55a08+
     - ECO, whole sign-off
     - +0.33
     - 0
     - +0.10
     - 1,709 edges
     - 0 (KLayout DRC passed)
     - 1,928,314 (49.4%)
   * - r10
     - b00a41f+
     - ECO, part of sign-off
     - +0.49
     - 0
     - +0.10
     - 1,432 edges
     - 0
     - 1,934,224 (49.6%)
   * - r11
     - 1a184d8
     - ECO, part of sign-off
     - +0.44
     - 0
     - +0.10
     - 1,432 edges
     - 0
     - 1,933,318 (49.6%)
   * - r12
     - 6175b05
     - ECO, whole sign-off
     - +0.35
     - 0
     - +0.10
     - 1,870 edges
     - 0
     - 1,880,292 (48.2%)
   * - e1
     - 02ffa17
     - ECO 1 on r12's routed database, whole sign-off
     - +0.35
     - 0
     - +0.10
     - incremental, 39 nets
     - 0
     - 1,880,374 (48.2%)
   * - g1
     - bedfff6+
     - 100 MHz grade, placement, stopped in the tree stage
     - +0.47
     - 0
     - -9.42
     - 1,759 edges
     - not routed
     - not recorded
   * - g2
     - bedfff6+
     - 100 MHz grade, ECO stage, part of sign-off
     - +0.19
     - 0
     - +0.11
     - 1,786 edges
     - 0
     - not recorded
   * - g3
     - cdc4b12+
     - 100 MHz grade, ECO stage, whole sign-off
     - +0.28
     - 0
     - +0.11
     - 1,786 edges
     - 0
     - 1,877,485 (48.1%)
   * - d1
     - 6a36b9f+
     - compact derivative, ECO stage
     - -0.71 (``test_mode`` paths)
     - -16.55
     - +0.11
     - 1,561 edges
     - 0
     - not recorded
   * - d2
     - 6a36b9f+
     - compact derivative, ECO stage, slack check
     - +0.06
     - 0
     - +0.11
     - 1,561 edges
     - 0
     - not recorded
   * - d3
     - 6a36b9f+
     - compact derivative, ECO stage, whole sign-off
     - +0.80
     - 0
     - +0.10
     - 1,561 edges
     - 0
     - 60.7% of the derivative's core of 3,089,008 um2 (so9)
   * - d4
     - feb779b
     - compact derivative, ECO stage, part of sign-off
     - +0.43
     - 0
     - +0.11
     - 1,561 edges
     - 0
     - not recorded
   * - b1
     - ae46b2b+
     - compact derivative with spare cells, ECO stage, slack and clocks checks
     - +0.38
     - 0
     - +0.10
     - 1,868 edges
     - 0
     - not recorded
   * - b2
     - ae46b2b+
     - the same, spare clusters released while the tree is built; slack, clocks and electrical checks
     - +0.56
     - 0
     - +0.10
     - 1,868 edges
     - 0
     - not recorded
   * - b3
     - ae46b2b+
     - the same, repair margins 1.0 ns; whole sign-off
     - +0.58 (``test_mode`` paths)
     - 0
     - +0.10
     - 1,868 edges
     - 0
     - 60.9% of the derivative's core (so11)
   * - m1
     - 09bb2f8
     - ECO 2 on b3's routed database, metal only; whole sign-off
     - +0.58 (``test_mode`` paths)
     - 0
     - +0.10
     - not run (incremental route)
     - 0
     - as b3 (so12)
   * - e3
     - 69e0c95
     - ECO 3 on the routed databases of ECO 1, g3 and m1, metal only; one tie net each
     - as each base
     - 0
     - as each base
     - not run (incremental route)
     - 0
     - as each base (so13, so14, so15)
   * - lp2
     - c1dea78
     - the low-power revision on r12's floorplan, whole flow; whole sign-off
     - +0.153
     - 0
     - +0.102
     - 1,761 edges
     - 0
     - 48.3% (so16)
   * - lp3, first build
     - a96ce5e+
     - ``rapd_lp`` with ECO 4, leaf clusters of 20; dropped, clk 4.427 ns at ss at sign-off
     - +0.501
     - 0
     - +0.100
     - 1,761 edges
     - 0
     - not recorded
   * - lp3
     - 6a1cccd
     - ``rapd_lp`` with ECO 4, leaf clusters of 16, whole flow; whole sign-off
     - +0.674
     - 0
     - +0.108
     - 1,759 edges
     - 0
     - 302,445 um2 cells (so17)
   * - g4, first build
     - edf062b+
     - the 100 MHz grade with ECO 4, g3's settings; failed in the ECO stage (SRAM pin 0.594 ns), then clk 4.150 ns at ss at sign-off
     - +0.294
     - 0
     - +0.101
     - 1,810 edges
     - 0
     - not recorded
   * - g4
     - 6a1cccd
     - the 100 MHz grade with ECO 4, leaf clusters of 16, whole flow; whole sign-off
     - +0.387
     - 0
     - +0.109
     - 1,810 edges
     - 0
     - 309,522 um2 cells (so18)
   * - b4, first build
     - a96ce5e+
     - the compact derivative with ECO 4, b3's settings; dropped, clk 5.076 ns at ss at sign-off
     - -0.333
     - -2.27
     - +0.100
     - 2,452 edges
     - 0
     - not recorded
   * - b4
     - 6a1cccd
     - the compact derivative with ECO 4, leaf clusters of 16, whole flow; whole sign-off
     - +0.598
     - 0
     - +0.102
     - 2,452 edges
     - 0
     - 310,563 um2 cells (so19)
   * - lp4, first builds
     - af28ab2+, 6302818
     - ``rapd_lp``, lp3's stages with the ``scan_en`` pin buffered in the ECO stage: at 50 um (dropped with the threshold), then at 200 um with the decap cells out before the stage's repair; dropped, 795 hold buffers, setup +0.982 ns at sign-off
     - +0.673
     - 0
     - +0.127
     - 1,759 edges
     - 0
     - 305,556 um2 cells (so21, first pass)
   * - lp4
     - a6ab405
     - ``rapd_lp``, lp3 with one ``buf_8`` at the ``scan_en`` pin, added in a pass of its own; whole sign-off
     - +0.674
     - 0
     - +0.108
     - 1,759 edges
     - 0
     - 302,460 um2 cells (so21)
   * - g5, first builds
     - af28ab2+, 6302818
     - the 100 MHz grade, as lp4's first builds; dropped, 310 hold buffers in the second
     - +0.391
     - 0
     - +0.129
     - 1,810 edges
     - 0
     - not recorded
   * - g5
     - a6ab405
     - the 100 MHz grade, g4 with one ``buf_8`` at the ``scan_en`` pin; whole sign-off
     - +0.387
     - 0
     - +0.109
     - 1,810 edges
     - 0
     - 309,537 um2 cells (so22)
   * - b5, first build
     - af28ab2+
     - the compact derivative, the tree builder's buffer taken off the ``csr_clk`` port net, input pins over 50 um buffered; failed in the ECO stage (DPL-0036 on ``s_axis_tvalid``'s buffer)
     - +0.672 (final)
     - 0
     - +0.104
     - 2,452 edges
     - not routed again
     - not recorded
   * - b5
     - 6302818
     - the compact derivative, the tree builder's buffer taken off the ``csr_clk`` port net; whole sign-off
     - +0.672
     - 0
     - +0.105
     - 2,452 edges
     - 0
     - 316,172 um2 cells (so20)

The tree trials of ECO 4 (one mend at a time, v1 to v4 and clusters of 12 to 18 on
b4's netlist) are in eco4's record. The trials that led to r12 are listed in their records: placement trials t0 and tA to tH
in p12, clock tree trials c0 to c17 in c12, and the setup margin trials s1 and s2, which
went through the ECO stage, in r12. The tree trials gc1 and gc2 on g2's placement are in g2's
record. g1 and g2 ran the grade's files before their first commit, cdc4b12; g3 added the
leaf clusters of 24, committed in c21d5de. d1 to d3 are the compact derivative's layouts on its own
die of 3,089,008 um2 of core; they ran its files before their first commit, d002412, and
the tree trials on d2's placement are in d2's record.

Sign-off's own slack is better than the flow's, since it times each corner alone. On r9 it
gave setup +1.77 ns and hold +0.090 ns, and on r11 setup +1.71 ns (ss_100C_1v60) and hold
+0.096 ns (ff_n40C_1v95). KLayout's DRC and LVS were run on r9 only.

Records
-------

.. list-table::
   :header-rows: 1

   * - run
     - record
     - what it decided
   * - r1
     - `r1.rst <r1.rst>`_
     - the lanes must not draw the bank traffic through the middle gap
   * - t2
     - `t2.rst <t2.rst>`_
     - routability-driven placement at a density of 0.35 alone leaves the lanes under the banks
   * - t3
     - `t3.rst <t3.rst>`_
     - no fence for the FFT engine
   * - t3b
     - `t3b.rst <t3b.rst>`_
     - a 20% density limit over the channel keeps the engine in the north band
   * - r3
     - `r3.rst <r3.rst>`_
     - clock roots under their pins, and a buffer tree for scan_en
   * - r4
     - `r4.rst <r4.rst>`_
     - SRAM clock pins join the register tree after it is built
   * - r5
     - `r5.rst <r5.rst>`_
     - long wires across the gaps need buffering
   * - r6
     - `r6.rst <r6.rst>`_
     - the wire length limit stays at placement, and the middle gap widens
   * - r7
     - `r7.rst <r7.rst>`_
     - no long-wire buffering in the ECO, and SRAM read registers at their data pins
   * - r8
     - `r8.rst <r8.rst>`_
     - SRAM clock buffers stand beside the leaf buffer, not at the pin
   * - r9
     - `r9.rst <r9.rst>`_
     - the first whole sign-off and the faults it found
   * - r10
     - `r10.rst <r10.rst>`_
     - distinct names, chain ends on reset flops, fixed outline
   * - r11
     - `r11.rst <r11.rst>`_
     - a clkbuf_16 for every SRAM clock pin
   * - t0, tA to tH
     - `p12.rst <p12.rst>`_
     - a 1.0 ns data transition limit in place of 0.5 ns, and no repair kept from global placement
   * - c0 to c17
     - `c12.rst <c12.rst>`_
     - each clock gate at the centre of its registers, and leaf clusters up to 150 um
   * - s1, s2, r12
     - `r12.rst <r12.rst>`_
     - a setup margin of 0.6 ns in each repair, and r12 as the layout to sign off
   * - so6, e1, so7
     - `eco1.rst <eco1.rst>`_
     - mode ``capture`` on r12, and ECO 1: an OR gate with ``scan_en`` before each SRAM select
   * - g1
     - `g1.rst <g1.rst>`_
     - the hold multipliers of the test enables count the capturing clock's cycles
   * - g2, gc1, gc2
     - `g2.rst <g2.rst>`_
     - the grade meets 10 ns at sign-off; leaf clusters of 24 keep r12's clock latency
   * - g3, so8
     - `g3.rst <g3.rst>`_
     - the 100 MHz grade to sign off, and its path classes against r12's at 10 ns
   * - d1
     - `d1.rst <d1.rst>`_
     - r12's macro rows under a 349 um band; the stock tree is 1.7 ns later than r12's
   * - d2, tree trials
     - `d2.rst <d2.rst>`_
     - clock gate copies by region, and the tree settings of d3
   * - d3, so9
     - `d3.rst <d3.rst>`_
     - the compact derivative to sign off; the clock aim missed and why
   * - d4, so10
     - `d4.rst <d4.rst>`_
     - a second clk root for the sinks under the banks: 0.5 ns earlier, but setup falls to +0.62 ns; not kept
   * - b1
     - `b1.rst <b1.rst>`_
     - spare cells fixed before placement; the tree builder keeps off them, and the clock comes 0.38 ns late
   * - b2
     - `b2.rst <b2.rst>`_
     - clusters released while the tree is built; the clock meets its goals, but the twiddle to lane paths lose 0.39 ns
   * - b3, so11
     - `b3.rst <b3.rst>`_
     - repair margins of 1.0 ns; the base with spare cells to sign off
   * - m1, so12
     - `m1.rst <m1.rst>`_
     - ECO 2 by metal only on b3: 30 spare cells, the search by function and the transition repair with spare buffers
   * - e3, so13 to so15
     - `eco3.rst <eco3.rst>`_
     - ECO 3 by metal only on ECO 1, g3 and m1: the capture macro's ``clk1`` moved to its tie cell's HI output
   * - lp1
     - `lp1.rst <lp1.rst>`_
     - where so7's power goes, by unit and class; the changes of the low-power revision and their estimates
   * - lp2, so16
     - `lp2.rst <lp2.rst>`_
     - port gates joined to the tree beside a leaf, stage gates on the clock ahead of the unit gate, clock roots held at their pins
   * - lp3, g4, b4, so17 to so19
     - `eco4.rst <eco4.rst>`_
     - ECO 4's mends in all three layouts, the ECO stage's repair after extraction, leaf clusters of 16, the drop at 1.60 V
   * - lp4, g5, b5, so20 to so22
     - `views.rst <views.rst>`_
     - why release 1.7's hand-off views differed from flat timing, each corner's SDC, input pins buffered at the pin, the derivative's ``csr_clk`` root

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - commit
     - verdict
     - setup
     - hold
     - drop
     - DRC
     - record
   * - so1
     - r9
     - c051fdb
     - FAIL: netlist name clash, parasitics, bench reset_core
     - +1.77
     - +0.090
     - not run
     - 0
     - `r9.rst <r9.rst>`_
   * - so3
     - r11
     - e6202f9
     - PASS
     - +1.71
     - +0.096
     - 0.030%
     - 0
     - `so3.rst <so3.rst>`_
   * - so4
     - r11, rebuilt by ``make signoff`` on a clean checkout
     - 924ea61
     - PASS, record within 2%, own checks pass
     - +1.71
     - +0.096
     - 0.030%
     - 0
     - `so3.rst <so3.rst>`_
   * - so5
     - r12
     - bbda236
     - PASS, recorded
     - +1.87
     - +0.106
     - 0.030%
     - 0
     - `r12.rst <r12.rst>`_
   * - release 1.0
     - r12, rebuilt by ``make signoff`` on a clean checkout
     - d778e38
     - PASS with the release bars, record within 2%, own checks pass
     - +1.87
     - +0.106
     - 0.030%
     - 0
     - `release.rst <release.rst>`_
   * - so6
     - r12, slack check alone, modes func, shift and capture
     - 652ec5a
     - PASS (slack only)
     - +1.87
     - +0.106
     - not run
     - not run
     - `eco1.rst <eco1.rst>`_
   * - so7
     - e1 (r12 with ECO 1)
     - 2964923
     - PASS, recorded
     - +1.87
     - +0.105
     - 0.030%
     - 0
     - `eco1.rst <eco1.rst>`_
   * - release 1.1
     - r12 and e1, rebuilt by ``make signoff`` on a clean checkout
     - 7a9ce38
     - PASS with the release bars for both, record within 2%, own checks pass
     - +1.87
     - +0.105
     - 0.030%
     - 0
     - `release.rst <release.rst>`_
   * - so8
     - g3 (100 MHz grade)
     - 1e14781
     - PASS, recorded
     - +0.47
     - +0.099
     - 0.038%
     - 0
     - `g3.rst <g3.rst>`_
   * - release 1.2
     - r12, e1 and g3, rebuilt by ``make signoff`` on a clean checkout
     - a6ae025
     - PASS with the release bars for rapd_eco1 and rapd_100, record within 2%, own checks pass on both
     - +1.87 (80 MHz), +0.47 (100 MHz)
     - +0.105, +0.099
     - 0.030%, 0.038%
     - 0
     - `release.rst <release.rst>`_
   * - so9
     - d3 (compact derivative)
     - 4b3ccea
     - PASS, recorded
     - +1.11
     - +0.102
     - 0.030%
     - 0
     - `d3.rst <d3.rst>`_
   * - release 1.3
     - r12, e1, g3 and d3, rebuilt by ``make signoff`` on a clean checkout
     - 21ef1d0
     - PASS with the release bars for rapd_eco1, rapd_100 and rapd_compact, record within 2%, own checks pass on all three
     - +1.87, +0.47, +1.11
     - +0.105, +0.099, +0.102
     - 0.030%, 0.038%, 0.030%
     - 0
     - `release.rst <release.rst>`_
   * - so10
     - d4
     - feb779b
     - FAIL: electrical (transition 1.012 ns on 3 pins); stopped after slack
     - +0.62
     - not read
     - not run
     - not run
     - `d4.rst <d4.rst>`_
   * - so11
     - b3
     - f6195bd
     - PASS, without the release bars, recorded
     - +1.222
     - +0.109
     - 0.030%
     - 0
     - `b3.rst <b3.rst>`_
   * - so12
     - m1
     - 09bb2f8
     - PASS, without the release bars, recorded
     - +1.219
     - +0.110
     - 0.030%
     - 0
     - `m1.rst <m1.rst>`_
   * - release 1.4
     - r12, e1, g3, b3 and m1, rebuilt by ``make signoff`` on a clean checkout
     - d5c1d36
     - PASS with the release bars for rapd_eco1, rapd_100, rapd_compact and rapd_compact_eco2, record within 2%, own checks pass on all four
     - +1.87, +0.47, +1.222, +1.219
     - +0.105, +0.099, +0.109, +0.110
     - 0.030%, 0.038%, 0.030%, 0.030%
     - 0
     - `release.rst <release.rst>`_
   * - so13
     - e3 on m1 (``rapd_compact_eco3``)
     - ca9712b
     - PASS, without the release bars, recorded
     - +1.219
     - +0.110
     - 0.030%
     - 0
     - `eco3.rst <eco3.rst>`_
   * - so14, so15
     - e3 on ECO 1 and on g3 (``rapd_eco3``, ``rapd_100_eco3``)
     - 4a6c590
     - PARTIAL (the checks that give the recorded figures), recorded
     - +1.868, +0.472
     - +0.105, +0.099
     - not run
     - not run
     - `eco3.rst <eco3.rst>`_
   * - release 1.5
     - r12, e1, g3, b3, m1 and e3 on e1, g3 and m1, rebuilt by ``make signoff`` on a clean checkout
     - d4e01f7
     - PASS with the release bars for rapd_eco3, rapd_100_eco3 and rapd_compact_eco3, record within 2%, own checks pass on all three
     - +1.868, +0.472, +1.219
     - +0.105, +0.099, +0.110
     - 0.030%, 0.038%, 0.030%
     - 0
     - `release.rst <release.rst>`_
   * - so16
     - lp2 (``rapd_lp``)
     - c1dea78
     - PASS, without the release bars, recorded
     - +1.591
     - +0.086
     - 0.030%
     - 0
     - `lp2.rst <lp2.rst>`_
   * - release 1.6
     - r12, e1, g3, b3, m1, e3 and lp2, rebuilt by ``make signoff`` on a clean checkout
     - 2d61640
     - PASS with the release bars for rapd_lp, rapd_100_eco3 and rapd_compact_eco3, record within 2%, own checks pass on all three
     - +1.591, +0.472, +1.219
     - +0.086, +0.099, +0.110
     - 0.030%, 0.038%, 0.030%
     - 0
     - `release.rst <release.rst>`_
   * - so17
     - lp3 (``rapd_lp``)
     - 6a1cccd
     - PASS, without the release bars, recorded
     - +1.075
     - +0.105
     - 0.030%
     - 0
     - `eco4.rst <eco4.rst>`_
   * - so18
     - g4 (``rapd_100_eco4``)
     - 6a1cccd
     - PASS, without the release bars, recorded
     - +0.451
     - +0.102
     - 0.038%
     - 0
     - `eco4.rst <eco4.rst>`_
   * - so19
     - b4 (``rapd_compact_eco4``)
     - 6a1cccd; f5bece8
     - FAIL on two csr_clk goals, recorded; PASS at f5bece8, with the goals within 0.25 ns of b3's, recorded
     - +1.183
     - +0.095
     - 0.030%
     - 0
     - `eco4.rst <eco4.rst>`_
   * - so20
     - b5 (``rapd_compact_eco4``)
     - 6302818
     - PASS, without the release bars, recorded
     - +1.415
     - +0.097
     - 0.030%
     - 0
     - `views.rst <views.rst>`_
   * - so21
     - lp4 (``rapd_lp``)
     - a6ab405; first pass 6302818 on lp4's first build
     - PASS, without the release bars, recorded; the first pass (PASS, +0.982) replaced
     - +1.075
     - +0.105
     - 0.030%
     - 0
     - `views.rst <views.rst>`_
   * - so22
     - g5 (``rapd_100_eco4``)
     - a6ab405
     - PASS, without the release bars, recorded
     - +0.451
     - +0.102
     - 0.038%
     - 0
     - `views.rst <views.rst>`_

The cell count of each unit at the first synthesis and at the RTL freeze is in
`synth.rst <synth.rst>`_.
