# Biotite-RAPD

The random-access preamble detector finds satellite IoT packets in one uplink
channel of the gateway baseband. It takes 16-bit complex samples over
AXI4-Stream, transforms a 512-sample window every 256 samples, correlates the
window spectrum with a stored preamble spectrum over eight Doppler bins, and
reports each packet as a 64-bit record. After each detection it cancels the
packet from the spectrum and searches again, so one window resolves up to four
overlapping packets. Registers and the preamble are loaded over AXI4-Lite.

The block is one hardened level, `rapd`, on sky130 (sky130_fd_sc_hd) with
seven SRAM macros, in three layouts. The 80 MHz grade is `rapd_lp`, a
low-power revision on r12's outline and pins: each SRAM port and each busy
pipeline stage has its own clock gate (pictured, spares in yellow). The 100 MHz
grade, `rapd_100_eco4`, serves a 312.5 kS/s channel on the same outline and
pins. The compact derivative, `rapd_compact_eco4`, is the 80 MHz block on a die
of 3.19 mm2 under the same north edge, with spare cells. All three carry
ECO 4: a `csr_rst_n` pulse over one `csr_clk` edge no longer lets the ENABLE
copy rise again, and the capture keeps its clock while it waits to be
cleared. Release 1.8 lays the three out again with release 1.7's function:
each input pin whose wire runs far is buffered at the pin, each package
carries its SDC for each corner, and the derivative's `csr_clk` tree starts
at the flow's root buffer. IHP SG13G2 synthesis of the same RTL is the
reference, not placed.

![layout of the low-power revision](doc/rapd_lp_layout.png)

## Targets and results

Paths through the SRAMs and their power rest on typical-only Liberty and are
estimates. Release 1.0's figures (run so5) are kept in `runs/README.rst` and
`doc/release.rst`.

### 100 MHz grade

Figures come from the whole sign-off run `so22` of layout g5 (`rapd_100_eco4`,
signoff 1.6d, commit a6ab405, recorded in `runs/signoff.csv`) unless a row
names another source. g5 is release 1.7's g4 with one buffer at the `scan_en`
pin; so18 of g4 gave the same figures. Release 1.6's grade (g3 with ECO 3, run
so8) is in `runs/eco4.rst`.

| target | specification | measured | source |
|---|---|---|---|
| clk, csr_clk | 100 and 50 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup +0.451 ns at ss, hold +0.102 ns at ff, in modes func, shift and capture (g3: +0.472, +0.099) | so22 slack |
| size | as the 80 MHz grade | 31,001 placed cells without taps and fill (23,544 synthesized at 10 ns), 309,537 um2, seven SRAMs | so22 placement, size |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 cycles | so22 bench |
| outline, pins, macros | r12's outline, pins and pin order, macro places, met5 straps | g3's, which are r12's; macros and straps equal to r12's | so22 frozen, own floorplan check |
| static IR drop | at most 3% per rail, SRAMs at 7.5 mW | 0.038% from the met5 pins; 1.83% fed at the strap ends (flow estimate) | so22 ir, run eco4 |
| power | at most 95 mW on the workload at tt | 93.24 mW (SRAMs 52.5 mW, clock 9.2 mW) | so22 power, goals |
| clock latency | within 0.25 ns of r12's at ss, tt and ff | clk 3.909, 2.165, 1.450 ns and csr_clk 1.704, 0.939, 0.626 ns (r12 3.870, 2.136, 1.426 and 1.738, 0.962, 0.639); port skew 0.126 ns | so22 clocks, goals, own latency check |
| DRC, LVS, coverage, mutants | clean; sign-off's bars | 0 markers, LVS clean (SRAMs as black boxes); 97.7% lines, 97.5% branches, mutants 93.3% and 90% (main bench) | so22 |
| scan, IHP reference | eight chains, no SRAM select in shift; records equal | 8 chains, selects at 1 at all 1,484 edges; 55 records of 12 runs equal | own checks |
| hand-off views | every view of the package within 25 ps of flat timing, resets aside | all six views pass, within 10 ps | `make handoff-compare` |

### 80 MHz grade

Release 1.8's figures come from the whole sign-off run `so21` of layout lp4
(`rapd_lp` with ECO 4, commit a6ab405), release 1.6's from `so16` of lp2.
lp4 is release 1.7's lp3 with one buffer at the `scan_en` pin; so17 of lp3
gave the same figures.

| target | specification | release 1.6 (so16) | release 1.8 (so21) | source |
|---|---|---|---|---|
| clk, csr_clk | 80 and 40 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold; setup at least +0.625 ns | setup +1.591 ns, hold +0.086 ns | setup +1.075 ns, hold +0.105 ns, in func, shift and capture | slack, goals |
| power | at most 71.0 mW on the workload at tt, SRAMs at 6 mW | 66.59 mW, logic and clock 24.58 mW | 66.01 mW, logic and clock 24.02 mW | power, `make power-breakdown-lp` |
| SRAM estimate | at least 40% under release 1.5's 39.00 mW | 17.51 mW, 55.1% under | 17.51 mW, 55.1% under | `make power-breakdown-lp` |
| clock latency | within 0.25 ns of r12's at the port registers at ss, tt, ff | clk 3.92, 2.18, 1.46 ns; csr_clk 1.71, 0.95, 0.64 ns | clk 3.88, 2.14, 1.43 ns; csr_clk 1.83, 0.99, 0.66 ns; port skew 0.264 ns | clocks, goals, own latency check |
| size | about 38,000 cells as placed (an estimate), seven SRAMs | 28,716 placed, 308,961 um2 | 28,783, 302,460 um2 | placement, size |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 | 16,578 and 67,666 | bench |
| outline, pins, routing, DRC, LVS | r12's outline and 228 pins; signals met1 to met4; clean | as specified, clean | as specified, clean (SRAMs as black boxes) | frozen, routing, drc, lvs |
| static IR drop | at most 1.5% per rail at the met5 pins | 0.030% | 0.030%; 1.16% fed at the strap ends (flow estimate) | ir, run eco4 |
| spare cells | 1.5 to 2% of placed cells by data flow, fixed before placement | 546 cells, 1.90% | 546 cells, 42 clusters | own floorplan check |
| port clocks | no port's clock stops after a selected edge; a deselected edge in every reset | 13 gated ports pass | 13 gated ports pass; fails on select-only gates | own port clock check |
| coverage, mutants | sign-off's bars | 97.8%, 97.5%; 93.3% and 95% | 97.8%, 97.5%; 93.3% and 95% (main bench) | coverage, mutants |
| scan, IHP reference | eight chains, no SRAM select in shift; records equal | 1,493 edges; 55 records | 1,493 edges; 55 records | own checks |
| hand-off views | every view of the package within 25 ps of flat timing, resets aside | passed | all six views pass, within 10 ps | `make handoff-compare` |

### Compact derivative

Figures come from the whole sign-off run `so20` of layout b5
(`rapd_compact_eco4`, commit 6302818) unless a row names another source;
release 1.7's b4 (run so19) is in `runs/eco4.rst`.

| target | specification | measured | source |
|---|---|---|---|
| clk, csr_clk | 80 and 40 MHz, as the 80 MHz grade | setup +1.415 ns at ss, hold +0.097 ns at ff, in modes func, shift and capture (b4: +1.183, +0.095) | so20 slack |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 cycles | so20 bench |
| die, pins, straps | at most 3,200,000 um2, r12's north edge, pins and met5 straps | 2,282.41 x 1,396.90 um, b3's ports, pins and outline; pins and straps at r12's places | so20 frozen, own floorplan check |
| spare cells | about 35 clusters of about 12 cells by data flow, 1.5 to 2% of placed cells, fixed before placement | 32 clusters of 13, 416 cells, 1.33% of the 31,162 placed cells | own floorplan check |
| static IR drop | at most 1.5% per rail at the met5 pins | 0.030% from the met5 pins; 2.12% fed at the strap ends (flow estimate) | so20 ir, run views |
| power | at most 81 mW on the workload at tt | 76.85 mW (clock 8.5 mW; b4 76.82 mW) | so20 power, goals |
| clock latency | at most 3% over release 1.3's d3 (run so9): clk 4.29, 2.39, 1.59 ns and csr_clk 1.83, 1.02, 0.68 ns at ss, tt, ff | clk 4.080, 2.260, 1.507 ns and csr_clk 1.637, 0.900, 0.600 ns (b3 4.236, 2.353, 1.569 and 1.732, 0.964, 0.645); port skew 0.168 ns | so20 clocks, goals |
| DRC, LVS, coverage, mutants | clean; sign-off's bars | 0 markers, LVS clean (SRAMs as black boxes); 97.7% lines, 97.5% branches, mutants 93.3% and 95% (main bench) | so20 |
| own checks | structure, scan with the SRAM select watch, four-state, floorplan, IHP records | pass: 8 chains, 55 records of the 12 runs and ECO 2's 7 extra runs equal to the IHP netlist's | `make compact-eco4-checks` |
| hand-off views | every view of the package within 25 ps of flat timing, resets aside | all six views pass, within 10 ps | `make handoff-compare` |

## Status

Release 1.8 is the signed-off release: its run on a clean clone of commit
6bf3ed6 gave SIGNOFF PASS with the release bars for `rapd_lp`,
`rapd_100_eco4` and `rapd_compact_eco4`, the derivative against release
1.6's clock-arrival goals, passed the own checks on all three (ECO 4's runs
among them), wrote their packages and compared all 18 of their views with
flat timing, each within 10 ps of it (`runs/release.rst`, Release 1.8). The
test command passed in 8.9 minutes beside it. No item is pending. Only
SIGNOFF PASS in such a run counts as signed off. Release 1.7 is not signed
off: its derivative passed only against goals widened after a miss, and its
hand-off comparison failed on three views (`runs/views.rst`). How each
layout was built is in `doc/release.rst`; release 1.7's layouts build with
`make signoff` at commit af28ab2 and release 1.6's at e6969d0.

Open points and known weaknesses:

- ECO 4's runs are extra bench runs, which sign-off runs for coverage and mutants only; the own checks run them on each final netlist. The window run uses LIMIT 1, and the leaf clusters that keep the trees' latency were found by trial ([detail](doc/release.rst#eco-4-s-runs-and-trees)).
- Releases 1.0 to 1.4 tie the capture SRAM's unused port clock low: that port's word line of one row can stay open from power-up and lose captured samples, unseen by models and scan ([detail](doc/release.rst#open-word-line-of-the-capture-macro)).
- In `rapd_lp` the bench's idle clock checker does not judge the 36 new gates, five mutants were set aside by sign-off and not run through the port clock check, and port gates pass edges in scan shift, always deselected ([detail](doc/release.rst#low-power-revision)).
- ECO 2's seven bench runs are in sign-off's extra bench, since a design description holds twelve runs; a reset never setting the bit rests on the RTL ([detail](doc/release.rst#bench-runs-of-eco-2)).
- The spare cells are 1.33% of the derivative's placed cells, under the plan's 1.5 to 2% ([detail](doc/release.rst#spare-cell-share)).
- The derivative's clk and csr_clk arrive 0.156 and 0.095 ns earlier than b3's at ss, within release 1.6's goals; a top balanced to b3 moves its balance by these figures. Its mean clk arrival at ss is 4.080 ns, over the plan's 3.0 ns aim ([detail](doc/release.rst#clock-latency-of-the-compact-derivative)), and it draws 76.85 mW against r12's 74.24 ([detail](doc/release.rst#power-and-margin-of-the-compact-derivative)).
- Each package's port delays count from the register at each corner's mean clock arrival, one SDC a corner; a top that reads the slow corner's SDC at every corner moves the clk budgets by 18 to 20 ps at tt and ff ([detail](doc/integration.rst#views)).
- The derivative's gate copies are proved by sign-off's equivalence checks; the project's own check leaves them undecided ([detail](doc/release.rst#gate-copies-of-the-compact-derivative)).
- The 100 MHz grade keeps +0.45 ns of setup slack at ss and +0.102 ns of hold at ff ([detail](doc/release.rst#margins-of-the-100-mhz-grade)).
- The grade's macros and met5 straps rest on the floorplan check, not on `[frozen]` ([detail](doc/release.rst#frozen-tables)), and its IHP reference is compared at 10 ns at zero delay ([detail](doc/release.rst#ihp-reference-at-100-mhz)).
- `make signoff-1.5`, `signoff-1.4` and `signoff-1.3` were not run whole for the later releases, and signoff-1.3's record check fails on cell area ([detail](doc/release.rst#release-1-3-s-layout-and-the-record)).
- Synthesis gives about 22,000 cells against the plan's 38,000 ([detail](doc/release.rst#cell-count)).
- Two mutants survive every bench, and two more are caught by the extra bench only ([detail](doc/release.rst#surviving-mutants)).
- One-LSB faults in the transforms show only where a record moves ([detail](doc/release.rst#one-lsb-transform-faults)); no bench run can see ECO 1 ([detail](doc/release.rst#eco-1-in-simulation)).
- The exit from scan shift is the tester's to keep ([detail](doc/release.rst#exit-from-scan-shift)).
- The 0.5 ns transition at the SRAM address and mask pins is held by the flow, not by sign-off ([detail](doc/release.rst#transition-limits)).
- The IHP reset bypass could glitch, and a `rst_n` pulse that spans no clk edge is not supported ([detail](doc/release.rst#reset-inputs)).
- The timing views carry no derate, and DRC ran without the density rules ([detail](doc/release.rst#timing-views-without-derate)).
- The test command took 8.9 minutes beside the release run; a slower host may exceed its 20-minute aim ([detail](doc/release.rst#run-times)).

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the frozen RTL, the bank model check, the lock, design and bench checks of the three layouts on their patched copies, ECO 4's runs on release 1.6's and 1.7's RTL, and the derivative's flow through placement with its spare cells, equivalence, early sign-off and the floorplan check |
| `make signoff` | release 1.8: every layout rebuilt from synthesis to GDS, the whole sign-off of `rapd_lp`, `rapd_100_eco4` and `rapd_compact_eco4` with the release bars, the power breakdowns, then the project's own checks on each |
| `make signoff-1.5`, `signoff-1.4`, `signoff-1.3`, `signoff-1.0` | an earlier release rebuilt and signed off as released |
| `make lp-layout`, `grade-eco4-layout`, `compact-eco4-layout` | layout and GDS of each layout of the release in `build/` under its configuration's name (`make grade-eco4-STAGE` for one stage) |
| `make lp-checks`, `grade-eco4-checks`, `compact-eco4-checks`, `eco4-check-rtl-runs` | the project's own checks on each layout, and ECO 4's runs on the RTL |
| `make handoff`, `make handoff-compare` | the hand-off package of each layout of the release (`make handoff-RELEASE` for one release), and every view of each package against flat timing of its layout at every corner, failing at the end if any view failed (`make handoff-compare-lp`, `-100-eco4`, `-compact-eco4` for one package) |

Other targets are listed with their release in `doc/release.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | RTL, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, case generator and bank check |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the functional and shift modes; the 100 MHz grade's, with its capture mode, in `constraints/rapd_100/` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and ECO stages; the settings, reports and stages of the grade, the derivative and `rapd_lp`; the metal-only stages of ECO 2 and ECO 3 |
| `eco/` | the RTL and bench patches of ECO 1 to ECO 4 and of `rapd_lp`, ECO 1's stage and capture-mode SDC, the IHP enable proof, and the make rules and own checks of ECO 3 and ECO 4 |
| `rapd_100/`, `rapd_compact/`, `rapd_compact_eco2/` | the make rules of the grade's and the derivative's synthesis, layout and own checks, and ECO 2's |
| `rapd_eco3/`, `rapd_100_eco3/`, `rapd_compact_eco3/`, `rapd_100_eco4/`, `rapd_compact_eco4/` | design descriptions of the ECO 3 and ECO 4 layouts |
| `rapd_lp/` | the low-power revision: design description and make rules of its copy, synthesis, layout, power breakdown and own checks |
| `tools/` | tool command lines and synthesis script |
| `signoff/` | sign-off configuration of each layout and the specification's limits |
| `doc/` | specification, interface, design review, cell map, integration notes, release note |
| `runs/` | run table and run records |
