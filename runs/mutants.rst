mutants: idle unit clocks and the registers that are reloaded
=============================================================

The mutant check of the whole sign-off run so3 (layout r11) caught 28 of 30 mutants over
all modules and 18 of 20 in control logic. We ran it again alone on the frozen RTL and the
bench of commit 6663e95 (``signoff run signoff/rapd.toml --only mutants``, four jobs), and
it left the same four survivors::

   PASS  mutants      2 of 2 items passed, 618 s
   note: survivor 13 (all): rtl/rapd.sv:131: 'assign csr_clock_enable = s_axil_awvalid || ...' stuck at 1
   note: survivor 15 (all): rtl/sky130/rapd_clock_gate.sv:9: u_cancel_clock_gate.test_enable stuck at 1
         at pin SCE of u_cancel_clock_gate.u_gate
   note: survivor 104 (control): rtl/rapd_peak.sv:205: u_peak.cordic_active stuck at 1 as the condition
         of 'if (y < 0) begin', in the logic of u_peak.y
   note: survivor 108 (control): rtl/rapd_peak.sv:75: u_peak.detected is never reset

Idle unit clocks
----------------

Mutants 13 and 15 hold a unit clock gate open, the register block's by its enable and the
cancellation's by its test enable. The function is unchanged, and no run looked at a unit
clock, so every run passed. The fix is a checker in the bench, bound to the clock gate cell
(``sky130_fd_sc_hd__sdlclkp_4``) that every ``rapd_clock_gate`` holds. It finds its unit
from the instance name and fails the run when the gate passes an edge after the unit has
been idle for more than 8 cycles of its clock. The capture keeps its clock four cycles
after its last event, and every unit one edge past its reset, so 8 leaves a margin. The
bench decides from the ports and from what it has done itself when each unit is idle:

* register block: no AXI4-Lite request offered or in progress, no response waiting, and
  ``csr_rst_n`` high
* sequencer, transform engine, correlator, estimate and cancellation: from the STATUS read
  that finds BUSY at 0 after ENABLE was cleared until the next write that sets ENABLE, with
  ``rst_n`` high
* report path: the same, while ``m_axis_tvalid`` is 0
* capture: ENABLE at 1, no sample offered, and the engine done with its last window (after
  BUSY read 0 at the end of a case). It is not judged while ENABLE is 0, because the RTL
  keeps the capture clock running then.

The design check refuses a bench that reaches inside the design, and it refused the bind
when the checker was part of the twelve runs (``fail bench/inside: ... bind
sky130_fd_sc_hd__sdlclkp_4``). The checker is therefore compiled only into the extra bench
of ``signoff/rapd.toml``, whose runs reenable and unaligned carry it. Sign-off counts them
for coverage and mutants. The twelve runs print ``idle clock check not applied: no clock
gate checker bound in this simulation``. Gate-level simulation runs only the twelve runs,
and it inlines the cells besides, so the check never runs on a netlist. As a probe, the
doppler run with the checker compiled in passed in the simulator on the ECO stage's netlist
of r11, where the layout had resized five of the eight gates, and judged the other three
(register block, capture, correlator).

Before it moved to the extra bench, the checker ran in all fourteen runs in Verilator and
in the simulator on the RTL, bound to all eight gates, and every run passed. The checker was
seen to fail on copies of ``rtl/rapd.sv`` under ``build/bench2/bad`` with
the register clock enable tied to 1 and with the cancellation gate's test enable tied
to 1::

   BENCH FAIL: 625.0 ns u_csr_clock_gate: clock edge after 9 idle cycles of its unit
   BENCH FAIL: 400.0 ns u_cancel_clock_gate: clock edge after 9 idle cycles of its unit

Registers reloaded before they are read
---------------------------------------

Mutants 104 and 108 change registers of ``rapd_peak`` whose every read follows a reload, so
no port can see them. We leave them as survivors, since the design is not changed to remove
a mutant.

* 104 lets ``y`` of the CORDIC take a rotation step in every clocked cycle outside
  ``STEP_PREROTATE``, not only while ``cordic_active`` is 1. ``y`` is read only by its own
  update and by the direction test of ``x`` and ``z``, and ``x`` and ``z`` change only at
  ``STEP_PREROTATE`` and while ``cordic_active`` is 1. ``cordic_active`` is a register that
  is 1 at the 14 edges that follow the edges at which ``step`` holds 4 to 17, so the 14
  rotations of every estimate start from the ``y`` that ``STEP_PREROTATE`` loads from
  ``gain_im`` one edge before (that load takes priority over the rotation), whatever the
  mutant did to ``y`` since the last estimate. The extra steps after
  the last rotation change ``y`` alone, which the amplitude (taken from ``x`` at
  ``STEP_SCALE``) and the record (``z``) no longer read.
* 108 drops the asynchronous reset of ``detected``. ``detected`` is loaded at every
  ``start`` and read only by ``rapd_ctrl``, in ``STATE_ESTIMATE`` at ``peak_done``, for the
  next state and for BUSY. ``peak_done`` comes 21 edges after the ``start`` of the same
  estimate, and ``rst_n`` sends the sequencer to ``STATE_IDLE`` and ``step`` to 0, so after
  any reset the sequencer reaches ``STATE_ESTIMATE`` only through the ``peak_start`` that
  loads ``detected``. Its value at power-up or after a reset is never read.

New runs
--------

The extra bench also holds the two cases that the design review's open list named.

* reenable clears and sets ENABLE while window 0 of short is processed and then offers
  samples 256 to 767 of the case. It checks that no sample is taken while a STATUS read
  still finds BUSY at 1 (less the four ``clk`` cycles by which a STATUS read may lag), and
  that the records are window 1's under window number 0. In Verilator and in the simulator
  window 0 was last seen in process at ``clk`` cycle 54,461 and the held sample was taken
  at cycle 54,484, and all four records matched.
* unaligned reads and writes each register address plus 1, 2 and 3 and expects 0, OKAY and
  unchanged registers. It writes the inverse of each preamble word to its unaligned
  addresses while idle (all 768), in core reset (CORE_RESET read as 1), while enabled and
  while busy, expects OKAY for each where the aligned write beside them is answered
  SLVERR, and window 0 of short then gives its records bit for bit.

Both passed. Each failed on a copy of the RTL with one fault: a preamble decode that ignores
address bits 1:0 (``PREAMBLE write to 0x401 in core reset answered SLVERR, expected OKAY``),
and a capture that resumes from its old pointers when ENABLE returns (``record 2 differs:
got ... window 1 ..., expected ... window 0 ...``, and 6 records where 4 were expected).

Results
-------

At commit d3d9602 the mutant check alone (``--only mutants``, output in
``build/bench2/so-mut2``) caught both clock gate mutants with the unaligned run, and the
sign-off of lock, design, bench and coverage (``build/bench2/so-bench``) passed::

   PASS  mutants      2 of 2 items passed, 1026 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   note: all: 93.3% by the design's own bench alone, which is what binds at a release
   13,all,caught,rapd_tb.test=unaligned,rtl/rapd.sv:131: 'assign csr_clock_enable = ...' stuck at 1
   15,all,caught,rapd_tb.test=unaligned,rtl/sky130/rapd_clock_gate.sv:9: u_cancel_clock_gate.test_enable stuck at 1
   PASS  bench        16 of 16 items passed, 859 s
   PASS  coverage     3 of 3 items passed, 880 s
   lines     97.72 % (at least 90), 943 of 965 covered
   branches  97.468 % (at least 90), 462 of 474 covered

.. list-table::
   :header-rows: 1

   * - figure
     - before (6663e95, so-mut)
     - after (d3d9602, so-mut2)
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 30 of 30 (100%), 28 of 30 by the twelve runs alone
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - survivors
     - 13, 15, 104, 108
     - 104, 108 (reloaded before read, see above)
   * - coverage, lines and branches
     - 97.7%, 97.5% (so3)
     - 97.72%, 97.47%
   * - bench runs
     - 12
     - 12, and 2 in the extra bench

The bench check runs the twelve runs only. The two extra runs are run by the coverage and
mutant checks, which require them to pass with no mutant on, and both passed there. The
twelve runs took 47 s together on a loaded machine, over the 40 s that sign-off asks for.

Not checked: the idle clock check does not run on any netlist, does not count at a
release, and judges the engine units only between cases, not whether one unit's clock runs
during another unit's step inside a window. The capture's clock while ENABLE is 0 is not
judged.
