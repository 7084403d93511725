RAPD design review
==================

The plan was reviewed before design work by engineers who had not written it
and who had only the requirements and the plan. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets, the
clock, reset and power plans, and the design's own hazards) and reported only
faults they could show. A second review of the fixed plan added six cases on
windowing, numerics and resets (S1 to S6). The table keeps each fault, its
fix and what covers it. Bench runs are named as in the testbench's run list.
"Planned" marks a run or check that does not exist yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 30 23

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
     - workload run, iteration and window figures (planned); first synthesis
       record with cells per unit (planned)
   * - R2
     - high
     - The cell ceiling in the locked limits is twice the estimate, so a
       netlist of three times the planned size would pass the size check.
     - None to the ceiling, which allows for synthesis settings. The 38,000
       target is held against measured counts in the README's target table.
     - README target table and each synthesis record (planned)
   * - R3
     - high
     - With samples back to back, window 0 has loaded slots 256 to 511, so
       samples 768 to 1,023 may overwrite them while they still hold samples
       256 to 511 of window 1. Every window after the first is wrong.
     - A slot is free only once both windows that contain its sample have
       read it.
     - workload run over five windows, samples back to back (planned)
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
     - reset_core and reset_csr runs with preamble writes in every cycle
       around each edge and an access in the first cycle after each reset
       (planned); SLVERR window measured on the RTL (planned)
   * - R5
     - medium
     - LIMIT has no range. At 5 with four packets a window takes about 84,000
       cycles, so the input falls further behind every window. LIMIT 0 is
       undefined.
     - LIMIT holds 1 to 4. A write is clamped (0 to 1, above 4 to 4) and reads
       return the clamped value.
     - cases limit_0, limit_5, limit_max (exist); limits run and LIMIT
       read-back in the regs run (planned)
   * - R6
     - medium
     - The proposed overlap of the fold of one hypothesis with stage 1 of the
       next overwrites workspace position 256 about 250 cycles before the fold
       reads it, and their reads meet on one bank's read port in most cycles.
     - The overlap is not built. The schedule meets the limits without it
       (16,553 cycles a search). If it is ever built, its schedule is
       enumerated first.
     - bank check over the built schedule (``model/check_banks.py``, exists);
       workload run's iteration figure (planned)
   * - R7
     - medium
     - Full-scale input ``32767(1+j)`` for 256 samples and its negative after
       wraps the stage 1 difference (92,680 halved to 46,340 becomes -19,196).
       A coefficient of -128 has no 8-bit conjugate. The squared magnitude of
       16-bit I and Q needs 32 bits beside a 3-bit bin.
     - Every rounding step saturates. The conjugate is formed inside the
       product. The plane holds the squared magnitude shifted right by 3 in
       29 bits, and the threshold uses that scale.
     - fullscale case (exists, 508 butterfly and 144 product saturations in
       the model); fullscale run (planned)
   * - R8
     - medium
     - Sign-off adds the locked 6 mW to each SRAM's own Liberty power, so the
       IR analysis sees about 64 mW of SRAM power instead of 42 mW.
     - Each SRAM gets a run-time copy of its typical Liberty without internal
       power, so it counts exactly 6 mW. The block takes the whole 3% from its
       met5 pins, and the integration notes add the top's drop.
     - sign-off power and IR reports, per SRAM instance (planned)
   * - R9
     - low
     - The capture memory has one port. The load reads slot 2 in the cycle in
       which sample ``256n + 512`` is written to slot 0.
     - Sample writes take priority and the load waits a cycle, so at the
       channel rate the stream is never held.
     - workload run; realrate run checking that ``s_axis_tready`` stays 1
       (planned)
   * - R10
     - low
     - The plane is never cleared. A gate-level simulation starts memories at
       all ones, so the first peak is stale, and a later search could find a
       cancelled packet again in old plane entries.
     - Hypothesis 0 of every search writes the plane without reading it.
     - gate-level simulation from all ones in sign-off (planned); later
       searches of the workload run (planned)
   * - R11
     - low
     - The project's own scripts would measure port register skew, which
       sign-off's clock checks already judge.
     - Dropped from the project's scripts. The integration notes take skew
       and latency from the sign-off report.
     - sign-off clock checks (planned)
   * - S1
     - high
     - A packet starting at sample 300 lies whole in window 1 at lag 44, and
       its first 212 samples lie in window 0 at lag 300. A search over all
       512 lags reports it in both windows.
     - Only lags 0 to 255 compete for the peak. A packet is reported in the
       window in which it starts within the first half.
     - duplicate case (exists, 1 record, and 2 records in the model with all
       512 lags competing); duplicate_disable run (planned)
   * - S2
     - high
     - The gain that rebuilds a packet's spectrum is ``y 2^14 / E`` and depends
       on the energy E of the stored coefficients. With the preamble at a
       quarter of full scale (E = 105,545) and a fixed normalization
       (RECIP 0x0400), cancellation leaves residuals that are detected again.
     - RECIP register, written by software as ``round(2^30 / E)`` for E in
       (2^14, 2^24].
     - energy_low and energy_high cases (exist, 4 records each, and 8 in the
       model with RECIP at 0x0400); energy run (planned)
   * - S3
     - high
     - ``rst_n`` asserts while the engine reads the preamble in an inverse
       stage 1. An asynchronously cleared enable or address register moves the
       macro pins between clock edges, and the preamble memory, which must
       survive ``rst_n``, can be disturbed through port 0, which also writes.
     - Registers that drive SRAM pins have no reset or a synchronous one from
       ``rst_sync_n``.
     - reset_core run, records after ``rst_n`` without reloading the preamble
       (planned); a check of the reset connections of SRAM pin registers,
       which zero-delay simulation cannot show (planned)
   * - S4
     - high
     - ``csr_rst_n`` asserts just before the ``clk`` edge at which the engine
       copies THRESHOLD. An asynchronous reset changes the register between
       edges, so the copy can take old and new bits. A synchronously reset
       register whose clock is gated off during reset never sees the reset.
     - Registers read by the other domain are reset by ``rst_sync_n``, and
       their clocks stay on while it is asserted.
     - reset_csr and reset_core runs (planned); a check of these registers'
       reset and clock-gate connections (planned)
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
     - doppler case (exists, bins 3, 4 and 7); doppler run (planned)
   * - S6
     - medium
     - Software clears ENABLE to load a new preamble while samples flow. A
       capture that holds the stream stalls the channelizer, and one that
       keeps samples mixes samples from before and after the gap in the first
       window after ENABLE is set again.
     - While ENABLE is 0 the capture accepts and discards samples. When it is
       0 and the engine is idle, the capture is cleared and the next window is
       number 0.
     - duplicate_disable run (planned)

Checked and found sound
-----------------------

* The bank mapping gives four distinct banks to the two lanes at every span,
  and the pass schedule has no read-after-write hazard between passes. The
  bank check (``model/check_banks.py``) now enumerates both in the specified
  issue order, and fails on the mapping ``bank = a[1:0]``.
* The block has 228 signal pins and the seven macros take 1.535 mm2.
* The floorplan's vertical stack is 1,804 um against a core height of
  1,850 um.
* The SRAM read leaves about 5 ns of the half cycle for wire and derating,
  an estimate from typical-only Liberty.
