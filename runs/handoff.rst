Hand-off views and top-level timing
===================================

The hand-off views were written again from layout r11 (``build/rapd/eco``,
the folder that the sign-off configuration names) with the scripts of
commits d827420 and 088eb2b, before they were committed, on a tree at
commit cc0df45 with other people's bench edits open. ``make handoff`` took
70 s from an empty folder and ``make handoff-compare`` 15 s, each session on
four threads.

The earlier views kept the block's 5% and 10% derates in their setup and
hold arcs, so a top that derated the instance as sign-off asks would count
them twice, and they had no shift mode. The views are now written one mode
and one corner a session, without port drivers and with the derates taken
out, and the shift views leave ``scan_en`` and ``test_mode`` free so that
they carry arcs.

View check
----------

All 43 checks of ``pins.rpt`` passed on the six Liberty views, the LEF and
the GDS, and all seventeen planted faults were caught::

   PASS  lib/arcs: rapd_func_ss_100C_1v60.lib (func): 221 pins timed against clk, csr_clk, 5 held or tied without arcs
   PASS  lib/arcs: rapd_shift_ss_100C_1v60.lib (shift): 223 pins timed against clk, csr_clk, 3 held or tied without arcs
   PASS  lib/scan_arcs: rapd_shift_ss_100C_1v60.lib: 18 of 18 scan pins with setup and hold or a clock edge
   caught  fault lib_shift_arc_removed: expected lib/scan_arcs to fail, failed lib/scan_arcs
   43 passed, 0 failed

Given a copy of the shift ss view with both timing groups of ``scan_out[2]``
removed, the check failed as it should, and it exits with an error on a view
file that is missing::

   FAIL  lib/arcs: rapd_shift_ss_100C_1v60.lib (shift): 222 pins timed against clk, csr_clk, 3 held or tied without arcs; no arcs on scan_out[2]
   FAIL  lib/scan_arcs: rapd_shift_ss_100C_1v60.lib: 17 of 18 scan pins with setup and hold or a clock edge; scan_out[2] without edge

With only one of the two groups removed (the view keeps an early and a late
group for each arc) it still passed, since it asks for one arc a pin.

Derate
------

One input and one output arc of the functional ss view, at the smallest
slews and load, written with and without the block's derates (``arcs.rpt``)::

   pin                  arc            related  table              without      with   change
   s_axis_tdata[0]      setup_rising   clk      rise_constraint    -3.1088   -2.8665  +0.2423
   s_axis_tdata[0]      hold_rising    clk      rise_constraint     3.1901    3.4324  +0.2423
   m_axis_tdata[0]      rising_edge    clk      cell_rise           5.5501    5.5500  -0.0000

The derate moves a setup or hold arc by 5% of the clock latency and data
delay that it folds together. The clock-to-output arcs are written without
derate in either case, and the top's 5% on the instance scales them.

Top against flat
----------------

A wrapper with the block's ports around one ``rapd`` cell of the functional
ss view was timed with the written SDC, whose port delays count from a
register inside the block. Each delay was moved to the clock pin by that
register's arrival in flat timing (``clk`` 4.109 ns early, 4.542 late;
``csr_clk`` 1.858 and 2.054). Flat timing read the layout with its ss SPEF
and the functional SDC as sign-off reads it. Flat timing found no port path
through an SRAM pin. The tolerance is 25 ps on every port slack.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - flat worst, ns
     - top minus flat, with derates, ns
     - top minus flat, no derate, ns
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - setup
     - 2.105
     - +0.242 to +0.401
     - +0.001 to +0.002
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - hold
     - 0.471
     - +0.240 to +0.269
     - -0.002 to 0.000
   * - ``m_axis_tready``
     - setup, hold
     - 2.001, 0.740
     - +0.329, +0.261
     - +0.002, -0.002
   * - AXI4-Lite inputs
     - setup
     - 6.897
     - +0.097 to +0.372
     - -0.010 to +0.002
   * - AXI4-Lite inputs
     - hold
     - 0.534
     - +0.104 to +0.170
     - -0.002 to +0.012
   * - ``scan_in``
     - setup, hold
     - 3.121, 0.660
     - +0.121 to +0.302
     - -0.002 to +0.002
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``s_axis_tready``
     - setup, hold
     - 3.273, 0.915
     - -0.178 to -0.112
     - -0.007 to +0.002
   * - AXI4-Lite outputs
     - setup, hold
     - 10.687, 1.017
     - -0.201 to -0.135
     - -0.006 to +0.002
   * - ``scan_out``
     - setup, hold
     - 4.046, 1.590
     - -0.266 to -0.117
     - -0.006 to +0.001
   * - ``rst_n``, ``csr_rst_n``
     - setup (bound)
     - 5.285, 8.245
     - +2.900, +1.898
     - +2.797, +1.818

Without any derate the abstract matches flat timing within 12 ps on every
data port, so the view itself is right. With the derates all 440 slacks
differ by more than 25 ps and the target fails (``compare.rpt`` lists each
one). The differences have three causes:

- Inputs, top optimistic by 0.10 to 0.40 ns: the setup and hold arcs fold
  the block's clock latency and data delay into one number, and the top's
  5% on the instance does not scale a check. Flat timing derates both parts.
- Outputs, top pessimistic by 0.11 to 0.27 ns: flat timing against a
  reference register inside the block credits the clock path that the
  launching register shares with it (clock reconvergence), which the top
  cannot see behind the arc.
- Reset bounds, top optimistic by 1.9 and 2.9 ns: the bound ignores clock
  latency inside the block, but the arc holds it, so the top subtracts the
  capture latency from the bound.

Sign-off's own slack run (``signoff run --only slack``) agreed on the inputs
where its table holds the worst path (``s_axis_tdata[0]`` setup 5.331
against 5.336 ns), but gave output slacks up to 0.43 ns better than this
flat run (``m_axis_tdata[0]`` setup 4.135 against 3.717 ns). Its session chose other reference registers
(``u_correlator.y_f0[31]`` and ``u_csr.aw_addr_q[4]``, mean 4.321 and
1.959 ns) than the session that writes the hand-off SDC
(``u_fft.g_lane[0].u_lane.im_carry_e5[25]`` and ``u_csr.pre_byte_q[0]``),
and the clock reconvergence credit follows that choice. Its table keeps
paths by endpoint, so it does not give the worst path from every input.

Not run: the comparison at tt and ff, where hold at the top matters most,
and the shift views against flat timing.

Layout r12
----------

The views were written again from layout r12 at commit e2035ab (``make handoff``, 67 s,
44 files in the manifest), and ``make handoff-compare`` now judges only the pair without
derate, with the reset inputs listed as known differences::

   s_axis_tdata[0]      setup_rising   clk      rise_constraint    -2.4102   -2.1695  +0.2407
   s_axis_tdata[0]      hold_rising    clk      rise_constraint     2.4960    2.7367  +0.2407
   m_axis_tdata[0]      rising_edge    clk      cell_rise           5.3345    5.3345  +0.0000
   KNOWN  csr_rst_n input setup: flat 8.873, top 10.979, top-flat +2.106 ns
   KNOWN  rst_n input setup: flat 5.438, top 8.324, top-flat +2.886 ns
   caught  fault: csr_rst_n setup moved by 0.050 ns
   caught  fault: csr_rst_n left out of the top
   PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

Without derate every data port agrees within 9 ps. With the derates on both sides, the
reported pair reads the inputs 0.10 to 0.36 ns better than flat timing and the outputs
0.09 to 0.23 ns worse, for the causes above.

Release 1.1: every corner
-------------------------

``make handoff-compare`` now runs the comparison once for each corner of the package,
each in its own folder (``build/rapd/handoff_compare/CORNER``), with that corner's cell
library at the top and its view and SPEF on both sides. It ran on the package of release
1.1 (layout r12 with ECO 1, ``build/rapd_eco1/handoff``) with the rule of commit
f4321db, three corners side by side on four threads each, in 35 s::

   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   tt_025C_1v80: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   ff_n40C_1v95: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

.. list-table:: Views against flat timing, without derate (release 1.1)
   :header-rows: 1

   * - corner
     - largest difference on a data port
     - worst hold at a port, flat
     - ``rst_n``, ``csr_rst_n`` (top - flat, setup bound)
   * - ss
     - 9 ps
     - 0.774 ns (``s_axil_wstrb``)
     - +2.886, +2.106 ns
   * - tt
     - 5 ps
     - 0.343 ns (``s_axil_wstrb``)
     - +1.542, +1.149 ns
   * - ff
     - 2 ps
     - 0.185 ns (``s_axil_wstrb``)
     - +1.009, +0.760 ns

Each view was written in a session with one corner loaded. A fast view written with the
slow corner's delays would show the top too much hold. The comparison was seen to fail on
that input: the ff wrapper timed with the ss view in place of the ff view, against flat
timing at ff, gave::

   BEYOND  scan_out[6] output hold: flat 0.951, top 5.624, top-flat +4.673 ns
   FAIL  440 port slacks compared, 437 beyond 25 ps, 2 known differences, 0 ports on one side only

The outputs' hold read 1.9 to 4.7 ns better at the top than in flat timing, and some
inputs' hold up to 1.6 ns worse (``m_axis_tready`` -1.207 ns). The step was run by hand
from the ff folder's wrapper and SDC; it is not part of the target.

Not run: the shift views against flat timing.

Release 1.2: the 100 MHz grade
------------------------------

One set of rules now writes the package of either grade. Release 1.1's settings stay
the defaults, and ``make handoff-1.2`` runs the same rules in a second make with the
grade's configuration (``signoff/rapd_100.toml``), constraints
(``constraints/rapd_100``), layout (``build/rapd_100/eco``), own-check folder and a
comparison folder of its own (``build/rapd_100/handoff_compare``). The IHP netlist is
release 1.1's. The flat session read ``constraints/rapd_func.sdc`` by name, and the
comparison's derated view wrote its SDC into the package's ``logs`` after the manifest.
The flat session now reads the grade's functional SDC, and the derated view logs in
the comparison folder. No script held the 80 MHz period or the 12.5 ns reset bound,
which both come from the SDC. The manifest now names the grade, and refuses a written
functional SDC whose ``clk`` period is not the grade's and committed SDC files that
differ from those the configuration signs off.

Release 1.1 again
~~~~~~~~~~~~~~~~~

Release 1.1's package was written again with these rules into an empty folder
(``build/handoff_rebuild/1.1``), one session at a time on four threads, in 77 s. Every
view, SPEF, SDC, netlist, GDS, LEF and copied file is byte for byte that of
``build/rapd_eco1/handoff``. ``pins.rpt`` and the session logs differ only in the
folder's name, and the logs also in their run times. The comparison at ss, tt and ff
gave the same reports as the run above, for example at ss::

   ss_100C_1v60: KNOWN  rst_n input setup: flat 5.438, top 8.324, top-flat +2.886 ns
   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

The target stopped at ``ihp/ihp.rpt``, as it should: the ECO's IHP netlist had been
synthesized again after its record comparison, with the same bytes, because its
synthesis stamp hashes the whole ``constraints`` folder, which now holds
``constraints/rapd_100``::

   build/rapd_eco1/own/ihp/ihp.rpt is older than a netlist it compares: run make eco-check-ihp

The manifest was then written by its script on that folder with the released report
copied in. It differs from the released one only in the grade line, the commit and the
logs' and ``pins.rpt``'s hashes::

   # grade: 80 MHz, release 1.1, configuration rapd_eco1

The 100 MHz grade
~~~~~~~~~~~~~~~~~

``make handoff-1.2`` wrote the grade's views from its layout in 81 s. The view check
passed all 43 checks and caught all seventeen planted faults. The written functional
SDC has ``clk`` at 10 ns, ``csr_clk`` at 20 ns and the reset bound at 10 ns. The views
without derate read setup slack 0.791, 2.131 and 2.649 ns and hold slack 0.697, 0.304
and 0.161 ns at ss, tt and ff (flat timing of the views' sessions, not sign-off).

``make handoff-compare-1.2`` ran the comparison at the three corners in 36 s:

.. list-table:: Views against flat timing, without derate (100 MHz grade)
   :header-rows: 1

   * - corner
     - top minus flat on 438 data port slacks
     - worst setup and hold at a port, flat
     - ``rst_n``, ``csr_rst_n`` (top - flat, setup bound)
     - verdict
   * - ss
     - -8.4 to +2.1 ps
     - 0.973 ns (``m_axis_tready``), 0.737 ns (``s_axil_wdata``)
     - +2.384, +1.548 ns
     - 440 compared, 0 beyond 25 ps
   * - tt
     - -9.7 to +7.3 ps
     - 2.088 ns (``m_axis_tready``), 0.324 ns (``s_axil_wdata``)
     - +1.270, +0.837 ns
     - 440 compared, 0 beyond 25 ps
   * - ff
     - -8.3 to +6.7 ps
     - 2.623 ns (``m_axis_tready``), 0.175 ns (``s_axil_wdata``)
     - +0.833, +0.553 ns
     - 440 compared, 0 beyond 25 ps

With the 5% derate on both sides the reported pair differs beyond 25 ps on all 440
slacks at each corner, as at 80 MHz. The derate moves the ``s_axis_tdata[0]`` setup and
hold arcs by +0.235 ns at ss. The comparison was seen to fail on the wrong grade's
constraints: at ss, with the 80 MHz functional SDC on the flat side, 219 of 440 slacks
differed, every setup slack by about 2.5 ns::

   BEYOND  m_axis_tdata[0] output setup: flat 3.767, top 1.262, top-flat -2.505 ns
   FAIL  440 port slacks compared, 219 beyond 25 ps, 2 known differences, 0 ports on one side only

The first run stopped at ``ihp/ihp.rpt``, because the grade's record comparison was
older than the layout's netlist. Once ``make grade-check-ihp`` had passed again on that
netlist (12 runs, 55 records equal), ``make handoff-1.2`` copied the report and wrote
the manifest, 38 files and 308.4 MB::

   # grade: 100 MHz, release 1.2, configuration rapd_100
   # source layout: build/rapd_100/eco

The manifest's planted faults (no grade, another period, an edited SDC copy, a missing
and a stray file) were each caught. On release 1.1's folder the script also refused
the label 100 MHz (``clk period [12.5] ns, the 100 MHz grade needs 10 ns``) and the
grade's configuration (``rapd_func.sdc: not the file that signoff/rapd_100.toml signs
off``).

Shift views against flat timing
-------------------------------

``make handoff-compare`` now also compares each corner's shift view with flat timing
in the shift mode (``handoff-shift-compare-CORNER``, added after the release run of
commit a6ae025). The shift view is written with ``scan_en`` and ``test_mode`` free, so
both sides leave them free: the flat session takes the shift SDC's case analysis off
those two ports after reading it, and the wrapper's SDC leaves out the written SDC's
case settings on them. Both sides are timed without derate, and the reset inputs stay
known differences. The rules ran on the release run's layouts and packages, in 96 s
for both grades with the functional comparisons::

   80 MHz:  shift ss_100C_1v60: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   80 MHz:  shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   80 MHz:  shift ff_n40C_1v95: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   100 MHz: shift ss_100C_1v60: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   100 MHz: shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   100 MHz: shift ff_n40C_1v95: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

The 444 slacks are the functional ones and the setup and hold slacks of ``scan_en`` and
``test_mode``. On the data ports the view and flat timing differ by -9 to +2 ps (80 MHz)
and -10 to +7 ps (100 MHz) over the three corners. The scan ports of the 100 MHz grade
at ss, flat against top::

   scan_en            input  hold      1      1.551      1.551       -0.000   -0.000      0
   scan_en            input  setup     1     27.856     27.857       +0.001   +0.001      0
   scan_in            input  hold      8      1.888      1.887       -0.001   -0.001      0
   scan_in            input  setup     8     31.190     31.191       +0.001   +0.001      0
   scan_out           output hold      8      1.732      1.728       -0.006   -0.004      0
   scan_out           output setup     8     30.975     30.970       -0.006   -0.005      0
   test_mode          input  hold      1      1.747      1.746       -0.001   -0.001      0
   test_mode          input  setup     1     28.171     28.173       +0.002   +0.002      0

The worst hold at a scan port is at ff: 0.529 ns at ``scan_in`` (80 MHz) and 0.531 ns
at ``scan_out`` (100 MHz). In this mode the flat session finds a worst early and a
worst late path from the inputs to SRAM pins, both from ``scan_en`` to a ``csb0``
select (on the grade at ss, into ``u_capture_ram`` with 2.891 ns and
``u_preamble_ram`` with 27.182 ns of slack, from a session run by hand), through the
gates that deselect the SRAMs in shift. The instance derate at the top is the block's
5%, where sign-off gives the SRAMs 10%; the comparison without derate does not see
that difference.

The comparison was seen to fail on the wrapper's SDC with the written case settings
kept, as a top that reads the written shift SDC unchanged would time it: ``scan_en`` and
``test_mode`` then have no checks at the top::

   BEYOND  scan_en input setup: flat 27.856, top inf, top-flat +inf ns
   BEYOND  test_mode input hold: flat 1.747, top inf, top-flat +inf ns

and the wrapper's SDC step refused a port to free that the written SDC does not hold
(``no case setting on scan_enable to leave out``). A top that times shift with the
written SDC as delivered holds ``scan_en`` and ``test_mode`` constant, as the tester
does while shifting, and needs no arcs from them; their edges are timed in the capture
mode of each grade's sign-off.
