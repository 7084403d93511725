# Biotite-RAPD

The random-access preamble detector finds satellite IoT packets in one uplink
channel of the gateway baseband. It takes 16-bit complex samples over
AXI4-Stream, transforms a 512-sample window every 256 samples, correlates the
window spectrum with a stored preamble spectrum over eight Doppler bins, and
reports each packet as a 64-bit record. After each detection it cancels the
packet from the spectrum and searches again, so one window resolves up to four
overlapping packets. Registers and the preamble are loaded over AXI4-Lite.

The block is one hardened level, `rapd`, on sky130 (sky130_fd_sc_hd) at
80 MHz, with seven SRAM macros. The same RTL is synthesized for IHP SG13G2 as
the reference, which is not placed.

![layout](doc/rapd_layout.png)

## Targets and results

Release 1.0 is layout r12. Figures come from the whole sign-off run `so5`
(signoff 1.6d, commit bbda236, layout r12, recorded in `runs/signoff.csv`)
unless a row names another source; the release run on a clean checkout is
described under Status. Paths through the SRAMs and their power rest on
typical-only Liberty and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk | 80 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup slack +1.87 ns at ss, hold slack +0.106 ns at ff, functional and shift modes | so5 slack |
| csr_clk | 40 MHz, synchronous with clk | included above | so5 slack |
| size | about 38,000 cells as placed (an estimate), seven SRAMs | 28,902 placed cells without taps and fill, 306,878 um2 (21,438 from synthesis; the clock tree, repair, scan enable tree and port buffers add the rest, by step in `runs/r12.rst`), seven SRAMs | so5 placement, size |
| iteration | at most 18,000 cycles | 16,578 cycles | so5 bench, workload run |
| window | at most 81,920 cycles | 67,666 cycles | so5 bench, workload run |
| outline | rectangle 1.3:1, long edge north, 45% starting utilisation; die at most 4,007,300 um2 | 2,282.41 x 1,755.70 um (1.300:1), 4,007,227 um2, 45.1% at the start, 48.2% routed | so5 goals, floorplan check |
| pins | all on the north edge: stream in, report out, AXI4-Lite, LSB first | 228 signal pins on met2 in that order | floorplan check on the signed-off DEF |
| routing | signals met1 to met4, power met4 and met5 | no signal above met4, no supply above met5 | so5 routing |
| static IR drop | at most 3% per rail, each SRAM at 6 mW | 0.030% (vssd1), 0.029% (vccd1), fed at the block's met5 pins | so5 ir |
| power | | 74.2 mW on the workload at tt, 42.0 mW of it the SRAMs, 7.2 mW the clock | so5 power |
| port budgets | stream 5.0 ns, report 6.25 ns, AXI4-Lite 11 ns in and 12 ns out | met; port register skew 0.054 ns (clk), 0.010 ns (csr_clk) | so5 sdc, slack, clocks |
| clock latency | | clk 3.87 ns at ss, 2.14 at tt, 1.43 at ff at the port registers; csr_clk 1.74, 0.96, 0.64 | so5 clocks |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | so5 drc, lvs |
| coverage | 90% of lines and branches | 97.7% lines, 97.5% branches, by the main bench alone | so5 coverage |
| mutants | sign-off's bars | 100% of 30 and 90% of 20 in control logic with the extra bench; 93.3% and 90% by the main bench alone, which binds at a release | so5 mutants |
| scan | eight chains, full scan | eight chains of 407 to 409 flops, spread 0.5%, shift simulation through all of them passes | floorplan and scan checks on r12 |
| IHP reference | records bit-identical to sky130's | 55 records of the twelve runs equal on the IHP netlist (35,218 cells) and the final sky130 netlist of r12 | own IHP check on r12 |

## Status

Release 1.0 is signed off: layout r12, built by the flow of commit d778e38.
On a clean checkout of that commit with no `build/` folder, `make signoff`
rebuilt the netlist and the ECO stage's DEF byte for byte as in run so5, gave
SIGNOFF PASS with the release bars (29 checks, all 19 recorded figures within
2% of `runs/signoff.csv`, nothing left out), and the project's own checks
(register structure, scan shift, four-state, final floorplan, IHP records)
passed; `make handoff` then wrote and checked the package and its manifest.
Both took 50 minutes together (`runs/release.rst`). Later commits change
documents, run records, the tools' README and the job count of the CI target
only.

Layout r12 replaced r11, which had passed the whole sign-off as well (runs so3
and so4). r12 places 28,902 cells where r11 placed 39,105: a 0.5 ns
transition limit over the whole block and repairs kept from global placement
had added about 10,000 cells that no timing or electrical need asked for
(`runs/p12.rst`). The clk tree has half the cells and 0.45 ns less latency at
ss (`runs/c12.rst`). r12 is at least as good as r11 on every figure above.

RTL freeze is at commit d0f13eb. The outline is fixed from its measured area
and is one of the specification's goals.

Open points and known weaknesses, none of which a check fails on:

- The plan's 38,000 cells counted a larger twiddle table and lanes than were
  built; synthesis gives 21,438 cells and the design was neither padded nor
  cut.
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
  ff. The pin sits at the west end of the north edge and the transform
  engine's single clock gate drives 1,194 registers across the die, so a
  lower latency needs an RTL change or another pin order.
- In shift mode the SRAMs see the chain contents on their select and write
  enable, so a scan test overwrites them.
- On the IHP netlist the reset bypass mux is built from gates and could glitch
  if `test_mode` and a reset change together.
- A `rst_n` pulse that spans no clk edge is not supported (see the interface
  note).
- Timing views carry no derate; the top applies 5% to the instance and keeps
  up to 0.36 ns of setup and hold margin on the block's inputs at ss, and the
  reset inputs' arcs read 2.1 to 2.9 ns looser than flat timing (integration
  notes, Derates). The comparison with flat timing ran at ss only.
- Sign-off holds the SRAM address and mask pins to the constraints' 1.0 ns;
  their 0.5 ns is held by the flow's ECO stage, not by sign-off.
- DRC ran without the density rules, and the SRAMs are checked at their edges
  only.
- The bench's twelve runs take 40 s, at sign-off's guide.

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command (19 minutes on a clean clone of 8b8ccf2 with an empty HOME): bench, coverage and mutants, the bank model check, synthesis, layout through placement, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | synthesis and layout to GDS with the ECO stage, the whole sign-off with the release bars, then the project's own checks |
| `make synth`, `make ihp-synth` | sky130 netlist, IHP reference netlist |
| `make layout-reports` | the clock trees level by level and the cells each layout stage added |
| `make handoff` | the hand-off package: GDS, LEF, Liberty of both modes at three corners, netlist, SPEF, SDC, cell map, IHP netlist and its report, and a manifest (`doc/release.rst`) |
| `make handoff-compare` | the ss view in a wrapper against flat timing of the layout |

## Layout

| folder | contents |
|---|---|
| `rtl/` | RTL, with the kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model, case generator and bank check |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and ECO |
| `tools/` | tool command lines and synthesis script |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, cell map, integration notes, release note |
| `runs/` | run table and run records |
