lp1: where the power of the 80 MHz grade goes
==============================================

lp1 splits sign-off's power of ECO 1's layout on the workload at tt by unit and by
class, to choose the changes of the low-power revision. ``make power-breakdown-base``
runs sign-off's power check alone on ``rapd_eco1`` (``--out build/signoff/eco1_power``)
and ``scripts/power_breakdown.py`` on its instance report, its pin activity and the
layout's final netlist, at commit 0946b82 with the tree of this record. Sign-off gave
74.248 mW, so7's figure: the seven SRAMs 42.04 mW at the specification's 6 mW each,
and logic and clock 32.25 mW.

Method
------

- A cell with a unit in its name belongs to that unit. A buffer, hold or repair cell
  that the layout added goes to the unit of what it drives, and a clock tree cell is
  shared among the units of the registers below it.
- Clock network: every buffer and clock gate between a clock port and the register
  clock pins. The 13 buffers that drive only SRAM clock pins are a class of their own.
- Register clock pins: each register's clock pin energy from the typical Liberty at a
  0.122 ns slew times its pin's toggle rate in the run. This is an estimate; the rest
  of each register's power is under registers.
- The SRAM estimate counts each port at 3 mW at full activity (6 mW a macro with both
  ports clocked), scaled by that port's clock edges over the ``clk`` port's. It is the
  project's estimate, not sign-off's figure, and the macros' typical Liberty gives
  13.8 pJ a port a clock edge for the 32x512 macros, 9.59 pJ for the 32x256 banks and
  9.39 pJ for the 8x1024 preamble macro, selected or not.

Breakdown
---------

Power in mW, with the registers of each unit and how many are clocked at every
``clk`` edge::

   unit                       clock  SRAM clk  reg clk  registers  comb    total  share  regs
   capture                    0.490   0.000    0.357    0.000      0.002   0.850   2.6%   112
   FFT lanes                  1.455   0.000    1.846    1.070      5.769  10.140  31.4%   588
   crossbar                   1.141   0.000    1.105    0.505      4.045   6.796  21.1%   352
   FFT control and twiddles   0.683   0.000    0.847    0.233      0.788   2.551   7.9%   254
   correlator                 1.185   0.000    1.367    0.672      3.742   6.966  21.6%   444
   peak and cancel            0.165   0.000    0.038    0.042      0.572   0.817   2.5%   810
   report                     0.051   0.000    0.000    0.000      0.000   0.051   0.2%   261
   registers                  0.079   0.000    0.019    0.000      0.001   0.099   0.3%   167
   control and resets         0.375   0.000    0.258    0.000      0.368   1.001   3.1%    71
   memory wrappers            1.304   0.255    0.653    0.255      0.495   2.962   9.2%   205
   all                        6.940   0.255    6.491    2.778     15.784  32.248         3265
   SRAM estimate 39.000 mW (13 ports at every edge; the capture macro's clk1 has none)

The pin activity of the same run shows how often each unit's registers are clocked
and how often their data is valid:

.. list-table::
   :header-rows: 1

   * - registers
     - clocked at
     - data valid
   * - correlator pipeline
     - 93.5% of edges
     - 24% of cycles (``valid_f0`` to ``valid_f2``)
   * - FFT lanes and crossbar
     - 98.5%
     - 68% (lane fire), 81% (issue)
   * - memory wrappers' read registers
     - 100%
     - banks read 56% of cycles, plane 21%, preamble 26%, capture 1%
   * - capture
     - 99.7%
     - data changes at 0.1% of edges

Every SRAM port is clocked at every edge: bank ports are selected 50% (write) and
56% (read) of cycles, the plane's 8.5% and 21%, the preamble's 27% and 26%, and the
capture macro's port 0 1.2%.

Choices and estimates
---------------------

The synthesis keeps every register with its name and polarity, and under that
policy it turns no enable into a clock gate, so each gate below is written in the
RTL. Savings were estimated before the layout run as follows.

.. list-table::
   :header-rows: 1

   * - change
     - estimated saving
     - basis
   * - SRAM port clock gates (13)
     - SRAM estimate 39.0 to about 17.5 mW (55%); logic about 0.1 mW
     - each port's selected share plus one edge a burst; the 13 gates cost about
       0.08 mW against the clock load they remove
   * - read registers clocked only after a read
     - 0.8 mW
     - 205 registers at full rate; banks drop to about 67% of edges, the others
       to under 25%, with their clock leaves
   * - correlator pipeline gated by its stage valid
     - 2.5 mW
     - about 400 registers from 93.5% to 24% of edges, their clock leaves, and
       the multiplier inputs held while the stage is idle
   * - FFT lane stages gated by the lane fire
     - 1.5 mW
     - 588 registers from 98.5% to 68%, and their multiplier inputs held
   * - all
     - about 5 mW, logic and clock near 27.2 mW
     - against the target of at most 28.96 mW

Not taken: a clock tree built for power. The tree's 292 leaf buffers carry
6.9 mW spread over every unit, and larger clusters would save a few tenths of a
milliwatt at the cost of the port register latency that the top is balanced to.
The repair margins are r12's, which already keep no repair from global placement.
The control, report, peak, cancel and register units together draw under 2 mW and
are left as they are.

The layout of these changes, its sign-off and the measured savings are in run
record lp2. The capture unit's registers (0.85 mW) were left on their unit
clock, since those at the stream port set the port register latency.
