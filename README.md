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

Figures come from the whole sign-off run `so1` (layout r9, commit c051fdb),
the bench's workload run and the synthesis at commit 9c4f249, unless a row
says otherwise. SRAM timing and power rest on typical-only Liberty and are
estimates.

| target | specification | measured | source |
|---|---|---|---|
| clk | 80 MHz at ss 1.60 V 100 C, 5% OCV, uncertainty 0.375 ns setup, 0.05 ns hold | setup slack +1.77 ns, hold slack +0.090 ns, both modes, all corners | so1 slack |
| csr_clk | 40 MHz, synchronous with clk | included above | so1 slack |
| size | about 38,000 cells, seven SRAMs | 22,241 cells, seven SRAMs (planned size corrected, neither padded nor cut) | synthesis, so1 size |
| iteration | at most 18,000 cycles | 16,578 cycles | bench workload |
| window | at most 81,920 cycles | 67,666 cycles | bench workload |
| outline | rectangle 1.3:1, long edge north, 45% starting utilisation | 2,282.41 x 1,755.70 um (1.300:1), 45.3% | floorplan |
| pins | north edge, stream in, report out, AXI4-Lite, LSB first | 228 signal pins on met2 in that order | floorplan check |
| routing | signals met1 to met4, power met4 and met5 | as specified | so1 routing |
| static IR drop | at most 3% per rail, SRAMs at 6 mW | not yet measured by sign-off; layout estimate 0.15% | layout r9 |
| port budgets | stream 5.0 ns, report 6.25 ns, AXI4-Lite 11 ns in, 12 ns out | met | so1 sdc, slack |
| DRC, LVS | clean | clean | so1 drc, lvs |
| coverage | 90% of lines and branches | 97.7% lines, 97.0% branches | sign-off coverage at 34ce24f |
| mutants | sign-off's bars | 90% of 30, 90% of 20 in control, five survivors | sign-off mutants at 34ce24f |
| IHP reference | records bit-identical to sky130's | all 54 records of the twelve runs equal | own check, before the capture fix |

## Status

The design is not signed off. The first whole sign-off run gave SIGNOFF FAIL:
the final netlist named some inserted clock buffers like nets, which stopped
the logic, power, drop and gate-simulation checks, and one bench run failed.
Both are fixed in the RTL and the flow and wait for the next whole run. What
is still open stands in `signoff/pending` and in `runs/`.

RTL freeze: commit d0f13eb. The outline is fixed from its measured area.

## Building

The project needs the tools listed in `tools/README.rst` and the `signoff`
command, which is the project's sign-off, with the sky130 and IHP SG13G2 kits
under `$PDK_ROOT` and the flow scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the bank model check, synthesis, layout through placement, equivalence of the placed netlist, early sign-off and the floorplan check |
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
