p12: where the 15,000 inserted cells of r11 came from
=====================================================

Layout r11 placed 39,112 cells (taps, fill and decap aside, antenna diodes counted) on a
synthesized netlist of 22,374. ``scripts/inserted_cells.py`` compares the stage databases
of r11 and gives the added cells by step and type. Two groups stand out::

   place: 36783 cells, 15974 added, 1558 removed, 4059 resized, 341,414 um2
     +  12733 setup repair, buffers: buf_1 4784, inv_4 1182, buf_2 1154, inv_2 1106
     +   1909 setup repair, rebuilt logic: inv_1 348, xor2_1 314, xnor2_1 258, nand2_1 222
   cts: 38636 cells, 5698 added, 3845 removed, 5049 resized, 357,473 um2
     +   3050 setup repair, rebuilt logic: xnor2_1 595, nand2_1 511, inv_1 338, inv_2 276
     +    980 clock tree: clkbuf_4 771, clkbuf_16 123, clkbuf_8 86

Setup repair proper inserted only 1,408 buffers at placement. The other 11,300 were kept
from the two repair passes of timing-driven global placement, made at an overflow of 0.3
on rough places::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 66789.057 um^2 (+26.31%)
   [INFO GPL-0106] Timing-driven: worst slack -7.362538e-08

Two causes fed that pass. ``scan_en`` was held out of repair during global placement, so
its unbuffered net of 3,265 loads showed 73 ns of delay and the whole clock read as missed.
And ``set_max_transition 0.5`` over the whole block at the slow corner put 2,868 nets over
their limit once placed: most drivers that synthesis had sized for the estimate break
0.5 ns at ss with a few loads. The limit was written to hold the SRAM pins to their views'
0.5 ns and reached every net.

The rebuilt logic (4,617 cells over placement and the tree) is setup repair writing
cones anew, at placement and again after the tree shifted the clocks, mostly in the
transform engine, the cancellation and the correlator. It replaced 2,938 synthesized
cells, so it adds fewer cells than it shows. The 980 clock buffers are the subject of
record c12.

Trials
------

Each trial took the r11 scan stage (commit 6663e95 with the options below added to
``flow/place.tcl``) through placement, four threads. Cells are those of the placed
database, area the movable cell area; WNS and hold are the flow's figures at placement,
in ns, and congestion is the count of congested gcell edges of the global route that
follows.

.. list-table::
   :header-rows: 1

   * - trial
     - placer keeps its repairs
     - scan_en and test_mode during placement
     - transition limit
     - cells
     - area (um2)
     - WNS
     - hold
     - congestion
   * - t0 (r11)
     - yes
     - free
     - 0.5 ns
     - 36,783
     - 341,414
     - +0.828
     - +0.084
     - 1,432
   * - tA
     - no
     - free
     - 0.5 ns
     - 32,692
     - 348,071
     - +0.802
     - +0.076
     - 1,945
   * - tB
     - yes
     - held at 0
     - 0.5 ns
     - 36,216
     - 335,771
     - +1.403
     - +0.094
     - 1,569
   * - tC
     - no
     - held at 0
     - 0.5 ns
     - 33,548
     - 340,304
     - +1.091
     - +0.105
     - 1,916
   * - tD
     - no
     - held at 0
     - 1.5 ns
     - 25,082
     - 271,266
     - +0.849
     - +0.158
     - 1,819
   * - tE
     - yes
     - held at 0
     - 1.5 ns
     - 26,250
     - 273,297
     - +0.795
     - +0.129
     - 1,308
   * - tF
     - no
     - held at 0
     - 1.0 ns
     - 26,305
     - 280,737
     - +0.842
     - +0.126
     - 1,779
   * - tG
     - no
     - held at 0
     - 1.25 ns
     - 25,549
     - 274,701
     - +0.686
     - +0.131
     - 1,776
   * - tH
     - yes
     - held at 0
     - 1.0 ns
     - 26,722
     - 278,563
     - +0.986
     - +0.114
     - 1,158

Without the transition limit's pull, the placer's own repair and the held scan enable
move the count by 3,000 cells at most; with it, the limit is the cause. At 0.5 ns the
repair buffers or upsizes nearly every net that leaves a cell of drive 1.

Decisions
---------

* Data transitions are held to 1.0 ns at the slow corner, two thirds of the cells' own
  1.5 ns, which keeps delays off the edge of the cells' tables and costs 1,200 cells more
  than 1.5 ns. The SRAM inputs keep 0.5 ns: the flow's copy of the SRAM views now gives each
  input pin that limit itself, since the view's default reached no input pin in the timer,
  and the ECO stage fails above it. Its first runs on the new limits failed there, at
  0.929 ns on a preamble data pin, 2.020 ns on a bank data pin and 1.108 ns on a bank
  address pin behind an ECO hold buffer, which led to the explicit pin limits and to a
  second transition repair after the ECO's hold repair.
* Placement holds ``scan_en`` and ``test_mode`` at 0 while it places, and keeps none of
  its own repair passes, so that buffering is done once, on the final places. tH, which
  keeps them, estimated less congestion, but it was not routed; the chosen setting routed
  without violations in r12.

Unchecked: the trials were judged at placement; only the chosen settings went through
routing (layout r12).
