e1: ECO 1 on layout r12, with so6 and so7
=========================================

ECO 1 holds every SRAM select inactive while ``scan_en`` is 1. It is a stage on the
routed database of layout r12 (``eco/eco1.tcl``), which inserts one OR gate between
each select's old driver and its pin and feeds it from the ``scan_en`` tree. Run so6
timed layout r12 in the new mode ``capture`` before the change; run e1 is the ECO
stage; run so7 is the whole sign-off of its layout with ``signoff/rapd_eco1.toml``.

Capture mode on r12 (so6)
-------------------------

Mode ``capture`` has both clocks at 40 ns, ``test_mode`` at 1 and ``scan_en`` free with
its input delay of 0 to 5 ns. Run so6 timed layout r12 in it with the slack check
alone (``signoff run signoff/rapd_eco1.toml -D layout=build/rapd/eco --only slack``,
configuration of commit 652ec5a). It passed. ``scan_en`` reaches 3,272 endpoints,
the scan enables of the 3,264 flops and the test enables of the eight clock gates,
and sign-off's endpoint list gives these worst slacks for them:

.. list-table::
   :header-rows: 1

   * - check
     - ss_100C_1v60
     - ff_n40C_1v95
   * - setup from ``scan_en``
     - +29.24 ns (``u_cancel_clock_gate`` SCE)
     - +32.68 ns
   * - hold from ``scan_en``
     - +1.218 ns
     - +0.361 ns (``u_peak.product_sum_q[38]`` SCE)
   * - whole mode, worst path
     - setup +2.377 ns
     - hold +0.106 ns

The flow leaves ``scan_en`` free at the functional clocks, so its tree was already
repaired for both edges, and nothing in r12 needed a fix. The worst paths of the mode
are the shift mode's own.

The ECO stage (e1)
------------------

Commit 02ffa17, four threads, 30 s for the stage and 77 s with the GDS. The stage
found the 13 driven selects by query (the tie on the capture macro's ``csb1`` is left
alone) and put an ``or2`` of the old driver's strength at each driver's place: 11
``or2_1`` and 2 ``or2_2``, named ``eco1_deselect_*``. The ``scan_en`` tree holds
inverter pairs, so the stage traced each tree net's polarity from the port and fed
each gate from the nearest true net with room under its slew and load limits, 14 to
331 um away. Hold at the 13 select pins was at least 0.240 ns, above the flow's
margin of 0.1 ns, so no hold repair ran.

Every r12 cell was locked while the gates were legalised. Fill and decap cells were
taken out and placed again, and metal fill was cleared only along the guides of the
rerouted nets (4,321 shapes) and filled again::

   ECO1 r12 cells moved 0, removed 0, resized 0
   ECO1 cells added 11 sky130_fd_sc_hd__or2_1, 2 sky130_fd_sc_hd__or2_2
   ECO1 router violations 0, antenna nets 0 after 0 repair rounds
   ECO1 SRAM input transition at most 0.340 ns over 380 pins, at u_bank_ram\[1\].u_macro/addr0[1]

The stage rerouted 39 nets (the 13 new ones, the 13 old select nets and 13 tree nets).
Sign-off's frozen check counts 45, since the router also moved five neighbours
(``_0462_``, ``antnet38177``, ``antnet38211``, ``net22606``,
``u_fft.u_xbar._0789_``).

Sign-off of the ECO (so7)
-------------------------

Commit 2964923 with the record written by the run (commit 7a9ce38), eight jobs, 43
minutes, of which DRC took the last 13. Every check passed::

   PASS  frozen       8 of 8 items passed, 357 s
           note: logic: frozen.except allows 7 changes
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  slack        66 of 66 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2579 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rapd_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (so5)
     - ECO 1 (so7)
     - goal of the ECO
   * - setup slack, func ss
     - +1.8688 ns
     - +1.8684 ns
     - at least 1.86 ns
   * - hold slack, ff (func, shift, capture)
     - +0.1064 ns
     - +0.1054 ns
     - at least 0.096 ns
   * - setup slack, capture ss
     - +2.3766 ns (so6)
     - +2.3766 ns
     -
   * - power, workload at tt
     - 74.244 mW
     - 74.248 mW
     - at most 74.35 mW
   * - IR drop, worst rail
     - 0.0302%
     - 0.0302%
     - at most 0.031%
   * - placed cells
     - 28,902
     - 28,915
     -
   * - cells added, removed, moved, resized
     -
     - 13, 0, 0, 0
     - added at most 26, none removed or moved
   * - wire length
     - 2,065,669 um
     - 2,067,219 um
     -
   * - DRC, LVS
     - 0, clean
     - 0, clean
     -

The 1 ps of hold lost at ff lies on a path of r12, from ``u_fft.fold_second_lag`` to
``u_correlator.lag_f1``. Its launch clock arrives 1 ps earlier because the extraction
gives the clock net ``clknet_4_6__f__1175_`` 1.2 fF less capacitance to ground beside
the rerouted nets; that net's wires did not change. The new paths have room: setup
from ``scan_en`` to the selects in mode ``capture`` is at least 29.57 ns at ss, hold
at the selects at least 0.239 ns at ff, and the tightest functional setup at a select
is 7.01 ns at ss.

Port register skew reads 0.114 ns against so5's 0.054 ns. In mode ``capture``
``scan_en`` is a timed input to every scan flop, so all 3,097 ``clk`` flops count as
port registers there, and the figure is their spread at ss (limit 1.2 ns). In mode
``func`` the 325 ``clk`` port registers spread 0.0535 ns (so5 0.0538 ns) and the 160
``csr_clk`` ones 0.0104 ns, and the clock arrivals of both modes agree with so5 within
0.2 ps. For the same reason the crossings check finds 284 crossings against 11: in
mode ``capture`` the reset pins reach every register through the bypass, which the
mode's own entry takes as ``other``.

The mutant draw on the patched RTL set aside 17 mutants by rule (idle RAM pins, unused
reads, scan mode). Survivors 104 and 108 are those of release 1.0; at a release the
main bench catches 93.3% of all and 90% of control mutants.

Own checks
----------

``make eco-checks`` ran the release 1.0 checks on the ECO's netlists, the ECO's shift
check and the IHP enable proof, in 9 minutes, and all passed::

   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1484 edges, simulation 1 s
   FAULT netlist build/rapd/eco/rapd.v: caught, selected in shift 665 of 665 edges; unload 408 of 409 edges; load 406 of 409 edges
   ENABLES PASS 12 memory enables and 12 BIST enables of 7 macros, 0 not proved, build/rapd_eco1/ihp/rapd.v
   FAULT netlist build/rapd/ihp/rapd.v: caught, 12 of 24 pins not proved
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   XPROP PASS 2 netlists
   FLOORPLAN CHECK PASS

The r12 netlist, as the shift check's bad input, selects at least one SRAM port at
every shift edge. The exit edge after the reset-state load deselects on r12 too, so
the exit check is seen to fail only on its planted fault, an exit straight from
shifted data, where five ports were selected.

Failed on the way
-----------------

* The first [frozen] table excepted the new gates (``eco1_*``). The logic item reports
  a change by the macro whose pins see other logic, so it failed on the seven SRAMs
  and on an exception that matched nothing. The exceptions now name the seven macros.
* The nearest true tree net for ``bank3_csb1`` was driven by a ``clkbuf_1``, and with
  the new branch its transition reached 1.04 ns against the 1.0 ns limit. The stage
  now takes a net only if it keeps the flow's margin under its limits, and tries nets
  nearest first.
* A first version refilled all metal fill, which changed about 37,000 shapes. It now
  clears fill only along the new routes, about 6,000 shapes.

Not checked
-----------

* The hold and antenna repairs of the stage never ran, since neither was needed.
* The frozen check's exceptions exempt every input of the seven SRAMs from its logic
  comparison; equivalence with the patched RTL (``equiv``, ``rtl``) covers them, in
  functional mode only.
* No bench run sees the new gates (every run holds ``scan_en`` at 0). The ECO's shift
  check sees them with one random pattern and zero delay.
* The hand-off has no view of mode ``capture`` of its own. Its shift views leave
  ``scan_en`` and ``test_mode`` free at 40 ns and so carry the capture arcs too; no
  top-level timing of capture cycles was run with them.
