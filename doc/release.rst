RAPD releases
=============

Open points
-----------

These points are open, or are known weaknesses of the released layouts. No
check fails on any of them, except the SRAM clock check of release 1.5,
whose bad input is release 1.4's layouts (first point below).

Open word line of the capture macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.4 tie the capture macro's unused port 1 with ``clk1`` at
0, ``csb1`` at 1 and ``addr1`` at 0. Every layout of those releases carries
it: r12 in 1.0, r12 with ECO 1 in 1.1, ECO 1 and the 100 MHz grade g3 in
1.2, those and the compact derivative d3 in 1.3, and ECO 1, g3, the
derivative's base b3 and ECO 2 in 1.4.

Port 1 never sees a clock edge, so its select flip-flop keeps the state it
powered up in (Memory and clock cell map, Port control). Where that state
selects the port, port 1's word line of one row is open for as long as the
chip is powered, and port 1's bit lines are never precharged. The row is
the power-up state ``r`` of port 1's row address register (``addr1[8:2]``)
and holds four words, capture slots 4r to 4r + 3. A sample that the
capture writes into one of them through port 0 can be lost, and the slot
then keeps its old contents or a mix of old and new bits.

* The capture writes sample ``n`` into slot ``n`` mod 512, and the window
  load reads each slot back for two windows. On an affected power-up every
  window can hold up to four wrong samples of 512, always at the same four
  slots. A wrong sample holds an older sample of its slot, the power-up
  contents, or a mix of either with the new sample.
* The top sees records that can differ from those of an intact memory in
  amplitude and phase, and a packet near the threshold can be reported or
  missed. The block flags no error.
* Whether the flip-flop powers up selected, and which row is open, can
  change from one chip to another and from one power-up to the next, and
  stays so for the whole time the chip is powered. No reset, register write
  or scan test reaches port 1's registers.
* Scan cannot show it, because the macro's registers are on no chain and
  port 1 sees no clock in any mode. The simulation models cannot show it
  either. The kit's Verilog model acts only on clock edges and the Liberty
  view is a timing model, so the testbench, sign-off's gate-level runs and
  the IHP comparison pass on these layouts.
* A functional test that writes the capture memory through the stream and
  reads it back through the records sees, on an affected power-up,
  mismatches at the same four slots until the next power-up. Only bits that
  differ from a slot's old contents can be lost, so the test's samples must
  change from one pass over a slot to the next. One passing run does not
  clear a chip, so the test is repeated over several power-ups.

Release 1.5 fixes it. ECO 3 ties ``clk1`` at 1 on ECO 1, g3 and ECO 2 by
metal only (plan, section ECO 3), and the project's SRAM clock check holds
every SRAM clock pin of its layouts on a ``clk`` tree net or tied high. The
layouts of releases 1.0 to 1.4 stay as released.

Bench runs of ECO 2
~~~~~~~~~~~~~~~~~~~

Sign-off allows twelve runs in a design description, and the bench of release
1.1 already has twelve. ECO 2's seven runs (held_report, held_realrate,
held_clear, held_set_wins, held_reenable, held_resets and held_clear_edge)
stand in the configuration's extra bench, so sign-off runs them for coverage
and mutants but not in its bench and gate-level checks, and at a release
only the main bench counts for mutants. No run can release the core and
capture reset synchronizers one edge apart, so the rule that a reset never
sets the bit (review finding M3) rests on the RTL: a trial that set the bit
from ``s_axis_tready`` passed every run. Two hand-made faults in the seen
register survive every run: the gate's enable without it, and the register
without its reset. By reasoning neither changes an output (a stale 1 lasts
only while the gate is closed, so no sample is offered, and a set wins), but
this is not proved. Two clears at the least spacing (accepted two
``csr_clk`` edges apart) are run by no bench. The project's own check runs
the seven runs on the derivative's layout netlist and on the IHP netlist of
its RTL and compares their records (``make compact-eco4-check-ihp-held``). The
seven runs go in a process of their own in the testbench: called from its main process,
they made that process one C++ function of 118,000 lines, which took about
16 minutes to compile against about 4 for release 1.1's bench. With their
own process the bench compiled in 3 minutes 23 seconds, and all 21 runs (the
bench's twelve, the extra bench's two of ECO 1 and the seven new ones)
printed the same lines, at the same simulated times, as with the earlier
form.

ECO 2's slack comparison
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage requires every endpoint off the change's paths to keep its
setup and hold slack within 10 ps of the base's. It counts as the change's
every path through a changed net, a net that the router moved, or a net whose
extracted capacitance moved by over 0.01 fF (4,097 nets beside new wires), so
345 endpoints are the change's and none other moved by over 10 ps (run record
m1). The sign-off goals hold the worst setup and hold within 10 ps of the
base's.

Clock latency of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan aimed the derivative's mean ``clk`` arrival at ss under 3.0 ns.
Sign-off gives 4.080 ns for b5 (run so20; b3 gave 4.236 ns in so11), 1.08 ns
over the aim and 0.21 ns later than r12's 3.870 ns. The pin sits at the west
end of the north edge, the tree builder puts its upper branch points in the
middle bank gap between the band and the channel, and every branch is
balanced to the slowest (plan, Compact derivative, Clock trees and latency;
run record d3). A second root for the sinks under the banks (layout d4)
brought the mean to 3.6 ns but cost setup down to +0.62 ns and was not kept
(run record d4). The aim is no sign-off target.

Release 1.7's b4 missed release 1.6's ``csr_clk`` goals by 20 ps at ss and
0.4 ps at ff, and release 1.7 signed it off against goals widened to within
0.25 ns of b3's. Release 1.8's configuration holds release 1.6's goals,
which b5 meets with 1.637, 0.900 and 0.600 ns (run record views).

Gate copies of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's tree stage adds eleven copies of five clock gates. Sign-off's
equiv and rtl checks prove the routed netlist with them against the
synthesized netlist and the RTL. The project's own equivalence check proves
the placed netlist before the tree, in CI, but leaves the copies undecided on
every netlist that holds them, in every job setting tried, so ``make
compact-equivalence`` fails and stays out of ``make compact-checks``
(run record d3).

Power and margin of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan expected the derivative at or below r12's 74.24 mW on the workload.
b5 draws 76.85 mW (run so20; b3 80.38 mW in so11): the shallower band spreads
each unit along x, so the routed wire is 2.360 m against r12's 2.067 m, and
the clock tree takes 8.5 mW against 7.2 mW. Its setup slack is +1.415 ns at ss
against r12's +1.868 ns. Only 13 met5 pitches were cut; a fourteenth was not
tried.

The derivative's ``[frozen]`` table holds its ports, pins, pin order and
outline against b3, whose ports and pin order are r12's. The pins' x positions and the met5 straps are held by the project's
floorplan check, not by sign-off. The bound on the met4 tracks that the grid
takes over the band is r12's share at r12's pitch, not a figure derived from
the band's routing demand.

Spare-cell share
~~~~~~~~~~~~~~~~

The derivative's 416 spare cells are 1.33% of the 31,162 placed cells of b5
and 1.23% of its cell area (project's floorplan check), against the plan's
1.5 to 2% of placed cells and about 2% of area: repair and the tree add cells
after the stage. The floorplan check bounds the share at 1.2 to
2.5%.

Low-power revision
~~~~~~~~~~~~~~~~~~

* The testbench's idle clock checker binds to the unit gates' cell
  (``sdlclkp_4``) and knows the eight unit gates only. The revision's 36 new
  gates use ``sdlclkp_2``, so the checker does not judge them; the port clock
  check judges the 13 port gates, and the stage and read register gates rest on
  the bench's function and the record comparison.
* Sign-off set aside mutants 12, 20, 91, 99 and 112 of ``rapd_lp`` (runs
  so17 and so21) as changes of a RAM's idle pins, unused reads or scan mode, and they
  were not run through the port clock check, which catches the same port gate
  terms removed from every port.
* In scan shift a port gate passes edges where its registered select or the
  reset flag holds a 1 of chain data, always with the port deselected, so the
  plan's aim of no port edge in shift is not met.
* The SRAM estimate scales a fixed 3 mW a port by clock edges and is no
  simulation of the macro; the macros' Liberty is typical only.
* The capture unit's registers were not gated, since the ones at the stream
  port set the port latency; they draw 0.80 mW.

ECO 4's runs and trees
~~~~~~~~~~~~~~~~~~~~~~

* ECO 4's three runs stand in each configuration's extra bench, which
  sign-off runs for coverage and mutants only, not at a release. The own
  checks run them on each final netlist, and ``make eco4-check-rtl-runs`` on
  release 1.6's and 1.7's RTL.
* The window run uses LIMIT 1 (case ``limit_0``) in place of LIMIT 4 with four
  packets, and takes its window end from a run without a pulse; spacings 2 and
  1 are not run. The stream run meets each of its four pulse shapes at three of
  the six offer edges.
* The leaf clusters of 16 that brought the three trees back within their
  latency goals were found by trial on release 1.7's netlists (run record
  eco4). The tree builder's depth moved by up to four levels with ECO 4's small
  change, so a later netlist may need them set again.

Release 1.3's layout and the record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-1.3`` rebuilds d3 byte for byte in ``build/rapd_compact_d3``
and signs it off with ``rapd_compact``, whose record now holds the base's
figures. Its cell area is 2.6% under the base's, so the record check of that
run fails while the others pass. Signed off alone with the release bars at
commit 3198fbd, as the target does (``-D layout`` and ``-D sram_lef`` on
d3's folder), d3 passed 30 checks, with so9's figures to the last digit, and
failed the record on that figure alone::

   FAIL  record       18 of 19 items passed, 0 s
           fail cell_area_um2: 3.1457e+05, recorded as 3.23e+05 (within 6.46e+03)
   SIGNOFF FAIL rapd_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Release 1.3's release run (``runs/release.rst``, Release 1.3) stands for d3;
the target as a whole (with r12, ECO 1 and the grade) has not been run.

Margins of the 100 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 100 MHz grade keeps +0.45 ns of setup slack at ss (4.5% of the period)
and +0.102 ns of hold slack at ff (run so18). Its SRAM read paths rest on typical-only
views and are estimates, as in the 80 MHz grade. The grade's power comes
from activity without cell delays, so glitch power is left out.

Port register skew of the 100 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's port register skew in the functional mode is 0.126 ns at ss (run
so18), against r12's 0.054 ns, and within sign-off's 0.5 ns. The project's
latency check compares the mean arrival at the port registers of the
functional ports only, not their spread.

Frozen tables
~~~~~~~~~~~~~

The grade's ``[frozen]`` table holds ports, pins, pin order and outline. The
macros' places and orientations and the met5 straps are held by the
project's floorplan check against r12's DEF, not by sign-off.

The ECO's ``[frozen]`` table excepts the seven SRAMs from its logic
comparison, so every input of theirs rests on the equivalence checks, which
compare the functional mode only.

IHP reference at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

The IHP reference of the grade is release 1.1's netlist, synthesized at
80 MHz as the specification asks. Its records are compared at 10 ns at zero
delay, and it is not timed at 100 MHz.

Cell count
~~~~~~~~~~

The plan's 38,000 cells counted a larger twiddle table and larger lanes than
were built. Synthesis gives 21,438 cells (21,516 with ECO 1), and the design
was neither padded nor cut.

Surviving mutants
~~~~~~~~~~~~~~~~~

Two mutants survive every bench, a CORDIC step condition and a lost reset in
the estimate. They change no port, because the registers are reloaded before
any output reads them (run record mutants). Two more, a clock gate enable and
a test enable held on, are caught only by the idle-clock checker, which runs
in the extra bench. The main bench may hold twelve runs and no reference into
the design, so at a release, which counts the main bench alone, they stay
survivors.

The idle-clock checker judges the engine units only between cases, after
BUSY reads 0, and not the capture while ENABLE is 0. It does not run on the
netlists.

One-LSB transform faults
~~~~~~~~~~~~~~~~~~~~~~~~

One-LSB faults in the transforms show only through the records, so the bench
catches them only where a record moves.

Clock latency at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk reaches the port registers 3.87 ns after its pin at ss and 1.43 ns at ff,
and the 100 MHz grade keeps that latency on purpose. The pin sits at the west
end of the north edge, and the transform engine's single clock gate drives
1,194 registers across the die, so a lower latency needs an RTL change or
another pin order.

ECO 1 in simulation
~~~~~~~~~~~~~~~~~~~

No bench run can see ECO 1. Every run holds ``scan_en`` at 0, and a run with
it at 1 would shift the netlists' chains. The ECO's shift check sees the
gates with one random pattern at zero delay. Its exit-edge check is seen to
fail only on its planted fault, since r12 also deselects at that edge after a
reset-state load.

Exit from scan shift
~~~~~~~~~~~~~~~~~~~~

The exit from shift is the tester's to keep. The last load is the reset
state, and both resets stay low through the first clk edge with ``scan_en``
at 0. A capture cycle can still access the macros, so the preamble must be
reloaded after a scan test with capture (interface note, Scan test). The step
of the integration notes that lowers ``test_mode`` before the resets rise is
not simulated.

Transition limits
~~~~~~~~~~~~~~~~~

Sign-off holds the SRAM address and mask pins to the constraints' 1.0 ns.
Their 0.5 ns is held by the flow's ECO stage, not by sign-off.

Three of the ``scan_en`` branches that ECO 1 added run 208 to 331 um without
a buffer. They meet the transition limit and timing with room.

Reset inputs
~~~~~~~~~~~~

On the IHP netlist the reset bypass mux is built from gates and could glitch
if ``test_mode`` and a reset change together. A ``rst_n`` pulse that spans
no clk edge is not supported (interface note, Resets).

Timing views without derate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views carry no derate. The top applies 5% to the instance and
keeps up to 0.36 ns of setup and hold margin on the block's inputs at ss, and
the reset inputs' arcs read 2.1 to 2.9 ns looser than flat timing
(integration notes, Derates). The views of both grades were compared with
flat timing at every corner, the functional views in the release run and the
shift views after it (run record Hand-off views and top-level timing). They
agree within 10 ps without derate on every data and scan port.

DRC
~~~

DRC ran without the density rules, and the SRAMs are checked at their edges
only.

Run times
~~~~~~~~~

The bench's twelve runs take 40 s, at sign-off's guide.

The test command (``make ci``) took 7 minutes 47 seconds on a clean clone of
commit 7701dff with an empty ``HOME``, while release 1.7's release run laid
out its layouts beside it. The bench, coverage and mutant check of the frozen
RTL set that time, beside the three layouts' lock, design and bench checks,
ECO 4's runs on the RTL (under a minute) and the derivative's flow through
placement (under 2 minutes). The earlier releases' commands took 8.5 to 21
minutes beside other runs (``runs/release.rst``), so a slower host
may exceed the 20-minute aim.

Release 1.8
-----------

Release 1.8 of ``rapd`` has release 1.7's function, RTL, bench and
constraints, and lays its three layouts out again for two points of release
1.7's sign-off: the derivative's clock-arrival goals, which release 1.7
widened after b4 missed them, and the comparison of the hand-off views with
flat timing, which failed (run record views). ``rapd_lp`` (layout lp4), the
100 MHz grade (g5) and the compact derivative (b5) keep the ports, pins,
pin order, outline and placement of the layouts they replace.
The release run on a clean clone of commit 6bf3ed6 gave SIGNOFF PASS with
the release bars for ``rapd_lp``, ``rapd_100_eco4`` and ``rapd_compact_eco4``,
with the figures of runs so21, so22 and so20, passed the project's own checks
on all three layouts, wrote the three packages, and compared all 18 of their
views with flat timing, each within 10 ps (``runs/release.rst``, Release
1.8). Release 1.8 is signed off.

Changes
~~~~~~~

* The ECO stage buffers each input pin, clocks aside, whose farthest load
  lies more than 200 um from it, at the pin, and holds the pin's net. lp3's
  and g4's ``scan_en`` pin drove 0.51 and 0.56 mm of wire, which the timing
  view can carry only as a lumped pin load; lp4 and g5 have a ``buf_8`` at the
  pin. Earlier layouts set no threshold and are unchanged.
* The derivative's CTS stage takes the tree builder's own buffer off the
  ``csr_clk`` port net, in front of the flow's root buffer. ``csr_clk``
  arrives at 1.637, 0.900 and 0.600 ns at ss, tt and ff, within release
  1.6's goals again; ``clk`` keeps its buffer.
* ``signoff/rapd_compact_eco4.toml`` holds the clock arrivals to release
  1.6's goals again, within 3% of release 1.3's d3 (run so9).
* Each package holds each mode's SDC for each corner,
  ``sdc/rapd_func_<corner>.sdc`` and ``sdc/rapd_shift_<corner>.sdc``, written
  on that corner's parasitics, so that the port delays count from that
  corner's mean clock arrival. The single file of release 1.7 counted from the
  slow corner's at every corner, 18 to 20 ps off at tt and ff.
* ``make handoff-compare`` compares every view of every package and fails at
  the end if any failed (``make handoff-compare-lp``, ``-100-eco4``,
  ``-compact-eco4`` for one package). ``make handoff`` and ``make
  handoff-compare`` are ``handoff-1.8`` and ``handoff-compare-1.8``.
* Release 1.7's layouts lp3, g4 and b4 build with ``make signoff`` at commit
  af28ab2.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rapd_lp`` (so17, so21)
     - 100 MHz grade (so18, so22)
     - compact derivative (so19, so20)
   * - setup at ss, ns
     - +1.075, +1.075
     - +0.451, +0.451
     - +1.183, +1.415
   * - hold at ff, ns
     - +0.105, +0.105
     - +0.102, +0.102
     - +0.095, +0.097
   * - power on the workload at tt, mW
     - 66.01, 66.01
     - 93.24, 93.24
     - 76.82, 76.85
   * - ``clk`` arrival at ss (goal), ns
     - 3.879, 3.879 (3.62 to 4.12)
     - 3.909, 3.909 (3.62 to 4.12)
     - 4.100, 4.080 (at most 4.29)
   * - ``csr_clk`` arrival at ss (goal), ns
     - 1.823, 1.823 (1.49 to 1.99)
     - 1.704, 1.704 (1.488 to 1.988)
     - 1.850, 1.637 (at most 1.83)
   * - hand-off views within 25 ps of flat timing
     - 5 of 6, 6 of 6
     - 4 of 6, 6 of 6
     - 6 of 6, 6 of 6
   * - side-fed drop at 1.60 V, ``vccd1``
     - 1.16%, 1.16%
     - 1.83%, 1.83%
     - 2.15%, 2.12%

What the top must do
~~~~~~~~~~~~~~~~~~~~

Replace each block with its release 1.8 layout and package: outline, pins,
straps, macro places and port budgets are unchanged. Read each corner's SDC
in that corner's timing view. ``rapd_lp``'s and the grade's clock arrivals
are within 0.01 ns of release 1.7's. The derivative's ``clk`` and
``csr_clk`` arrive 0.156 and 0.095 ns earlier than b3's at ss (0.020 and
0.213 ns earlier than b4's): a top that balances its neighbours'
interface registers to b3 moves that balance by these figures (integration
notes, Compact derivative, Release 1.8).

Release 1.7
-----------

Release 1.7 of ``rapd`` mends two faults that every layout of release 1.6
shared, and signs off the three layouts again with the mends (ECO 4; design
review, ECO 4). A ``csr_rst_n`` pulse over one ``csr_clk`` edge no longer lets
the ENABLE copy rise again, so a waiting window is dropped and a held stream
is released and stays released; and the capture keeps its clock in DRAIN, so
it is cleared as soon as the window in process has completed after ENABLE was
set again. ``rapd_lp`` is laid out again with the mends in its chain, and the
100 MHz grade and the compact derivative are laid out anew from their patched
copies with g3's and b3's stages and settings, in place of release 1.5's metal
change on g3 and on ECO 2's layout. Ports, pins, pin order and outline are
those of the layouts they replace.
The release run on a clean clone of commit 7701dff gave SIGNOFF PASS with
the release bars for ``rapd_lp``, ``rapd_100_eco4`` and ``rapd_compact_eco4``,
with the figures of runs so17, so18 and so19, passed the project's own checks
on all three layouts and wrote the three packages. Release 1.7 is not signed
off: its derivative passed only against clock-arrival goals widened after b4
missed release 1.6's, and the comparison of the packages with flat timing
failed on three of their 18 views (``runs/release.rst``, Release 1.7; run
record views). Release 1.8 replaces it.

Changes
~~~~~~~

* ``eco/eco4_rtl.patch``, applied by make after each layout's own patches,
  holds the ENABLE copy low also by the ``csr_clk`` reset synchroniser's output
  and adds the capture's DRAIN state to its gate's event.
  ``eco/eco4_tb.patch`` adds the bench runs ``csr_reset_pulse_window``,
  ``csr_reset_pulse_stream`` and ``reenable_quiet_stream``.
* ``make eco4-check-rtl-runs`` runs them on release 1.6's and release 1.7's RTL
  of each layout: they must fail on the first and pass on the second. The
  own checks of each layout run them on its final netlist.
* The flow's ECO stage sizes up the driver of each SRAM input over 0.5 ns and
  of each pin over the design's slew or capacitance limit once extracted, and
  places and routes the change. The finish stage's drop estimate takes the slow
  corner's 1.60 V (run record eco4). Layouts with nothing over a limit are
  unchanged by it.
* The three trees are built with leaf clusters of 16, which brought each
  layout's clock arrival back within its goals (run record eco4).
* ``signoff/rapd_100_eco4.toml`` and ``signoff/rapd_compact_eco4.toml`` hold
  ports, pins, pin order and outline against g3's and b3's routed DEFs in
  ``[frozen]`` and carry the bases' goals: clock arrival against r12 and
  power. ``rapd_lp`` keeps its configuration. The crossing reason of
  ``csr_rst_n`` names the synchroniser's hold.
* ``make signoff`` signs off ``rapd_lp``, ``rapd_100_eco4`` and
  ``rapd_compact_eco4`` with the release bars and runs the own checks of all
  three (``make lp-checks grade-eco4-checks compact-eco4-checks``); ``make
  handoff`` writes their packages. CI runs their lock, design and bench checks,
  the RTL runs, and the derivative's flow through placement.
* Release 1.6 builds with ``make signoff`` at commit e6969d0. ECO 3's stage
  (``flow/eco3.tcl``), ECO 2's (``flow/compact_eco2.tcl``) and their patches
  stay in the tree for ``make signoff-1.5`` and ``signoff-1.4``, outside
  ``make signoff`` and CI.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rapd_lp`` (so16, so17)
     - 100 MHz grade (so8, so18)
     - compact derivative (so12, so19)
   * - setup at ss, ns
     - +1.591, +1.075
     - +0.472, +0.451
     - +1.219, +1.183
   * - hold at ff, ns
     - +0.086, +0.105
     - +0.099, +0.102
     - +0.110, +0.095
   * - power on the workload at tt, mW
     - 66.59, 66.01
     - 92.55, 93.24
     - 80.41, 76.823
   * - ``clk`` arrival at ss (goal), ns
     - 3.879 (3.62 to 4.12)
     - 3.909 (3.62 to 4.12)
     - 4.100 (3.986 to 4.486)
   * - side-fed drop at 1.60 V, ``vccd1``
     - 1.16%
     - 1.83%
     - 2.15%

What the top must do
~~~~~~~~~~~~~~~~~~~~

Replace each block with its release 1.7 layout: outline, pins, straps, macro
places and port budgets are unchanged, and clock latency stays within the
goals above. A top that feeds the met5 straps only from the block's sides
budgets its own drop from the side-fed figure (integration notes, IR drop).
Drive ``csr_rst_n`` low over at least one rising ``csr_clk`` edge (interface
note, Resets).

Release 1.6
-----------

Release 1.6 of ``rapd`` replaces the 80 MHz grade with ``rapd_lp``, a full-mask
revision with release 1.5's function, r12's outline, pins, macro places, grid
and port register latency, and lower power: 66.59 mW on the workload at tt
against 74.25 mW, with the SRAMs counted at 6 mW each (plan, section Low-power
revision of the 80 MHz grade). The 100 MHz grade and the compact derivative
are release 1.5's. The release run on a clean clone of commit 2d61640
gave SIGNOFF PASS with the release bars for ``rapd_lp``, ``rapd_100_eco3`` and
``rapd_compact_eco3``, with the figures of runs so16, so8 and so12, passed the
project's own checks on all three layouts, the SRAM port clock check among them,
and wrote and compared the three packages (``runs/release.rst``, Release 1.6).
It rebuilt release 1.5's layouts byte for byte, but ``make signoff-1.5`` itself
was not run whole; release 1.5's own run stands for it.

Changes
~~~~~~~

* ``eco/lp_rtl.patch``, applied by make to a copy on top of ECO 1's and
  ECO 3's patches (``build/rapd_lp/src``), gives each of the 13 used SRAM
  ports a clock gate enabled by its select, the select of the edge before and
  the core reset flag, clocks each read register only after a read, and gates
  the lane, crossbar and correlator stages by their valid from the clock ahead
  of their unit's gate. The frozen RTL, bench, constraints and flow stay as
  released. The IHP reference is synthesized from the same patched RTL.
* The layout runs the flow's stages in ``build/rapd_lp`` on r12's floorplan
  script, with ``flow/rapd_lp.tcl`` (42 spare clusters) and the tree stage
  ``flow/lp_cts.tcl``, which joins each port gate to the tree beside a leaf
  and holds the clock roots at their pins (run record lp2).
* ``signoff/rapd_lp.toml`` includes ``signoff/rapd_lp.limits.toml``
  unchanged, keeps modes func, shift and capture, holds ports, pins, pin order
  and outline against r12's routed DEF in ``[frozen]``, and adds goals:
  setup at least +0.625 ns and each clock's arrival at the port registers
  within 0.25 ns of r12's at ss, tt and ff.
* Own checks of the revision (``make lp-checks``): release 1.5's checks on
  its netlists and layout, the latency check against r12, the SRAM clock check
  (now also accepting a pin behind its own gate with the test enable tied
  low), and the SRAM port clock check ``scripts/check_port_clocks.py``, which
  simulates the final netlist on the workload and core reset runs and fails
  where a port's clock stops after a selected edge or a reset passes without a
  deselected edge. Its planted fault, gates enabled by the select alone, fails
  first at ``u_preamble_ram.u_macro/clk0`` at 2137.5 ns.
* ``scripts/power_breakdown.py`` splits sign-off's instance power by unit and
  class and gives the project's SRAM estimate (``make power-breakdown-base``
  for ECO 1's layout, run record lp1; ``make power-breakdown-lp``, which fails
  unless the estimate is at least 40% under the base's).
* ``make signoff`` signs off ``rapd_lp``, ``rapd_100_eco3`` and
  ``rapd_compact_eco3`` with the release bars and runs both breakdowns and the
  own checks of all three; ``make signoff-1.5`` keeps release 1.5. ``make
  handoff`` writes the 80 MHz package from ``rapd_lp`` beside release 1.5's
  other two. CI makes the revision's copy and runs its lock and design checks.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (80 MHz)
     - release 1.6 (``rapd_lp``, run so16)
   * - power on the workload at tt
     - 74.25 mW
     - 66.59 mW
   * - logic and clock
     - 32.25 mW
     - 24.58 mW
   * - SRAM estimate (3 mW a port at full activity)
     - 39.00 mW
     - 17.51 mW
   * - setup at ss, hold at ff
     - +1.868 ns, +0.105 ns
     - +1.591 ns, +0.086 ns
   * - ``clk`` and ``csr_clk`` at the port registers, ss
     - 3.87 ns, 1.74 ns
     - 3.92 ns, 1.71 ns
   * - IR drop at the met5 pins
     - 0.030% (bar 3%)
     - 0.030% (bar 1.5%)
   * - placed cells, spare cells
     - 28,909, none
     - 28,716, 546 (1.90%)

What the top must do
~~~~~~~~~~~~~~~~~~~~

Place ``rapd_lp`` where the 80 MHz grade went: outline, pins, straps, macro
places, port budgets and latency are r12's. Keep the block's drop within the
top's 1.5% share at its met5 pins (integration notes, Low-power revision of the
80 MHz grade). The clock rules are release 1.5's.

Release 1.5
-----------

Release 1.5 of ``rapd`` fixes the open word line of the capture macro's
unused port (Open points, first point) on every layout that release 1.4
ships. ECO 3 ties the port's clock ``clk1`` high instead of low, by metal
only, on ECO 1 (80 MHz grade), g3 (100 MHz grade) and ECO 2 (compact
derivative). Function, timing, power, outline and pins stay those of
release 1.4's layouts. The release run on a clean clone of commit d4e01f7
gave SIGNOFF PASS with the release bars for ``rapd_eco3``,
``rapd_100_eco3`` and ``rapd_compact_eco3``, with the figures of runs so7,
so8 and so12, passed the project's own checks on all three layouts, the
SRAM clock check among them, and wrote and compared the three packages
(``runs/release.rst``, Release 1.5).

Changes
~~~~~~~

* ``eco/eco3_rtl.patch`` ties ``clk1`` of the sky130 capture wrapper at 1;
  ``csb1`` stays 1 and ``addr1`` 0. Make applies it to a copy on top of each
  layout's own patches: ECO 1's for both grades (``build/rapd_eco3/src``)
  and ECO 1's and ECO 2's for the derivative
  (``build/rapd_compact_eco3/src``). The frozen RTL, bench, constraints and
  flow stay as released. The IHP capture macro has one port, so the IHP
  reference is unchanged.
* ``flow/eco3.tcl`` is one stage on the routed database of each base. It
  finds the tie net of ``u_capture_ram.u_macro/clk1`` by query, fails
  unless that net has one load and a ``conb_1`` driver, keeps the net's name
  and its wire to the pin, moves the driver from LO to HI of the same cell,
  routes the pin access incrementally, and fails if any other net, cell or
  fill shape changed (run record e3). Results are in ``build/rapd_eco3``,
  ``build/rapd_100_eco3`` and ``build/rapd_compact_eco3``
  (``make eco3-layout``).
* ``signoff/rapd_eco3.toml``, ``rapd_100_eco3.toml`` and
  ``rapd_compact_eco3.toml`` include the locked limits of each base's
  layout unchanged, keep its modes and goals, name the patched design, hold
  the base's layers, ports, pins, pin order and outline in ``[frozen]``, and
  add goals: the tie net, named before the run, as the only net rerouted,
  setup and hold within 10 ps and power within 0.01 mW of so7, so8 and so12.
* ``scripts/check_sram_clocks.py`` holds every SRAM clock pin of a final
  netlist on a ``clk`` tree net or tied high. It runs in each ECO 3 layout's
  own checks and fails on every netlist of release 1.4 at
  ``u_capture_ram.u_macro/clk1`` (``make sram-clocks-release-1.4``).
  ``scripts/check_rerouted.py`` compares each ECO 3 DEF with its base's and
  finds only the tie net changed.
* ``make signoff`` signs off the three ECO 3 configurations with the release
  bars and runs their own checks; ``make signoff-1.4`` keeps release 1.4's
  four configurations. ``make handoff`` writes the three ECO 3 packages
  (``make handoff-release-1.4`` writes release 1.4's).
* CI applies ECO 3's patch to each copy and runs the three configurations'
  lock and design checks.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - base
     - tie net moved to HI
     - setup, hold
     - power
   * - ``rapd_eco3``
     - ECO 1 on r12
     - ``net24770``
     - +1.868 ns, +0.105 ns
     - 74.25 mW
   * - ``rapd_100_eco3``
     - g3
     - ``net23402``
     - +0.472 ns, +0.099 ns
     - 92.55 mW
   * - ``rapd_compact_eco3``
     - ECO 2 on b3
     - ``net29306``
     - +1.219 ns, +0.110 ns
     - 80.41 mW

Each hand-off package holds the same 38 files as release 1.4's for its
layout, written from the ECO 3 database. The release run rebuilt r12, ECO 1,
g3, b3 and ECO 2 byte for byte as released, but ``make signoff-1.4`` itself,
which signs off release 1.4's four configurations, was not run whole for
release 1.5; release 1.4's own run stands for it.

What the top must do
~~~~~~~~~~~~~~~~~~~~

Place each ECO 3 layout where its base went: outline, pins, straps, macro
places, latency and power are the base's. Stop and start ``clk`` and
``csr_clk`` together; with ECO 3, ``clk`` may stop low or high at any edge
(integration notes, Stopping the clocks). A chip built from a layout of
releases 1.0 to 1.4 carries the open word line; its test and firmware
notes are in Open points, Open word line of the capture macro.

Release 1.4
-----------

Release 1.4 of ``rapd`` gives the compact derivative spare cells in its base
layers and makes its first metal-only fix, ECO 2, which adds STATUS[3]
STREAM_HELD for the second chip's firmware. The 80 MHz and 100 MHz grades
stay as released, and release 1.3's layout d3 stays buildable. The release
run on a clean clone of commit d5c1d36 gave SIGNOFF PASS with the release
bars for ``rapd_eco1``, ``rapd_100``, ``rapd_compact`` (the base b3 with
spare cells) and ``rapd_compact_eco2`` (ECO 2 on it), with the figures of
runs so7, so8, so11 and so12, passed the project's own checks on all four
layouts, and wrote and compared the packages of the two grades and of the
derivative with ECO 2 (``runs/release.rst``, Release 1.4). r12, ECO 1 and g3
rebuilt byte for byte, as did b3 and ECO 2's layout against so11 and so12.

Changes
~~~~~~~

* The derivative's base is layout b3: d3's floorplan, grid, scan, tree and
  routing settings with a spare-cell stage after the chains, 32 clusters of
  13 cells fixed before global placement (plan, section Spare cells and ECO 2
  on the compact derivative). Its configuration stays ``rapd_compact`` with
  d3's limits, goals and ``[frozen]`` table. Whole sign-off so11 passed with
  setup +1.222 ns, hold +0.109 ns, 80.38 mW and a mean ``clk`` arrival of
  4.236 ns at ss (run record b3).
* ECO 2 is a patch of the RTL on top of ECO 1's and a patch of the bench,
  applied to a copy (``eco/eco2_rtl.patch``, ``eco/eco2_tb.patch``), and a
  stage on the base's routed database that uses 30 spare cells and changes
  metal only (``flow/compact_eco2.tcl``, run record m1). Its configuration
  ``rapd_compact_eco2`` includes the derivative's locked limits, holds the
  base's layers, ports, pins, pin order and outline in ``[frozen]``, and has
  goals for the spare cells, the slack against the base, power and drop.
* ``make signoff`` signs off ``rapd_eco1``, ``rapd_100``, ``rapd_compact``
  and ``rapd_compact_eco2`` with the release bars and runs the own checks on
  all four layouts. ``make handoff`` writes the packages of the two grades
  and of the derivative with ECO 2 (``make handoff-1.4``).
* ``make compact13-layout`` and ``make signoff-1.3`` rebuild and sign off
  layout d3 in ``build/rapd_compact_d3``. Its netlist and DEFs have the
  SHA-256 of release 1.3's run; the GDS differs in its header's date.
* CI runs the base's flow through placement with its spare cells, and ECO 2's
  lock, design and bench checks.

What the top must do
~~~~~~~~~~~~~~~~~~~~

The outline, pins, straps and macro places are d3's. Balance the neighbours'
interface registers to b3's latency, budget 80.38 mW an instance, and give
the second chip's firmware STATUS[3] as the interface note describes
(integration notes, Compact derivative with ECO 2).

Release 1.3
-----------

Release 1.3 of ``rapd`` adds a compact derivative of the 80 MHz grade beside
the two grades of release 1.2, which stay as released. The derivative has
release 1.1's function, RTL, testbench, constraints and clocks on a die of
2,282.41 x 1,396.90 um (3.188 mm2, 20.4% under r12's 4.007 mm2), with r12's
north edge, pins and pin order and r12's met5 straps from both edges. It is
layout d3, signed off by its own configuration, ``rapd_compact``. The
release run on a clean clone of commit 21ef1d0 gave SIGNOFF PASS with the
release bars for all three configurations, with the figures of runs so7, so8
and so9, passed the project's own checks on all three layouts, and wrote and
compared the three packages (``runs/release.rst``, Release 1.3).

Changes
~~~~~~~

* A new layout from the 80 MHz synthesis of the patched RTL, with its own
  floorplan script, a clock tree stage that copies large clock gates by
  region, its settings and its sign-off configuration (plan, section Compact
  derivative).
* Its limits give the block 1.5% of static drop at its met5 pins and leave
  1.5% to the top. It draws 79.72 mW on the workload at tt, and its ``clk``
  arrives 4.161 ns after the pin at ss (integration notes, Compact
  derivative).
* ``make signoff`` signs off ``rapd_eco1``, ``rapd_100`` and
  ``rapd_compact`` with the release bars and runs the project's own checks
  on all three layouts. ``make handoff`` writes three packages.
* CI runs the derivative's lock and design checks and its flow through
  placement, with equivalence of the placed netlist, early sign-off and the
  floorplan check, in place of the 100 MHz grade's flow. The derivative's
  RTL, bench and clocks are ECO 1's, file for file, so ECO 1's bench run in
  CI stands for both.

Contents
~~~~~~~~

The derivative's package in ``build/rapd_compact/handoff`` holds the views of
release 1.1's package (GDS, LEF, Liberty of both modes at three corners,
netlist, SPEF, SDC, cell map, IHP netlist and its report) for layout d3, with
a manifest that names the configuration ``rapd_compact``, release 1.3,
80 MHz and the commit.

What the top must do
~~~~~~~~~~~~~~~~~~~~

For the compact derivative, take a slot 358.8 um shorter under the same pin
channel, continue the met5 grid over it as for r12, balance the neighbours'
interface registers to its latency, keep the top's own drop to the block's
met5 pins within 1.5%, and budget 79.72 mW an instance (integration notes,
Compact derivative). For the grades, as release 1.2 says below.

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
clone of commit a6ae025, with no ``build/`` folder, both configurations gave
SIGNOFF PASS with the release bars (31 checks each), with every recorded
figure within 2% of ``runs/signoff.csv`` and equal to release 1.1's and run
so8's. The own checks passed on both layouts, both packages were written with
manifests that name their grade and commit a6ae025, and ``make
handoff-compare`` found every port slack of each grade's functional views
within 25 ps of flat timing at ss, tt and ff. The run took 109 minutes (run
record Release 1.2). The netlists and DEFs of that run are byte for byte
those rebuilt from commit 7a9ce38 (release 1.1) and from commit c21d5de,
whose flow built the grade for its sign-off run so8. The grade's figures in
the README's targets table are those of so8, which the release run repeated.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

The grade is a new implementation, not an ECO. The patched RTL of release
1.1 is synthesized at clk 10 ns and csr_clk 20 ns (``constraints/rapd_100/``)
and laid out by the flow's own stages in ``build/rapd_100``. The layout takes
r12's floorplan, grid, scan and tree settings and the grade's own
(``flow/rapd_100.tcl``), which are a setup repair margin of 0.3 ns and leaf
clusters of 24 registers. The leaf clusters keep r12's clock latency. The
flow times ``scan_en`` and ``test_mode`` over the tester's four clk cycles,
as sign-off's capture mode does.

Synthesis at 10 ns and placement closed every path class that r12's netlist
misses at 10 ns (the lanes, cancellation, ``peak_bin`` to ``twiddle_index``,
the stream input and ``m_axis_tready``). The RTL is therefore release 1.1's,
and the ports behave as before.

The configuration ``signoff/rapd_100.toml`` includes the grade's locked
limits, holds ports, pins, pin order and outline to r12's in its
``[frozen]`` table, and has goals for clock latency and power (plan, 100 MHz
grade; run record g3). The project's own checks on the grade's layout pass:
structure, scan shift with the SRAM select watch, four-state, the floorplan
with die, pins and macros equal to r12's, IHP records, and the port-register
latency at ss, tt and ff against r12's.

Beside the README's main targets, the grade has these:

* ``make grade-STAGE`` runs one layout stage, and ``make grade-signoff`` the
  whole sign-off without the release bars.
* ``make grade-path-classes`` reports the worst path of each limiting class
  at 10 ns.
* ``make grade-check-latency`` compares the port-register clock latency at
  ss, tt and ff with r12's.
* ``make grade-clock-trace`` reports the grade's clk tree by branch, with the
  clock paths of named registers.
* ``make handoff-1.2`` writes the grade's package alone into
  ``build/rapd_100/handoff``. ``make handoff-compare`` places each corner's
  functional and shift views of each package in a wrapper and compares them
  with flat timing of its layout at that corner and in that mode, and
  ``make handoff-compare-1.2`` does so for the grade alone.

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
Release 1.1 stays signed off as built by the flow of commit 7a9ce38.

How ECO 1 is built
~~~~~~~~~~~~~~~~~~

ECO 1 is a stage on the routed database of r12 (``eco/eco1.tcl``). It keeps
every cell of r12 where it was and adds one OR gate with ``scan_en`` in front
of each of the 13 SRAM selects, fed from the nearest buffer of the
``scan_en`` tree. The RTL change is a patch (``eco/rtl.patch``) that make
applies to a copy under ``build/rapd_eco1/src``, so the frozen RTL, bench,
constraints and flow stay as released.

The ECO's sign-off configuration, ``signoff/rapd_eco1.toml``, includes the
same limits, compares the layout with r12 in its ``[frozen]`` table, has its
own goals, and adds the mode ``capture``, in which ``scan_en`` is free and
both of its edges are timed. Run so6 timed r12 in that mode first and found
nothing to fix (run record e1).

The ECO layout places 28,915 cells without taps and fill. Synthesis of the
patched RTL gives 21,516 of them, and the clock tree, repair, the scan enable
tree, port buffers and the ECO's 13 gates add the rest.

Beside the README's main targets, ``make eco-rtl`` makes the patched copy of
the RTL, ``make eco-synth`` and ``make eco-ihp-synth`` its sky130 and IHP
netlists, and ``make eco-signoff`` the ECO layout's whole sign-off without the
release bars. ``make handoff-1.1`` writes the package of release 1.1 alone,
and ``make handoff-compare-1.1`` compares its views alone.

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
1.0, which names the commit). Release 1.0's own sign-off is now ``make
signoff-1.0``, which rebuilds r12 and signs it off with ``signoff/rapd.toml``
and the release bars, then runs its own checks. Its package is built from a
checkout of commit d778e38.

The outline is fixed from the measured area at RTL freeze and is one of the
specification's goals. ``make synth`` and ``make ihp-synth`` write the sky130
and IHP netlists of the frozen RTL, and ``make layout-reports`` reports the
clock trees level by level and the cells that each layout stage added.

Layout r12
~~~~~~~~~~

Layout r12 replaced r11, which had passed the whole sign-off as well (runs
so3 and so4). r12 places 28,902 cells where r11 placed 39,105. A 0.5 ns
transition limit over the whole block and repairs kept from global placement
had added about 10,000 cells that no timing or electrical need asked for (run
record p12). The clk tree of r12 has half the cells and 0.45 ns less latency
at ss (run record c12). r12 was at least as good as r11 on every figure of
so3.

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

Of the open points above, these hold for this release: the surviving
mutants, the one-LSB transform faults seen only through the records, the
SRAMs' typical-only timing and power, the IHP reset bypass built from gates,
the unsupported short ``rst_n`` pulse, DRC without density rules, and the
idle-clock check that runs in the extra bench only. In this release a scan
shift also writes the SRAMs, which ECO 1 removes in release 1.1.
