# Biotite-RAPD

The random-access preamble detector finds satellite IoT packets in one uplink
channel of the gateway baseband. It takes 16-bit complex samples over
AXI4-Stream, transforms a 512-sample window every 256 samples, correlates the
window spectrum with a stored preamble spectrum over eight Doppler bins, and
reports each packet as a 64-bit record. After each detection it cancels the
packet from the spectrum and searches again, so one window resolves up to four
overlapping packets. Registers and the preamble are loaded over AXI4-Lite.

The block is one hardened level, `rapd`, on sky130 (sky130_fd_sc_hd) with
seven SRAM macros. Release 1.6's 80 MHz grade is `rapd_lp`, a low-power
revision on r12's outline and pins: each SRAM port and each busy pipeline stage
has its own clock gate (pictured, spares in yellow). It replaces layout r12
with ECO 1, which deselects every SRAM port while `scan_en` is 1 (release 1.1).
The 100 MHz grade, `rapd_100`, serves a 312.5 kS/s channel on the same outline
and pins (release 1.2). The compact derivative, `rapd_compact`, is the 80 MHz
block on a die of 3.19 mm2 under the same north edge (release 1.3), with spare
cells and ECO 2 by metal only (`rapd_compact_eco2`, release 1.4). Release 1.5
makes ECO 3 by metal only on the three, `rapd_eco3`, `rapd_100_eco3` and
`rapd_compact_eco3`: it ties the capture SRAM's unused port clock high, which
releases 1.0 to 1.4 tie low. IHP SG13G2 synthesis of the same RTL is the
reference, not placed.

![layout of the low-power revision](doc/rapd_lp_layout.png)

## Targets and results

Paths through the SRAMs and their power rest on typical-only Liberty and are
estimates. Release 1.0's figures (run so5) are kept in `runs/README.rst` and
`doc/release.rst`.

### 100 MHz grade

Figures come from the whole sign-off run `so8` of layout g3 (signoff 1.6d,
configuration `signoff/rapd_100.toml` of commit 1e14781, recorded in
`runs/signoff.csv`) unless a row names another source; g3 was built by the
flow of commit c21d5de. ECO 3 on g3 (`rapd_100_eco3`) gives the same figures
in run so15 and in release 1.5's run, which signs it off.

| target | specification | measured | source |
|---|---|---|---|
| clk, csr_clk | 100 and 50 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup +0.472 ns at ss, hold +0.099 ns at ff, in modes func, shift and capture | so8 slack |
| size | as the 80 MHz grade | 31,060 placed cells without taps and fill (23,115 synthesized at 10 ns), 304,113 um2, seven SRAMs | so8 placement, size |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 cycles | so8 bench |
| outline, pins, macros | r12's outline, pins and pin order, macro places and orientations, met5 straps | equal to r12's in die, every pin shape, order of the 228 signal pins, 7 macros and 186 strap shapes per supply | so8 frozen, own floorplan check |
| routing | signals met1 to met4, power met4 and met5 | no signal above met4, no supply above met5 | so8 routing |
| static IR drop | at most 3% per rail, SRAMs at 7.5 mW | 0.038% (vssd1), 0.036% (vccd1) from the met5 pins | so8 ir |
| power | at most 95 mW on the workload at tt (plan's estimate) | 92.55 mW (SRAMs 52.5 mW, clock 9.1 mW) | so8 power, goals |
| port budgets | stream 5.0 ns, report 6.25 ns, AXI4-Lite 11 ns in and 12 ns out | met, worst stream input +0.71 ns and `m_axis_tready` +0.51 ns in the flow's timing, port register skew 0.211 ns (clk) and 0.011 ns (csr_clk) in func | so8 sdc, slack, clocks; `make grade-path-classes` |
| clock latency | within 0.25 ns of r12's at ss, tt and ff | at the registers clk 3.915, 2.173, 1.454 ns and csr_clk 1.714, 0.940, 0.629 ns (r12 3.870, 2.136, 1.426 and 1.738, 0.962, 0.639), port registers within 0.041 ns of r12's | so8 goals, own latency check |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | so8 drc, lvs |
| coverage, mutants | sign-off's bars | 97.7% lines, 97.5% branches, mutants 93.3% and 90% (main bench alone) | so8 coverage, mutants |
| scan | eight chains, full scan, no SRAM port selected while `scan_en` is 1 | 8 chains of 407 to 409 flops, the 13 used selects at 1 at all 1,484 edges of shift, unload, reload and exit | own scan check on g3 |
| IHP reference | records bit-identical to sky130's | 55 records of the 12 runs at 10 ns equal (release 1.1's IHP netlist against the grade's) | own IHP check on g3 |
| hand-off views | port slacks within 25 ps of flat timing | 440 port slacks within 10 ps at ss, tt and ff, no derate | `make handoff-compare-1.2`, `runs/handoff.rst` |
| ECO 3 | tie net only rerouted, metal only, slack within 10 ps, power within 0.01 mW | `net23402` only, no cell changed, slack and power equal; capture `clk1` tied high | so15, release 1.5; own checks |

### 80 MHz grade

Release 1.6's figures come from the whole sign-off run `so16` of layout lp2
(`rapd_lp`, signoff 1.6d, `signoff/rapd_lp.toml` of commit c1dea78, recorded in
`runs/signoff.csv`), release 1.5's from `so7` of r12 with ECO 1 (commit 2964923),
which ECO 3 (`rapd_eco3`) repeats in so14. Release 1.6's run signs off `rapd_lp`.

| target | specification | release 1.5 (so7) | release 1.6 (so16) | source |
|---|---|---|---|---|
| clk, csr_clk | 80 and 40 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold; setup at least +0.625 ns for `rapd_lp` | setup +1.868 ns, hold +0.105 ns | setup +1.591 ns, hold +0.086 ns, in func, shift and capture | slack, goals |
| power | `rapd_lp` at most 71.0 mW on the workload at tt, SRAMs at 6 mW | 74.25 mW, logic and clock 32.25 mW | 66.59 mW, logic and clock 24.58 mW | power, `runs/lp2.rst` |
| SRAM estimate | at least 40% under so7's (3 mW a port at full activity, scaled by its clock edges) | 39.00 mW | 17.51 mW, 55.1% under | `make power-breakdown-lp` |
| clock latency | `rapd_lp` within 0.25 ns of r12's at the port registers at ss, tt, ff | clk 3.87, 2.14, 1.43 ns; csr_clk 1.74, 0.96, 0.64 ns | clk 3.92, 2.18, 1.46 ns; csr_clk 1.71, 0.95, 0.64 ns; port skew 0.161 ns | clocks, goals, own latency check |
| size | about 38,000 cells as placed (an estimate), seven SRAMs | 28,915 placed cells, 306,959 um2 | 28,716, 308,961 um2 | placement, size |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 | 16,578 and 67,666 | bench |
| outline, pins | 2,282.41 x 1,755.70 um, 1.3:1; 228 pins on the north edge in order | as specified | r12's | goals, frozen, floorplan check |
| routing, DRC, LVS | signals met1 to met4, power met4 and met5; clean | clean (SRAMs as black boxes) | the same | routing, drc, lvs |
| static IR drop | at most 3% per rail at the met5 pins; `rapd_lp` 1.5% | 0.030% | 0.030% | ir |
| spare cells | `rapd_lp`: 1.5 to 2% of placed cells by data flow, fixed before placement | none | 42 clusters, 546 cells, 1.90% | own floorplan check |
| port clocks | no port's clock stops after a selected edge; a deselected edge in every reset | every port at every edge | 13 gated ports pass on the workload and 131 resets; fails on select-only gates | own port clock check |
| coverage, mutants | sign-off's bars | 97.7% lines, 97.5% branches; 93.3% and 90% (main bench) | 97.8%, 97.5%; 93.3% and 95% | coverage, mutants |
| scan | eight chains, no SRAM port selected while `scan_en` is 1 | 8 chains, selects at 1 at all 1,484 edges | 8 chains, at all 1,493 edges | own scan check |
| IHP reference | records bit-identical to sky130's | 55 records of the 12 runs equal | 55 equal | own IHP check |
| ECO 1, ECO 3 | as released | 13 cells added; `net24770` only | in the RTL | so7, so14 |

### Compact derivative

The derivative is the base b3 with ECO 2. Figures come from the whole
sign-off runs `so11` of b3 and `so12` of ECO 2 (signoff 1.6d, configurations
`signoff/rapd_compact.toml` and `signoff/rapd_compact_eco2.toml` of commit
09bb2f8, recorded in `runs/signoff.csv`) unless a row names another source.
ECO 3 on ECO 2 (`rapd_compact_eco3`) gives so12's figures in the whole
sign-off so13 and in release 1.5's run, which signs it off. Release 1.3's
layout d3 (run so9) is in `doc/release.rst`.

| target | specification | measured | source |
|---|---|---|---|
| clk, csr_clk | 80 and 40 MHz, as the 80 MHz grade | base: setup +1.222 ns at ss, hold +0.109 ns at ff; ECO 2: setup +1.219 ns, hold +0.110 ns, in modes func, shift and capture | so11, so12 slack |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 cycles | so11, so12 bench |
| die, pins, straps | at most 3,200,000 um2, r12's north edge, pins and met5 straps | 2,282.41 x 1,396.90 um, 3,188,299 um2; pins and straps at r12's places | so11 goals, own floorplan check |
| spare cells | about 35 clusters of about 12 cells by data flow, 1.5 to 2% of placed cells, fixed before placement, untouched by repair | 32 clusters of 13 (22 across the band, 3 under the pin groups, 7 at the macros' pin edges), 416 cells: 1.90% of the cells after synthesis and scan, 1.36% of the 30,576 placed cells | own floorplan check |
| ECO 2 | metal only, spare cells stated before the run, slack off the change within 10 ps, power within 0.1 mW, drop as the base's | 30 spare cells used (3 flops, 8 buffers, 1 delay cell, 18 gates), no cell added, removed, resized or moved, 89 nets rerouted, setup 2.5 ps under and hold 1.2 ps over the base's worst, power +0.035 mW, drop unchanged; in the ECO stage no endpoint off the change's paths moved by over 10 ps | so12 frozen, goals; ECO stage |
| static IR drop | at most 1.5% per rail at the met5 pins | base 0.030%; ECO 2 0.030% | so11, so12 ir |
| power | at most 81 mW on the workload at tt | base 80.38 mW (clock 9.63 mW); ECO 2 80.41 mW (clock 9.65 mW) | so11, so12 power |
| clock latency | within 3% of release 1.3's (4.161, 2.314, 1.544 ns) | clk 4.236, 2.353, 1.569 ns and csr_clk 1.732, 0.964, 0.645 ns at ss, tt, ff; port register skew 0.079 ns | so11 clocks, goals |
| DRC, LVS | clean | base and ECO 2: 0 markers, LVS clean (SRAMs as the kit's black boxes) | so11, so12 drc, lvs |
| own checks | structure, scan shift with the SRAM select watch, four-state, floorplan, IHP records | pass on the base and on ECO 2: 8 chains of 406 to 410 flops on ECO 2, 55 records of the 12 runs and 15 of ECO 2's 7 extra runs equal to the IHP netlist's | `make compact-checks`, `make eco2-checks` |
| coverage, mutants | sign-off's bars | ECO 2: 97.7% lines, 97.5% branches, mutants 93.3% and 95% with the main bench alone (100% and 95% with the extra bench) | so12 coverage, mutants |
| STATUS[3] | set, clear, set over clear, each reset alone, both causes | seven extra bench runs pass on the patched RTL; equivalence of the ECO netlist with the patched RTL | so12 equiv, rtl, coverage |
| ECO 3 | as for the grades | `net29306` only, no cell changed, slack and power equal; capture `clk1` tied high | so13, release 1.5; own checks |

## Status

Release 1.6 is the signed-off release: its run on a clean clone of commit
2d61640 gave SIGNOFF PASS with the release bars for `rapd_lp`,
`rapd_100_eco3` and `rapd_compact_eco3`, passed the own checks (the port clock
check among them) on all three, and wrote and compared their packages
(`runs/release.rst`). Only SIGNOFF PASS in such a run counts as signed off.
How each layout was built is in `doc/release.rst`.

Open points and known weaknesses:

- Releases 1.0 to 1.4 tie the capture SRAM's unused port clock low: that port's word line of one row can stay open from power-up and lose captured samples, unseen by models and scan ([detail](doc/release.rst#open-word-line-of-the-capture-macro)).
- `make signoff-1.5` and `signoff-1.4` were not run whole for release 1.6 and 1.5 ([detail](doc/release.rst#release-1-6)).
- In `rapd_lp` the bench's idle clock checker does not judge the 36 new gates, three mutants in port gate enables were set aside by sign-off and not run through the port clock check, and port gates pass edges in scan shift, always deselected ([detail](doc/release.rst#low-power-revision)).
- ECO 2's seven bench runs are in sign-off's extra bench, since a design description holds twelve runs; a reset never setting the bit rests on the RTL ([detail](doc/release.rst#bench-runs-of-eco-2)).
- ECO 2's stage counts paths through nets beside its new wires as its own when it holds the rest of the base's slack to 10 ps ([detail](doc/release.rst#eco-2-s-slack-comparison)).
- The spare cells are 1.36% of the routed base's placed cells, under the plan's 1.5 to 2% ([detail](doc/release.rst#spare-cell-share)).
- `make signoff-1.3` rebuilds d3 byte for byte, but its record check compares with the base's figures and fails on cell area (2.6% under) ([detail](doc/release.rst#release-1-3-s-layout-and-the-record)).
- The derivative's mean clk arrival at ss is 4.236 ns, over the plan's 3.0 ns aim ([detail](doc/release.rst#clock-latency-of-the-compact-derivative)), and it draws 80.38 mW against r12's 74.24 ([detail](doc/release.rst#power-and-margin-of-the-compact-derivative)).
- The derivative's gate copies are proved by sign-off's equivalence checks; the project's own check leaves them undecided ([detail](doc/release.rst#gate-copies-of-the-compact-derivative)).
- The 100 MHz grade keeps +0.47 ns of setup slack at ss and +0.099 ns of hold at ff ([detail](doc/release.rst#margins-of-the-100-mhz-grade)); its port register skew is 0.211 ns, set by one SRAM read register ([detail](doc/release.rst#port-register-skew-of-the-100-mhz-grade)).
- The grade's macros and met5 straps rest on the floorplan check, and ECO 1's SRAM inputs on equivalence, not on `[frozen]` ([detail](doc/release.rst#frozen-tables)).
- The grade's IHP reference is compared at 10 ns at zero delay and not timed at 100 MHz ([detail](doc/release.rst#ihp-reference-at-100-mhz)).
- Synthesis gives 21,438 cells against the plan's 38,000 ([detail](doc/release.rst#cell-count)).
- Two mutants survive every bench, and two more are caught by the extra bench only ([detail](doc/release.rst#surviving-mutants)).
- One-LSB faults in the transforms show only where a record moves ([detail](doc/release.rst#one-lsb-transform-faults)); no bench run can see ECO 1 ([detail](doc/release.rst#eco-1-in-simulation)).
- The exit from scan shift is the tester's to keep ([detail](doc/release.rst#exit-from-scan-shift)).
- The 0.5 ns transition at the SRAM address and mask pins is held by the flow, not by sign-off ([detail](doc/release.rst#transition-limits)).
- The IHP reset bypass could glitch, and a `rst_n` pulse that spans no clk edge is not supported ([detail](doc/release.rst#reset-inputs)).
- The timing views carry no derate, and DRC ran without the density rules ([detail](doc/release.rst#timing-views-without-derate)).
- The test command took 8.5 to 15.5 minutes beside a release run; a slower host may exceed its 20-minute aim ([detail](doc/release.rst#run-times)).

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the frozen RTL, the bank model check, the lock, design and bench checks on the patched copies of ECO 1, the 100 MHz grade and ECO 2, the lock and design checks of ECO 3 and `rapd_lp`, and the compact derivative's flow through placement with its spare cells, equivalence, early sign-off and the floorplan check |
| `make signoff` | release 1.6: every layout rebuilt from synthesis to GDS, the whole sign-off of `rapd_lp`, `rapd_100_eco3` and `rapd_compact_eco3` with the release bars, the power breakdowns, then the project's own checks on each |
| `make signoff-1.5`, `signoff-1.4`, `signoff-1.3`, `signoff-1.0` | an earlier release rebuilt and signed off as released |
| `make synth`, `make eco-synth`, `make grade-synth` | sky130 netlists of the frozen RTL, of the patched copy at 80 MHz and of the 100 MHz grade |
| `make eco-layout`, `grade-layout`, `compact-layout`, `eco2-layout`, `eco3-layout`, `lp-layout` | layout and GDS of ECO 1, the 100 MHz grade, the derivative's base with spare cells, ECO 2, the three ECO 3 layouts and `rapd_lp`, each in `build/` under its configuration's name (`make grade-STAGE` or `compact-STAGE` for one stage) |
| `make eco-checks`, `grade-checks`, `compact-checks`, `eco2-checks`, `eco3-checks`, `grade-eco3-checks`, `compact-eco3-checks`, `lp-checks` | the project's own checks on each of those layouts |
| `make handoff` | the hand-off package of each layout of the release (`make handoff-RELEASE` for one release) |
| `make handoff-compare` | each package's functional and shift views against flat timing of its layout at every corner |

Other targets are listed with their release in `doc/release.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | RTL, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, case generator and bank check |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the functional and shift modes; the 100 MHz grade's, with its capture mode, in `constraints/rapd_100/` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and ECO stages; the grade's and the derivative's settings, reports and stages; the metal-only stages of ECO 2 (`compact_eco2.tcl`) and ECO 3 (`eco3.tcl`); `rapd_lp`'s settings and tree stage |
| `eco/` | ECO 1: RTL and shift-check patches, the patched design description, the ECO stage, the capture-mode SDC, the IHP enable proof and their make rules; ECO 2's RTL and bench patches; ECO 3's RTL patch, make rules and own checks; the low-power revision's RTL patch |
| `rapd_100/` | the 100 MHz grade: design description and make rules of its synthesis, layout, own checks and CI |
| `rapd_compact/` | the compact derivative: design description and make rules of its layout, own checks, clock report and CI |
| `rapd_compact_eco2/` | ECO 2: design description and make rules of its patched copy, synthesis, layout stage and own checks; its patches are in `eco/` |
| `rapd_eco3/`, `rapd_100_eco3/`, `rapd_compact_eco3/` | design descriptions of the three ECO 3 layouts |
| `rapd_lp/` | the low-power revision: design description and make rules of its copy, synthesis, layout, power breakdown and own checks; its RTL patch is in `eco/` |
| `tools/` | tool command lines and synthesis script |
| `signoff/` | sign-off configuration of each layout and the specification's limits |
| `doc/` | specification, interface, design review, cell map, integration notes, release note |
| `runs/` | run table and run records |
