g3: the 100 MHz grade, and its whole sign-off so8
==================================================

g3 is g2 with leaf clusters of 24 registers in the tree (``flow/rapd_100.tcl``). Its
files were committed as c21d5de; the whole sign-off so8 ran the configuration of commit
1e14781.

::

   STAGE place setup_wns_ns 0.746 setup_tns_ns 0.00 hold_wns_ns 0.142
   STAGE place congested gcell edges 1786
   STAGE cts setup_wns_ns 0.501 setup_tns_ns 0.00 hold_wns_ns 0.100
   STAGE route setup_wns_ns 0.354 setup_tns_ns 0.00 hold_wns_ns 0.107
   ROUTE violations 0, antenna nets 0
   STAGE final setup_wns_ns 0.281 setup_tns_ns 0.00 hold_wns_ns 0.106
   ECO 4 cells added, 54 nets routed again
   ECO SRAM input transition at most 0.324 ns over 380 pins, at u_bank_ram\[1\].u_macro/addr0[2]
   STAGE eco setup_wns_ns 0.280 setup_tns_ns 0.00 hold_wns_ns 0.106

Unlike r12's, the flow's worst paths are functional ones, since ``scan_en`` and
``test_mode`` are timed over four cycles: the flow read +0.28 ns where sign-off read
+0.47 ns.

Path classes
------------

The classes that the 100 MHz plan named, at ss with the flow's slow extraction and the
grade's functional constraints (``make grade-path-classes``; with
``PATH_CLASS_LAYOUT=build/rapd`` the same report times r12's layout at 10 ns):

.. list-table::
   :header-rows: 1

   * - class
     - r12 at 10 ns
     - g3
   * - stream input (``s_axis_tvalid``)
     - -0.232 ns, to the capture clock gate's enable
     - +0.712 ns, to ``u_capture.ready_q``
   * - ``m_axis_tready``
     - -0.518 ns, to the report FIFO's entries
     - +0.509 ns
   * - lanes
     - -0.808 ns, correlator product to stage E4
     - +0.293 ns, twiddle to stage E5
   * - cancellation
     - -0.752 ns
     - +0.375 ns
   * - ``peak_bin`` to ``twiddle_index``
     - -0.831 ns
     - +0.553 ns
   * - report output
     - +0.810 ns
     - +0.901 ns
   * - AXI4-Lite in and out
     - +2.470 ns and +5.552 ns
     - +1.974 ns and +5.459 ns

Synthesis at 10 ns built the adders of stages E4 and E5 and of cancellation for speed
(1,606 cells more than at 12.5 ns), and timing-driven placement at 10 ns kept the
capture and report logic under their pins. No class needed a change of the RTL, so the
grade has no register slice and its ports behave as release 1.1's.

Clock latency
-------------

The project's check (``make grade-check-latency``) measures the mean arrival at the port
registers in one session a corner, on both layouts:

::

   PASS  clk      ss port registers  3.889 ns, reference 3.848 ns, difference +0.041 (at most 0.25)
   PASS  csr_clk  ss port registers  1.728 ns, reference 1.753 ns, difference -0.025 (at most 0.25)
   PASS  clk      tt port registers  2.125 ns, reference 2.106 ns, difference +0.019 (at most 0.25)
   PASS  csr_clk  tt port registers  0.937 ns, reference 0.954 ns, difference -0.017 (at most 0.25)
   PASS  clk      ff port registers  1.417 ns, reference 1.404 ns, difference +0.013 (at most 0.25)
   PASS  csr_clk  ff port registers  0.624 ns, reference 0.631 ns, difference -0.007 (at most 0.25)
   LATENCY CHECK PASS

Sign-off's mean over all registers, which its port budgets count from, gave clk 3.915,
2.173 and 1.454 ns and csr_clk 1.714, 0.940 and 0.629 ns at ss, tt and ff, within
0.045 ns of r12's, and the configuration's six latency goals passed.

Sign-off
--------

so8 passed every check::

   PASS  slack        66 of 66 items passed, 434 s
   PASS  clocks       24 of 24 items passed, 948 s
   PASS  power        4 of 4 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  lvs          12 of 12 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 2477 s
   PASS  goals        16 of 16 items passed, 0 s
   figures: ... synth_cells=23115 ... cell_area_um2=3.0411e+05 ... power_mw=92.554 period_ns=10
            setup_slack_ns=0.47182 hold_slack_ns=0.098605 ...
   SIGNOFF PASS rapd_100: 30 passed; not applicable: rebuilt, levels, faults, record

Its 17 recorded figures are in ``runs/signoff.csv``. The whole run took 41 minutes on
ten jobs, most of it the DRC deck.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (so7, 80 MHz)
     - g3 (so8, 100 MHz)
   * - setup slack, ss
     - +1.868 ns of 12.5 ns
     - +0.472 ns of 10 ns
   * - hold slack, ff
     - +0.105 ns
     - +0.099 ns
   * - power, workload at tt
     - 74.25 mW (SRAMs 6 mW each)
     - 92.55 mW (SRAMs 7.5 mW each, 52.5 mW; clock 9.1 mW)
   * - static IR drop
     - 0.030%
     - 0.038%
   * - synthesized cells
     - 21,516
     - 23,115
   * - placed cells, taps and fill aside
     - 28,915
     - 31,060
   * - cell area
     - 306,959 um2
     - 304,113 um2
   * - port register skew, clk, functional mode, ss
     - 0.054 ns
     - 0.211 ns
   * - clock slew at the registers, tt
     - not recorded here
     - 108 ps

Port register skew rose from 0.054 to 0.211 ns within the 0.5 ns that sign-off allows
in the functional mode. Sign-off names ``u_preamble_ram.read_q[7]`` at 3.704 ns against a
mean of 3.915 ns: it is the first flop of scan chain 0, behind ``scan_in[0]``, and an
SRAM read register at the preamble macro's data pins. The project's report, which leaves
the scan ports out, puts the registers of the functional ports between 3.808 and 3.918 ns
at ss.

Port skew
---------

``make grade-clock-trace`` (``flow/clock_trace.tcl``, added after the release run of
commit a6ae025 and run on that run's layouts) groups the registers of ``clk`` by their
branch at the sixth cell from the port and traces the clock path of named registers,
at ss with the flow's extraction, whose arrivals differ from sign-off's by a few ps on
the mean (3.910 against 3.915 ns)::

   TRACE corner ss clk registers 3097 mean mid arrival 3.910 ns
   TRACE branch clkbuf_4_0_0_clk_root29551         at depth 6:   96 registers, mid arrival mean 3.757 min 3.696 max 3.848 ns
   TRACE branch clkbuf_4_1_0_clk_root29551         at depth 6:  109 registers, mid arrival mean 3.679 min 3.638 max 3.790 ns
   TRACE branch clkbuf_4_2__f_clk_root29551        at depth 6: 1073 registers, mid arrival mean 3.880 min 3.808 max 3.909 ns
   TRACE branch clkbuf_4_3_0_clk_root29551         at depth 6:  522 registers, mid arrival mean 3.924 min 3.844 max 3.951 ns
   TRACE branch clkbuf_leaf_0_clk_root29551        at depth 6: 1297 registers, mid arrival mean 3.959 min 3.878 max 3.997 ns
   TRACE register u_preamble_ram.read_q[7]$_DFF_P_ at 1799.5,541.3 early 3.464 late 3.829 mid 3.646 ns
   TRACE   clkbuf_4_1_0_clk_root29551         sky130_fd_sc_hd__clkbuf_16 at 1325.7,503.2     fanout  2 late 2.314 delay 0.436 ns
   TRACE   clkbuf_5_1_0_clk_root29551         sky130_fd_sc_hd__clkbuf_8  at 1693.7,76.2      fanout  2 late 2.624 delay 0.296 ns
   TRACE   clkbuf_6_2_0_clk_root29551         sky130_fd_sc_hd__clkbuf_8  at 1698.8,73.4      fanout  2 late 2.999 delay 0.375 ns
   TRACE   clkbuf_7_6__f_clk_root29551        sky130_fd_sc_hd__clkbuf_16 at 1763.6,76.2      fanout  5 late 3.468 delay 0.467 ns
   TRACE   clkbuf_leaf_18_clk_root29551       sky130_fd_sc_hd__clkbuf_4  at 1777.0,538.6     fanout  2 late 3.828 delay 0.342 ns
   TRACE register u_preamble_ram.read_q[0]$_DFF_P_ at 1625.2,541.3 early 3.528 late 3.899 mid 3.714 ns
   TRACE   clkbuf_5_2_0_clk_root29551         sky130_fd_sc_hd__clkbuf_16 at 1482.6,315.5     fanout  2 late 2.747 delay 0.423 ns

The register sits in the tree's lightest branch. The 109 registers under
``clkbuf_4_1_0``, around the preamble macro in the south-east, arrive 0.23 ns before the
mean of all 3,097 on average, and every one of them at least 0.12 ns before it. The
branch has as many levels as its neighbours, but a light load, so that its levels are
faster: its level-5 buffer
``clkbuf_5_1_0`` stands 5 um from the one it drives and takes 0.296 ns, where the same
level of the neighbouring path to ``read_q[0]`` takes 0.423 ns, and the leaf buffer in
front of ``read_q[7]`` drives two registers. No register of a functional port lies in
that branch: their latest is 3.790 ns there against 3.808 ns for the earliest functional
port register. The scan port ``scan_in[0]`` reaches ``read_q[7]``, so sign-off counts it
as a port register.

The same trace on r12 (run by hand with r12's layout and SDC, not a target) puts the
register at a mid arrival of 3.731 ns against a mean of 3.861 ns, in a branch whose
level-4 buffer drives one branch of 40 registers at 3.750 ns on average, 0.11 ns before
the mean. The two trees group the south-east corner differently; the grade's was built
with leaf clusters of 24 registers, which this trace does not separate from the other
changes of the grade as a cause.

A buffer or a delay cell on the output of ``clkbuf_4_1_0`` after the tree (``insert_buffer``
on the leaf side, as for useful skew) would move the branch towards the mean. It was not
done: the skew is within sign-off's 0.5 ns, touches only a scan port and the SRAM read
registers, and the released layout stays as signed off.

Not checked here: power with glitches, since the activity comes from a run without cell
delays. The shift views were compared with flat timing after the release run
(``runs/handoff.rst``, Shift views against flat timing).
