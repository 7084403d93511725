c12: the depth of the clk tree
==============================

``flow/clock_report.tcl`` walks each clock tree from its port at ss_100C_1v60 on the
extracted ECO stage (``make layout-reports``). On r11 the clk tree had 959 cells in 15
levels, and every level cost 0.24 to 0.40 ns::

   level   cells    in_ns   out_ns delay_ns  types
   1           1 0.10-0.10 0.46-0.46    0.359  clkbuf_16 1
   2           1 0.47-0.47 0.79-0.79    0.318  clkbuf_16 1
   3           1 0.79-0.79 1.19-1.19    0.403  clkbuf_16 1
   7           6 2.01-2.21 2.22-2.64    0.293  clkbuf_16 2, clkbuf_8 3, sdlclkp_2 1
   12        146 3.25-4.25 3.52-4.60    0.348  clkbuf_8 12, clkbuf_16 44, clkbuf_4 89, sdlclkp_1 1
   13        478 3.52-4.31 3.87-4.67    0.326  clkbuf_16 18, clkbuf_4 439, clkbuf_8 21
   14        186 3.87-4.33 4.24-4.79    0.318  clkbuf_8 6, clkbuf_4 173, clkbuf_16 7
   CLOCK clk: 959 tree cells, 3110 sinks, sink levels 12 to 16, latency min 4.288 median 4.546 max 4.819 ns

Levels 1 to 3 are single buffers: the root under the pin at the west end of the north
edge, the tree's own root beside it, and a buffer that drives the wire into the die. The
depth below them has two causes:

* Seven of the eight unit clock gates clock 2,900 of the 3,097 registers. The tree
  builder builds each gate's own tree from the gate and balances the rest against the
  deepest, the transform engine's: 1,194 registers over 1,330 x 1,040 um, from the lanes in
  the north band to the crossbar registers at the bank pins. The builder reported
  ``clk reaches a clock gate or divider 2595.6 ps before its last register``. The placer
  had left all eight gates in a heap near (1,340, 1,330), up to 700 um from the centre
  of their registers.
* Leaf clusters were held to 60 um across, which at this density gives about four
  registers each: 777 leaf buffers, most of them clkbuf_4 in levels 13 and 14.

The sinks that set the depth are the transform engine's registers and, after them, the
read registers and clock pins of the south row's SRAMs, whose clock buffers stand beside
the nearest leaf and drive up to 960 um.

Trials
------

All on the placement of trial tF of p12 (commit 6663e95 with the tree options added),
four threads, judged by the tree builder's own figures after the tree. Latency is the
builder's range over the sinks at ss; WNS is the flow's after the tree and its repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock cells
     - depth
     - latency (ns)
     - WNS
   * - c0
     - as r11
     - 801
     - 11-15
     - 4.10-4.20
     - +0.269
   * - c1
     - leaf clusters up to 150 um
     - 492
     - 13-16
     - 4.57-4.64
     - +0.310
   * - c6
     - each gate moved to the centre of its registers
     - 813
     - 10-14
     - 4.09-4.20
     - +0.258
   * - c9
     - c6 and leaf clusters up to 150 um
     - 411
     - 10-14
     - 4.01-4.14
     - +0.418
   * - c8
     - a trunk buffer at the centre of the registers
     - 802
     - 13-17
     - 4.54-4.64
     - +0.244
   * - c7
     - c6 and the trunk
     - 814
     - 12-16
     - 4.81-4.93
     - -0.001
   * - c3
     - the trunk, trees built below it and below each gate apart
     - 112 on the trunk
     - 10-11
     - 3.72-3.75 below the trunk
     - -1.666
   * - c2
     - c3 with 150 um clusters
     - 81 on the trunk
     - 9
     - 3.26-3.27 below the trunk
     - -1.327
   * - c5
     - buffers at most 500 um apart
     - 854
     - 15-20
     - 5.21-5.32
     - -0.204
   * - c13
     - c9 and copies of the clock gates (12 made)
     - 485
     - 13-16
     - 4.18-4.24
     - +0.283
   * - c14
     - c9 without clkbuf_4
     - 473
     - 11-15
     - 4.08-4.16
     - +0.420
   * - c15
     - c9 with a skew limit of 0.3 ns
     - 459
     - 11-12
     - 4.39-4.45
     - +0.299
   * - c16
     - c9 aiming at 0.24 ns of slew
     - 327
     - 9-10
     - 4.21-4.25
     - +0.544
   * - c17
     - c9 aiming at 0.30 ns of slew
     - 371
     - 11-14
     - 3.97-4.07
     - +0.657

The trunk did not help. Built from the source, the tree treats the trunk as one more level;
built below it and below each gate apart, the gated trees are not balanced against the
rest, and setup failed after the tree by 1.3 to 1.7 ns. Fewer, larger levels (c16, c17)
take about as long as more, smaller ones: the time goes into crossing the die. c17 reached
241 ps of slew at the registers at ss, too near sign-off's 150 ps at tt.

Decision
--------

Each clock gate moves to the centre of the registers it clocks before the tree is built,
and leaf clusters may span 150 um (c9). The tree has half the cells. In r12, extracted::

   CLOCK clk: 490 tree cells, 3110 sinks, sink levels 11 to 15, latency min 3.881 median 4.055 max 4.138 ns
   CLOCK csr_clk: 26 tree cells, 167 sinks, latency median 1.840 max 1.853 ns

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60, flow's extraction
     - r11
     - r12
   * - clk tree cells
     - 959
     - 490
   * - clk latency, median / max
     - 4.546 / 4.819 ns
     - 4.055 / 4.138 ns
   * - clk spread over the sinks
     - 0.531 ns
     - 0.257 ns
   * - csr_clk latency, median
     - 2.055 ns
     - 1.840 ns

The latency stays about 4 ns at ss because the clock enters at the die's north-west corner
and the transform engine's single gate must reach 1,194 registers across the north band
and down to the bank pins: about 1.9 ns to reach the gate and 2.1 ns below it. Lowering it
further needs the engine's registers behind more than one gate, which is an RTL change,
or a clock pin nearer the centre of the north edge, which the pin order does not allow.
