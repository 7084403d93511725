views: the hand-off comparison of release 1.7, layouts lp4, g5 and b5, and so20 to so22
=====================================================================================

Release 1.7's run stopped ``make handoff-compare`` at its first failing view, and its
derivative was signed off against clock-arrival goals widened after b4 missed release
1.6's. This record finds the cause of the view differences, compares every view of the
three packages, and lays the three layouts out again once for both points: lp4
(``rapd_lp``), g5 (``rapd_100_eco4``) and b5 (``rapd_compact_eco4``), four threads each.
so20, so21 and so22 are their whole sign-offs with ``--record``.

Every view of release 1.7
-------------------------

On release 1.7's layouts (commit af28ab2, with ``handoff-compare`` changed to run on
past a failed view), the comparison failed on three views of the 18::

   rapd_lp        shift tt_025C_1v80:  BEYOND  scan_en input setup: flat 31.996, top 31.969, top-flat -0.027 ns
                                       BEYOND  scan_en input hold: flat 0.623, top 0.656, top-flat +0.033 ns
   rapd_100_eco4  shift ss_100C_1v60:  BEYOND  scan_en input setup: flat 25.876, top 25.846, top-flat -0.030 ns
                                       BEYOND  scan_en input hold: flat 1.171, top 1.207, top-flat +0.035 ns
   rapd_100_eco4  shift tt_025C_1v80:  BEYOND  scan_en input hold: flat 0.636, top 0.667, top-flat +0.030 ns

Every other view of the three packages passed, all six of ``rapd_compact_eco4``'s among
them.

Cause
-----

The worst hold path from ``scan_en`` on lp3 in the shift mode at tt, flat and through
the view, both without derate:

.. list-table::
   :header-rows: 1

   * - term
     - flat timing
     - top with the view
     - top - flat
   * - reference register's clock arrival (input delay 0)
     - 2.1227 ns (``u_fft.g_lane[0].u_lane.im_carry_e5[32]``)
     - 2.1409 ns (``u_report.entry_q[1][10]``)
     - +18.2 ps
   * - port driver, ``buf_4`` on 0.059 pF
     - 0.0675 ns, on the extracted net
     - 0.0781 ns, on the lumped pin load
     - +10.6 ps
   * - tables and slews
     -
     -
     - +4 ps
   * - hold slack
     - 0.6234 ns
     - 0.6563 ns
     - +33 ps

Two causes add up:

* The views. The hand-off SDC of each mode was written once, on the slow corner's
  parasitics, so its port delays counted at every corner from the register at the slow
  corner's mean clock arrival. Flat timing reads the constraints at each corner and takes
  that corner's own register. At tt and ff the slow corner's register arrives 18 to 20 ps
  from the corner's mean, so every ``clk`` port of ``rapd_lp`` differed by that much at
  tt and ff, in both modes (``s_axis_tdata`` hold +0.018 ns at tt, +0.020 ns at ff), and
  the ``csr_clk`` ports by 3 ps. It made the top's hold optimistic by that much at those
  corners.
* The layouts. The placement's scan enable tree left the ``scan_en`` pin of lp3 and g4
  driving the top of the tree 0.51 and 0.56 mm away along the north edge, with 0.05 pF of
  wire. The view can give that only as a lumped pin load of 0.060 pF, on which the top
  times the pin's driver 10 to 35 ps slower than flat timing does on the extracted net:
  35 ps at ss on g4, where the reference register is the same on both sides. b4's
  ``scan_en`` pin drives a buffer at the pin, and every other input of the three layouts
  has its first load within 0.12 mm of its pin.

Changes
-------

* ``flow/handoff_sdc.tcl`` writes a mode's SDC at any corner, and with
  ``HANDOFF_SDC_PER_CORNER`` release 1.8's packages hold ``sdc/rapd_func_<corner>.sdc``
  and ``sdc/rapd_shift_<corner>.sdc``, each on its corner's parasitics, in place of one
  file a mode. The comparison reads the corner's file.
* ``make handoff-compare`` compares every view of each package with ``-k`` and all three
  packages whatever the earlier ones give, and fails at the end if any view failed.
* The ECO stage buffers each input pin, clocks aside, whose farthest load lies more than
  ``route(port_wire)`` from it, with ``route(port_buffer)`` (``buf_8``) at the pin, and
  holds the pin's net, in a pass of its own after the stage's first repair has been
  placed and routed. The decap cells are out for that pass, as for the SRAM pin pass, and
  the fill puts them back. The three layouts set 200 um: the error grows with the square
  of the wire's length, and the other inputs' loads lie within 0.12 mm.

Two first builds were dropped. At 50 um the pass also caught ``s_axis_tvalid`` (68 um)
and ``scan_in[7]`` (115 um) on b5, and the buffer found no site among the decap cells of
the pin rows (DPL-0036). With 200 um and the decap cells taken out before the first
repair, that repair padded narrow hold endpoints into the freed area: 795 hold buffers on
lp4 and 310 on g5 against 7 and 1, and lp4's whole sign-off (run so21, first pass) gave
setup +0.982 ns against lp3's +1.075 and 66.155 mW against 66.015. It was stopped there
and the pass moved after the repair.

Clock root of the derivative
----------------------------

b4's ``csr_clk`` tree took one level more than b3's under the clusters of 16 (run record
eco4): 1.850, 1.019 and 0.680 ns at ss, tt and ff against release 1.6's goals of at most
1.83, 1.02 and 0.68 ns. Both trees start with a buffer that the tree builder puts on the
port net in front of the flow's root buffer, which already takes the clock at the pin,
0.22 ns at ss that isolates nothing more. With ``cts(port_buffer_removed) {csr_clk}`` the
derivative's CTS stage takes it out for ``csr_clk`` after the build, and the port drives
the root buffer. ``clk`` keeps its buffer, so that its arrival stays near b3's. The tree
is otherwise b4's (flow's tree report at ss, late derate):

.. list-table::
   :header-rows: 1

   * - layout
     - ``csr_clk`` tree cells
     - sink levels
     - latency median at ss (flow)
   * - b3
     - 26
     - 6 to 7
     - 1.845 ns
   * - b4
     - 35
     - 7 to 8
     - 1.943 ns
   * - b5
     - 34
     - 6 to 7
     - 1.723 ns

The report of inserted cells (``make compact-eco4-layout-reports``) fails on b5 as on b4,
since it knows no step for the 384 spare cells; it is no check of the release.

Layouts
-------

Placement is unchanged on all three. lp4 and g5 are lp3 and g4 with one ``buf_8`` at the
``scan_en`` pin, added in the ECO stage; b5 changes from the CTS stage on and gets no port
buffer. Flow figures at the end of the ECO stage:

.. list-table::
   :header-rows: 1

   * - layout
     - port buffers
     - cells in the netlist
     - WNS, ns
     - hold, ns
     - DRC, antenna nets
   * - lp4
     - ``scan_en``, farthest load 513 um
     - 28,790 (lp3 28,789)
     - +0.674 (lp3 +0.674)
     - +0.108 (+0.108)
     - 0, 0
   * - g5
     - ``scan_en``, farthest load 555 um
     - 31,008 (g4 31,007)
     - +0.387 (g4 +0.387)
     - +0.109 (+0.109)
     - 0, 0
   * - b5
     - none
     - 31,169 (b4 29,827)
     - +0.672 (b4 +0.598)
     - +0.105 (+0.102)
     - 0, 0

b5 holds 1,342 cells more than b4. With ``csr_clk`` 0.21 ns earlier, the CTS stage's
estimate found 104 endpoints under its setup margin against 90 on b4's netlist at b4's
settings (rebuilt for this comparison, the same figures as b4), the worst in ``u_csr``,
and its repair resized 10,171 cells against 4,465. Power is unchanged (76.85 mW against
76.82) and the flow's and sign-off's setup slack are higher.

Hand-off comparison
-------------------

``make handoff-compare`` on lp4, g5 and b5 passed on all 18 views. The largest
difference from flat timing on any port but the resets is 10 ps, at ss, on
``m_axis_tdata`` setup; ``scan_en`` agrees within 1 ps in every view::

   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   (each of the six views of each of the three packages)

Sign-off
--------

so20 (``rapd_compact_eco4``, b5, commit 6302818), so21 (``rapd_lp``, lp4, commit a6ab405)
and so22 (``rapd_100_eco4``, g5, commit a6ab405), each with ``--record -j 10``: SIGNOFF
PASS, 30 checks passed on each, the derivative's goals those of release 1.6::

   SIGNOFF PASS rapd_compact_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
      power_mw=76.853 setup_slack_ns=1.4151 hold_slack_ns=0.096612; goals 10 of 10
      clk 4.080, 2.260, 1.507 ns, csr_clk 1.637, 0.900, 0.600 ns at ss, tt, ff
   SIGNOFF PASS rapd_lp: 30 passed; not applicable: rebuilt, levels, faults, record
      power_mw=66.015 setup_slack_ns=1.0752 hold_slack_ns=0.10535; goals 17 of 17
   SIGNOFF PASS rapd_100_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
      power_mw=93.239 setup_slack_ns=0.45091 hold_slack_ns=0.10161; goals 16 of 16

lp4's and g5's figures equal lp3's and g4's in so17 and so18 digit for digit; their clock
arrivals are within 1 ps of them. An earlier pass of so21 on lp4's first build (795 hold
buffers) passed with setup +0.982 ns and 66.155 mW and was replaced. The own checks
(``make compact-eco4-checks lp-checks grade-eco4-checks``) passed on b5, lp4 and g5.

Not checked
-----------

* The reference register of each corner's SDC is the one that the sign-off helper picks
  at that corner; a top that reads the slow corner's file at every corner takes back the
  18 to 20 ps difference above.
* The threshold of 200 um was set from the square law and the layouts' own port wires,
  not from a sweep.
