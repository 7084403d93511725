# Biotite-RAPD

The random-access preamble detector finds satellite IoT packets in one uplink
channel of the gateway baseband. It takes 16-bit complex samples over
AXI4-Stream, transforms a 512-sample window every 256 samples, correlates the
window spectrum with a stored preamble spectrum over eight Doppler bins, and
reports each packet as a 64-bit record. After each detection it cancels the
packet from the spectrum and searches again, so one window resolves up to four
overlapping packets. Registers and the preamble are loaded over AXI4-Lite.

The block is one hardened level, `rapd`, on sky130 (sky130_fd_sc_hd) with
seven SRAM macros, in two speed grades on one outline, pin order and macro
floorplan. The 80 MHz grade is layout r12 with ECO 1, which deselects every
SRAM port while `scan_en` is 1 (release 1.1). The 100 MHz grade serves an
uplink channel of 312.5 kS/s with the same function; it is a layout of its
own, `rapd_100`, synthesized and placed at 10 ns (release 1.2). The same RTL
is synthesized for IHP SG13G2 as the reference, which is not placed. Release
1.2 holds both grades.

![layout of the 100 MHz grade](doc/rapd_100_layout.png)

## Targets and results

Paths through the SRAMs and their power rest on typical-only Liberty and are
estimates. Release 1.0's figures (run so5) are kept in `runs/README.rst` and
`doc/release.rst`.

### 100 MHz grade

Figures come from the whole sign-off run `so8` of layout g3 (signoff 1.6d,
configuration `signoff/rapd_100.toml` of commit 1e14781, recorded in
`runs/signoff.csv` at commit 59d5b24) unless a row names another source. The
layout was built by the flow of commit c21d5de (`runs/g3.rst`).

| target | specification | measured | source |
|---|---|---|---|
| clk | 100 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup slack +0.472 ns at ss, hold slack +0.099 ns at ff, in the functional, shift and capture modes | so8 slack |
| csr_clk | 50 MHz, synchronous with clk | included above | so8 slack |
| size | as the 80 MHz grade | 31,060 placed cells without taps and fill, 304,113 um2 (23,115 from synthesis of the patched RTL at 10 ns), seven SRAMs | so8 placement, size |
| iteration | at most 18,000 cycles | 16,578 cycles | so8 bench, workload run |
| window | at most 81,920 cycles (819 us) | 67,666 cycles | so8 bench, workload run |
| outline, pins, macros | r12's outline, pins, pin order, macro places and orientations and met5 straps | equal to r12's: die, every pin shape, the order of the 228 signal pins, the 7 macros and the 186 strap shapes of each supply | so8 frozen, own floorplan check |
| routing | signals met1 to met4, power met4 and met5 | no signal above met4, no supply above met5 | so8 routing |
| static IR drop | at most 3% per rail, each SRAM at 7.5 mW | 0.038% (vssd1), 0.036% (vccd1), fed at the block's met5 pins | so8 ir |
| power | at most 95 mW on the workload at tt (the plan's estimate) | 92.55 mW, 52.5 mW of it the SRAMs, 9.1 mW the clock | so8 power, goals |
| port budgets | stream 5.0 ns, report 6.25 ns, AXI4-Lite 11 ns in and 12 ns out, as at 80 MHz | met; worst stream input +0.71 ns, `m_axis_tready` +0.51 ns in the flow's timing; port register skew 0.211 ns (clk), 0.011 ns (csr_clk) in the functional mode | so8 sdc, slack, clocks; `make grade-path-classes` |
| clock latency | within 0.25 ns of r12's at ss, tt and ff | clk 3.915, 2.173, 1.454 ns and csr_clk 1.714, 0.940, 0.629 ns at the registers (r12: 3.870, 2.136, 1.426 and 1.738, 0.962, 0.639); at the port registers within 0.041 ns of r12's | so8 goals; own latency check |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | so8 drc, lvs |
| coverage, mutants | sign-off's bars | 97.7% lines, 97.5% branches; 93.3% and 90% of mutants by the main bench alone | so8 coverage, mutants |
| scan | eight chains, full scan, no SRAM port selected while `scan_en` is 1 | eight chains of 407 to 409 flops; the 13 used selects held at 1 at all 1,484 edges of shift, unload, reload and exit | own scan check on g3 |
| IHP reference | records bit-identical to sky130's | 55 records of the twelve runs at 10 ns equal on release 1.1's IHP netlist and the grade's sky130 netlist | own IHP check on g3 |
| hand-off views | port slacks of the views within 25 ps of flat timing | 440 port slacks within 10 ps at ss, tt and ff, without derate | `make handoff-compare-1.2`, `runs/handoff.rst` |

### 80 MHz grade

Release 1.1 is layout r12 with ECO 1. Figures come from the whole sign-off
run `so7` of the ECO layout (signoff 1.6d, configuration
`signoff/rapd_eco1.toml` of commit 2964923, recorded in `runs/signoff.csv` at
commit 7a9ce38) unless a row names another source.

| target | specification | measured | source |
|---|---|---|---|
| clk | 80 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup slack +1.868 ns at ss, hold slack +0.105 ns at ff, in the functional, shift and capture modes | so7 slack |
| csr_clk | 40 MHz, synchronous with clk | included above | so7 slack |
| size | about 38,000 cells as placed (an estimate), seven SRAMs | 28,915 placed cells without taps and fill, 306,959 um2 (21,516 from synthesis of the patched RTL; the clock tree, repair, scan enable tree, port buffers and the ECO's 13 gates add the rest), seven SRAMs | so7 placement, size |
| iteration | at most 18,000 cycles | 16,578 cycles | so7 bench, workload run |
| window | at most 81,920 cycles | 67,666 cycles | so7 bench, workload run |
| outline | rectangle 1.3:1, long edge north, 45% starting utilisation; die at most 4,007,300 um2 | 2,282.41 x 1,755.70 um (1.300:1), 4,007,227 um2, 45.1% at the start, 48.2% routed | so7 goals, floorplan check |
| pins | all on the north edge: stream in, report out, AXI4-Lite, LSB first | 228 signal pins on met2 in that order | floorplan check on the ECO's DEF |
| routing | signals met1 to met4, power met4 and met5 | no signal above met4, no supply above met5 | so7 routing |
| static IR drop | at most 3% per rail, each SRAM at 6 mW | 0.030% (vssd1), 0.029% (vccd1), fed at the block's met5 pins | so7 ir |
| power | | 74.2 mW on the workload at tt, 42.0 mW of it the SRAMs, 7.2 mW the clock | so7 power |
| port budgets | stream 5.0 ns, report 6.25 ns, AXI4-Lite 11 ns in and 12 ns out | met; port register skew 0.054 ns (clk), 0.010 ns (csr_clk) in the functional mode | so7 sdc, slack, clocks |
| clock latency | | clk 3.87 ns at ss, 2.14 at tt, 1.43 at ff at the port registers; csr_clk 1.74, 0.96, 0.64 | so7 clocks |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | so7 drc, lvs |
| coverage | 90% of lines and branches | 97.7% lines, 97.5% branches, by the main bench alone | so7 coverage |
| mutants | sign-off's bars | 100% of 30 and 90% of 20 in control logic with the extra bench; 93.3% and 90% by the main bench alone, which binds at a release | so7 mutants |
| scan | eight chains, full scan | eight chains of 407 to 409 flops, spread 0.5%, shift simulation through all of them passes | floorplan and scan checks on the ECO layout |
| SRAMs in scan shift | no port selected while `scan_en` is 1 | the 13 used sky130 selects held at 1 at all 1,484 edges of shift, unload, reload and the exit edge; the 12 IHP memory enables proved 0 with `scan_en` at 1 | ECO shift check and IHP enable proof |
| ECO 1 | no cell of r12 moved or removed, at most 26 cells added, slack, power and IR as r12's | 13 cells added, none moved, removed or resized, 45 nets rerouted; setup -0.4 ps, hold -1 ps, power +0.004 mW, IR unchanged against so5 | so7 frozen, goals |
| capture mode | both edges of `scan_en` timed | from `scan_en` to 3,272 scan and clock gate enables and the 13 new gates: setup at least +29.2 ns at ss, hold at least +0.361 ns at ff, alike on r12 (so6) and the ECO | so6, so7 slack, `runs/eco1.rst` |
| IHP reference | records bit-identical to sky130's | 55 records of the twelve runs equal on the IHP netlist of the patched RTL (35,283 cells) and the ECO's sky130 netlist | own IHP check on the ECO |

## Status

Release 1.2 holds the 80 MHz grade of release 1.1 and the new 100 MHz grade,
and is signed off. Its release run, a clean clone of commit a6ae025 with no
`build/` folder, rebuilt r12, ECO 1 and the grade's layout g3 with `make
signoff`: SIGNOFF PASS with the release bars for `rapd_eco1` (31 checks) and
`rapd_100` (31 checks), every recorded figure within 2% of `runs/signoff.csv`
and equal to release 1.1's and run so8's, and the project's own checks passed
on both layouts. Its netlists and DEFs of r12, ECO 1 and g3 are byte for byte
those that clean clones of commit 7a9ce38 (release 1.1) and c21d5de (g3's
flow) rebuilt afterwards. `make handoff` then wrote both packages, each manifest naming
its grade and commit a6ae025, and `make handoff-compare` found every port
slack of each grade's functional views within 25 ps of flat timing at ss, tt
and ff. The run took 109 minutes (`runs/release.rst`, Release 1.2). The
grade's figures in the table above are those of so8, which the release run
repeated.

The 100 MHz grade is a new implementation, not an ECO. The patched RTL of
release 1.1 is synthesized at clk 10 ns and csr_clk 20 ns
(`constraints/rapd_100/`) and laid out by the flow's own stages in
`build/rapd_100`, with r12's floorplan, grid, scan and tree settings and the
grade's own (`flow/rapd_100.tcl`): a setup repair margin of 0.3 ns and leaf
clusters of 24 registers, which keep r12's clock latency. The flow times
`scan_en` and `test_mode` over the tester's four clk cycles, as sign-off's
capture mode does. Synthesis at 10 ns and placement closed every path class
that r12's netlist misses at 10 ns (the lanes, cancellation, `peak_bin` to
`twiddle_index`, the stream input and `m_axis_tready`), so the RTL is release
1.1's and the ports behave as before. Its configuration,
`signoff/rapd_100.toml`, includes the grade's locked limits, holds ports,
pins, pin order and outline to r12's in its `[frozen]` table, and has goals
for clock latency and power (`doc/plan.rst`, `runs/g3.rst`). The project's
own checks on its layout (structure, scan shift with the SRAM select watch,
four-state, floorplan with die, pins and macros equal to r12's, IHP records,
and port-register latency at ss, tt and ff against r12's) pass.

Release 1.1 stays signed off: layout r12 with ECO 1, built by the flow of
commit 7a9ce38, whose release run is in `runs/release.rst`. Release 1.0's own
sign-off moved to `make signoff-1.0`, which rebuilds r12 and signs it off with
`signoff/rapd.toml`; its package is built from a checkout of commit d778e38
(`doc/release.rst`).

ECO 1 is a stage on the routed database of r12 (`eco/eco1.tcl`). It keeps
every cell of r12 where it was and adds one OR gate with `scan_en` in front
of each of the 13 SRAM selects, fed from the nearest buffer of the `scan_en`
tree. The RTL change is a patch (`eco/rtl.patch`) that make applies to a copy
under `build/rapd_eco1/src`, so the frozen RTL, bench, constraints and flow
stay as released. The ECO's sign-off configuration, `signoff/rapd_eco1.toml`,
includes the same limits, compares the layout with r12 in its `[frozen]`
table, has its own goals, and adds the mode `capture`, in which `scan_en` is
free and both of its edges are timed. Run so6 timed r12 in that mode first and
found nothing to fix (`runs/eco1.rst`).

Layout r12 replaced r11, which had passed the whole sign-off as well (runs so3
and so4). r12 places 28,902 cells where r11 placed 39,105: a 0.5 ns
transition limit over the whole block and repairs kept from global placement
had added about 10,000 cells that no timing or electrical need asked for
(`runs/p12.rst`). The clk tree has half the cells and 0.45 ns less latency at
ss (`runs/c12.rst`). r12 was at least as good as r11 on every figure of so3.

RTL freeze is at commit d0f13eb. The outline is fixed from its measured area
and is one of the specification's goals.

Open points and known weaknesses, none of which a check fails on:

- The 100 MHz grade keeps +0.47 ns of setup slack at ss (4.7% of the period)
  and +0.099 ns of hold slack at ff. Its SRAM read paths, like the 80 MHz
  grade's, rest on typical-only views and are estimates.
- The grade's port register skew in the functional mode is 0.211 ns at ss
  against r12's 0.054 ns, within sign-off's 0.5 ns. It is set by
  `u_preamble_ram.read_q[7]`, the first flop of chain 0 behind `scan_in[0]`,
  an SRAM read register at its macro's data pins that the tree reaches
  0.21 ns before the mean. It lies in the tree's lightest branch, 109
  registers around the preamble macro that arrive 0.23 ns early on average
  (`make grade-clock-trace`, `runs/g3.rst`, Port skew); no functional port
  register is in that branch. The registers of the functional ports lie
  within 0.11 ns of each other. The branch was not delayed, since the
  released layout stays as signed off.
- The project's latency check compares the mean arrival at the port
  registers of the functional ports only, not their spread.
- The grade's `[frozen]` table holds ports, pins, pin order and outline; the
  macros' places and orientations and the met5 straps are held by the
  project's floorplan check against r12's DEF, not by sign-off.
- The IHP reference of the grade is release 1.1's netlist, synthesized at
  80 MHz as the specification asks. Its records are compared at 10 ns at zero
  delay; it is not timed at 100 MHz.
- The grade's power comes from activity without cell delays, so glitch power
  is left out.

- The plan's 38,000 cells counted a larger twiddle table and lanes than were
  built; synthesis gives 21,438 cells (21,516 with ECO 1) and the design was
  neither padded nor cut.
- Two mutants survive every bench, a CORDIC step condition and a lost reset
  in the estimate, and change no port: the registers are reloaded before any
  output reads them (`runs/mutants.rst`). Two more, a clock gate enable and a
  test enable held on, are caught only by the idle-clock checker, which runs
  in the extra bench: the main bench may hold twelve runs and no reference
  into the design, so at a release, which counts the main bench alone, they
  stay survivors.
- The idle-clock checker judges the engine units only between cases, after
  BUSY reads 0, and not the capture while ENABLE is 0. It does not run on the
  netlists.
- One-LSB faults in the transforms show only through the records, so the
  bench catches them only where a record moves.
- clk reaches the port registers 3.87 ns after its pin at ss and 1.43 ns at
  ff, and the 100 MHz grade keeps that latency on purpose. The pin sits at the west end of the north edge and the transform
  engine's single clock gate drives 1,194 registers across the die, so a
  lower latency needs an RTL change or another pin order.
- No bench run can see ECO 1: every run holds `scan_en` at 0, and a run with
  it at 1 would shift the netlists' chains. The ECO's shift check sees the
  gates with one random pattern at zero delay. Its exit-edge check is seen to
  fail only on its planted fault, since r12 also deselects at that edge after
  a reset-state load.
- The exit from shift is the tester's to keep: the last load is the reset
  state and both resets stay low through the first clk edge with `scan_en`
  at 0. A capture cycle can still access the macros, so the preamble must be
  reloaded after a scan test with capture (interface note, Scan test). The
  step of the integration notes that lowers `test_mode` before the resets
  rise is not simulated.
- The ECO's `[frozen]` table excepts the seven SRAMs from its logic
  comparison, so every input of theirs rests on the equivalence checks, which
  compare the functional mode only.
- Three of the new `scan_en` branches run 208 to 331 um without a buffer.
  They meet the transition limit and timing with room.
- On the IHP netlist the reset bypass mux is built from gates and could glitch
  if `test_mode` and a reset change together.
- A `rst_n` pulse that spans no clk edge is not supported (see the interface
  note).
- Timing views carry no derate; the top applies 5% to the instance and keeps
  up to 0.36 ns of setup and hold margin on the block's inputs at ss, and the
  reset inputs' arcs read 2.1 to 2.9 ns looser than flat timing (integration
  notes, Derates). The views of both grades were compared with flat timing
  at every corner, the functional views in the release run and the shift
  views after it (`runs/handoff.rst`), within 10 ps without derate on every
  data and scan port.
- Sign-off holds the SRAM address and mask pins to the constraints' 1.0 ns;
  their 0.5 ns is held by the flow's ECO stage, not by sign-off.
- DRC ran without the density rules, and the SRAMs are checked at their edges
  only.
- The bench's twelve runs take 40 s, at sign-off's guide.
- The test command took 17 minutes 7 seconds on a clean clone of 25f535c,
  within its 20-minute aim by under 3 minutes; the bench, coverage and
  mutant check of the frozen RTL take 12.5 of them, and a slower host may
  exceed the aim.

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command (17 minutes 7 seconds on a clean clone of 25f535c with an empty HOME; 19 minutes 47 seconds on d137114, before the two benches ran side by side): bench, coverage and mutants on twelve jobs, the bank model check, then the lock, design and bench checks of ECO 1 and of the 100 MHz grade on the patched copy, four jobs each, beside the grade's synthesis, layout through placement, equivalence of the placed netlist, early sign-off and floorplan check |
| `make signoff` | release 1.2: synthesis and layout to GDS of r12, the ECO 1 stage on it and the 100 MHz grade, the whole sign-off of the ECO layout and of the grade with the release bars, then the project's own checks on both |
| `make signoff-1.0` | release 1.0: layout r12, its whole sign-off with the release bars and its own checks |
| `make synth`, `make ihp-synth` | sky130 netlist, IHP reference netlist |
| `make eco-rtl`, `make eco-synth`, `make eco-ihp-synth` | the patched copy of the RTL and its sky130 and IHP netlists |
| `make eco-layout`, `make eco-checks`, `make eco-signoff` | the ECO 1 layout and GDS in `build/rapd_eco1`, the own checks on it, and its whole sign-off without the release bars |
| `make grade-synth`, `make grade-layout`, `make grade-checks`, `make grade-signoff` | the 100 MHz grade: its netlist, its layout and GDS in `build/rapd_100` (`make grade-STAGE` for one stage), the own checks on it, and its whole sign-off without the release bars |
| `make grade-path-classes`, `make grade-check-latency`, `make grade-clock-trace` | the worst path of each limiting class at 10 ns, the port-register clock latency at ss, tt and ff against r12's, and a report of the grade's clk tree by branch with the clock paths of named registers |
| `make layout-reports` | the clock trees level by level and the cells each layout stage added |
| `make handoff` | the hand-off packages of both grades, one after the other: GDS, LEF, Liberty of both modes at three corners, netlist, SPEF, SDC, cell map, IHP netlist and its report, and a manifest that names the grade (`doc/release.rst`) |
| `make handoff-1.1`, `make handoff-1.2` | one package alone: release 1.1 (80 MHz) from the ECO layout into `build/rapd_eco1/handoff`, or release 1.2 (100 MHz) from the grade's layout into `build/rapd_100/handoff` |
| `make handoff-compare` | for each package, each corner's functional and shift views in a wrapper against flat timing of its layout at that corner and in that mode (`handoff-compare-1.1`, `handoff-compare-1.2` for one) |

## Layout

| folder | contents |
|---|---|
| `rtl/` | RTL, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, case generator and bank check |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the functional and shift modes; the 100 MHz grade's, with its capture mode, in `constraints/rapd_100/` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and ECO; the 100 MHz grade's settings (`rapd_100.tcl`), its latency and path-class reports |
| `eco/` | ECO 1: RTL and shift-check patches, the patched design description, the ECO stage, the capture-mode SDC, the IHP enable proof and their make rules |
| `rapd_100/` | the 100 MHz grade: design description and make rules of its synthesis, layout, own checks and CI |
| `tools/` | tool command lines and synthesis script |
| `signoff/` | sign-off configurations of release 1.0 (`rapd.toml`), of ECO 1 (`rapd_eco1.toml`) and of the 100 MHz grade (`rapd_100.toml`), and the specification's limits of both grades |
| `doc/` | specification, interface, design review, cell map, integration notes, release note |
| `runs/` | run table and run records |
