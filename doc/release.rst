RAPD releases
=============

Release 1.2
-----------

Release 1.2 of ``rapd`` holds two speed grades of one function. The 80 MHz
grade is release 1.1 as released. The 100 MHz grade, layout g3, serves an
uplink channel of 312.5 kS/s: the same RTL, bench and IHP reference as
release 1.1, synthesized and laid out anew at clk 10 ns and csr_clk 20 ns on
r12's outline, pins, macro places and met5 straps, with r12's clock latency
within 0.05 ns at every corner. The release run rebuilds r12, ECO 1 and the
grade on a clean checkout with ``make signoff``, which signs off the ECO
layout and the grade with the release bars and runs the project's own checks
on both, and then writes both packages with ``make handoff``. On a clean
clone of commit a6ae025 both configurations passed with the release bars,
the own checks passed on both layouts, both packages were written and each
grade's functional views agreed with flat timing within 25 ps at every
corner, in 109 minutes (run record Release 1.2). The netlists and DEFs of
that run are byte for byte those rebuilt from commit 7a9ce38 (release 1.1)
and from commit c21d5de, whose flow built the grade for its sign-off run
so8.

Changes
~~~~~~~

* A second grade at 100 MHz, with its own constraints
  (``constraints/rapd_100/``), flow settings, layout and sign-off
  configuration (``signoff/rapd_100.toml``). Port budgets are the
  specification's absolute delays, as at 80 MHz; the reset bound is one clk
  period, 10 ns.
* The limits of the grade count each SRAM at 7.5 mW, for power and IR drop.
* ``make signoff`` signs off release 1.1 and the grade; release 1.0's own
  sign-off moved to ``make signoff-1.0``.
* CI runs the grade's bench and its flow through placement in place of
  r12's.

Against the 80 MHz grade (runs so7 and so8) setup slack is +0.472 ns of
10 ns where it was +1.868 ns of 12.5 ns, hold is +0.099 ns where it was
+0.105 ns, power on the workload is 92.55 mW where it was 74.25 mW, and the
IR drop is 0.038% where it was 0.030%. Pins, outline, macro places and
the met5 straps are release 1.1's; the grade's LEF, timing views and netlist
are its own.

Contents
~~~~~~~~

``make handoff-1.2`` (or ``make handoff``) writes the package of the grade to
``build/rapd_100/handoff``: GDS, LEF, Liberty of the functional and shift
modes at three corners with the grade's clocks, netlist, SPEF, SDC, cell
map, the IHP netlist of release 1.1 with the grade's record comparison, and
a ``manifest.tsv`` that names the grade (100 MHz, release 1.2, configuration
``rapd_100``) and the commit. The package of the 80 MHz grade is release
1.1's, written by ``make handoff-1.1``.

What the top must do
~~~~~~~~~~~~~~~~~~~~

Choose the package by the channel's clock: the 100 MHz package with clk at
10 ns and csr_clk at 20 ns, the 80 MHz package at 12.5 and 25 ns. The
floorplan, pin access, grid and clock balance of the top stay as for release
1.1. Each 100 MHz instance draws about 92.6 mW on the workload at tt (SRAMs at
7.5 mW each), so four instances draw about 25% more than four of the 80 MHz
grade. Scan test is as for release 1.1.

Release 1.1
-----------

Release 1.1 of ``rapd`` is layout r12 with ECO 1: while ``scan_en`` is 1 no
SRAM port is selected, so a scan shift leaves the memories as they were and
draws no access current. With ``scan_en`` at 0 the block is release 1.0. The
ECO adds 13 OR gates to the routed database of r12 and moves or removes no
cell (run record e1). The release run rebuilds r12 and the ECO on a clean
checkout with ``make signoff``, which signs off both layouts with the release
bars and runs the project's own checks on both, and then writes the package
with ``make handoff`` (run record Release 1.1, which names the commit).

Changes
~~~~~~~

* Each SRAM wrapper takes ``scan_en``. On sky130 it holds the 13 used
  ``csb`` pins at 1, on IHP the 12 memory enables at 0 (cell map).
* The test program ends a scan test with a reset-state load and both resets
  low through the first edge with ``scan_en`` at 0, and reloads the preamble
  after a test with capture cycles (interface note, Scan test; integration
  notes, Test).
* Sign-off times the new mode ``capture``, with ``scan_en`` free. Layout r12
  passed it without change (run so6).
* The IHP reference netlist is synthesized from the patched RTL.

Against release 1.0 (runs so5 and so7) setup is 0.4 ps lower and hold 1 ps,
both on paths of r12 whose parasitics moved beside the rerouted nets; power
is 0.004 mW higher and the IR drop is unchanged. Clock latency, port budgets,
pins, LEF and the power grid are those of release 1.0.

Contents
~~~~~~~~

``make handoff-1.1`` (or ``make handoff``, which also writes the package of
the 100 MHz grade) writes the package of release 1.1 to
``build/rapd_eco1/handoff``, with the same files as release 1.0 below, taken
from the ECO's database, and a ``manifest.tsv`` that names the grade
(80 MHz, release 1.1, configuration ``rapd_eco1``) and the commit. The
IHP netlist and its record comparison are those of the patched RTL. The
shift views leave ``scan_en`` and ``test_mode`` free at the shift period, so
they also carry the arcs of the mode ``capture``, which has no view of its
own.

What the top must do
~~~~~~~~~~~~~~~~~~~~

As for release 1.0 below, except for scan: a shift no longer writes the
SRAMs, but a capture cycle can, so the preamble is loaded again after any
scan test with capture cycles, and every test ends with the exit sequence of
the integration notes.

Release 1.0
-----------

Release 1.0 of ``rapd`` is layout r12 of the frozen RTL (commit d0f13eb). The
release run rebuilds it on a clean checkout with ``make signoff``, which gives
sign-off's verdict with the release bars and runs the project's own checks,
and then writes the package below with ``make handoff`` (run record Release
1.0, which names the commit).

Contents
~~~~~~~~

At release 1.0, ``make handoff`` wrote the package to ``build/rapd/handoff``, with a
``manifest.tsv`` that lists every file with its size, SHA-256 and the commit it
was built from.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``rapd.gds``
     - layout with the kit's cells and SRAMs merged, pins on datatypes 16 and 20
   * - ``rapd.lef``
     - abstract: 228 signal pins on met2 at the north edge, ``vccd1`` and
       ``vssd1`` on the met5 straps, met1 to met4 blocked
   * - ``rapd.v``
     - the ECO stage's netlist, with the scan ports
   * - ``lib/rapd_func_*.lib``, ``lib/rapd_shift_*.lib``
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one for the
       functional mode and one for scan shift, each written alone and without the
       block's derate
   * - ``spef/rapd_*.spef``
     - parasitics of each corner
   * - ``sdc/rapd_func.sdc``, ``sdc/rapd_shift.sdc``, ``sdc/source/``
     - the constraints of each mode as the views were written, and the files
       they come from
   * - ``pins.rpt``
     - the view check
   * - ``doc/cell_map.rst``
     - the memory and clock-cell map of both kits
   * - ``ihp/rapd.v``, ``ihp/units.rpt``, ``ihp/ihp.rpt``
     - the IHP SG13G2 reference netlist of the frozen RTL, its cells per unit,
       and the report of its testbench runs and record comparison against the
       sky130 netlist

What the top must do
~~~~~~~~~~~~~~~~~~~~

* Clock: balance the top's interface registers to the block's clock latency at
  the port registers: ``clk`` 3.87 ns at ss, 2.14 ns at tt and 1.43 ns at ff,
  ``csr_clk`` 1.74, 0.96 and 0.64 ns, with a port register skew under
  0.06 ns (run so5). The latency comes from the clock pin at the west end
  of the north edge and from the transform engine's gated tree (run record
  c12).
* Derate: apply the block's sign-off derate to the instance, 0.95 early and
  1.05 late on cell delay. The views carry none. Keep 0.36 ns of setup and
  0.34 ns of hold margin on the block's inputs at ss, or time the interface
  flat, since a derate on the instance scales the folded arcs otherwise than
  flat timing does (integration notes, Derates).
* Resets: ``rst_n`` and ``csr_rst_n`` are bounded by the block's SDC without
  clock latency, which no arc carries. Their arcs read 2.1 and 2.9 ns looser
  than flat timing; time them with the block's own bound.
* Power: feed ``vccd1`` and ``vssd1`` on the met5 straps at their pitch and
  offset. The block's own static drop is 0.030% of the supply on
  each rail (run so5) with each SRAM at 6 mW, fed at
  its met5 pins; the top's grid and bumps add theirs to it within the
  specification's 3%.
* Pins: keep the north edge free for the 228 signal pins in the order of the
  integration notes (stream in, records out, AXI4-Lite, scan, each bus LSB
  first), and route to them on met2 or above.
* Scan: the eight chains shift at 25 MHz in the shift views. A shift
  overwrites the SRAMs, so no memory contents survive a scan test.

Known limits
~~~~~~~~~~~~

The README's list of open points and known weaknesses holds for this release:
the surviving mutants, the one-LSB transform faults seen only through the
records, the SRAMs' typical-only timing and power, the SRAM writes during
shift, the IHP reset bypass built from gates, the unsupported short ``rst_n``
pulse, DRC without density rules, and the idle-clock check that runs in the
extra bench only.
