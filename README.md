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

Figures come from the whole sign-off run `so3` (signoff 1.6d, commit e6202f9,
layout r11, recorded in `runs/signoff.csv`) unless a row names another source.
Paths through the SRAMs and their power rest on typical-only Liberty and are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk | 80 MHz at ss 1.60 V 100 C, 5% OCV (10% on SRAMs), uncertainty 0.375 ns setup, 0.05 ns hold | setup slack +1.71 ns at ss, hold slack +0.096 ns at ff, functional and shift modes | so3 slack |
| csr_clk | 40 MHz, synchronous with clk | included above | so3 slack |
| size | about 38,000 cells as placed, seven SRAMs | 39,105 placed cells without taps and fill (22,354 from synthesis; about 15,300 buffers, inverters and delay cells added by the clock tree, repair and the scan enable tree), seven SRAMs | so3 placement, size |
| iteration | at most 18,000 cycles | 16,578 cycles | so3 bench, workload run |
| window | at most 81,920 cycles | 67,666 cycles | so3 bench, workload run |
| outline | rectangle 1.3:1, long edge north, 45% starting utilisation | 2,282.41 x 1,755.70 um (1.300:1), 45.3% at the start, 49.6% routed | floorplan check, so3 placement |
| pins | all on the north edge: stream in, report out, AXI4-Lite, LSB first | 228 signal pins on met2 in that order | floorplan check on the signed-off DEF |
| routing | signals met1 to met4, power met4 and met5 | no signal above met4, no supply above met5 | so3 routing |
| static IR drop | at most 3% per rail, each SRAM at 6 mW | 0.030% (vssd1), 0.029% (vccd1), fed at the block's met5 pins | so3 ir |
| power | | 77.4 mW on the workload at tt, 42.1 mW of it the SRAMs | so3 power |
| port budgets | stream 5.0 ns, report 6.25 ns, AXI4-Lite 11 ns in and 12 ns out | met; port register skew 0.095 ns (clk), 0.046 ns (csr_clk) | so3 sdc, slack, clocks |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as the kit's black boxes) | so3 drc, lvs |
| coverage | 90% of lines and branches | 97.7% lines, 97.5% branches | so3 coverage |
| mutants | sign-off's bars | 93.3% of 30, 90% of 20 in control logic | so3 mutants |
| scan | eight chains, full scan | eight chains of 407 to 409 flops, spread 0.5%, shift simulation through all of them passes | floorplan and scan checks |
| IHP reference | records bit-identical to sky130's | 55 records of the twelve runs equal on the IHP netlist and the signed-off sky130 netlist | own IHP check in `make signoff` at 924ea61 |

## Status

The block is signed off. `make signoff` on a clean checkout of commit
924ea61 rebuilt synthesis and the layout to GDS with the ECO stage (its DEF
and netlist are byte-identical to layout r11), gave SIGNOFF PASS with every
figure within 2% of `runs/signoff.csv`, and the project's own checks (scan
shift, four-state, IHP records, final floorplan, register structure) passed,
in 49 minutes on ten jobs. The figures above are those of that run and of
`so3`, which agree.

RTL freeze is at commit d0f13eb. The outline is fixed from its measured area
and does not change with later work.

Open points and known weaknesses, none of which a check fails on:

- The plan's 38,000 cells counted a larger twiddle table and lanes than were
  built; synthesis gives 22,354 cells and the design was neither padded nor cut.
- Four surviving mutants change no port within the specification: two clock
  gate enables held on (power only) and two registers that are reloaded before
  any output reads them. One-LSB faults in the transforms show only through
  the records, so the bench catches them only where a record moves.
- The spread of clk arrivals between SRAM read registers is 0.38 ns at ss. No
  limit bounds it and hold passes.
- In shift mode the SRAMs see the chain contents on their select and write
  enable, so a scan test overwrites them.
- On the IHP netlist the reset bypass mux is built from gates and could glitch
  if `test_mode` and a reset change together.
- A `rst_n` pulse that spans no clk edge is not supported (see the interface
  note).
- The hand-off Liberty views are functional mode only and carry the 5% OCV
  inside their arcs.
- DRC ran without the density rules, and the SRAMs are checked at their edges
  only.

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command (17 minutes on a clean clone at e6202f9): bench, coverage and mutants, the bank model check, synthesis, layout through placement, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make signoff` | synthesis and layout to GDS with the ECO stage, the whole sign-off, then the project's own checks |
| `make synth`, `make ihp-synth` | sky130 netlist, IHP reference netlist |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC for chip integration |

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
| `doc/` | specification, interface, design review, cell map, integration notes |
| `runs/` | run table and run records |
