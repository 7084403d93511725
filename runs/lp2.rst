lp2: the low-power revision, and so16
=====================================

lp2 lays out ``rapd_lp``, release 1.5's function with the revision's RTL patch, on
r12's floorplan (``make lp-layout``, four threads, commit c1dea78), and so16 is its
whole sign-off with ``--record``: SIGNOFF PASS, 30 checks passed.

Port clock gates and the tree
-----------------------------

The first build gave each SRAM port its gate and left the rest of the flow as r12's.
Balanced as sinks, the 13 gates at the macros' clock pins put the south row into the
tree, and the tree builder took every register 1.3 ns later (latency 5.31 to
5.39 ns against r12's 4.02 to 4.07 ns). ``flow/lp_cts.tcl`` now takes each port gate's
clock pin off the tree while it is built and joins it to a buffer of its own beside the
nearest leaf, as r12 does with the SRAM clock pins themselves. The gate stays at its
macro's pin edge. The tree came back to 3.88 to 3.95 ns.

The stage gates of the lanes, crossbar and correlator first sat behind their unit's
gate. Two levels of gates made the tree 1.7 ns deeper at every register (build b,
``lp-check-latency``: clk +1.63 ns at the port registers at ss). The patch now gives
each stage gate the clock ahead of the unit's gate and the unit gate's enable in its
own, which gates the same edges with one level. The tree was still 0.3 to 1.2 ns late
over four builds. A trace of one port register showed the cause: the tree builder had
moved the clk root buffer 700 um into the core, towards the middle of its sinks, and
buffered the port wire to it in three levels (0.9 ns) before the tree began. The roots
are now held where they are legalised by their pins.

::

   CLOCK u_bank_ram\[0\].u_write_clock_gate.u_gate/CLK on clkbuf_sram_0 beside clkbuf_leaf_24_..., 297 um away
   [INFO CTS-0901]  Latency 4151.3 - 4237.0 ps, skew 85.8 ps          (clk; r12 4020.3 - 4073.2 ps)
   [INFO CTS-0901]  Latency 1772.5 - 1792.0 ps, skew 19.5 ps          (csr_clk; r12 1792.8 - 1813.7 ps)
   PASS  clk      ss port registers  3.903 ns, reference 3.848 ns, difference +0.055 (at most 0.25)
   PASS  csr_clk  ss port registers  1.722 ns, reference 1.753 ns, difference -0.031 (at most 0.25)
   LATENCY CHECK PASS

The four gates of the crossbar's bank write registers first left a hold delay cell of
drive 1 on a bank's ``din0``, 1.02 ns of transition where the flow's ECO stage allows
0.5 ns. With the roots held, the same RTL routed with the SRAM inputs at 0.40 ns at most.

.. list-table::
   :header-rows: 1

   * - build
     - RTL
     - clk tree latency at ss (flow)
     - result
   * - a
     - port gates only, read registers with a load enable
     - 3.88 to 3.95 ns
     - 72.408 mW at sign-off
   * - b
     - all gates, stage gates behind unit gates
     - 5.84 to 6.06 ns
     - latency +1.63 ns, setup +1.17 ns
   * - c to f
     - stage gates on the clock ahead, root free to move
     - 4.32 to 5.22 ns
     - latency over the bound; 67.046 mW at sign-off on one of them
   * - lp2
     - all gates, roots held
     - 4.15 to 4.24 ns
     - so16, SIGNOFF PASS

Sign-off so16
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - so7 (ECO 1's layout)
     - so16 (``rapd_lp``)
   * - power on the workload at tt
     - 74.248 mW
     - 66.585 mW
   * - logic and clock (SRAMs at 6 mW each)
     - 32.25 mW
     - 24.58 mW (23.8% less)
   * - setup at ss, hold at ff
     - +1.868 ns, +0.105 ns
     - +1.591 ns, +0.086 ns
   * - clk arrival at the port registers, ss/tt/ff
     - 3.87, 2.14, 1.43 ns
     - 3.92, 2.18, 1.46 ns
   * - csr_clk arrival, ss/tt/ff
     - 1.74, 0.96, 0.64 ns
     - 1.71, 0.95, 0.64 ns
   * - port skew, clock skew
     - not recorded here
     - 0.161 ns, 0.312 ns
   * - IR drop at the met5 pins
     - 0.030%
     - 0.030% (bar 1.5%)
   * - placed cells, utilisation
     - 28,909
     - 28,716, 48.3%
   * - mutants, all and control
     - not recorded here
     - 93.3%, 95.0%

The spare clusters hold 546 cells, 42 clusters of 13, which is 1.90% of the placed
cells. DRC and LVS are clean; DRC ran without density rules.

Where the saving comes from
---------------------------

``make power-breakdown-lp`` splits so16's power the way lp1 split so7's
(``build/rapd_lp/own/power/breakdown.rpt``). Logic and clock in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - so7
     - so16
     - estimate in lp1
   * - FFT lanes
     - 10.14
     - 8.05
     - 1.5 saved
   * - crossbar
     - 6.80
     - 5.84
     - 
   * - correlator
     - 6.97
     - 3.25
     - 2.5 saved
   * - memory wrappers
     - 2.96
     - 2.08
     - 0.9 saved (port gates and read registers)
   * - the rest
     - 5.38
     - 5.36
     - 
   * - all
     - 32.25
     - 24.58
     - about 5 saved

The register clock pins fell from 6.49 to 4.00 mW and the combinational power from
15.78 to 12.21 mW, since the gated stages hold their multiplier inputs while idle.
The clock network fell only from 7.20 to 6.50 mW: the stage gates stop the leaves
below them, and the buffers that bring the clock to 36 more gates take most of that
back.

SRAM estimate
-------------

Each port at 3 mW at full activity, scaled by its clock edges over ``clk``'s on the
workload of so16: 17.51 mW against so7's 39.00 mW, 55.1% less. The bank ports are
clocked at 57% (write) and 67% (read) of edges, the plane's at 12% and 21%, the
preamble's at 32% and 28%, and the capture macro's port 0 at 1.2%. This is an estimate.
Sign-off counts each macro at 6 mW, so its figure cannot see the saving.

Not checked
-----------

- The SRAM energies are typical only, and the estimate scales a figure, not a
  simulation of the macro.
- Mutants 12, 20 and 91, each in a port gate's enable, were set aside by sign-off as
  changes of a RAM's idle pins. The port clock check catches the planted fault that
  removes the same terms from every port, but it was not run on these three mutants.
- Survivors 14 (``csr_clock_enable`` stuck at 1), 17 (a unit gate's test enable stuck
  at 1) and 111 (``u_peak.detected`` never reset) change power or reset state that the
  bench does not see.
