RAPD integration notes
======================

The random-access preamble detector (RAPD) finds packets in one uplink channel
of the gateway baseband. It takes 16-bit complex samples on an AXI4-Stream
slave, transforms and correlates a 512-sample window every 256 samples, and
sends one 64-bit record for each packet it finds on an AXI4-Stream master.
Software sets it up and loads the preamble spectrum over AXI4-Lite. The block
is one hardened level on sky130 (sky130_fd_sc_hd) at 80 MHz, with seven SRAM
macros inside, and the chip carries four instances of it, one per channel.
What is seen at its ports is specified in the RAPD interface note.

Release 1.1 is layout r12 with ECO 1, which adds one OR gate with
``scan_en`` in front of each SRAM select pin (see Test) and moves no cell of
r12. Its whole sign-off, run so7 (sign-off 1.6d), passed every check. Layout
r12 is the ECO stage's output with the flow of commit 6175b05, built from the
netlist of the frozen RTL (commit d0f13eb), and was signed off as release 1.0
by run so5. Figures below that come from a layout are from r12 and so5 where
the text says so; the ECO changed them by less than their last digit, as the
table shows. Release 1.2 adds a 100 MHz grade, a layout of its own in the
same outline and pins. Release 1.3 adds a compact derivative of the 80 MHz
grade on a shorter outline under the same north edge. Sections 100 MHz grade
and Compact derivative give what differs for the top, and the other sections
hold for every layout unless they say otherwise.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - r12 (so5)
     - r12 with ECO 1 (so7)
   * - setup slack, functional mode, ss_100C_1v60
     - +1.869 ns
     - +1.868 ns
   * - hold slack, ff_n40C_1v95, every mode
     - +0.106 ns
     - +0.105 ns
   * - power on the workload, tt
     - 74.24 mW
     - 74.25 mW
   * - static IR drop, worst rail
     - 0.030%
     - 0.030%
   * - DRC
     - 0 markers
     - 0 markers
   * - LVS
     - clean, with the SRAMs as black boxes
     - clean, with the SRAMs as black boxes
   * - router violations
     - 0
     - 0
   * - placed cells, taps, fill and macros aside
     - 28,902
     - 28,915
   * - logic cells of the synthesized netlist
     - 21,425
     - 21,503
   * - utilisation
     - 48.2%
     - 48.2%

DRC and LVS do not look inside the SRAMs, which are the PDK's own macros, and
DRC ran without the density rules. Run so7 also times the mode ``capture``
(see Test), which so5 did not have.

Views
-----

``make handoff`` writes the package of each grade. ``make handoff-1.1``
writes the views of release 1.1 into ``build/rapd_eco1/handoff`` from the
layout that the ECO's sign-off configuration names (the folder of its
``files.def``, ``build/rapd_eco1``, layout r12 with ECO 1), with the
constraints in ``constraints/``. ``make handoff-1.2`` writes those of the
100 MHz grade into ``build/rapd_100/handoff`` from the layout that
``signoff/rapd_100.toml`` names (``build/rapd_100/eco``), with the grade's
constraints in ``constraints/rapd_100/``. Both run the same rules, and
``HANDOFF_SOURCE`` may name another layout folder, ``HANDOFF_SIGNOFF``
another configuration and ``HANDOFF_SDC_DIR`` another folder of
constraints. The layout is read as it stands and is never rebuilt by the
target, so the views always belong to the database that sign-off judged. On
layout r12 a full build took 67 s.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file
     - contents
   * - GDS
     - ``rapd.gds``
     - the signed-off GDS, with every pin shape on datatype 20 as well as 16
       so that the top's wires reach it
   * - LEF
     - ``rapd.lef``
     - abstract of the block: outline, 228 signal pins on met2 at the north
       edge, ``vccd1`` and ``vssd1`` as pins on their met5 straps,
       obstructions over the whole die on the wells, li1 and met1 to met4,
       and the antenna figures of each pin's net
   * - Liberty, functional
     - ``lib/rapd_func_ss_100C_1v60.lib``, ``lib/rapd_func_tt_025C_1v80.lib``,
       ``lib/rapd_func_ff_n40C_1v95.lib``
     - one cell ``rapd`` a corner, with setup and hold at the inputs,
       clock-to-output arcs, clock tree delays, pin loads and limits, and
       ``vccd1`` and ``vssd1`` as supply pins
   * - Liberty, shift
     - ``lib/rapd_shift_ss_100C_1v60.lib`` and the same for the other corners
     - the same cell timed with both clocks at 40 ns and ``scan_en`` and
       ``test_mode`` free
   * - netlist
     - ``rapd.v``
     - the layout's netlist, without taps and fill cells
   * - SPEF
     - ``spef/rapd_ss_100C_1v60.spef`` and the same for the other corners
     - parasitics extracted with the PDK's RC rules, maximum at the slow
       corner, nominal at the typical and minimum at the fast one
   * - SDC
     - release 1.8: ``sdc/rapd_func_ss_100C_1v60.sdc``,
       ``sdc/rapd_shift_ss_100C_1v60.sdc`` and the same for the other
       corners; releases 1.1 to 1.5: ``sdc/rapd_func.sdc``,
       ``sdc/rapd_shift.sdc``
     - each mode's constraints as sign-off reads them on the layout at that
       corner (before release 1.8 at the slow corner alone), port drivers
       and derates included, with every port delay tied to the register
       nearest the corner's mean clock arrival. Read each corner's file in
       that corner's timing view: the register differs from corner to
       corner, and the slow corner's file at tt and ff moves the ``clk``
       port budgets by 18 to 20 ps, with hold at the top optimistic by as
       much (run record views)
   * - SDC sources
     - ``sdc/source/``
     - the committed constraint files of both modes. They source
       ``/opt/signoff/sdc.tcl`` for the port budgets against the mean clock
       arrival.
   * - view check
     - ``pins.rpt``
     - the result of the check below

Each Liberty view comes from a router session with one corner and one mode
loaded. With several corners loaded, a fast view would take the slow
clock-to-output and hide hold misses at the top. The SPEF of a corner is
extracted in its functional session and read by its shift session.

Modes
~~~~~

In the functional views ``scan_en`` and ``test_mode`` are held at 0, as in
the functional SDC, so they have no arcs. ``scan_in`` still has setup and
hold arcs there and ``scan_out`` a clock-to-output arc, because the scan
flops keep their scan data pins timed. The shift views are written from the
shift SDC with the case analysis on ``scan_en`` and ``test_mode`` taken out,
so that both pins carry setup and hold arcs to the scan flops, the clock
gates and the reset bypass against both clocks. They therefore also hold the
capture paths at the shift clocks. ``rst_n`` and ``csr_rst_n`` have setup
arcs only in both modes, because their release is synchronized inside.
``s_axil_bresp[0]`` and both bits of ``s_axil_rresp`` are tied low inside
and have no arcs.

Derates
~~~~~~~

The block is signed off with 5% on cell and net delays (early 0.95, late
1.05) and 10% on the SRAMs, which have a typical view only (early 0.90,
late 1.10), as set in the constraints. The Liberty views carry neither. They
are written from the SDC without its port drivers, since a driver from the
slow library would count in every arc, and with the derates taken out. The
session stops if the SDC that it used still sets either.

The top applies the block's own 5% to the ``rapd`` instance, early 0.95
and late 1.05 on cell delay, which a global ``set_timing_derate`` of the top
already does. The SRAMs' 10% does not apply there, because no port path of
the block passes through an SRAM pin (flat timing at ss finds none in either
direction). The effect on one arc at ss, at the smallest slews and load, on
the views of layout r12 (run record Hand-off views and top-level timing):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - arc
     - without derate, ns
     - with derate, ns
     - difference, ns
   * - ``s_axis_tdata[0]`` setup to ``clk``
     - -2.410
     - -2.170
     - +0.241
   * - ``s_axis_tdata[0]`` hold to ``clk``
     - 2.496
     - 2.737
     - +0.241
   * - ``clk`` to ``m_axis_tdata[0]``
     - 5.335
     - 5.335
     - 0

Note that a derate applied to the instance scales the clock-to-output arcs,
which then agree with flat timing, but not the setup and hold arcs of the
inputs. Those hold the block's clock latency and data delay folded into one
number, and the block's derate moves that number by 5% of their sum (about
0.24 ns at ss). A top that times the block by its views alone is therefore
optimistic on the block's inputs. On layout r12, against flat timing with
the derates, the top read the input slacks 0.12 to 0.36 ns better at setup
and 0.10 to 0.34 ns better at hold at ss, and the output slacks 0.09 to
0.23 ns worse.
Until the interface is timed flat, the top should keep that margin on every
path into the block. The reset bounds of ``rst_n`` and ``csr_rst_n`` ignore
clock latency inside the block and cannot be carried by an arc at all. The
top reads them 2.1 ns (``csr_rst_n``) and 2.9 ns (``rst_n``) looser than they
are, and their figures are the block's sign-off ones.

Checks
~~~~~~

``make handoff`` ends with a check of the views against the ports of the RTL
top. The LEF and each Liberty file must have the 228 signal pins with the
RTL's directions and the two supplies, and the Liberty files must mark
``clk`` and ``csr_clk`` as clocks. Every signal pin must have an arc against
one of the clocks, except the tied outputs and, in the functional views,
``scan_en`` and ``test_mode``, which must have none. In the shift views each
of ``scan_en``, ``test_mode`` and ``scan_in`` must have a setup and a hold
arc and each ``scan_out`` a clock-to-output arc. In the LEF every signal pin
must sit on met2 at the north edge and every supply strap on met5, with met1
to met4 blocked and met5 open. The GDS must label every pin where the LEF
draws it and repeat each pin shape on datatype 20. The check also plants
seventeen faults in the views it read and fails if one of them passes, and
it failed on a shift view with the arcs of ``scan_out[2]`` removed.

``make handoff-compare`` times the functional view of each corner in a
wrapper with the written SDC and compares every port slack with flat timing
of the layout at that corner, both without derate, at a tolerance of 25 ps.
It does so for each package, with that grade's functional SDC on the flat
side, in ``build/rapd/handoff_compare`` for release 1.1 and
``build/rapd_100/handoff_compare`` for the 100 MHz grade, and for release
1.8 in the ``handoff_compare`` folder of each layout, with the corner's
written SDC. It compares every view of every package and fails at the end
if any view failed.
``rst_n`` and ``csr_rst_n`` are listed as known differences, for the reason
given above, and the target fails if either of them agrees. The pair with
the 5% derate on both sides is reported but not judged. On the package of
release 1.1 the pair without derate agreed within 9 ps at ss, 5 ps at tt and
2 ps at ff on every data port. Each view is written with one corner loaded;
the ff comparison with the ss view put in place of the ff view failed on 437
of 440 port slacks, with the outputs' hold up to 4.7 ns better than flat
timing (run record Hand-off views and top-level timing, Release 1.1: every
corner).

The same target compares each corner's shift view with flat timing in the
shift mode. Both sides then leave ``scan_en`` and ``test_mode`` free, as the
view was written: flat timing takes the shift SDC's case analysis off them,
and the wrapper's SDC leaves out the written SDC's case settings on those two
ports. On both packages every port slack, the scan ports' included, agreed
within 10 ps at ss, tt and ff (run record Hand-off views and top-level
timing, Shift views against flat timing). A top that reads the written shift
SDC as delivered holds ``scan_en`` and ``test_mode`` by case analysis and so
times no arc from them; their edges are timed in sign-off's capture mode.

Not checked: the abstract's
obstructions against the GDS, and whether each arc has both its early and
its late group (the check needs one). Sign-off of the top reads the views
as given.

Package
~~~~~~~

Beside the views, ``make handoff`` places in the folder:

- ``doc/cell_map.rst``, the map of IHP memory and clock cells to sky130
  cells,
- ``ihp/rapd.v``, the IHP reference netlist built by ``make ihp-synth``, with
  its cell count by unit in ``ihp/units.rpt``,
- ``ihp/ihp.rpt``, the report of ``make check-ihp``, which runs the
  testbench on that netlist and on the layout's netlist and compares their
  records. The target stops unless that report passes, is newer than both
  netlists, and compared the netlist of the layout being handed off.
- ``manifest.tsv``, which lists every file of the folder with its size in
  bytes, its SHA-256 and the commit of the tree that built it, marked
  ``dirty`` when the tree had changes. Its header names the grade (clock,
  release and the configuration's name), the layout folder and the
  sign-off configuration. The manifest is written anew on every run and is
  not committed.

Make rebuilds every file whose inputs changed before the manifest is
written, so the one commit that it names holds for all files. The target
refuses files in the folder that it does not build, logs aside, a package
without a grade, a written functional SDC whose ``clk`` period is not the
grade's, and committed SDC files that differ from those that the
configuration signs off. It plants each of these faults and fails if one
passes.

Outline and pins
----------------

The outline and pins below are those of layout r12, as read from its DEF,
and are the same as those of layout r11. The outline is fixed at RTL freeze,
and the pin check holds every later build to the RTL's ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value, um
   * - die
     - 2,282.41 x 1,755.70, origin at the lower left corner
   * - core
     - (10.12, 19.04) to (2,272.40, 1,743.52)
   * - signal pins
     - 228 on met2, 0.28 wide and 2.00 deep, from y = 1,753.70 to the die's
       north edge, centres 9.20 apart from x = 97.29 to 2,185.69
   * - routing inside the block
     - signals on met1 to met4 only

All signal pins are on the north edge, west to east in the order below. Each
bus runs LSB first, so bit i of a bus lies 9.20 i um east of its first centre.
The centres are those of layout r12.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 12 21 21

   * - port
     - dir
     - bits
     - clock
     - first centre x
     - last centre x
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - 97.29
     - 382.49
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - 391.69
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - 400.89
     -
   * - ``clk``
     - in
     - 1
     -
     - 410.09
     -
   * - ``rst_n``
     - in
     - 1
     -
     - 419.29
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - 428.49
     - 1,008.09
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - 1,017.29
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - 1,026.49
     -
   * - ``csr_clk``
     - in
     - 1
     -
     - 1,035.69
     -
   * - ``csr_rst_n``
     - in
     - 1
     -
     - 1,044.89
     -
   * - ``s_axil_awaddr``
     - in
     - 12
     - csr_clk
     - 1,054.09
     - 1,155.29
   * - ``s_axil_awvalid``
     - in
     - 1
     - csr_clk
     - 1,164.49
     -
   * - ``s_axil_awready``
     - out
     - 1
     - csr_clk
     - 1,173.69
     -
   * - ``s_axil_wdata``
     - in
     - 32
     - csr_clk
     - 1,182.89
     - 1,468.09
   * - ``s_axil_wstrb``
     - in
     - 4
     - csr_clk
     - 1,477.29
     - 1,504.89
   * - ``s_axil_wvalid``
     - in
     - 1
     - csr_clk
     - 1,514.09
     -
   * - ``s_axil_wready``
     - out
     - 1
     - csr_clk
     - 1,523.29
     -
   * - ``s_axil_bresp``
     - out
     - 2
     - csr_clk
     - 1,532.49
     - 1,541.69
   * - ``s_axil_bvalid``
     - out
     - 1
     - csr_clk
     - 1,550.89
     -
   * - ``s_axil_bready``
     - in
     - 1
     - csr_clk
     - 1,560.09
     -
   * - ``s_axil_araddr``
     - in
     - 12
     - csr_clk
     - 1,569.29
     - 1,670.49
   * - ``s_axil_arvalid``
     - in
     - 1
     - csr_clk
     - 1,679.69
     -
   * - ``s_axil_arready``
     - out
     - 1
     - csr_clk
     - 1,688.89
     -
   * - ``s_axil_rdata``
     - out
     - 32
     - csr_clk
     - 1,698.09
     - 1,983.29
   * - ``s_axil_rresp``
     - out
     - 2
     - csr_clk
     - 1,992.49
     - 2,001.69
   * - ``s_axil_rvalid``
     - out
     - 1
     - csr_clk
     - 2,010.89
     -
   * - ``s_axil_rready``
     - in
     - 1
     - csr_clk
     - 2,020.09
     -
   * - ``scan_en``
     - in
     - 1
     -
     - 2,029.29
     -
   * - ``test_mode``
     - in
     - 1
     -
     - 2,038.49
     -
   * - ``scan_in``
     - in
     - 8
     -
     - 2,047.69
     - 2,112.09
   * - ``scan_out``
     - out
     - 8
     -
     - 2,121.29
     - 2,185.69

Power grid
----------

The met5 straps are the block's supply pins, and the top continues them at the
same pitch and offset. The top may use met5 over the block too, since the block
puts nothing on it but these straps and the LEF leaves the layer open.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 16 48

   * - net
     - layer
     - width, um
     - pitch, um
     - centres, um
   * - ``vccd1``
     - met5
     - 1.60
     - 27.60
     - y = 32.84 + 27.6 k for k = 0 to 61, each strap across the full die
       width
   * - ``vssd1``
     - met5
     - 1.60
     - 27.60
     - y = 46.64 + 27.6 k for k = 0 to 61, each strap across the full die
       width
   * - ``vccd1``
     - met4
     - 1.60
     - 41.40
     - x = 30.82 + 41.4 k, inside the core, broken over the macros
   * - ``vssd1``
     - met4
     - 1.60
     - 41.40
     - x = 51.52 + 41.4 k, inside the core, broken over the macros

The met4 straps, the met1 rails and the SRAMs' own supply pins are reached from
the met5 straps inside the block. The top connects to met5 only.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail (54 mV at 1.80 V),
with each SRAM counted at 6 mW at full activity. The block is one level and
takes that whole 3% itself, measured from its met5 pins. The top's own drop
from its supply to those pins comes on top of it, so the top must budget its
drop separately and must not count on any share of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - static drop of the block from its met5 pins, ``vccd1``
     - 0.0285% (0.513 mV), worst at ``u_plane_ram``
   * - static drop of the block from its met5 pins, ``vssd1``
     - 0.0302% (0.543 mV), worst at ``u_preamble_ram``
   * - block power on the workload run, tt_025C_1v80
     - 74.24 mW, of which the SRAMs 42.04 mW and the clock tree
       7.20 mW

These figures come from run so5. The power comes from the activity of a
simulation without cell delays, so it leaves out glitch power.

Sign-off feeds the block over all its met5 pins. A top that reaches the straps
only from the block's east and west edges sees more drop inside the block. The
finish stage of the layout flow prints an estimate for that case beside the
one fed over the pins (lines ``GRID`` in its log), at the slow corner's
1.60 V with the libraries' default activity and each SRAM at its
specification power. Such a top budgets its own drop from the side-fed
figure of the layout it takes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout (run)
     - fed at the met5 pins
     - fed at the strap ends
     - rail
   * - ``rapd_lp`` (lp4)
     - 0.18%
     - 1.16%
     - ``vccd1``
   * - ``rapd_100_eco4`` (g5)
     - 0.23%
     - 1.83%
     - ``vccd1``
   * - ``rapd_compact_eco4`` (b5)
     - 0.18%
     - 2.12%
     - ``vccd1``

The ground rail reads within 0.1 point of these figures on each layout.

Clocks
------

``clk`` runs at 80 MHz and ``csr_clk`` at 40 MHz, or at 100 and 50 MHz in
the 100 MHz grade. Both must come from one source, synchronous and
rising-edge aligned, so that every ``csr_clk`` edge coincides with every
other ``clk`` edge, and they must arrive edge-aligned at the block's two
clock pins. Paths between the two clocks are ordinary
single-cycle paths inside the block, with no synchronizer. In scan shift both
clocks run at 25 MHz.

The block's own clock trees add the latency below, from the clock pin to the
registers. The top's clock tree must allow for it, so that the top's
interface registers are clocked together with the block's. The latency of
the 100 MHz grade is given in its section. The figures come from the
clocks check of run so5 on layout r12. The latency is the mean clock arrival
over the port registers, which is also the point that the port budgets count
from, and the port skew is the largest distance of a port register's arrival
from that mean. The Liberty views carry clock tree delays of their own, but
the figures to use are these.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - latency, ns
     - port skew, ns
   * - ``clk``
     - ss_100C_1v60
     - 3.870
     - 0.054
   * - ``clk``
     - tt_025C_1v80
     - 2.136
     - 0.036
   * - ``clk``
     - ff_n40C_1v95
     - 1.426
     - 0.027
   * - ``csr_clk``
     - ss_100C_1v60
     - 1.738
     - 0.010
   * - ``csr_clk``
     - tt_025C_1v80
     - 0.962
     - 0.005
   * - ``csr_clk``
     - ff_n40C_1v95
     - 0.639
     - 0.003

The specification allows a port skew of 0.5 ns on ``clk`` and 0.75 ns on
``csr_clk``. The worst clock slew at a register is 96.7 ps at tt, against
the specification's 150 ps. Over all registers the ``clk`` arrivals at ss
spread over 0.181 ns. No check bounds that spread, and the hold slack
includes it. At the port registers layout r12's ``clk`` latency is 0.45 ns
shorter at ss than r11's (4.321 ns in run so3), because each unit clock gate
now stands at the centre of its registers. It stays near 4 ns at ss, since
the clock pin lies near the west end of the north edge and the FFT engine's
single gate serves 1,194 registers across the north band and down to the
bank pins.

Stopping the clocks
~~~~~~~~~~~~~~~~~~~

The top may stop the clocks, but ``clk`` and ``csr_clk`` must stop and
start together, with their edges aligned as before. This holds for every
release. The register block answers a PREAMBLE write from ``csr_clk``
registers, while the preamble memory, on ``clk``, stores the bytes. Each
byte's write enable is a ``csr_clk`` register held for one ``csr_clk``
cycle, so the memory takes the byte at two ``clk`` edges, and byte 3 is
taken the second time at the edge that raises BVALID (``rtl/rapd_csr.sv``).
With ``clk`` stopped and ``csr_clk`` running, a PREAMBLE write with ENABLE
and BUSY at 0 is answered OKAY and never reaches the memory, so the
coefficient is lost without an error. On the compact derivative with ECO 2
a STATUS write that clears STREAM_HELD is lost the same way, because the
clear acts at a ``clk`` edge.

Every used port of every SRAM is clocked by ``clk`` without a gate. A port
acts while its clock is low after a rising edge at which it was selected,
and a clock that stops low keeps that row's word line open, without
precharge, until the next rising edge (Memory and clock cell map, Port
control). A stopped ``clk`` stops every port of a macro together, so no port
can write a row while another port holds it open. With ECO 3, which ties the
capture macro's unused port inactive, ``clk`` may therefore stop low or high
at any edge, in mid-stream too, and no SRAM port has to be deselected
first. This holds for the layouts of release 1.5. Releases 1.0 to 1.4 carry
the open word line of that unused port, which does not depend on the clocks
(RAPD releases, section Open word line of the capture macro).

Port budgets
------------

Sign-off holds the block to the budgets below in functional mode at every
corner. Each delay counts from the mean clock arrival at the block's own
registers, not from the clock pin, so a top whose interface registers are
clocked together with the block's sees these budgets unchanged. The minimum
delays are 0 ns. In the block's sign-off every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 15 15

   * - interface
     - ports
     - clock
     - input delay, ns
     - output delay, ns
   * - stream in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - clk
     - 5.0
     - 5.0
   * - report out
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - clk
     - 6.25
     - 6.25
   * - AXI4-Lite
     - ``s_axil_*``
     - csr_clk
     - 11.0
     - 12.0
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - clk
     - 5.0
     - 5.0

The input delay is the time that the top's logic takes after the clock edge
before the block's pin, and the output delay the time that the top needs after
the block's pin before its own capturing edge.

Resets
------

``rst_n`` resets the ``clk`` domain and ``csr_rst_n`` the ``csr_clk`` domain.
Each asserts asynchronously and is released inside the block after two edges
of its own clock, so the top needs no synchronizer for them. Both pins are
bounded at one ``clk`` period, 12.5 ns or 10 ns in the 100 MHz grade, from
the pin to every register they reach, and have no hold requirement. What
each reset does alone, and when each port accepts transfers again, is given
in the RAPD interface note, section Resets.

Test
----

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``,
with ``scan_en`` as shift enable and ``test_mode`` bypassing the reset
synchronizers so that the tester holds the resets.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - mode
     - ``scan_en``, ``test_mode``
     - clocks
     - constraints
   * - func
     - 0, 0
     - ``clk`` 12.5 ns, ``csr_clk`` 25 ns
     - ``sdc/rapd_func.sdc``
   * - shift
     - 1, 1
     - both at 40 ns
     - ``sdc/rapd_shift.sdc``
   * - capture
     - free, 1
     - both at 40 ns
     - mode ``capture`` of the release 1.1 sign-off

In the 100 MHz grade mode func runs ``clk`` at 10 ns and ``csr_clk`` at
20 ns. Shift and capture are the same in both grades, and the grade's
sign-off times mode ``capture`` too.

Every flop is on one of the chains, balanced within 5%. The ``csr_clk`` flops
sit at the head of chain 7, which passes to the ``clk`` flops through a lockup
latch. The scan stage of the layout flow writes the chain list to
``build/rapd/scan/chains.txt``: a line for each chain with its scan input,
scan output and length, then one line for each cell from scan input to scan
output with its instance, cell and clock. The lockup latch is listed with the
clock ``lockup`` and takes no shift cycle. ``make check-scan`` shifts a
pattern through every chain of the final netlist. The chains of the 100 MHz
grade are stitched anew on its own placement, 407 to 409 flops each, and
listed in ``build/rapd_100/scan/chains.txt``.

Mode ``capture`` times both edges of ``scan_en`` to the scan flops, the clock
gates' test enables and, from release 1.1, the SRAM select gates, with the
test ports' input delay of 0 to 5 ns (see Port budgets). The tester must
switch ``scan_en`` within that window.

From release 1.1 no SRAM port is selected while ``scan_en`` is 1, so a shift
leaves the memories as they were. The first clock edge with ``scan_en`` at 0
still acts on the loaded enable registers, and a capture cycle can read and
write every macro. The test program therefore ends every scan test in this
order (the reasons are in the RAPD interface note, section Scan test):

#. Shift in the reset state as the last load, so that every SRAM select and
   write enable register is 0.
#. Pull ``rst_n`` and ``csr_rst_n`` low, then lower ``scan_en``, and keep
   both resets low through the next rising edge of ``clk`` and ``csr_clk``.
#. Lower ``test_mode`` with both resets still low, then release the resets.

After a scan test with capture cycles the preamble is undefined. Software
loads the preamble and sets up the registers again before it sets ENABLE.
With release 1.0 this also holds after a test that only shifts, because
there the chain contents select the macros in every shift cycle.

Memories and clock cells
------------------------

The seven SRAM macros and the clock gates sit behind wrappers, and the map
from the IHP SG13G2 reference cells to the sky130 ones is given in the Memory
and clock cell map. The block has no clock multiplexer.

The sky130 SRAM macros have a typical Liberty view only. It stands in at every
corner of the block's sign-off timing, derated by 10%, and the block's power
and IR drop count each macro at the specification's 6 mW, or 7.5 mW in the
100 MHz grade. The hand-off views carry no derate (see Derates), and no port
path passes through an SRAM. Every timing, power and drop figure that
involves an SRAM is an estimate.

IHP reference
-------------

The same RTL is synthesized for IHP SG13G2 with the IHP wrappers, at the slow
corner (1.08 V, 125 C) and 80 MHz, and is not placed. ``make ihp-synth`` writes
the netlist to ``build/rapd/ihp/rapd.v``, and ``make handoff`` copies it to
``ihp/rapd.v``. ``make check-ihp`` runs every testbench run on that netlist
and on the sky130 netlist of the layout and compares their detection records
run by run, bit for bit. One run with a record bit inverted on the IHP side
must differ, or the check fails. The report is ``build/own/ihp/ihp.rpt``, and
the hand-off carries it as ``ihp/ihp.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value
   * - IHP netlist of the frozen RTL (commit d0f13eb) with the constraints of
       release 1.0 (commit 6175b05), as compared below
     - 35,218 cells, of which 3,264 registers and 7 macros
   * - IHP netlist of the frozen RTL with the earlier 0.5 ns transition limit
       (synthesis record)
     - 35,449 cells
   * - record comparison (``ihp/ihp.rpt``), IHP netlist against the ECO netlist of layout r12
     - all 55 records of the twelve runs equal
   * - IHP netlist of the patched RTL of release 1.1, same constraints
     - 35,283 cells, of which 3,264 registers and 7 macros
   * - record comparison of release 1.1, against the netlist of r12 with ECO 1
     - all 55 records of the twelve runs equal

For release 1.1 the IHP reference is synthesized from the RTL with ECO 1
applied, in which every IHP memory enable is held inactive while ``scan_en``
is 1. ``make eco-check-ihp`` compares its records with those of the ECO's
sky130 netlist, and its report (``build/rapd_eco1/own/ihp/ihp.rpt``) is the
one that the hand-off of release 1.1 carries. ``make eco-check-ihp-enables``
proves that no memory enable of that netlist can be 1 while ``scan_en`` is 1,
from any register state.

Sign-off makes no comparison with the IHP netlist, so the record comparison
comes from ``make check-ihp``, run by ``make signoff`` beside run so5, and
not from so5 itself.

A first comparison on the netlists of commit 9c4f249 found all 54 records of
the twelve runs equal, and reported a failure all the same: its reset_core run
failed on both netlists alike, on when the sample port opens after ``rst_n``.
Those netlists predate commit d0f13eb, which opens the port in the cycle after
``rst_n`` ends.

Cell count
~~~~~~~~~~

The IHP netlist has 35,218 cells where the sky130 synthesis of the same RTL
and constraints gives 21,445. Both counts include the seven macros and the
3,264 registers, and both come from the flat cell reports of the release 1.0
synthesis runs (the 21,425 logic cells in the first table are sign-off's
count of the same sky130 netlist). The difference lies in the two cell
libraries, not in the design, and the table gives the cell types that differ
most.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - cell type
     - sky130
     - IHP
     - difference
   * - full adder
     - 2,544
     - 0
     - -2,544
   * - majority
     - 27
     - 0
     - -27
   * - XOR, XNOR
     - 3,339
     - 6,194
     - +2,855
   * - two-input NAND, NOR (also with one inverted input)
     - 2,653
     - 9,627
     - +6,974
   * - other AND, OR, NAND, NOR
     - 669
     - 1,194
     - +525
   * - AND-OR, OR-AND
     - 6,967
     - 10,331
     - +3,364
   * - buffer
     - 11
     - 2,909
     - +2,898
   * - inverter
     - 1,947
     - 1,677
     - -270
   * - flip-flop without reset pin, with or without enable
     - 3,086
     - 0
     - -3,086
   * - flip-flop with reset or set pin
     - 178
     - 3,264
     - +3,086
   * - mux, tie cell, clock gate, SRAM macro
     - 24
     - 22
     - -2
   * - total
     - 21,445
     - 35,218
     - +13,773

* The IHP library has no full adder and no majority cell. The sky130 netlist
  uses 2,544 full adders, 2,338 of them in the two lanes, cancel and the
  correlator, whose Booth multipliers sum their partial products in Wallace
  trees. On IHP the same sums and carries are built from XOR, XNOR and
  two-input gates. These four modules hold 10,039 of the 13,773 extra cells.
* The IHP library has five AND-OR and OR-AND cells (``a21o``, ``a21oi``,
  ``a221oi``, ``a22oi``, ``o21ai``), where the sky130 netlist uses about
  forty kinds. Functions such as ``o22ai``, ``a22o`` and ``a221o`` (2,224
  cells on sky130) are built from two-input gates on IHP.
* The IHP library sets a default fanout limit of 8, and synthesis buffers the
  nets above it, which accounts for most of the 2,909 buffers. The sky130
  library sets no fanout limit, so its synthesis leaves high-fanout nets to
  the layout, whose repair steps add their buffers (run record r12).
* Every IHP flip-flop has a reset pin. The registers without a reset, 2,490
  plain and 596 with an enable on sky130, become flip-flops with reset on
  IHP, and each enable becomes gates in front of the flip-flop. Their 3,086
  reset pins are tied high by one tie cell, which the synthesis check report
  lists with 3,109 loads against the limit of 8. The reference is not
  placed, so that net is left as synthesized.

Multiplexers and tie cells are not where the difference lies: both netlists
use fewer than ten of each.

100 MHz grade
-------------

Release 1.2 adds a grade of the block at 100 MHz for a channel of
312.5 kS/s. Its function, ports, RTL and testbench are those of release 1.1,
and it is synthesized and laid out anew at ``clk`` 10 ns and ``csr_clk``
20 ns (layout g3). What is seen at the ports is the same cycle for cycle, as
the RAPD interface note says. The top takes either grade in the same place,
and it must choose the package by its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - 80 MHz grade
     - 100 MHz grade
   * - release
     - 1.1
     - 1.2
   * - layout
     - r12 with ECO 1
     - g3
   * - package
     - ``build/rapd_eco1/handoff`` (``make handoff-1.1``)
     - ``build/rapd_100/handoff`` (``make handoff-1.2``)
   * - sign-off configuration
     - ``rapd_eco1``
     - ``rapd_100``
   * - ``clk``, ``csr_clk`` in mode func
     - 12.5 ns, 25 ns
     - 10 ns, 20 ns
   * - whole sign-off
     - so7, PASS
     - so8, PASS
   * - setup slack, func, ss
     - +1.868 ns
     - +0.472 ns
   * - hold slack, ff, every mode
     - +0.105 ns
     - +0.099 ns
   * - power on the workload, tt
     - 74.25 mW, 42.0 mW of it the SRAMs at 6 mW each
     - 92.55 mW, 52.55 mW of it the SRAMs at 7.5 mW each
   * - clock tree power, tt
     - 7.2 mW
     - 9.1 mW
   * - static IR drop, worst rail
     - 0.030%
     - 0.038%
   * - logic cells, sign-off's count
     - 21,503
     - 22,855
   * - routed utilisation
     - 48.2%
     - 48.1%

``make handoff`` builds both packages. Each manifest names its grade, clock,
release, sign-off configuration and commit, and the target refuses a package
whose written functional SDC does not have the grade's ``clk`` period. The
views of the 100 MHz grade carry the grade's constraints: the functional
Liberty views and ``sdc/rapd_func.sdc`` time ``clk`` at 10 ns and
``csr_clk`` at 20 ns, with the resets bounded at 10 ns, and the shift views
run both clocks at 40 ns as in release 1.1. The files are those listed under
Views. The IHP netlist and its report are those of release 1.1's RTL, with
the records compared against the grade's netlist at the grade's clock.

What the top keeps
~~~~~~~~~~~~~~~~~~

The outline, the 228 signal pins with their shapes, layers and order, the
macro places and orientations, and the met5 straps with their pitch and
offset are layout r12's (sections Outline and pins, Power grid). Sign-off's
``[frozen]`` table and the project's floorplan check hold the grade to r12's
DEF. The clock latency at the registers is r12's within 0.25 ns at each
corner. The top therefore keeps its floorplan, pin access, grid and clock
balance whichever grade it takes. The clock frequencies, the timing views
and the power change with the grade.

Clock latency
~~~~~~~~~~~~~

The figures come from sign-off's clocks check of runs so5 and so8, as in
section Clocks. The
latency is the mean clock arrival over the port registers in mode func, and
the port skew the largest distance of a port register's arrival from that
mean.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - clock
     - corner
     - latency, 80 MHz (so5), ns
     - port skew, 80 MHz, ns
     - latency, 100 MHz (so8), ns
     - port skew, 100 MHz, ns
   * - ``clk``
     - ss_100C_1v60
     - 3.870
     - 0.054
     - 3.915
     - 0.211
   * - ``clk``
     - tt_025C_1v80
     - 2.136
     - 0.036
     - 2.173
     - 0.085
   * - ``clk``
     - ff_n40C_1v95
     - 1.426
     - 0.027
     - 1.454
     - 0.058
   * - ``csr_clk``
     - ss_100C_1v60
     - 1.738
     - 0.010
     - 1.714
     - 0.011
   * - ``csr_clk``
     - tt_025C_1v80
     - 0.962
     - 0.005
     - 0.940
     - 0.007
   * - ``csr_clk``
     - ff_n40C_1v95
     - 0.639
     - 0.003
     - 0.629
     - 0.005

The port skew limits are 0.5 ns on ``clk`` in both grades, and 0.75 ns at
80 MHz and 0.6 ns at 100 MHz on ``csr_clk``. The ``clk`` port registers of
the grade spread more than r12's. At ss the earliest of them is 0.211 ns
ahead of the mean, so a top balanced to the mean sees that much skew at the
interface. The worst clock slew at a register is 107.7 ps at tt, against the
specification's 150 ps.

Port budgets and timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delays outside the block are the same in both grades (section Port
budgets), so the top's share of each interface path does not change with the
grade. Inside the block, counted from the mean clock arrival at its
registers, the 100 MHz grade keeps 4.625 ns for a stream input or
``s_axis_tready``, 3.375 ns for a report output or ``m_axis_tready``, and
8.625 ns on the AXI4-Lite inputs and 7.625 ns on its outputs.

``make handoff-compare`` judges the grade's views as those of release 1.1.
Without derate the 440 port slacks agree with flat timing of layout g3
within 25 ps at each corner, but for the two reset inputs, which are known
differences (section Checks). The data ports differ by -8.4 to +2.1 ps at ss,
-9.7 to +7.3 ps at tt and -8.3 to +6.7 ps at ff. With the 5% derate on both
sides the top reads the grade's inputs 0.10 to 0.35 ns better at setup and
0.09 to 0.31 ns better at hold at ss, and its outputs 0.13 to 0.18 ns worse,
so the margins of section Derates cover the grade too. The reset arcs read
2.38 ns (``rst_n``) and 1.55 ns (``csr_rst_n``) looser than flat timing at
ss, where flat timing leaves 3.49 and 6.46 ns of the 10 ns bound.

Power
~~~~~

Each instance of the 100 MHz grade draws 92.55 mW on the workload at tt
(run so8), so four instances draw about 370 mW, against 74.25 mW and about
297 mW at 80 MHz. The SRAMs are counted at 7.5 mW each for power and IR
drop, the specification's 6 mW at full activity scaled by the access rate.
The block's static drop from its met5 pins is 0.038% on ``vssd1`` and 0.036% on
``vccd1`` (run so8), and the top's own drop comes on top of it within the
3%, as in section IR drop. The activity comes from a simulation without cell
delays, and the SRAM figures are estimates.

Release 1.8
~~~~~~~~~~~

Release 1.8 hands off the grade as layout g5, laid out with ECO 4 from the
grade's patched RTL (``build/rapd_100_eco4/handoff``, ``make handoff-1.8``,
configuration ``rapd_100_eco4``): release 1.7's g4 with a buffer at the
``scan_en`` pin. Sign-off's frozen check holds its ports, pins, pin order and
outline to g3's, which are r12's, and the floorplan check its macros and
straps to r12's. Its whole sign-off so22 gives
setup +0.451 ns at ss, hold +0.102 ns at ff, 93.24 mW on the workload at tt
(SRAMs 52.5 mW, clock tree 9.2 mW), a drop of 0.038% from the met5 pins, and
these clock arrivals at the registers in mode func:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 3.909 ns
     - 2.165 ns
     - 1.450 ns
   * - ``csr_clk``
     - 1.704 ns
     - 0.939 ns
     - 0.626 ns

Each is within 0.25 ns of r12's, and the port skew is 0.126 ns at ss.

Compact derivative
------------------

Release 1.3 adds a compact derivative for a second chip: release 1.1's
function, ports and clocks (``clk`` 12.5 ns, ``csr_clk`` 25 ns) on a die of
2,282.41 x 1,396.90 um, 3.188 mm2 where r12 takes 4.007 mm2. It is a layout
of its own from the 80 MHz synthesis of release 1.1's RTL. What is seen at
the ports is the same cycle for cycle, as the RAPD interface note says.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - 80 MHz grade
     - compact derivative
   * - release
     - 1.1
     - 1.3
   * - layout
     - r12 with ECO 1
     - d3
   * - package
     - ``build/rapd_eco1/handoff`` (``make handoff-1.1``)
     - ``build/rapd_compact/handoff`` (``make handoff-1.3``)
   * - sign-off configuration
     - ``rapd_eco1``
     - ``rapd_compact``
   * - die
     - 2,282.41 x 1,755.70 um
     - 2,282.41 x 1,396.90 um
   * - whole sign-off
     - so7, PASS
     - so9, PASS
   * - setup slack, func, ss
     - +1.868 ns
     - +1.112 ns
   * - hold slack, ff, every mode
     - +0.105 ns
     - +0.102 ns
   * - power on the workload, tt
     - 74.25 mW, 42.0 mW of it the SRAMs at 6 mW each
     - 79.72 mW, 42.0 mW of it the SRAMs at 6 mW each
   * - clock tree power, tt
     - 7.2 mW
     - 8.98 mW
   * - static IR drop, worst rail
     - 0.030% of 3%
     - 0.030% of 1.5%
   * - routed utilisation
     - 48.2%
     - 60.7%

What the top changes
~~~~~~~~~~~~~~~~~~~~

* The slot is 358.8 um shorter (13 met5 pitches). The north edge, the 228
  signal pins with their x positions, layers, shapes and order, and the pin
  depth from the north edge are r12's, so the pin channel and the
  neighbours' wiring stay. The pins lie 358.8 um lower in the block's own
  frame.
* The met5 straps keep r12's pitch of 27.6 um and r12's places measured from
  the north edge and from the south edge, 49 a net. The top's grid continues
  over the block as for r12, wherever it places the north edge.
* The macros stand at r12's places measured from the south edge, in the
  same orientations.
* The clock latency is later than r12's (section Clock latency below), so the
  top balances its neighbours' interface registers to the derivative's
  figures.
* The block takes 1.5% of the 3% static drop at its met5 pins and leaves
  1.5% to the top's own drop to those pins, since the two add. The block
  drops 0.030% (run so9).
* Each instance draws 79.72 mW on the workload at tt (run so9), so four
  instances draw about 319 mW, against about 297 mW for r12.

Clock latency
~~~~~~~~~~~~~

Sign-off's mean clock arrival at the registers in mode func, runs so5 and
so9, and the port skew, the largest distance of a port register's arrival
from that mean.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - clock
     - corner
     - latency, r12 (so5), ns
     - port skew, r12, ns
     - latency, derivative (so9), ns
     - port skew, derivative, ns
   * - ``clk``
     - ss_100C_1v60
     - 3.870
     - 0.054
     - 4.161
     - 0.079
   * - ``clk``
     - tt_025C_1v80
     - 2.136
     - 0.036
     - 2.314
     - 0.044
   * - ``clk``
     - ff_n40C_1v95
     - 1.426
     - 0.027
     - 1.544
     - 0.034
   * - ``csr_clk``
     - ss_100C_1v60
     - 1.738
     - 0.010
     - 1.769
     - 0.005
   * - ``csr_clk``
     - tt_025C_1v80
     - 0.962
     - 0.005
     - 0.983
     - 0.004
   * - ``csr_clk``
     - ff_n40C_1v95
     - 0.639
     - 0.003
     - 0.655
     - 0.003

The worst clock slew at a register is 128.6 ps at tt, against the
specification's 150 ps. The port budgets outside the block are release
1.1's, and inside they count from these mean arrivals, as in section Port
budgets.

Package
~~~~~~~

``make handoff-1.3`` writes the derivative's package to
``build/rapd_compact/handoff`` from the layout that
``signoff/rapd_compact.toml`` names (``build/rapd_compact/eco``), with the
80 MHz constraints and release 1.1's IHP netlist and its records compared
against the derivative's netlist. Its manifest names the configuration
``rapd_compact``, release 1.3, 80 MHz and the commit. ``make
handoff-compare-1.3`` compares its functional and shift views with flat
timing of the layout at every corner, in ``build/rapd_compact/handoff_compare``.


Compact derivative with ECO 2
-----------------------------

Release 1.4 hands off the compact derivative as layout b3 with ECO 2. Layout b3
is d3's outline, pins, straps, macros, scan and tree settings with 32 clusters
of spare cells in its base layers. ECO 2 adds STATUS[3] STREAM_HELD to it by
metal only (interface note, Stream-held status). Everything at the boundary is
as section Compact derivative gives for d3: outline, pins, met5 straps, macro
places, clocks and the 1.5% drop share. The STATUS bit is the derivative's
alone. The 80 MHz and 100 MHz grades read STATUS[3] as 0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.3 (d3)
     - release 1.4 (b3 with ECO 2)
   * - package
     - ``build/rapd_compact/handoff`` (``make handoff-1.3``)
     - ``build/rapd_compact_eco2/handoff`` (``make handoff-1.4``)
   * - sign-off configuration
     - ``rapd_compact``
     - ``rapd_compact`` (base), ``rapd_compact_eco2``
   * - whole sign-off
     - so9
     - so11 (base), so12 (ECO 2)
   * - setup slack, func, ss
     - +1.112 ns
     - +1.222 ns (so11)
   * - hold slack, ff, every mode
     - +0.102 ns
     - +0.109 ns (so11)
   * - power on the workload, tt
     - 79.72 mW
     - 80.38 mW (so11), clock tree 9.63 mW
   * - static IR drop, worst rail
     - 0.030% of 1.5%
     - 0.030% of 1.5% (so11)
   * - placed cells, spare cells among them
     - 30,006, none
     - 30,576, 416

Clock latency
~~~~~~~~~~~~~

Sign-off's mean clock arrival at the registers in mode func, run so11, and the
port skew. The top balances the neighbours' interface registers to these
figures in place of d3's. ECO 2 adds three sinks to existing leaves and moves
no tree cell.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - corner
     - latency, d3 (so9), ns
     - latency, b3 (so11), ns
     - port skew, b3, ns
   * - ``clk``
     - ss_100C_1v60
     - 4.161
     - 4.236
     - 0.079
   * - ``clk``
     - tt_025C_1v80
     - 2.314
     - 2.353
     - 0.043
   * - ``clk``
     - ff_n40C_1v95
     - 1.544
     - 1.569
     - 0.026
   * - ``csr_clk``
     - ss_100C_1v60
     - 1.769
     - 1.732
     - 0.006
   * - ``csr_clk``
     - tt_025C_1v80
     - 0.983
     - 0.964
     - 0.004
   * - ``csr_clk``
     - ff_n40C_1v95
     - 0.655
     - 0.645
     - 0.003

The worst clock slew at a register is 105.2 ps at tt.

Software
~~~~~~~~

The second chip's firmware reads STATUS[3] to learn that the detector held the
sample stream while enabled. It must allow for both causes, a report consumer
that holds records back and ENABLE set again before the capture has been
cleared, and must clear the bit once after setting ENABLE, since a sample
offered in the cycle after the enable is held once (interface note,
Stream-held status).

Spare cells for later fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cluster holds two ``inv_2``, a ``nand2_2``, a ``nor2_2``, an ``a21o_2``,
an ``o21a_2``, a ``mux2_2``, a ``buf_8``, two ``dlygate4sd3_1``, an
``sdfrtp_1``, a ``diode_2`` and a ``conb_1``, named
``spare_<cluster>_<kind>``. Every input is tied to the cluster's
``spare_<cluster>_tie_low`` or, for RESET_B, ``spare_<cluster>_tie_high``,
every output is open, and the flop is on no chain. Places are the first cell
of each cluster in the block's frame:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - clusters
     - places (um)
   * - ``band_a0`` to ``band_a10``
     - y 1,139.7, x 46.5 to 2,103.1 at a pitch of 205.6
   * - ``band_b0`` to ``band_b10``
     - y 1,278.4, x 149.0 to 2,205.7 at a pitch of 205.6
   * - ``pins_stream``, ``pins_report``, ``pins_registers``
     - y 1,370.9, x 233.7, 712.1 and 1,521.7
   * - ``macro_bank0`` to ``macro_bank3``
     - y 628.3, x 231.4, 770.0, 1,369.9 and 1,909.9
   * - ``macro_capture``, ``macro_plane``, ``macro_preamble``
     - (418.6, 443.4), (952.7, 505.9), (1,645.9, 538.6)

ECO 2 took 30 of the 416 cells, in clusters ``band_a4``, ``band_a7``,
``band_b1``, ``band_b3`` to ``band_b8`` and ``pins_registers``. The list is in the ECO stage's report
(``build/rapd_compact_eco2/eco/eco2.rpt``), and the package's DEF shows which
spare cells drive a net. A later fix takes the stage's approach: the same
cells in the same places, the nearest spare cells of each kind, and a new
flop clocked from a leaf of the gate that its function names and joined to the
nearest chain of that gate.

Release 1.8
~~~~~~~~~~~

Release 1.8 hands off the derivative as layout b5, laid out with ECO 4 from
the patched RTL of ECO 1, ECO 2 and ECO 3 with b3's stages and settings
(``build/rapd_compact_eco4/handoff``, ``make handoff-1.8``, configuration
``rapd_compact_eco4``). Outline, pins, pin order and met5 straps are b3's,
and STATUS[3] is in its synthesized netlist, so all 416 spare cells are
free, at the places given above. Its ``csr_clk`` root buffer is driven by
the port directly, without the tree builder's buffer in front of it (run
record views). Its whole sign-off so20 gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - b3 with ECO 2 (so11, so12)
     - b5 (so20)
   * - setup slack, func, ss
     - +1.219 ns
     - +1.415
   * - hold slack, ff
     - +0.110 ns
     - +0.097
   * - power on the workload at tt
     - 80.41 mW
     - 76.85 mW
   * - ``clk`` at the registers, ss, tt, ff
     - 4.236, 2.353, 1.569 ns
     - 4.080, 2.260, 1.507 ns
   * - ``csr_clk`` at the registers, ss, tt, ff
     - 1.732, 0.964, 0.645 ns
     - 1.637, 0.900, 0.600 ns
   * - port skew at ss
     - 0.079 ns
     - 0.168 ns
   * - placed cells, spare cells among them
     - 30,576, 416
     - 31,162, 416

Each arrival is within release 1.6's goals, at most 3% over release 1.3's
d3 (run so9). ``clk`` arrives 0.156 ns and ``csr_clk`` 0.095 ns earlier than
b3's at ss: the top balances its neighbours' interface registers to b5's
arrivals, or keeps these differences as margin on the interface paths.

Low-power revision of the 80 MHz grade
--------------------------------------

Release 1.6 hands off the 80 MHz grade as ``rapd_lp``, a full-mask revision
with release 1.5's function and lower power. Each SRAM port has its own clock
gate, and the lane, crossbar and correlator stages are gated by their valid
(plan, section Low-power revision of the 80 MHz grade). At the boundary nothing
changes: outline, pins and their order, met5 straps, macro places, port budgets,
modes and constraint files are r12's, and sign-off's frozen check holds ports,
pins, pin order and outline to r12's routed DEF. The top takes it in place of
release 1.5's 80 MHz package.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.5 (ECO 1's layout with ECO 3)
     - release 1.8 (``rapd_lp`` with ECO 4, layout lp4)
   * - package
     - ``build/rapd_eco3/handoff`` (``make handoff-1.5``)
     - ``build/rapd_lp/handoff`` (``make handoff-1.8``)
   * - whole sign-off
     - release 1.5's run
     - so21
   * - power on the workload at tt, SRAMs at 6 mW each
     - 74.25 mW
     - 66.01 mW
   * - setup slack, func, ss
     - +1.868 ns
     - +1.075 ns
   * - hold slack, ff
     - +0.105 ns
     - +0.105 ns
   * - ``clk`` arrival at the port registers, ss, tt, ff
     - 3.87, 2.14, 1.43 ns
     - 3.88, 2.14, 1.43 ns
   * - ``csr_clk`` arrival at the port registers, ss, tt, ff
     - 1.74, 0.96, 0.64 ns
     - 1.83, 0.99, 0.66 ns
   * - port skew at ss
     - not listed
     - 0.264 ns
   * - static drop at the met5 pins (block's share)
     - 0.030% (of 3%)
     - 0.030% (of 1.5%)

The block's drop share is 1.5%, so the top's grid may drop the other 1.5% of
the supply at the block's met5 pins, as for the compact derivative. The port
register latency stays within 0.08 ns of r12's at every corner (project's
latency check), so the top's balance and its port timing stay as they were.
Release 1.6's layout lp2 (run so16) gave 66.59 mW and setup +1.591 ns; lp4
carries ECO 4, is laid out with leaf clusters of 16, and is release 1.7's
lp3 with a buffer at the ``scan_en`` pin.

Clocks
~~~~~~

The rules of section Stopping the clocks hold unchanged: ``clk`` and
``csr_clk`` stop and start together, low or high, at any edge. A port gate
passes the first edge after a selected one whenever that edge comes, so a
stopped clock closes no port late. The SRAMs see no edge in reset only if
``clk`` is stopped during it; with ``clk`` running, the reset clocks every port.

Spare cells
~~~~~~~~~~~

The revision carries 42 spare clusters of the mix in section Spare cells for
later fixes, named the same way, 546 cells in all:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - clusters
     - places (um)
   * - ``band_a0`` to ``band_a15``
     - y 1,245.8, x 30.4 to 2,151.0 at a pitch of 141.4
   * - ``band_b0`` to ``band_b15``
     - y 1,528.6, x 100.7 to 2,221.8 at a pitch of 141.4
   * - ``pins_stream``, ``pins_report``, ``pins_registers``
     - y 1,729.9, x 233.7, 712.1 and 1,521.7
   * - ``macro_bank0`` to ``macro_bank3``
     - y 628.3, x 231.4, 770.0, 1,369.9 and 1,909.9
   * - ``macro_capture``, ``macro_plane``, ``macro_preamble``
     - (418.6, 443.4), (952.7, 505.9), (1,645.9, 538.6)
