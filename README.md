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
of 3.19 mm2 under the same north edge, with spare cells. Release 1.7 carries
ECO 4 in all three: a `csr_rst_n` pulse over one `csr_clk` edge no longer lets
the ENABLE copy rise again, and the capture keeps its clock while it waits to
be cleared. The grade and the derivative are laid out anew with it. IHP
SG13G2 synthesis of the same RTL is the reference, not placed.

![layout of the low-power revision](doc/rapd_lp_layout.png)

## Targets and results

Paths through the SRAMs and their power rest on typical-only Liberty and are
estimates. Release 1.0's figures (run so5) are kept in `runs/README.rst` and
`doc/release.rst`.

### 100 MHz grade

Figures come from the whole sign-off run `so18` of layout g4 (`rapd_100_eco4`,
signoff 1.6d, configuration of commit 6a1cccd, recorded in `runs/signoff.csv`)
unless a row names another source; release 1.6's grade (g3 with ECO 3, run so8)
is in `runs/eco4.rst`.

| target | specification | measured | source |
|---|---|---|---|
| clk, csr_clk | 100 and 50 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup +0.451 ns at ss, hold +0.102 ns at ff, in modes func, shift and capture (g3: +0.472, +0.099) | so18 slack |
| size | as the 80 MHz grade | 31,000 placed cells without taps and fill (23,544 synthesized at 10 ns), 309,522 um2, seven SRAMs | so18 placement, size |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 cycles | so18 bench |
| outline, pins, macros | r12's outline, pins and pin order, macro places, met5 straps | g3's, which are r12's; macros and straps equal to r12's | so18 frozen, own floorplan check |
| static IR drop | at most 3% per rail, SRAMs at 7.5 mW | 0.038% from the met5 pins; 1.83% fed at the strap ends (flow estimate) | so18 ir, run eco4 |
| power | at most 95 mW on the workload at tt | 93.24 mW (SRAMs 52.5 mW, clock 9.2 mW) | so18 power, goals |
| clock latency | within 0.25 ns of r12's at ss, tt and ff | clk 3.909, 2.165, 1.450 ns and csr_clk 1.704, 0.939, 0.626 ns (r12 3.870, 2.136, 1.426 and 1.738, 0.962, 0.639); port skew 0.126 ns | so18 clocks, goals, own latency check |
| DRC, LVS, coverage, mutants | clean; sign-off's bars | 0 markers, LVS clean (SRAMs as black boxes); 97.7% lines, 97.5% branches, mutants 93.3% and 90% (main bench) | so18 |
| scan, IHP reference | eight chains, no SRAM select in shift; records equal | 8 chains, selects at 1 at all 1,484 edges; 55 records of 12 runs equal | own checks |

### 80 MHz grade

Release 1.7's figures come from the whole sign-off run `so17` of layout lp3
(`rapd_lp` with ECO 4, commit 6a1cccd), release 1.6's from `so16` of lp2.

| target | specification | release 1.6 (so16) | release 1.7 (so17) | source |
|---|---|---|---|---|
| clk, csr_clk | 80 and 40 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold; setup at least +0.625 ns | setup +1.591 ns, hold +0.086 ns | setup +1.075 ns, hold +0.105 ns, in func, shift and capture | slack, goals |
| power | at most 71.0 mW on the workload at tt, SRAMs at 6 mW | 66.59 mW, logic and clock 24.58 mW | 66.01 mW, logic and clock 24.02 mW | power, `make power-breakdown-lp` |
| SRAM estimate | at least 40% under release 1.5's 39.00 mW | 17.51 mW, 55.1% under | 17.51 mW, 55.1% under | `make power-breakdown-lp` |
| clock latency | within 0.25 ns of r12's at the port registers at ss, tt, ff | clk 3.92, 2.18, 1.46 ns; csr_clk 1.71, 0.95, 0.64 ns | clk 3.88, 2.14, 1.43 ns; csr_clk 1.83, 0.99, 0.66 ns; port skew 0.264 ns | clocks, goals, own latency check |
| size | about 38,000 cells as placed (an estimate), seven SRAMs | 28,716 placed, 308,961 um2 | 28,782, 302,445 um2 | placement, size |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 | 16,578 and 67,666 | bench |
| outline, pins, routing, DRC, LVS | r12's outline and 228 pins; signals met1 to met4; clean | as specified, clean | as specified, clean (SRAMs as black boxes) | frozen, routing, drc, lvs |
| static IR drop | at most 1.5% per rail at the met5 pins | 0.030% | 0.030%; 1.16% fed at the strap ends (flow estimate) | ir, run eco4 |
| spare cells | 1.5 to 2% of placed cells by data flow, fixed before placement | 546 cells, 1.90% | 546 cells, 42 clusters | own floorplan check |
| port clocks | no port's clock stops after a selected edge; a deselected edge in every reset | 13 gated ports pass | 13 gated ports pass; fails on select-only gates | own port clock check |
| coverage, mutants | sign-off's bars | 97.8%, 97.5%; 93.3% and 95% | 97.8%, 97.5%; 93.3% and 95% (main bench) | coverage, mutants |
| scan, IHP reference | eight chains, no SRAM select in shift; records equal | 1,493 edges; 55 records | 1,493 edges; 55 records | own checks |

### Compact derivative

Figures come from the whole sign-off run `so19` of layout b4
(`rapd_compact_eco4`, commit 6a1cccd) unless a row names another source;
release 1.6's derivative (ECO 2 with ECO 3, run so12) is in `runs/eco4.rst`.

| target | specification | measured | source |
|---|---|---|---|
| clk, csr_clk | 80 and 40 MHz, as the 80 MHz grade | setup +1.183 ns at ss, hold +0.095 ns at ff, in modes func, shift and capture (ECO 2: +1.219, +0.110) | so19 slack |
| iteration, window | at most 18,000 and 81,920 cycles | 16,578 and 67,666 cycles | so19 bench |
| die, pins, straps | at most 3,200,000 um2, r12's north edge, pins and met5 straps | 2,282.41 x 1,396.90 um, b3's ports, pins and outline; pins and straps at r12's places | so19 frozen, own floorplan check |
| spare cells | about 35 clusters of about 12 cells by data flow, 1.5 to 2% of placed cells, fixed before placement | 32 clusters of 13, 416 cells, 1.40% of the 29,820 placed cells | own floorplan check |
| static IR drop | at most 1.5% per rail at the met5 pins | 0.030% from the met5 pins; 2.15% fed at the strap ends (flow estimate) | so19 ir, run eco4 |
| power | at most 81 mW on the workload at tt | 76.82 mW (clock 8.7 mW; ECO 2 80.41 mW) | so19 power, goals |
| clock latency | within 0.25 ns of b3's (4.236, 2.353, 1.569 and 1.732, 0.964, 0.645 ns) at ss, tt, ff | clk 4.100, 2.272, 1.514 ns and csr_clk 1.850, 1.019, 0.680 ns; port skew 0.166 ns | so19 clocks, goals |
| DRC, LVS, coverage, mutants | clean; sign-off's bars | 0 markers, LVS clean (SRAMs as black boxes); 97.7% lines, 97.5% branches, mutants 93.3% and 95% (main bench) | so19 |
| own checks | structure, scan with the SRAM select watch, four-state, floorplan, IHP records | pass: 8 chains of 406 to 410 flops, 55 records of the 12 runs and ECO 2's 7 extra runs equal to the IHP netlist's | `make compact-eco4-checks` |

## Status

Release 1.7 is the signed-off release: its run on a clean clone of commit
7701dff gave SIGNOFF PASS with the release bars for `rapd_lp`,
`rapd_100_eco4` and `rapd_compact_eco4`, passed the own checks on all three
(ECO 4's runs among them) and wrote their packages (`runs/release.rst`). Its
comparison of the packages with flat timing failed on `rapd_lp`'s shift view
at tt and stopped there (below). Only SIGNOFF PASS in such a run counts as
signed off. How each layout was built is in `doc/release.rst`; release 1.6
builds with `make signoff` at commit e6969d0.

Open points and known weaknesses:

- `make handoff-compare` fails on `rapd_lp`'s shift view at tt, where `scan_en`'s slacks differ from flat timing by 27 and 33 ps against the 25 ps bound, and it stopped before comparing the other views and the other two packages ([detail](doc/release.rst#hand-off-views-of-release-1-7)).
- ECO 4's runs are extra bench runs, which sign-off runs for coverage and mutants only; the own checks run them on each final netlist. The window run uses LIMIT 1, and the leaf clusters that keep the trees' latency were found by trial ([detail](doc/release.rst#eco-4-s-runs-and-trees)).
- Releases 1.0 to 1.4 tie the capture SRAM's unused port clock low: that port's word line of one row can stay open from power-up and lose captured samples, unseen by models and scan ([detail](doc/release.rst#open-word-line-of-the-capture-macro)).
- In `rapd_lp` the bench's idle clock checker does not judge the 36 new gates, five mutants were set aside by sign-off and not run through the port clock check, and port gates pass edges in scan shift, always deselected ([detail](doc/release.rst#low-power-revision)).
- ECO 2's seven bench runs are in sign-off's extra bench, since a design description holds twelve runs; a reset never setting the bit rests on the RTL ([detail](doc/release.rst#bench-runs-of-eco-2)).
- The spare cells are 1.40% of the derivative's placed cells, under the plan's 1.5 to 2% ([detail](doc/release.rst#spare-cell-share)).
- The derivative's csr_clk arrives 0.118 ns later than b3's at ss, past the earlier bound of 3% over d3's; its goals now follow b3 within 0.25 ns. Its mean clk arrival at ss is 4.100 ns, over the plan's 3.0 ns aim ([detail](doc/release.rst#clock-latency-of-the-compact-derivative)), and it draws 76.82 mW against r12's 74.24 ([detail](doc/release.rst#power-and-margin-of-the-compact-derivative)).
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
- The test command took 7.8 minutes beside the release run; a slower host may exceed its 20-minute aim ([detail](doc/release.rst#run-times)).

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of the frozen RTL, the bank model check, the lock, design and bench checks of the three layouts on their patched copies, ECO 4's runs on release 1.6's and 1.7's RTL, and the derivative's flow through placement with its spare cells, equivalence, early sign-off and the floorplan check |
| `make signoff` | release 1.7: every layout rebuilt from synthesis to GDS, the whole sign-off of `rapd_lp`, `rapd_100_eco4` and `rapd_compact_eco4` with the release bars, the power breakdowns, then the project's own checks on each |
| `make signoff-1.5`, `signoff-1.4`, `signoff-1.3`, `signoff-1.0` | an earlier release rebuilt and signed off as released |
| `make lp-layout`, `grade-eco4-layout`, `compact-eco4-layout` | layout and GDS of each layout of the release in `build/` under its configuration's name (`make grade-eco4-STAGE` for one stage) |
| `make lp-checks`, `grade-eco4-checks`, `compact-eco4-checks`, `eco4-check-rtl-runs` | the project's own checks on each layout, and ECO 4's runs on the RTL |
| `make handoff`, `make handoff-compare` | the hand-off package of each layout of the release (`make handoff-RELEASE` for one release), and each package's views against flat timing of its layout at every corner |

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
