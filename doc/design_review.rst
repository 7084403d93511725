RAPD design review
==================

The plan was reviewed before design work by engineers who had not written it
and who had only the requirements and the plan. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets, the
clock, reset and power plans, and the design's own hazards) and reported only
faults they could show. A second review of the fixed plan added six cases on
windowing, numerics and resets (S1 to S6). Our own runs later found seven
more faults (F1 to F7), one of which changed the floorplan and one the
constraints and placement. The plan of ECO 1 had a review of its own (E1 to
E4), and so had the plans of the 100 MHz grade (G1 to G4) and of the compact
derivative (C1 to C4), and so had the spare cells and ECO 2 (M1 to M4, with
M5 and M6 from our own work), and ECO 3 (T1 to T3). The fault that ECO 3
fixes, L1, was found by the review of the low-power revision's plan, which
also found L2 to L4. The
tables keep
each fault, its fix and what
covers it. Bench runs are named as in the testbench's
run list, and each figure names the run that gave it. What is still open is
listed after the tables.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Choosing LANES by the cell count nearest 38,000 can pick one lane,
       which needs 23,721 cycles a search against the 18,000 allowed and
       about 97,000 for a window of four packets against 81,920.
     - LANES is 2, set by throughput. If the count at two lanes is off
       38,000, the planned size is corrected and the design is not changed.
     - The sign-off size check of run so5 counts 21,425 cells at the frozen
       RTL with data transitions held to 1.0 ns (22,354 in run so3 with
       0.5 ns), and the plan's size is corrected to it. Layout r12 places
       28,909 cells. The workload run gives 16,578 cycles a search and 67,666
       a window with two lanes in runs so3 and so5. One lane gives 23,746
       and 97,362 in an RTL harness run, which is not signed off.
   * - R2
     - high
     - The cell ceiling in the locked limits is twice the estimate, so a
       netlist of three times the planned size would pass the size check.
     - None to the ceiling, which allows for synthesis settings. The 38,000
       target is held against measured counts in the README's target table.
     - The sign-off size check against the locked ceiling of 76,000 cells
       (21,425 in run so5), and the README's target table.
   * - R3
     - high
     - With samples back to back, window 0 has loaded slots 256 to 511, so
       samples 768 to 1,023 may overwrite them while they still hold samples
       256 to 511 of window 1. Every window after the first is wrong.
     - A slot is free only once both windows that contain its sample have
       read it.
     - workload run, 1,536 samples back to back over five windows with 20
       records compared bit for bit. stalls run, with random gaps on both
       streams.
   * - R4
     - high
     - ``csr_rst_n`` falls just before the ``clk`` edge at which the sequencer
       reads ENABLE, so its state bits decide start and idle differently.
       ``rst_n`` falls while the ``csr_clk`` side decides SLVERR for a preamble
       write, so a completed write can be answered SLVERR or a dropped one
       OKAY. Zero-delay simulation shows neither.
     - Registers read by the other domain are reset synchronously by their
       own domain. Each domain sees the other's reset through a two-flop
       synchronizer. The engine copies its settings at window start. The
       interface note gives the SLVERR window in ``csr_clk`` cycles around
       each ``rst_n`` edge.
     - ``scripts/check_structure.py`` finds no asynchronous reset or set on
       the 70 registers that the other domain reads, in the sky130 and IHP
       netlists of the frozen RTL, and catches a planted one. The reset_core
       run takes preamble writes at every ``csr_clk`` edge from 6 before to 8
       after each ``rst_n`` edge at two phases, and measures SLVERR from edge
       3 after the fall to edge 2 after the rise. It also takes a sample in
       the first cycle after the release, at edge 3. The reset_csr run resets
       the registers while window 0 is processed and takes a read and a write
       in the first cycle after the release, at edge 4.
   * - R5
     - medium
     - LIMIT has no range. At 5 with four packets a window takes about 84,000
       cycles, so the input falls further behind every window. LIMIT 0 is
       undefined.
     - LIMIT holds 1 to 4. A write is clamped (0 to 1, above 4 to 4) and reads
       return the clamped value.
     - The regs run checks the clamp over twelve written values and after
       byte strobes. The limits run reads 4 after LIMIT 5 and 0xFFFFFFFF,
       and LIMIT 0 written in window 0 gives one record in window 1 (cases
       limit_max and limit_0).
   * - R6
     - medium
     - The proposed overlap of the fold of one hypothesis with stage 1 of the
       next overwrites workspace position 256 about 250 cycles before the fold
       reads it, and their reads meet on one bank's read port in most cycles.
     - The overlap is not built. The schedule meets the limits without it
       (16,553 cycles a search). If it is ever built, its schedule is
       enumerated first.
     - ``model/check_banks.py`` enumerates the built issue order and fails on
       the mapping ``bank = a[1:0]``. The workload run gives 16,578 cycles a
       search without the overlap, 7.9% under the limit.
   * - R7
     - medium
     - Full-scale input ``32767(1+j)`` for 256 samples and its negative after
       wraps the stage 1 difference (92,680 halved to 46,340 becomes -19,196).
       A coefficient of -128 has no 8-bit conjugate. The squared magnitude of
       16-bit I and Q needs 32 bits beside a 3-bit bin.
     - Every rounding step saturates. The conjugate is formed inside the
       product. The plane holds the squared magnitude shifted right by 3 in
       29 bits, and the threshold uses that scale.
     - The fullscale run compares window 0 of the fullscale case bit for bit
       (508 butterfly and 144 product saturations over the case in the
       model). It then plays the rounding case, whose record changes with one
       LSB of any of five spectrum bins.
   * - R8
     - medium
     - Sign-off adds the locked 6 mW to each SRAM's own Liberty power, so the
       IR analysis sees about 64 mW of SRAM power instead of 42 mW.
     - Each SRAM gets a run-time copy of its typical Liberty without internal
       power, so it counts exactly 6 mW. The block takes the whole 3% from its
       met5 pins, and the integration notes add the top's drop.
     - Sign-off's power and IR checks in runs so3 (layout r11) and so5
       (layout r12). In so5 the seven SRAMs count 42.04 mW of 74.24 mW on
       the workload run at tt, and the static drop from the met5 pins is
       0.0285% on ``vccd1`` and 0.0302% on ``vssd1``, against 3%. SRAM power
       and drop are estimates.
   * - R9
     - low
     - The capture memory has one port. The load reads slot 2 in the cycle in
       which sample ``256n + 512`` is written to slot 0.
     - Sample writes take priority and the load waits a cycle, so at the
       channel rate the stream is never held.
     - The realrate run sends samples 512 to 767 at one every 320 ``clk``
       cycles and requires ``s_axis_tready`` at 1 whenever a sample is
       offered. The workload run covers samples back to back.
   * - R10
     - low
     - The plane is never cleared. A gate-level simulation starts memories at
       all ones, so the first peak is stale, and a later search could find a
       cancelled packet again in old plane entries.
     - Hypothesis 0 of every search writes the plane without reading it.
     - Sign-off's gate simulation runs every run from all ones and from three
       random starts. In runs so3 and so5 all twelve runs pass on the
       synthesized and the final netlist. The later searches of the workload
       run, and an RTL assertion on the plane's read after write.
   * - R11
     - low
     - The project's own scripts would measure port register skew, which
       sign-off's clock checks already judge.
     - Dropped from the project's scripts. The integration notes take skew
       and latency from the sign-off report.
     - Sign-off's clocks check, passed in runs so1, so3 and so5 (port
       register skew 0.054 ns on ``clk`` at the slow corner in so5,
       limit 0.5 ns).
   * - S1
     - high
     - A packet starting at sample 300 lies whole in window 1 at lag 44, and
       its first 212 samples lie in window 0 at lag 300. A search over all
       512 lags reports it in both windows.
     - Only lags 0 to 255 compete for the peak. A packet is reported in the
       window in which it starts within the first half.
     - The duplicate_disable run plays the duplicate case, which gives
       exactly one record (two in the model with all 512 lags competing).
   * - S2
     - high
     - The gain that rebuilds a packet's spectrum is ``y 2^14 / E`` and depends
       on the energy E of the stored coefficients. With the preamble at a
       quarter of full scale (E = 105,545) and a fixed normalization
       (RECIP 0x0400), cancellation leaves residuals that are detected again.
     - RECIP register, written by software as ``round(2^30 / E)`` for E in
       (2^14, 2^24].
     - The energy run plays window 0 of energy_low and of energy_high, two
       records each. With RECIP at 0x0400 the model gives 8 records instead
       of 4 for each case.
   * - S3
     - high
     - ``rst_n`` asserts while the engine reads the preamble in an inverse
       stage 1. An asynchronously cleared enable or address register moves the
       macro pins between clock edges, and the preamble memory, which must
       survive ``rst_n``, can be disturbed through port 0, which also writes.
     - Registers that drive SRAM pins have no reset or a synchronous one from
       ``rst_sync_n``.
     - ``scripts/check_structure.py`` finds no asynchronous reset or set on
       the 335 registers at SRAM pins, in the sky130 and IHP netlists of the
       frozen RTL, and catches a planted one. The reset_core run asserts
       ``rst_n`` twice in traffic and then checks window 0 without
       reloading the preamble.
   * - S4
     - high
     - ``csr_rst_n`` asserts just before the ``clk`` edge at which the engine
       copies THRESHOLD. An asynchronous reset changes the register between
       edges, so the copy can take old and new bits. A synchronously reset
       register whose clock is gated off during reset never sees the reset.
     - Registers read by the other domain are reset by ``rst_sync_n``, and
       their clocks stay on while it is asserted.
     - ``scripts/check_structure.py`` for the reset connections of the 70
       registers. The reset_core run reads STATUS as 0x2 in ``rst_n`` after
       BUSY was 1, which needs BUSY's gated clock to run in reset, and the
       reset_csr run reads the register defaults after ``csr_rst_n``. The
       idle clock checker of the extra bench holds every gate closed when
       its unit is idle, but does not judge a clock in reset, so the gates'
       reset term is seen only through these runs.
   * - S5
     - high
     - The product's index shift, the record's bin and the cancellation's
       shift must share one sign. With the product reading ``X[k - d]``, the
       model reports the doppler case's packet at +3 in bin 5 again and again,
       because cancellation rebuilds it at the wrong shift, and never reports
       the packets at -1 and -4.
     - ``d = c`` for c < 4 and ``c - 8`` otherwise, the product reads
       ``X[(k + d) mod 512]``, the record holds ``d`` in two's complement and
       cancellation uses ``P[(k - d0) mod 512]``.
     - The doppler run plays window 0 of the doppler case, whose records
       hold bins 4, 3 and 7 (d = -4, +3 and -1).
   * - S6
     - medium
     - Software clears ENABLE to load a new preamble while samples flow. A
       capture that holds the stream stalls the channelizer, and one that
       keeps samples mixes samples from before and after the gap in the first
       window after ENABLE is set again.
     - While ENABLE is 0 the capture accepts and discards samples. When it is
       0 and the engine is idle, the capture is cleared and the next window is
       number 0.
     - The duplicate_disable run offers 1,536 samples while disabled with
       ``s_axis_tready`` required at 1, and the duplicate case that follows
       gives its single record unchanged. The regs run clears ENABLE in
       window 0, which completes with its records. The reenable run of the
       extra bench sets ENABLE again while window 0 is processed and checks
       that no sample is taken until the engine is idle and that the next
       records are numbered from window 0. It failed on a capture that
       resumes from its old pointers.

Found in our own runs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - Synthesis removed the plane memory together with the fold's compare
       and write. The running peak compared every magnitude, so the plane's
       read data reached no output.
     - The running peak moves only on a lag that raises its plane entry,
       which gives the same records (commit e84c5d2, plan section Numerics,
       Peak).
     - The floorplan stage stops unless it finds seven macros. The synthesis
       unit report of the frozen RTL lists ``u_plane_ram`` with its macro.
       Every bench run compares its records.
   * - F2
     - high
     - The plan put 60 um between the middle banks. Global routing failed in
       that gap in layout r1 (492 nets over 296 tracks) and in layout r6
       (overflow 3,916), since most nets between the lanes and the channel
       pass there.
     - A 20% density limit over the channel keeps the lanes over the banks
       (commit fcd7093), and the middle gap is 120 um (commit eb55a08). Row 1
       grows from 2,100 to 2,160 um of the 2,262 um core width.
     - Layouts r7 to r11 pass global and detailed routing with no router
       violations.
   * - F3
     - medium
     - In the first whole sign-off run (layout r9, commit c051fdb) the
       reset_core run failed. A sample offered in the first cycle after
       ``rst_n`` ends was taken at ``clk`` edge 5, not 3, because the ready
       register had an asynchronous reset and loaded one edge after the
       synchronizer released, and the capture's ENABLE copy was cleared by
       ``rst_n``.
     - The capture has its own reset synchronizer, its ready register takes
       in the synchronous reset the value that follows a clear, the port is
       that register gated by both reset outputs, and its ENABLE copy is kept
       over ``rst_n`` (commit d0f13eb).
     - The reset_core run takes the sample at edge 3 at commit d0f13eb and in
       the whole runs so3 (layout r11) and so5 (layout r12), on the RTL and in
       gate-level simulation. ``scripts/check_ihp.py`` passes reset_core on
       the final netlist of r12 and on the IHP netlist.
   * - F4
     - high
     - In the first whole sign-off run (layout r9) 141 cells that the flow
       inserted, 128 scan enable buffers and 13 SRAM clock buffers, had the
       names of the nets they drive. The netlist could not be read, so the
       rtl, equiv, structure, crossings, power and IR checks and the final
       netlist's gate simulation did not run, and 137 nets lacked parasitics.
     - Every inserted cell has a name apart from its net's, and every layout
       stage fails before it saves a database in which a cell shares its name
       with a net (commit eb47c9a).
     - Layouts r10 to r12 have no such cell, and sign-off's parasitics,
       equiv and rtl checks pass on r11 and r12 (runs so3 and so5).
   * - F5
     - medium
     - The four-state simulation of the final netlist of layout r9 found
       ``scan_out[7:1]`` unknown after reset in functional mode, because
       chains 1 to 7 ended on data flops without reset.
     - Every chain ends on the flop with an asynchronous reset or set that
       lies nearest the end of its part, never on a synchronizer's flop
       (commit 183424c).
     - ``scripts/check_xprop.py`` finds no unknown output on the final
       netlists of r10 to r12, and ``scripts/check_scan.py`` shifts all
       eight chains.
   * - F6
     - medium
     - Layout r11 placed 39,112 cells on a netlist of 22,374. A 0.5 ns
       transition limit over the whole block, written to hold the SRAM
       inputs, put 2,868 nets over it once placed, and timing-driven
       placement kept the buffers of its early repairs while ``scan_en``
       showed 73 ns unbuffered (run record p12).
     - Data transitions are held to 1.0 ns, and every SRAM input keeps
       0.5 ns through the flow's copy of the SRAM views. Placement holds
       ``scan_en`` and ``test_mode`` at 0 and keeps none of its own repairs
       (commits 6bc3bd1 and 5716eb7).
     - Layout r12 places 28,909 cells. The ECO stage fails on an SRAM input
       above 0.5 ns. Sign-off's electrical check of run so5 finds no pin over
       its limit at any corner, and the slowest SRAM input at ss is 0.331 ns.
   * - F7
     - medium
     - Two mutants held a unit clock gate open (the register block's enable
       and the cancel gate's test enable) and survived, because no run looked
       at a unit clock (run record mutants).
     - An idle clock checker, bound to the clock gate cell, fails a run when a
       gate passes an edge more than 8 cycles after its unit became idle.
       Sign-off rejects that bind in the main bench, so the checker runs in
       the extra bench.
     - The unaligned run of the extra bench catches both mutants. The checker
       failed on copies of the RTL with either fault. It does not run on a
       netlist and does not count at a release.

ECO 1: SRAM deselect in scan shift
----------------------------------

ECO 1 is the change of release 1.1: no SRAM port is selected while
``scan_en`` is 1. Its plan was read against the requirements and the
released project (the RTL wrappers, constraints, sign-off configuration,
testbench and scan shift simulation) by an engineer who had no part in it,
and no flow was run for the review.

The review found these points sound. With ``scan_en`` at 0 the function is
that of release 1.0. On sky130 there are 13 select pins to gate, because
port 1 of the capture macro is tied off already. ``scan_en`` is the right input to gate
with, and ``test_mode`` is not, because the reset_core run writes the
preamble with ``test_mode`` at 1 and expects the writes to land. One gate on
each select path fits in the +1.87 ns of setup slack that layout r12 has at
the slow corner (run so5). No unknown from a deselected macro enters the
scan chains.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The last load can leave the preamble write enable register at 1, with
       chain data in its address and data registers, which have no reset.
       The tester then lowers ``scan_en`` with ``csr_rst_n`` low. The
       enable's synchronous reset clears it only at the first ``csr_clk``
       edge, and at the ``clk`` edge that comes with it the macro, no longer
       deselected, writes a byte of chain data. About half of all random
       loads would still corrupt the preamble with the ECO in place.
     - The interface note specifies the exit from shift: the last load is
       the reset state, and both resets are held low through the first
       ``clk`` edge with ``scan_en`` at 0. A capture cycle can still access
       the macros, so the preamble is reloaded after any scan test with
       capture.
     - The ECO's shift simulation (``make eco-check-scan``) requires that no
       SRAM port is selected in any shift cycle, nor at the exit edge after
       a reset-state load with both resets low. Its bad input is the final
       netlist of layout r12. The exit sequence and the reload stand in the
       interface note (section Scan test) and in the integration notes'
       test program.
   * - E2
     - medium
     - Both sign-off modes of release 1.0 hold ``scan_en`` by case analysis
       (1 in shift, 0 in func), so no path from it is timed, neither to the
       13 new gates nor to the scan enables and clock gate test enables that
       r12 already has. A late fall of ``scan_en`` before the capture edge,
       or a hold miss after it, would pass sign-off.
     - The ECO's sign-off adds a mode ``capture``: both clocks at 40 ns,
       ``test_mode`` at 1 and ``scan_en`` free with its input delay of 0 to
       5 ns, so both of its edges are timed at the slow and fast corners.
     - Mode ``capture`` in run so6, on layout r12 itself, for the paths that
       r12 already has, and in run so7, the whole sign-off of the ECO layout.
   * - E3
     - low
     - The IHP macros have active-high memory enables and no ``csb``. A gate
       copied from sky130 (``A_MEN = wr_en | scan_en``) would select the
       port in every shift cycle and, with its write enable tied active,
       write in each. IHP has 12 enables, not 13. Nothing else would catch
       it, because the IHP netlist has no chains and every compared run
       holds ``scan_en`` at 0.
     - The IHP wrappers gate each enable with ``~scan_en``, and the plan
       names both pin counts.
     - The IHP enable check (``make eco-check-ihp-enables``) requires every
       memory enable of the IHP netlist to be inactive with ``scan_en`` at
       1, and its bad input is the IHP netlist of release 1.0. The IHP
       record comparison runs again on the IHP netlist of the patched RTL.
   * - E4
     - low
     - Taking in the resynthesized select cone would sweep each inverter
       that drove a select pin in r12, which removes a start cell and fails
       the frozen placement check of the ECO's sign-off.
     - The ECO keeps every select driver of r12 and inserts one gate between
       it and its pin, so no cell is removed.
     - The frozen check of run so7 against layout r12 (ports, pins, pin
       order, outline, clock tree, placement and logic), with its goals of
       no cell moved or removed (``cells_moved`` and ``cells_removed`` at
       most 0) and at most 26 cells added.

No bench run can see ECO 1. Every run holds ``scan_en`` at 0, where the new
gates pass each select unchanged, and a run with ``scan_en`` at 1 would shift
the scan chains of the netlists on which sign-off repeats the bench. A mutant
drawn in the new gating that survives the benches is therefore listed as a
survivor for this reason. The ECO's shift simulation on the final netlist is
the test that sees the gates.

100 MHz grade
-------------

Release 1.2 adds a 100 MHz grade: release 1.1's function and RTL,
synthesized and laid out anew at ``clk`` 10 ns in the outline and pins of
layout r12 (plan, section 100 MHz grade). Its plan was read against the
requirements and the released project (the plan, the interface note, the run
records of layouts r11 and r12 and of the clock tree, the constraints, the
layout settings and the ECO's sign-off configuration) by an engineer who had
no part in it, and no flow was run for the review.

The review found these points sound. The SRAM read data, which comes after
the falling edge, leaves about 3.6 ns of the 5 ns half period for the wire to
its read register, an estimate from typical-only Liberty. The clock gate
enables keep about 6.8 ns of logic after the delay of the gates' subtrees.
The resets and the AXI4-Lite port need no change at the faster clocks. The
kept outline holds the netlist synthesized at 10 ns at a starting
utilization of 45.3%.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The first plan scaled the port budgets with the period, to 4.0, 5.0,
       8.8 and 9.6 ns outside the block. The channelizer's clock-to-output
       and the wire across the die do not get faster with the clock, so the
       top would need 5.0 + 5.625 = 10.625 ns for a stream input and
       6.25 + 4.625 = 10.875 ns for a report output in a 10 ns cycle. The
       block would pass its sign-off while the top misses by 1.0 and
       1.25 ns.
     - The grade keeps the specification's delays of 5.0, 6.25, 11 and
       12 ns, which leave the block 4.625 ns for a stream input, 3.375 ns
       for a report output or ``m_axis_tready``, and 8.625 and 7.625 ns on
       AXI4-Lite. On r11's flat timing two port paths then miss, the stream
       input (-0.40 ns) and ``m_axis_tready`` (-0.50 ns), and the plan names
       them as work for the grade.
     - Sign-off's port budgets of ``rapd_100`` in mode func at every corner,
       met on layout g3 by its slack and constraint checks (setup +0.472 ns
       at ss) and by the whole run so8. The path classes below, from r12's
       netlist timed at 10 ns to g3. Both port classes closed with synthesis
       at 10 ns and placement, so no register slice was added.
   * - G2
     - high
     - The first plan aimed the clock latency of the report's port registers
       at 2.5 ns. Sign-off counts the port budgets from the mean clock
       arrival at the registers, so the latency does not enter them, while
       the top balances its neighbours' registers to the block's 3.87 ns at
       ss. A grade at 2.5 ns would lose 1.37 ns on the stream input at the
       top and about 0.5 ns of output hold at ff.
     - No latency aim of the grade's own. The grade keeps r12's tree method
       and holds the clock latency within 0.25 ns of r12's at ss, tt and ff
       for both clocks, and the integration notes give its latencies.
     - The latency goals of the grade's sign-off configuration on the mean
       arrival at the registers: ``clk`` 3.915, 2.173 and 1.454 ns and
       ``csr_clk`` 1.714, 0.940 and 0.629 ns at ss, tt and ff on layout g3
       (run so8), against r12's 3.870, 2.136, 1.426 and 1.738, 0.962 and
       0.639 ns. The project's latency check (``make grade-check-latency``)
       on the port registers: ``clk`` +0.041, +0.019 and +0.013 ns and
       ``csr_clk`` -0.025, -0.017 and -0.007 ns against r12, with every
       planted fault caught. Layout g2 missed by 0.062 ns (``csr_clk``
       +0.312 ns at ss) with leaf clusters of 20, and g3 takes clusters of
       24 (run record g2).
   * - G3
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free at the
       functional clocks. At 10 ns the cancel clock gate's scan enable,
       which needs 5.4 ns after its 5 ns input delay, reads -0.76 ns, and
       the flow's worst path about -2.2 ns. Every repair would go to test
       paths that sign-off times at 40 ns, and the flow's WNS would say
       nothing about sign-off's.
     - The grade's flow constraints time paths from ``scan_en`` and
       ``test_mode`` over the tester's 40 ns, four ``clk`` cycles and two
       ``csr_clk`` cycles, with the reason written beside them. Both inputs
       are constant in mode func and change only in a scan test. The repair
       margin is derived from r12's functional trials (margin 0 gave
       +0.971 ns at sign-off, 0.6 ns gave +1.869 ns).
     - Sign-off's mode capture of ``rapd_100``, which times both edges of
       ``scan_en`` at 40 ns and is the check behind the exception. Run g1,
       in which the hold multipliers counted launch clock cycles and
       placement read hold -9.4 ns, and g2 with ``-end``, +0.142 ns. The
       flow's setup after its last stage against sign-off's: +0.190 and
       +0.489 ns on g2, +0.280 and +0.472 ns on g3.
   * - G4
     - low
     - The first plan kept each SRAM at 6 mW. Power at full activity grows
       with the access rate, so each draws 7.5 mW at 100 MHz. The workload
       figure would read about 82 mW where about 93 mW is right, and a top
       grid sized from it would be 42 mW short for four instances. No 3%
       limit fails (about 0.038%).
     - The grade's limits count each SRAM at 7.5 mW for power and IR drop,
       through the same run-time copies of the typical Liberty without
       internal power as R8. The integration notes give the grade's power
       per instance.
     - Sign-off's power and IR checks of ``rapd_100``, against the
       configuration's goal of at most 95 mW. Run so8 on layout g3 gives
       92.55 mW on the workload at tt, of which the seven SRAMs 52.55 mW,
       and 0.038% of drop on ``vssd1``, as layout g2 did. SRAM power and
       drop are estimates.

The worst setup path of each class that limits the grade, at ss with the
layout's own extraction and the grade's functional constraints
(``make grade-path-classes``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - r12's netlist at 10 ns
     - layout g3
   * - stream input (``s_axis_tdata``, ``s_axis_tvalid``)
     - -0.232
     - +0.712
   * - ``m_axis_tready``
     - -0.518
     - +0.509
   * - lanes (to a lane register)
     - -0.808
     - +0.293
   * - cancellation (to a cancel register)
     - -0.752
     - +0.375
   * - ``peak_bin`` to ``twiddle_index``
     - -0.831
     - +0.553

On g3 the other port classes keep at least +0.90 ns (report outputs). Since
no RTL change was needed, the grade runs release 1.1's RTL, the locked bench
and the IHP reference netlist of release 1.1 unchanged. The project's own
checks on the grade (``make grade-checks``) add the IHP record comparison
against the grade's netlist, at its clock.

Compact derivative
------------------

Release 1.3 adds a compact derivative: release 1.1's function and clocks on a
die of 2,282.41 x 1,396.90 um with r12's north edge and pins (plan, section
Compact derivative). Its plan was read against the requirements and the whole
plan by an engineer who had no part in it, and no flow was run for the
review.

The review found these points sound by recomputation. The macros take
1.535 mm2, row 1 takes 2,159 um of the 2,262 um core width and row 2
1,822 um, and the macro stack is 1,017 um deep. The band comes to 35 to 39%
density. The 228 pins keep a mean pitch of 10 um. The 80 MHz port budgets
hold, since r11's worst port paths pass by about 2 ns. The half-cycle SRAM
read leaves about 5.6 ns. Modes, resets, ECO 1's gating, chains and macro
orientations need no change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The block took the whole 3% of drop at its met5 pins, and the top's
       drop adds to it. The derivative puts about 32 mW of logic and clock
       power into half r12's band area under 12.8 met5 straps where r12 has
       25.7, so each strap over the band carries about twice the current.
     - The derivative's limits give the block 1.5% at its met5 pins and
       leave 1.5% to the top, and the integration notes say so. The met4
       pitch over the band was chosen for the doubled current and the tracks
       it takes are counted.
     - Sign-off's IR check of ``rapd_compact`` against the 1.5%: run so9
       gives 0.030% on ``vssd1`` and 0.029% on ``vccd1``, at the row 2
       SRAMs as in r12, so the band's doubled current does not set the
       worst drop. The floorplan check's item met4_tracks counts 109 met4
       straps over the band taking 273 of its 2,459 tracks (11.1%, r12's
       share at r12's 41.4 um pitch) and fails on a planted change of pitch
       or share.
   * - C2
     - medium
     - With r12's north edge of 2,282.41 um, 1.3:1 forces r12's height of
       1,755.7 um, and at 3.20 mm2 a 45% start admits 1.395 mm2 of cells and
       macros, less than the macros' 1.535 mm2. The floorplan check would
       fail, or hold figures that nobody set.
     - The derivative states its own outline (1.63:1, about 57% starting
       utilization, die at most 3.20 mm2 in its locked limits), and the
       floorplan check reads the derivative's own figures.
     - Sign-off's goal ``die_area_um2`` in run so9: 3,188,299 um2 against
       at most 3,200,000. The floorplan check on the derivative's placed
       and final layouts: outline 1.634:1 against the settings' 1.634,
       starting utilization 57.0% against 57%, and the die r12's width and
       r12's height less 13 pitches, with planted faults of a wider die, a
       die one row taller, a wrong aspect and a wrong utilization caught.
   * - C3
     - medium
     - The first plan kept the met5 offset from the south edge while the top
       holds the north edge. Cutting 353.7 um (12.8 pitches of 27.6 um) puts
       every strap of the block 22.5 um off the top's grid.
     - The height is cut by a whole number of pitches: 13 give 1,396.90 um
       and 3.188 mm2. The straps then sit at r12's places from both edges.
     - The floorplan check's item met5_straps: 49 straps a net, each at an
       r12 place from the south edge and from the north edge, in the pin
       and special-net sections alike, with planted faults of a strap moved
       by half a pitch, a strap dropped and a short strap caught. The item
       north_pins holds the 228 pins at r12's x and order.
   * - C4
     - low
     - The plan split r12's latency as 1.9 + 2.1 = 4.0 ns, while
       sign-off's mean is 3.87 ns, and did not say where the 3.0 ns aim is
       measured.
     - The aim is sign-off's mean ``clk`` arrival at ss, with the latest
       sink and the port registers' mean reported beside it. It is an aim,
       not a sign-off target.
     - Sign-off's clocks check of run so9: mean ``clk`` arrival 4.161,
       2.314 and 1.544 ns at ss, tt and ff, port skew 0.079 ns at ss. The
       project's clock report (``make compact-clock-report``): port
       registers 4.111 ns and latest sink 4.406 ns at ss. The aim is
       missed by 1.16 ns, and run record d3 gives what limits the tree.

Spare cells and ECO 2
---------------------

Release 1.4 gives the compact derivative spare cells and makes ECO 2, STATUS[3]
STREAM_HELD, by metal only on that base (plan, section Spare cells and ECO 2
on the compact derivative). Its plan was read against the requirements, the
whole plan and the released project by an engineer who had no part in it, and
no flow was run for the review. The review found sound by recomputation the
``clk`` to ``csr_clk`` read path (about 9.3 ns at ss with the derate), the
spare cells' count and area, and spare flops with their clock tied low, which
the base's timing setup takes as it takes the capture macro's tied ``clk1``.
It also raised the clear path's hold need at ff to about 1.05 ns of data
delay, and the plan now says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - The first plan clocked the spare flop from the nearest leaf. Every
       ``clk`` leaf sits behind a unit gate. Under the stream pins that is the
       capture gate, which is closed for 58 to 78% of each window at the
       channel rate, so most clears would pass no edge. A leaf of an engine
       gate would miss the sets, and either netlist has an enable that the
       RTL lacks, so sign-off's equiv fails.
     - The bit sits behind the capture gate in the RTL patch and in the
       netlist alike, and the gate's enable gains the clear (through spare
       AND-OR gates in the layout). The idle rule for the capture counts a
       clear as work.
     - Extra bench run held_clear (clears with the engine idle, the capture
       clock stopped, and with it busy); the idle clock checker fails that
       run when the gate misses the clear. The ECO stage takes the flop's
       clock from a leaf of the capture gate. Sign-off equiv and rtl of
       ``rapd_compact_eco2`` (run so12).
   * - M2
     - medium
     - The first plan wired the flop's reset to the core's asynchronous
       reset net, which changes the bit at once on an ``rst_n`` fall while a
       STATUS read may sample it on ``csr_clk``. A clear built from the write
       handshake changes the same way on a ``csr_rst_n`` assertion.
     - The bit takes the capture's synchronized reset, as CAPTURE_ACTIVE
       does, and the clear is launched from ``u_csr.status_clear_q``, which
       the register domain's synchronized reset clears. The interface note
       says what each reset alone does.
     - Extra bench run held_resets (each reset alone in mid-traffic, a STATUS
       read accepted at the first edge after release that allows it).
       Sign-off crossings and equiv of ``rapd_compact_eco2`` (run so12).
   * - M3
     - medium
     - A set taken from the port's ``s_axis_tready`` fires after a core
       reset alone with ENABLE at 1 and ``s_axis_tvalid`` held, if the core
       and capture synchronizers release one edge apart.
     - The set takes the capture's ready register, before the resets gate
       it onto the port.
     - The RTL patch's set term (``ready_q``), and sign-off rtl of the
       routed netlist (run so12). The RTL releases both synchronizers
       together, so no bench run can reach the case: a trial set from
       ``s_axis_tready`` passed every run.
   * - M4
     - low
     - Setting ENABLE again before the capture is cleared also holds the
       stream, for up to about 67,900 cycles, and firmware would blame the
       report consumer.
     - The interface note and the integration notes name both causes. The
       bit is unchanged.
     - Extra bench run held_reenable.

Our own work on ECO 2 found two more points.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M5
     - high
     - The clear lasts one ``csr_clk`` cycle, so the capture saw it at two
       ``clk`` edges. A hold seen at the first edge alone was set and then
       cleared at the second, and the event was lost (32 of 161 clears in a
       probe with back-to-back samples).
     - ``u_capture.status_clear_seen_q`` takes the clear one ``clk`` edge
       late, and the clear acts only while it is 0. The capture gate also
       opens in the cycle after the clear, so the register always falls.
     - Extra bench run held_clear_edge, which fails on the first RTL patch.
   * - M6
     - low
     - The capture's ready register is 0 for one cycle after the
       clock-domain copy of ENABLE rises (the capture leaves IDLE a cycle
       later), so a sample offered then sets the bit at every enable.
     - The interface note states it, and software clears the bit once after
       setting ENABLE. The function is the plan's and is unchanged.
     - Extra bench run held_realrate, which sees the hold and clears it
       before its channel-rate window.

ECO 3: capture macro's unused port
----------------------------------

Release 1.5 ties the capture macro's unused ``clk1`` at 1 in place of 0, by
metal only on ECO 1, g3 and ECO 2's layout (plan, section ECO 3). The fault
that it fixes was found by the review of the plan of the low-power revision
of the 80 MHz grade (release 1.6), against the kit's macro netlist, and is
entered here as L1. ECO 3's plan was then read against the requirements, the
whole plan, the released project and the kit's macro netlist, LEF and
Liberty, and no flow was run for either review.

That review found these points sound. With ``clk1`` low and the select
flip-flop powered up selected, the port's word-line enable is 1 and its
precharge off. With ``clk1`` at 1, the word-line and sense enables are 0
whatever the select and address registers hold. The library has one tie
cell, with both outputs side by side, and after the flow's tie fan-out
repair each tie cell drives one pin, so its other output is free. ``clk1``
has no antenna gate area. The base layers, equivalence, timing and power are
unchanged, no other macro port is on a gated or separate clock, and the IHP
reference is not affected.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - Each port of a macro registers ``csb`` at its own clock, and its word
       line is enabled while that clock is low and the port was selected at
       the last edge, with the port's bit-line precharge off (the sky130
       SRAM macros' SPICE netlists, subcircuits control_logic_rw and
       control_logic_r). A port clock gate enabled by the select alone stops
       the clock low right after a selected edge. A bank read at E1 then
       leaves its row open on port 1 through the drain, and port 0 writes
       that row at E8 against port 1's bit lines, which are not precharged.
       The plane (hypothesis 0 writes every lag after the last read of
       hypothesis 7) and the preamble (a reload writes where port 1 rests)
       fail the same way. No simulation model shows it. The capture macro's
       port 1, tied with ``clk1`` at 0 since r12, never sees an edge and
       keeps its power-up select for ever, a latent fault of every released
       layout.
     - Each port clock gate also opens for the edge after every selected
       edge, and while the core reset is active. The capture macro's
       ``clk1`` is tied at 1. The released layouts get the tie first, by
       the metal-only ECO 3 of release 1.5.
     - The tie: the project's SRAM clock check
       (``scripts/check_sram_clocks.py``; ``make eco3-check-sram-clocks``,
       ``grade-eco3-check-sram-clocks`` and
       ``compact-eco3-check-sram-clocks``), which requires every SRAM clock
       pin of each ECO 3 layout's final netlist to be on a ``clk`` tree net
       or tied high. Its bad input is release 1.4's netlists. The clock
       gates: the low-power revision's table below.
   * - T1
     - medium
     - The plan let the top stop ``clk`` after an edge at which no port is
       selected. With ``clk`` stopped alone and ``csr_clk`` running, a
       PREAMBLE write with ENABLE and BUSY at 0 is answered OKAY from
       ``csr_clk`` registers and never reaches the macro on ``clk``, so the
       coefficient is lost without an error. Each byte's write enable is
       held for one ``csr_clk`` cycle, so the macro takes byte 3 at two
       ``clk`` edges, the second of them the edge that raises BVALID.
     - ``clk`` and ``csr_clk`` stop and start together, in every release.
     - The integration notes (Clocks, Stopping the clocks) and the interface
       note's Clocks section, read against the preamble write sequence of
       ``rtl/rapd_csr.sv``.
   * - T2
     - low
     - After ECO 3 every used SRAM port is on the ungated ``clk``, so a
       stopped ``clk`` stops every port of a macro together and no row can
       be written against an open word line. The plan's rule that no port
       be selected at the last edge guarded against nothing, and it forbade
       stopping ``clk`` in mid-stream, since capture port 0 is selected
       whenever a sample lands.
     - The rule is dropped. ``clk`` may stop low or high at any edge,
       together with ``csr_clk``, on the layouts of release 1.5. Releases
       1.0 to 1.4 carry the open word line of the capture macro.
     - The integration notes (Clocks, Stopping the clocks) and the interface
       note's Clocks section, read against the preamble write sequence of
       ``rtl/rapd_csr.sv``.
   * - T3
     - low
     - Moving ``clk1`` to a new net driven from the tie cell's high output
       leaves the old net's wire as a stub or removes it, so two nets
       change against a goal of one.
     - The tie net keeps its name and its wire to the pin. Only its driver
       moves, from the LO to the HI output of the same tie cell, and only
       the pin access at the tie cell is routed again. Each configuration
       names that net in its goal.
     - Sign-off's frozen check of ``rapd_eco3``, ``rapd_100_eco3`` and
       ``rapd_compact_eco3``, whose goal allows at most one rerouted net,
       the tie net named in the configuration. The stage itself, which
       fails unless every other net, cell and fill shape is unchanged and
       the net's wire outside the tie cell is kept, with its report
       ``eco3.rpt``. The project's rerouting check
       (``scripts/check_rerouted.py``, ``make eco3-check-rerouted`` and its
       grade and derivative forms), which compares each routed DEF with its
       base's and fails on ECO 2's DEF against b3's.

Low-power revision of the 80 MHz grade
--------------------------------------

Release 1.6 adds ``rapd_lp``, release 1.5's function on r12's outline with each
SRAM port behind a clock gate, and the lane, crossbar and correlator stages gated
by their valid (plan, section Low-power revision of the 80 MHz grade). The review
of its plan found L1, whose tie part ECO 3 fixed in release 1.5, and L2 to L4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - A port clock gate enabled by the select alone stops the clock low right
       after a selected edge and leaves the row open (entered above under
       ECO 3, with the macro's behaviour).
     - Each gate's enable is the port's select at this edge, or the select of
       the edge before, or the core reset flag, so every burst ends with one
       deselected edge and the reset clears every select register.
     - The project's SRAM port clock check (``scripts/check_port_clocks.py``,
       ``make lp-check-port-clocks``), which simulates the final netlist on
       the workload and core reset runs and fails where a port's clock stops
       after a selected edge or a reset passes without a deselected edge. It
       fails on gates enabled by the select alone
       (``make lp-check-port-clocks-fault``: first at
       ``u_preamble_ram.u_macro/clk0``, 2137.5 ns). The SRAM clock check holds
       each clock pin to its own gate with the test enable tied low, or to the
       tie.
   * - L2
     - medium
     - A tree rebuilt for power can move ``csr_clk`` and ``clk`` at the port
       registers, and the top's registers, balanced to r12, then miss hold at
       the boundary.
     - Both clocks at the port registers within 0.25 ns of r12's at ss, tt
       and ff, with the port skew reported. The tree is r12's: the port gates
       join it beside a leaf and the roots stay at their pins.
     - The project's latency check (``make lp-check-latency``): clk +0.036 ns
       and csr_clk +0.076 ns at ss on lp3. The configuration's goals on the six
       arrivals, and sign-off's clocks check (port skew 0.264 ns), run so17.
   * - L3
     - low
     - The revision could take the whole 3% drop at its met5 pins, while the
       top's drop adds to it.
     - The configuration's limit is 1.5%, and the integration notes leave the
       top the other 1.5%.
     - Sign-off's ir check of ``rapd_lp``: 0.030% in so17.
   * - L4
     - low
     - Two bars for one target (71.0 mW, and logic and clock 10% under
       32.2 mW), and one SRAM energy for three macros.
     - One bar: sign-off power at most 71.0 mW with the SRAMs at 6 mW, that is
       logic and clock at most 28.96 mW. The three Liberty energies are given
       beside the project's SRAM estimate.
     - Sign-off's power and goals checks of ``rapd_lp``: 66.015 mW in so17.
       The project's breakdown (``make power-breakdown-lp``): SRAM estimate
       17.51 mW, 55.1% under so7's 39.00 mW.

ECO 4: ENABLE copy reset and capture clock in DRAIN
---------------------------------------------------

Release 1.7 mends two faults that every released layout shared, and lays the
100 MHz grade and the compact derivative out anew with the mends (plan,
sections Clocks and resets and Unit clocks). Both were found by port-level
cases against the interface note. With the capture's gate mended, the other
seven unit gates and the low-power revision's 36 gates were read for a unit
that waits on another unit's state with its own clock stopped, and none
does: the sequencer's enable holds a ready window, the report's holds
``m_axis_tvalid``, each of the other units runs only in the sequencer's
states that name it, and every stage and port gate loads only with its own
valid or select.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - high
     - A ``csr_rst_n`` pulse over one ``csr_clk`` edge. The clk-side copy of
       the pin is released after two ``clk`` edges, while CTRL is cleared only
       at the third ``csr_clk`` edge, so the ENABLE copy rose again for one or
       two cycles: a waiting window started with THRESHOLD, LIMIT and RECIP
       copied, and the capture held the stream.
     - The copy is also held low by the ``csr_clk`` synchroniser's output,
       which stays low until CTRL has been cleared. The path is a single
       cycle between the synchronous clocks. Each configuration's crossing
       reason for ``csr_rst_n`` names it.
     - ``csr_reset_pulse_window`` (spacings 6 to 3 at both phases) and
       ``csr_reset_pulse_stream`` (offers from edges 4 to 9), which fail on
       release 1.6's RTL of all three layouts and pass on release 1.7's
       (``make eco4-check-rtl-runs``), and pass on each final netlist.
   * - N2
     - medium
     - ENABLE set again while a window is in process. The capture waits in
       DRAIN for the engine, but no term of its gate's enable holds in the
       estimate and record states, so its clock stopped and the clear waited
       for the next sample (or, on the derivative, a STATUS write).
     - The capture's state DRAIN joins the gate's enable.
     - ``reenable_quiet_stream`` (200, 3,000 and 30,000 quiet cycles), as
       for N1. The three layouts' port logs of the case agree cycle for
       cycle.
   * - N3
     - low
     - The flow's side-fed drop estimate took the supply as 1.8 V on the
       1.60 V corner, so both of its figures read about 11% low. Sign-off's
       drop check is not affected.
     - The finish stage reads VPWR's voltage from the slow corner's library.
     - The GRID figures of runs lp3, g4 and b4 and the integration notes.

Release 1.8: hand-off views and the derivative's clock root
-----------------------------------------------------------

Release 1.8 keeps release 1.7's function and lays the three layouts out
again for two faults in what release 1.7 handed off (run record views).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - medium
     - The package's SDC was written once, at the slow corner, so its port
       delays counted at every corner from the slow corner's mean-arrival
       register. At tt and ff that register is 18 to 20 ps from the
       corner's own mean, and the top's hold on every ``clk`` port was
       optimistic by that much.
     - Each mode's SDC is written for each corner on that corner's
       parasitics.
     - ``make handoff-compare`` on every view of the three packages, within
       10 ps of flat timing.
   * - V2
     - medium
     - The ``scan_en`` pin of lp3 and g4 drove 0.51 and 0.56 mm of wire to
       the top of its enable tree. The timing view carries it as a lumped
       pin load, so the top timed the pin's driver up to 35 ps slower than
       flat timing.
     - The ECO stage buffers each input pin whose farthest load is more
       than 200 um away, at the pin.
     - As V1; ``scan_en`` agrees within 1 ps in every shift view.
   * - V3
     - low
     - Release 1.7's derivative b4 missed release 1.6's ``csr_clk`` goals by
       20 ps at ss, and its configuration was widened after the miss.
     - The CTS stage takes the tree builder's own buffer off the ``csr_clk``
       port net of the derivative; the configuration holds release 1.6's
       goals.
     - Sign-off's goals in so20: 1.637, 0.900 and 0.600 ns.

Open
----

* S4: the clock gate enables that keep the synchronously reset registers
  clocked in reset are seen only through the reset runs. No structural
  check holds them, and the idle clock checker does not judge a clock in
  reset.
* S6 and unaligned addresses are applied only by the extra bench, which
  sign-off runs for coverage and mutants but not at a release or at gate
  level.
* What the interface note says of ``rst_n`` pulses that span no ``clk`` edge
  rests on the RTL alone. No run applies one.
* The idle clock checker judges the engine's units only between cases, not
  whether one unit's clock runs during another unit's step inside a window.
* E1: the ECO's shift check runs one random pattern at zero delay. Its exit
  edge deselects on the r12 netlist too, so that part of the check is seen to
  fail only on its planted fault (an exit straight from shifted data), which
  selected five ports but not the preamble's. Capture cycles after the exit
  edge are not checked, since the specification lets them access the macros.
* E4: the frozen check of run so7 excepts the seven SRAMs from its logic
  comparison, so their inputs rest on the equivalence checks, which compare
  the functional mode only.
* G1 and G4: the grade's read paths from the SRAMs and its power at 7.5 mW
  a macro rest on the macros' typical-only Liberty, scaled from the
  specification's 6 mW and not measured, and are estimates.
* G2: the goals hold the mean clock arrival, not each register. On layout g3
  the ``clk`` port registers spread 0.211 ns from their mean at ss, against
  0.054 ns on r12, within sign-off's 0.5 ns.
* G3: the flow and sign-off time ``scan_en`` and ``test_mode`` only at the
  tester's 40 ns, so capture cycles at a shorter period are covered by no
  check.
* C1: the drop figures, like all SRAM power, rest on the macros'
  typical-only Liberty at 6 mW each and are estimates.
* C4: the derivative's mean ``clk`` arrival at ss is 4.161 ns, 1.16 ns over
  the plan's aim of 3.0 ns and 0.29 ns later than r12's. The clock gate
  copies that the tree stage adds are proved by sign-off's equiv and rtl
  checks; the project's own equivalence check leaves them undecided.
* L1: the port clock check judges clock edges against the selects in a
  zero-delay simulation of the workload and core reset runs. No run can show
  the open word line itself, since the kit's Verilog model acts only on clock
  edges, and the macro's SPICE netlist was read but not simulated. Scan shift
  is not simulated by that check: in shift a port's gate opens where its
  registered select or the reset flag holds a 1 of chain data, always with
  the port deselected. Sign-off set aside mutants 12, 20 and 91 of
  ``rapd_lp``, each in a port gate's enable, and they were not run through
  the port clock check.
* T1 and T2: the clock rules rest on the documents and the RTL. No bench run
  stops a clock.
* N1 and N2: the window run uses the ``limit_0`` case (LIMIT 1) in place of
  LIMIT 4 with four packets, to keep it short, and takes its window end
  from a run without a pulse. Spacings 2 and 1, where the window may start,
  are not run, and the stream run meets each pulse shape at three of the six
  offer edges. The three runs are extra bench runs, which sign-off counts
  for coverage and mutants only, so at a release they are run by the
  project's own checks.

Checked and found sound
-----------------------

* The bank mapping gives four distinct banks to the two lanes at every span,
  and the pass schedule has no read-after-write hazard between passes. The
  bank check (``model/check_banks.py``) enumerates both in the specified
  issue order, and fails on the mapping ``bank = a[1:0]``.
* The block has 228 signal pins and the seven macros take 1.535 mm2. The
  floorplan check finds the 228 pins on the north edge in the specified order
  on layout r12.
* The floorplan's vertical stack of 1,724.5 um fills the core height of the
  fixed outline (1,724.48 um), and row 1 takes 2,160 um of its 2,262 um width.
* The SRAM read leaves about 5 ns of the half cycle for wire and derating, an
  estimate from typical-only Liberty. On layout r12 no setup path at the slow
  corner has less than +1.869 ns (run so5).
