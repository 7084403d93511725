RAPD plan
=========

The random-access preamble detector (RAPD) finds packets in one uplink channel
of the gateway baseband. It captures 16-bit complex samples at 250 kS/s,
transforms a 512-sample window every 256 samples, correlates the window
spectrum with the stored preamble spectrum over eight Doppler bins and reports
every packet it finds as one 64-bit record. After each detection it subtracts
the packet's reconstructed spectrum from the window spectrum and searches
again, so one window resolves up to four overlapping packets.

The block is one hardened level on sky130 (sky130_fd_sc_hd) at 80 MHz, with
seven SRAM macros. The IHP SG13G2 build is the synthesized reference and is
not placed. What is seen at the ports and registers is specified in the RAPD
interface note. Release 1.2 adds a 100 MHz grade of the same block for a
channel of 312.5 kS/s, laid out anew in the same outline (section 100 MHz
grade).

Design
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - unit
     - modules
     - function
   * - capture
     - ``rapd_capture``
     - AXI4-Stream slave and circular 512-sample window in ``u_capture_ram``
   * - FFT engine
     - ``rapd_fft``, ``rapd_lane`` (two), ``rapd_xbar``, ``rapd_twiddle``
     - in-place radix-2 transform and inverse, pass sequencing, bank crossbar
   * - correlator
     - ``rapd_correlator``
     - preamble product, plane fold, running peak
   * - peak
     - ``rapd_peak``
     - threshold test, gain, CORDIC amplitude and phase, record
   * - cancel
     - ``rapd_cancel``
     - reconstructs the detected packet's spectrum and subtracts it
   * - report
     - ``rapd_report``
     - four-record FIFO and AXI4-Stream master
   * - control
     - ``rapd_csr``, ``rapd_ctrl``
     - AXI4-Lite registers and preamble load on ``csr_clk``, window and
       iteration sequencer on ``clk``
   * - arithmetic
     - ``rapd_booth_mul``
     - radix-4 Booth multiplier with a carry-save tree, used by the lanes,
       correlator and cancel
   * - wrappers
     - ``rapd_sram_*``, ``rapd_clock_gate``, ``rapd_reset_sync``
     - the only modules that name kit cells, one set per kit

The window spectrum and the inverse-transform workspace share four 256x32
banks. Each array takes 128 rows of every bank: the window region in rows 0 to
127 and the workspace in rows 128 to 255. An array position ``a`` (0 to 511)
is placed at

.. code-block:: text

   bank = {parity(a & 9'h155), parity(a)}
   row  = {region, a[8:2]}

which gives every (region, position) its own word and lets two lanes read and
write four distinct banks in every cycle of a two-lane stage.

LANES is 2. One lane takes about a third more than the 18,000 cycles a search
that the requirements allow (see Schedule), so the lane count is set by
throughput and not by cell count.

Size
~~~~

The RTL was frozen at commit d0f13eb. The plan first put the block at about
38,000 cells as placed. Synthesis of the frozen RTL at commit 6175b05, with
data transitions held to 1.0 ns, gives 21,445 cells, among them 3,264
registers and the seven macros, and 225,202 um2 of standard cells. Sign-off's
size check of run so5 counts 21,425, because it leaves out the macros and the
13 buffer and tie cells. With the earlier 0.5 ns limit over the whole block
the same RTL gave 22,374 cells, 22,354 by the size check of run so3.

As placed, layout r12 holds 28,909 cells (taps, fill and decap aside, antenna
diodes and macros counted), 20,702 of them from synthesis, with 306,878 um2 of
standard cells. Layout r11 held 39,112 cells and 359,904 um2 by the same
count. Most of that difference is buffering that the 0.5 ns limit drew into
placement (run record p12). The 38,000 of the specification remains an
estimate. The plan's size is corrected to the measured counts, and the design
is neither padded nor cut to reach the old figure.

The table is the synthesis unit report of commit 6175b05, the netlist that
layout r12 starts from.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - unit
     - cells
     - registers
     - of which
   * - ``u_fft``
     - 9,084
     - 1,194
     - lane 0 3,062, lane 1 2,827, crossbar 1,352, sequencer 1,161,
       twiddle table 682
   * - ``u_cancel``
     - 5,190
     - 504
     -
   * - ``u_correlator``
     - 2,933
     - 444
     -
   * - ``u_peak``
     - 2,188
     - 306
     -
   * - ``u_csr``
     - 511
     - 160
     -
   * - ``u_report``
     - 490
     - 261
     -
   * - ``u_capture``
     - 314
     - 103
     -
   * - top level glue
     - 284
     - 7
     -
   * - ``u_ctrl``
     - 167
     - 64
     -
   * - memory wrappers
     - 252
     - 205
     - read registers, and the seven macros
   * - clock gates and reset synchronizers
     - 32
     - 16
     -
   * - total
     - 21,445
     - 3,264
     -

Numerics
--------

Complex values are pairs of signed integers. ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` with an arithmetic shift (round half up), and
``satN(v)`` clamps to N-bit two's complement. Complex products are exact per
component, then rounded, then saturated. The reference model
``model/rapd_model.py`` implements every line below, and its results are the
expected records of the test cases.

Twiddles
   ``W^m`` for m = 0 to 511 has real part ``rha(32767 cos(2 pi m / 512))`` and
   imaginary part ``-rha(32767 sin(2 pi m / 512))``, where ``rha`` rounds half
   away from zero. The inverse uses the conjugate. Note that ``W^0`` is
   32767, not 32768.

Butterfly
   For inputs ``a``, ``b`` and twiddle ``w``:
   ``A = sat16(rnd(a + b, 1))``, ``D = a - b`` (17 bits),
   ``B = sat16(rnd(D w, 16))``. The Q15 twiddle and the halving share the
   shift by 16. ``A`` cannot leave 16 bits, so its saturation never acts and
   may be left out. ``B`` can reach 1.41 times full scale and saturates.

Transform
   Decimation in frequency over 9 stages s = 0 to 8 with span ``h = 256 >> s``.
   The butterfly takes positions ``i`` and ``i + h`` where bit ``8 - s`` of
   ``i`` is 0, with twiddle index ``(i mod h) << s``, and writes A to ``i`` and
   B to ``i + h``. The input is in natural order. After stage 8 position ``p``
   holds bin ``bitrev9(p)``, and the forward result is ``DFT(x) / 512`` up to
   rounding.

Window
   ``x[i]`` is sample ``256w + i`` for i = 0 to 511.

Hypotheses
   Bin code ``c`` = 0 to 7 stands for Doppler shift ``d = c`` for c < 4 and
   ``d = c - 8`` otherwise, and is processed in the order 0 to 7. The product
   is ``Y[k] = sat16(rnd(X[(k + d) mod 512] conj(P[k]), 5))`` with the
   conjugate formed inside the multiplier (``re = Xr Pr + Xi Pi``,
   ``im = Xi Pr - Xr Pi``), because an 8-bit -128 has no 8-bit negation. The
   inverse transform of ``Y`` leaves lag ``n = bitrev9(p)`` at position ``p``.

Magnitude and plane
   ``mag[n] = (yr^2 + yi^2) >> 3``, unsigned 29 bits. The plane holds
   ``{c, mag}`` per lag. Hypothesis 0 writes it without reading, and later
   hypotheses replace an entry only with a strictly larger magnitude.

Peak
   Only lags 0 to 255 compete. The peak is the largest magnitude over all
   hypotheses. On equal magnitudes the earlier hypothesis wins, and within one
   hypothesis the lower lag. The lags of stage 9 arrive in position order, so
   the lag comparison is needed explicitly. The peak keeps its magnitude, lag,
   code and complex value ``y``. A packet is detected when the peak magnitude
   is strictly above THRESHOLD.

   The running peak moves only on a lag that raises its plane entry, which
   every lag does at hypothesis 0. A magnitude that does not raise its entry
   is at most equal to an entry that an earlier hypothesis set, and that
   entry has already competed and wins a tie. The result is therefore the
   largest plane entry among lags 0 to 255 after hypothesis 7, with the same
   tie rule.

Estimate
   ``G = sat24(rnd(y R, 8))`` per component with ``R`` = RECIP. A vectoring
   CORDIC runs on ``G`` with 26-bit signed ``x`` and ``y`` and a 16-bit angle
   ``z`` that wraps (pi is 0x8000). If ``x < 0``, ``x`` and ``y`` are negated
   and ``z`` starts at 0x8000. Each of 14 steps i = 0 to 13 shifts
   arithmetically by ``i``. A step with ``y >= 0`` sets ``x`` to
   ``x + (y >> i)`` and ``y`` to ``y - (x >> i)``, both from the step's
   inputs, and adds ``A[i]`` to ``z``. A step with ``y < 0`` sets ``x`` to
   ``x - (y >> i)`` and ``y`` to ``y + (x >> i)`` and subtracts ``A[i]``.
   ``A[i] = rha(atan(2^-i) 32768 / pi)``, which is 8192, 4836, 2555, 1297,
   651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The phase is ``z`` as signed 16-bit,
   and the amplitude is ``sat16u(rnd(x 19898, 19))`` (19898 is
   ``rha(32768 x 0.607253)``), which is ``|G|`` in Q4.

Cancellation
   For every k, with ``q = (k - d0) mod 512``:
   ``T1 = sat18(rnd(G P[q], 8))``, ``T = rnd(T1 W^((q n0) mod 512), 15)``
   without saturation, and ``X'[k] = sat16(X[k] - T)`` written back in place.

Iteration control
   After the forward transform, each search runs the eight hypotheses. A search
   without a detection ends the window. A detection is estimated and its
   record sent (waiting while the report FIFO is full), and unless it was the
   last search allowed by LIMIT it is cancelled before the next search.
   THRESHOLD, LIMIT, RECIP and ENABLE are copied at each window start.

Gain and RECIP
~~~~~~~~~~~~~~

Let the packet be ``x[m] = a p[m - n0] e^(j 2 pi d0 m / 512)`` and the stored
coefficients ``P = s F``, where ``F`` is the 512-point DFT of the preamble and
``s`` the software's scale. The forward transform gives
``X[k] = a F[k - d0] W^((k - d0) n0) / 512``. At hypothesis ``d0`` the product
is ``a |P[k]|^2 W^(k n0) / (2^9 2^5 s)``, and the inverse, which divides by
512 once more, gives at lag ``n0``

.. code-block:: text

   y = a E / (2^23 s),    E = sum |P[k]|^2

so the packet's spectrum is ``X[k] = (y 2^14 / E) P[k - d0] W^((k - d0) n0)``.
With ``R = 2^30 / E``, ``G = y R / 2^8`` is that gain in Q8, and
``T1 W / 2^15`` rebuilds the packet's spectrum. E in (2^14, 2^24] keeps R in
16 bits (64 to 65,532). Since ``|y| <= 2^15`` and ``R < 2^16``, ``|G|`` stays
below 2^23 and the 24-bit saturation never acts, and the CORDIC's ``x`` stays
below 2^25.

For a packet of amplitude ``a`` per sample the peak magnitude is about
``(a E / (2^23 s))^2 / 8``. The test preamble has ``s`` = 3.56 and
E = 1,657,978, so ``y`` is about ``a / 18``, and a packet of amplitude 9,600
gives a magnitude of about 35,000.

Saturation sites
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - site
     - width
     - when it acts
   * - butterfly ``B``
     - 16
     - inputs near full scale with opposite signs (the fullscale case: 508 times)
   * - product ``Y``
     - 16
     - large spectrum values at large coefficients (fullscale case: 144 times)
   * - gain ``G``
     - 24
     - never, for RECIP below 2^16
   * - cancel ``T1``
     - 18
     - only for gains far above any packet that fits the input
   * - cancel output
     - 16
     - a wrong estimate on a spectrum near full scale
   * - amplitude
     - 16 unsigned
     - ``|G|`` above 2^20

The counts come from the case generator's run (``model/gen_cases.py``), which
prints them per case.

Schedule
--------

The engine takes window ``w`` once sample ``256w + 511`` is in the capture
memory, and processes windows in order. Every pass issues one slot a cycle.
A lane's read address leaves its register at edge E0 and the bank takes the
write at E8, so a write lands 8 cycles after its issue. Between passes the
engine waits 9 idle cycles (the drain).

Issue order
~~~~~~~~~~~

The RTL issues in this order, and the bank check (``model/check_banks.py``)
enumerates exactly this order.

* Two-lane stage with span bit ``b`` (stage s, ``b = 8 - s``, forward stages
  2 to 9 and inverse stages 2 to 8): a 7-bit counter t = 0 to 127 is spread
  over the address bits with zeros inserted at bit ``b`` and at the pairing
  bit ``b + 1`` (bit 7 when b is 8), giving ``i``. Lane 0 takes ``i`` and
  ``i + 2^b``, lane 1 takes ``i + 2^(b+1)`` and ``i + 2^(b+1) + 2^b``. Both
  lanes use the same twiddle, because their ``i`` differ only above bit ``b``.
* Forward stage 1 (from the capture): cycle ``2j`` loads sample ``j``, cycle
  ``2j + 1`` loads sample ``j + 256``, and the butterfly writes positions
  ``j`` and ``j + 256`` of the window region together.
* Inverse stage 1 (with the product): cycle ``2j`` reads window position
  ``bitrev9((j + d) mod 512)`` with ``P[j]``, cycle ``2j + 1`` reads
  ``bitrev9((j + 256 + d) mod 512)`` with ``P[j + 256]``, and the butterfly
  writes workspace positions ``j`` and ``j + 256``.
* Inverse stage 9 (into the fold): cycle ``2j`` reads workspace position
  ``2j`` and cycle ``2j + 1`` position ``2j + 1``. The two outputs go to the
  plane at lags ``bitrev9(2j)`` and ``bitrev9(2j + 1)``, one a cycle.
* Cancellation: cycle ``k`` reads window position ``bitrev9(k)`` with
  ``P[(k - d0) mod 512]`` and twiddle index ``(q n0) mod 512``, and writes the
  result back to the same position.

The bank check issues two windows of four searches each in this order. It
finds no cycle with two reads or two writes on one bank and no read that can
miss the write of an earlier pass. Both reads of an inverse stage 1 also fall
on different banks for every ``d``, so that stage could read them in one
cycle. The closest read after a write of the same position is 32 edges with
the drain of 9 (forward stage 9 into the first inverse stage 1), and 23 edges
with no drain at all, so the drain is kept for a uniform pass boundary and
not for ordering. A write latency of 40 cycles with no drain fails the check,
and so does the mapping ``bank = a[1:0]``.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - 2 lanes, cycles
     - 1 lane, cycles
   * - forward transform: stage 1 from capture, 8 stages, 9 drains of 9
     - 512 + 1,024 + 81 = 1,617
     - 512 + 2,048 + 81 = 2,641
   * - hypothesis: stage 1 with product, 7 stages, stage 9 with fold, drains
     - 512 + 896 + 512 + 81 = 2,001
     - 512 + 1,792 + 512 + 81 = 2,897
   * - estimate (``rapd_peak``, fixed latency)
     - 24 at most
     - 24 at most
   * - cancellation and its drain
     - 521
     - 521
   * - search with cancellation
     - 16,553
     - 23,721
   * - window: forward transform and four searches with detections (three
       with one lane), the last without cancellation
     - 67,308
     - 73,283

The requirements allow 18,000 cycles a search and 81,920 a window (256
samples at 320 clock cycles each). With two lanes the margins are 8.0% and
17.8%. When samples arrive back to back, every load read of a first-half
sample frees a slot that a sample write then takes, which can add up to 256
cycles to forward stage 1 and leaves 17.5% on the window. The schedule has no
overlap between hypotheses and needs none to meet the limits.

The testbench's workload run measures both figures (``iteration_cycles``,
``window_cycles``) with samples back to back and four records a window.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure, cycles
     - budget, 2 lanes
     - measured, 2 lanes
     - measured, 1 lane
     - limit
   * - search
     - 16,553
     - 16,578
     - 23,746
     - 18,000
   * - window of four searches
     - 67,308
     - 67,666
     - 97,362
     - 81,920

The two-lane figures come from the sign-off run of the testbench at commit
dfcb1b4, and the runs at commit d0f13eb and in the whole sign-off runs so3
(layout r11) and so5 (layout r12) give the same. They leave margins of 7.9%
and 17.4%. The one-lane figures come from a harness run of the RTL built with
LANES = 1, which is not signed off. One lane misses both limits, which is why
LANES is 2.

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - E0
     - read address leaves its register
   * - E1
     - bank samples the address
   * - E2
     - read register in the wrapper takes the data
   * - E3
     - read crossbar, and in inverse stage 1 the preamble product's partial
       products and tree
   * - E4
     - product final adder (inverse stage 1 only), sum and difference
   * - E5
     - twiddle multiply, Booth partial products and tree to carry-save
   * - E6
     - final adder, rounding and saturation
   * - E7
     - write crossbar register, drives the data pins across the macro
   * - E8
     - bank samples the write

Eight cycles from read address to write is one under the requirements' limit
of nine. Every pass pays it once, in the drain.

Timing budgets
~~~~~~~~~~~~~~

A stage at ss 1.60 V 100 C has 12.5 ns, less 0.375 ns of uncertainty, 5% OCV,
the scan multiplexer and the flop's clock-to-output and setup. That leaves
about 10.5 ns of logic, or about eight full adders or 4:1 multiplexers at
1.2 ns each. A 16x16 Booth product needs one level for encoding and selection,
four carry-save levels for its nine partial products and a 32-bit carry
propagate adder with rounding and saturation, so it takes two stages (E5 and
E6).

The whole sign-off run so5 on layout r12 gives the slacks below. The worst
setup path at ss runs from the correlator's peak bin register into the FFT
engine's twiddle index register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slack, ns
     - mode
     - r11 (so3)
     - r12 (so5)
   * - setup, ss 1.60 V 100 C
     - func
     - +1.710
     - +1.869
   * - setup, ss 1.60 V 100 C
     - shift
     - +2.644
     - +2.377
   * - hold, ff -40 C 1.95 V
     - func
     - +0.096
     - +0.106
   * - hold, ff -40 C 1.95 V
     - shift
     - +0.096
     - +0.106

Layout r12 repairs setup to a margin of 0.6 ns at placement, after the tree
and after routing (run record r12).

The sky130 macros drive read data after the falling edge of their clock, 0.34
to 0.48 ns later in their typical Liberty, which is the only one they have.
The read register samples it at the next rising edge, with no logic between.
Of the 6.25 ns half period this leaves about 5 ns, after uncertainty and
setup, for the wire from ``dout1`` to the register and for slow-corner
derating that the typical Liberty does not show. These figures are estimates.
On layout r12 no setup path at the slow corner has less than +1.869 ns
(run so5), so the read paths keep at least that much. Sign-off marks every
path through an SRAM as an estimate, since the macros' timing views are
typical only.

Clocks and resets
-----------------

``clk`` (80 MHz) and ``csr_clk`` (40 MHz) come from one source outside the
block, synchronous with aligned rising edges, so every ``csr_clk`` edge is a
``clk`` edge. Paths between them are timed as ordinary single-cycle paths of
the faster clock and need no synchronizer for data. The block has no clock
multiplexer.

Each domain has one ``rapd_reset_sync`` for its logic. It gives
``rst_async_n``, asserted asynchronously and released after two flops, and
``rst_sync_n``, asserted and released through two flops without asynchronous
clear. With ``test_mode`` at 1 both follow the pin. The capture has a
synchronizer of its own, described below.

* Most registers use ``rst_async_n`` of their domain.
* Registers that the other domain reads (CTRL, THRESHOLD, LIMIT and RECIP on
  ``csr_clk``, BUSY and CAPTURE_ACTIVE on ``clk``) are reset by
  ``rst_sync_n``, so a reset of one domain changes them only on a clock edge
  that the other domain's timing covers.
* Registers that drive SRAM pins (enable, write enable, address, data, mask)
  have no reset, or a synchronous one from ``rst_sync_n``. An asynchronous
  reset would move the pins between clock edges, for example in the middle of
  a preamble read, and the preamble memory must survive ``rst_n``.
* The clocks of both groups stay on while ``rst_sync_n`` is asserted, so the
  synchronous reset reaches them. Every unit clock gate is held open by a
  reset flag register of its domain, set with ``rst_async_n`` and cleared one
  edge after ``rst_sync_n`` releases.
* Each domain sees the other's reset through its own two-flop synchronizer.
  The ``csr_clk`` side shows it as STATUS.CORE_RESET and answers preamble
  writes with SLVERR. The ``clk`` side holds its copy of ENABLE at 0 while
  its copy of ``csr_rst_n`` or the ``csr_clk`` domain's ``rst_sync_n`` is
  asserted, so the copy stays 0 until CTRL has been cleared.
* The engine copies ENABLE, THRESHOLD, LIMIT and RECIP at each window start.
* The capture takes both resets from its own ``rapd_reset_sync`` on ``clk``,
  with the bypass held off. Its ready register has only the synchronous
  reset, which sets it to the value that follows a clear, and
  ``s_axis_tready`` is that register gated by both reset outputs. The port
  then closes at once on assertion and opens in the cycle after the second
  ``clk`` edge after release, and no path runs from the ``rst_n`` or
  ``test_mode`` pins to it. The synchronous output in the gate keeps the
  port closed if its chain releases an edge after the other one. The capture
  has no asynchronously reset register, so scan shift needs no bypass there,
  and with ``test_mode`` at 1 its port follows this synchronizer and not the
  pin.

The SLVERR window in ``csr_clk`` cycles around each ``rst_n`` edge is given in
the interface note.

Unit clocks
~~~~~~~~~~~

Each unit clock gate passes its clock only while the unit has work, and
while the reset flag of its domain is set. The enables are these.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - gate
     - clock, units
     - clock runs while
   * - ``u_csr_clock_gate``
     - ``csr_clk``, register block
     - an AXI4-Lite valid is offered, a ready output is 0 (from a transfer
       until its response is taken), or BVALID or RVALID is 1
   * - ``u_capture_clock_gate``
     - ``clk``, capture
     - a sample is offered, the ENABLE copy is 0, the capture is in DRAIN
       (waiting for the engine before its clear), or the engine is in the
       forward transform, a search or cancellation, and for four cycles after
       the last of these
   * - ``u_ctrl_clock_gate``
     - ``clk``, sequencer
     - the sequencer is not idle, or a window is ready
   * - ``u_fft_clock_gate``
     - ``clk``, FFT engine
     - the sequencer is in the forward transform, a search or cancellation
   * - ``u_correlator_clock_gate``
     - ``clk``, correlator
     - the sequencer is in a search
   * - ``u_peak_clock_gate``
     - ``clk``, estimate
     - the sequencer is in the estimate
   * - ``u_cancel_clock_gate``
     - ``clk``, cancel
     - the sequencer is in cancellation
   * - ``u_report_clock_gate``
     - ``clk``, report path
     - a record is offered to the report path, or ``m_axis_tvalid`` is 1

Note that the capture's clock runs all the time ENABLE is 0, because the
capture then takes and discards samples and clears itself.

From the ports a unit is idle as below, and its gate must pass no more than
8 edges of its clock after it became idle. The capture's four-cycle tail and
the edge past each reset release fit within that.

* The register block is idle while no AXI4-Lite request is offered or in
  progress, no response waits and ``csr_rst_n`` is high.
* The sequencer, FFT engine, correlator, estimate and cancel are idle from a
  STATUS read that finds BUSY at 0 after ENABLE was cleared until the next
  write that sets ENABLE, while ``rst_n`` is high.
* The report path is idle in the same time whenever ``m_axis_tvalid`` is 0.
* The capture is idle while ENABLE is 1, no sample is offered and the engine
  has finished its last window. It is not judged while ENABLE is 0.

The idle clock checker of the testbench holds every gate to this rule in the
runs of the extra bench (see Testbench). It judges the engine's units only
between cases, not whether one unit's clock runs during another unit's step
inside a window, and it does not run on a netlist.

Clock trees
~~~~~~~~~~~

Each clock enters at a ``clkbuf_16`` root buffer placed under its pin, 10 um
inside the core's north edge. Before the trees are built, each unit clock
gate is moved to the centre of the registers it clocks. The tree below the
root and below each gate is then built from ``clkbuf_4``, ``clkbuf_8`` and
``clkbuf_16``, with sinks in clusters of 20 up to 150 um across. The SRAM
clock pins are kept off the nets while the trees are built, because the
tree builder would otherwise clock the SRAMs ahead of the registers that take
their read data half a cycle later. Each SRAM clock pin then gets a
``clkbuf_16`` of its own beside the leaf buffer of its net that stands
nearest, which drives the wire to the pin (up to 960 um for the south row)
without loading that leaf.

In layout r11 the placer left the eight gates in a heap near the middle of
the die, up to 700 um from their registers, and leaf clusters were held to
60 um. The ``clk`` tree had 959 cells in up to 15 levels. With the gates at
their registers and wider clusters, r12 has 490 (run record c12). The
``clk`` latency still comes to about 4 ns at ss. The clock enters at the
north-west corner of the die, and the FFT engine's single gate must reach
its 1,194 registers across the north band and down to the bank pins, about
1.9 ns to the gate and 2.1 ns below it. A shorter tree needs the engine's
registers behind more than one gate, which is an RTL change, or a clock pin
nearer the middle of the north edge, which the pin order does not allow.

The figures below come from the clocks check of the whole sign-off runs so3
(layout r11) and so5 (layout r12). The arrivals are means over the port
registers, which is the clock latency that the top sees at the interfaces.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - r11 (so3)
     - r12 (so5)
     - limit
   * - ``clk`` arrival at the port registers, ss
     - 4.321 ns
     - 3.870 ns
     -
   * - ``csr_clk`` arrival at the port registers, ss
     - 1.959 ns
     - 1.738 ns
     -
   * - port register skew, ``clk``, ss
     - 0.095 ns
     - 0.054 ns
     - 0.5 ns
   * - port register skew, ``csr_clk``, ss
     - 0.046 ns
     - 0.010 ns
     - 0.75 ns
   * - worst clock slew at a register, tt
     - 99.8 ps
     - 96.7 ps
     - 150 ps
   * - spread of ``clk`` arrivals over all registers, ss
     - 0.383 ns
     - 0.181 ns
     - none

No check bounds the spread, and the hold slack includes it.

Test and scan
-------------

* Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift``
  holds both at 1 and runs both clocks at 40 ns.
* Every flop is on one of eight chains, ``scan_in[i]`` to ``scan_out[i]``,
  balanced within 5%. The chains are stitched by place after a first global
  placement. On the frozen netlist (layouts r10 to r12) they hold 407 to 409
  flops, 3,264 in all, a spread of 0.5% of the mean.
* The 167 ``csr_clk`` flops sit at the head of chain 7. The chain passes to
  the ``clk`` flops through a lockup latch, which holds the last ``csr_clk``
  bit for half a cycle and so absorbs the skew between the two clock trees.
* Every chain ends on a flop with an asynchronous reset or set, the one that
  lies nearest the end of its part of the placement, and never on a
  synchronizer's flop. ``scan_out`` is then known after reset in functional
  mode. Chain 1 has no such flop of its own and takes its end from chain 2.
* Every unit's clock passes through ``rapd_clock_gate``, whose test enable is
  ``scan_en``, so every gate is open during shift. Synthesis adds gates on
  register enables.
* The scan shift simulation (``scripts/check_scan.py``) shifts a pattern
  through every chain of the final netlist and checks each chain's delay. The
  four-state simulation (``scripts/check_xprop.py``) runs the synthesized and
  final netlists from an unknown state through both resets and some traffic
  and fails on any unknown control output. Both pass on the ECO stage's
  netlist of layout r12, and each fails on the faults it plants (see
  Project checks).

Floorplan
---------

The outline is a rectangle of 1.3:1 with the long edge north, sized at 45%
starting utilization. With a margin of 10 um from die to core on every side,
the die height ``h`` solves

.. code-block:: text

   (1.3 h - 20 um) (h - 20 um) = (cell area + 1.535 mm2) / 0.45

on a 0.1 um step, and the die width is 1.3 h.

.. list-table::
   :header-rows: 1
   :widths: 30 35 15 20

   * - macro
     - instances
     - W x H, um
     - area, mm2
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``u_capture_ram``, ``u_plane_ram``
     - 683.1 x 416.5
     - 2 x 0.2845
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``u_bank_ram[0..3]``
     - 479.8 x 397.5
     - 4 x 0.1907
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - ``u_preamble_ram``
     - 455.3 x 446.5
     - 0.2033
   * - total
     -
     -
     - 1.535

The outline was fixed at RTL freeze (commit d0f13eb) from the measured area
and is set in the layout settings. It is the solution for 231,831 um2 of
standard cells, measured on the last netlist before the freeze (commit
9c4f249). The frozen netlist's 233,441 um2 of that time would have given
2,283.45 x 1,756.50 um, 0.8 um taller, and filled 45.3% of the fixed core, so
the outline was kept. The netlist of commit 6175b05, 225,202 um2, fills
45.1%. The floorplan of layouts r10 to r12 is:

* die 2,282.41 x 1,755.70 um (1.3:1), with a 10 um margin to the core
* core from (10.12, 19.04) to (2,272.40, 1,743.52) um, 2,262.28 x
  1,724.48 um or 3.90 mm2, which puts the starting utilization at 45.1%
  (1.760 mm2 of synthesized cells and macros, floorplan check of layout r12)
* the core's lower edge raised to 19.04 um, so that the flush capture memory's
  top edge sits on the macro pitch

Logic and macros are arranged from north to south.

* The north band, 708 um deep, holds the logic. Interface logic sits
  under its pins: capture to the west, report in the middle, control to the
  east. Lanes, crossbar and twiddle table sit in the centre above the banks,
  and correlator, peak and cancel to the east above the plane and preamble
  memories.
* Row 1 holds the four banks side by side in R0, 60 um apart and 120 um
  between the middle two, under the lanes, where most nets to the channel
  pass (2,160 um in all). Their read ports are on the top edge facing the
  lanes, with the read registers at that edge. Addresses reach the side pins
  from the gaps, and write data runs down the gaps to the data pins on the
  bottom edge.
* The first plan had 60 um between every pair of banks. Global routing then
  failed in the middle gap, with 492 nets over 296 tracks in layout r1 and an
  overflow of 3,916 in layout r6, so the middle gap is 120 um from commit
  eb55a08 on. Layouts r7 to r12 pass global and detailed routing with no
  router violations.
* A channel of about 100 um under row 1 holds the write drivers and the pins
  of row 2.
* Row 2 holds the capture memory in the west, then the plane and preamble
  memories (1,822 um of macros). Each is turned so that its busier port faces
  the channel. The capture memory uses one port and sits flush with the core
  edge. The plane and preamble memories use both ports and keep a 60 um
  channel below them, because rows under 14 um get no taps.
* Halos and soft blockages keep cells out of the channel mouths, and macro top
  edges sit on the routing pitch.

The vertical stack is the north band of 707.7 um, row 1 of 397.5 um, a
channel of 106.2 um and row 2 of 446.5 um over its 60 um channel and 6.6 um of
pitch alignment, 1,724.5 um in all, which is the core height. Row 1 takes
2,160 um of the 2,262 um core width.

All 228 signal pins are on the north edge, west to east: ``s_axis_tdata[0]``
to ``[31]``, ``s_axis_tvalid``, ``s_axis_tready``, ``clk``, ``rst_n``,
``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tvalid``, ``m_axis_tready``,
``csr_clk``, ``csr_rst_n``, the AXI4-Lite signals in channel order (aw, w, b,
ar, r, each bus LSB first), then ``scan_en``, ``test_mode``, ``scan_in[0..7]``
and ``scan_out[0..7]``. They are on met2 at a pitch of 9.2 um. Signals route
on met1 to met4.

Power
-----

* The grid has met1 rails 0.48 um wide, met4 straps running north to south
  and met5 straps running east to west, every strap 1.6 um wide. The met5
  straps of each net are 27.6 um apart and run across the whole die: 62 for
  ``vccd1`` with centres at y = 32.84 + 27.6 k um and 62 for ``vssd1`` 13.8 um
  above them (power grid stage of layouts r11 and r12). The met4 straps of
  each net are 41.4 um apart inside the core, with the two nets 20.7 um
  apart, and break over the macros.
* The met5 straps are the block's supply pins and the top continues them at
  the same pitch and offset, which the integration notes give.
* Each SRAM's supply pins (``vccd1``, ``vssd1`` on met3 and met4) are joined
  from met5 straps over the macro.
* Static IR drop is at most 3% on each rail (54 mV at 1.80 V), with each SRAM
  counted at 6 mW at full activity, 42 mW for the seven. The sign-off
  configuration gives each SRAM a run-time copy of its typical Liberty without
  internal power, so that each counts exactly 6 mW and not 8 to 10 mW.
* The block is one level and takes the whole 3% from its met5 pins. The top's
  own drop to those pins comes on top, and the integration notes say so.
* Sign-off's static analysis, fed over all met5 pins, gives the drops
  below. The power is that of the workload run at tt, from activity without
  cell delays, so glitch power is left out. SRAM figures rest on the
  specification's 6 mW and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r11 (so3)
     - r12 (so5)
   * - static drop, ``vccd1``
     - 0.0285% (0.513 mV)
     - 0.0285% (0.513 mV)
   * - static drop, ``vssd1``
     - 0.0302% (0.544 mV)
     - 0.0302% (0.543 mV)
   * - power on the workload run, tt_025C_1v80
     - 77.37 mW
     - 74.24 mW
   * - of which the seven SRAMs
     - 42.07 mW
     - 42.04 mW
   * - of which the clock network
     - 8.12 mW
     - 7.20 mW

The worst drop on each rail is at an SRAM, ``u_plane_ram`` on ``vccd1`` and
``u_preamble_ram`` on ``vssd1``, as in r11, and leaves 2.97 points of the 3%.
A top that reaches the straps only from the block's east and west edges sees
more drop inside the block. The layout flow's estimate for that case on
layout r11 was 1.21% on ``vccd1``, against 0.15% fed at the met5 pins.

Verification
------------

The reference model fixes every width, rounding and saturation above, and
``model/gen_cases.py`` generates the test cases in ``tests/cases`` with their
expected records. Its preamble is a 256-symbol QPSK sequence from a fixed
seed, and its packets are placed so that each gives exactly one record and the
threshold has margin on both sides.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 52

   * - case
     - samples
     - packets
     - records
     - content
   * - workload
     - 1,536
     - 20
     - 20
     - four packets a segment, four records in each of 5 windows
   * - short
     - 1,024
     - 6
     - 6
     - two packets a segment
   * - realrate
     - 1,024
     - 4
     - 4
     - one or two packets a segment, for the channel-rate run
   * - limit_0, limit_5, limit_max
     - 768
     - 8
     - 2, 8, 8
     - the workload's first two windows, LIMIT written 0, 5 and 0xFFFFFFFF
   * - threshold_high
     - 768
     - 8
     - 4
     - THRESHOLD between the second and third packet of each window
   * - doppler
     - 768
     - 6
     - 6
     - packets at d = -4, +3 and -1
   * - energy_low, energy_high
     - 768
     - 4
     - 4, 4
     - the same packets with the preamble at 32 and 127 of 127, RECIP to match
   * - duplicate
     - 768
     - 1
     - 1
     - one packet at sample 300 (window 1, lag 44)
   * - fullscale
     - 768
     -
     - 8
     - +-32767(1+j) square wave, five coefficients at (-128, -128)
   * - rounding
     - 512
     - 2
     - 1
     - the last window of short alone, LIMIT written 1

The threshold margins, as the generator prints them, are 4.5 dB each side in
the workload (2.0 dB for threshold_high) and 6.4 to 9.9 dB in the other
cases. With all 512 lags competing the duplicate case would give 2 records,
and with RECIP at its reset value the energy cases give 8 records instead of 4.

The record of the rounding case changes when any one of spectrum bins 0, 93,
160, 222 and 478 has its real part one lower, as the generator prints, so it
checks the rounding of both transforms bit for bit where the other cases'
records do not depend on it.

Note that limit_5 and limit_max carry four packets a window, so their records
are the same with and without the clamp. The clamp itself is seen only in the
LIMIT read-back and in the window time.

Testbench
~~~~~~~~~

The self-checking testbench is written from this specification and the
interface note. Every run compares each record bit for bit and in order with
its case, checks that ``s_axis_tready`` and ``m_axis_tvalid`` are known and
low in reset, and has a watchdog. The design review table lists the faults
that each run covers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it plays and checks
   * - workload
     - The workload case back to back, five windows of four records. It prints
       the figures ``iteration_cycles`` and ``window_cycles``.
   * - realrate
     - The realrate case, 512 samples back to back and then 256 at one every
       320 ``clk`` cycles, with ``s_axis_tready`` required at 1 whenever a
       sample is offered. Records of windows 0 and 1.
   * - limits
     - LIMIT written 5 and 0xFFFFFFFF reads 4. LIMIT written 0 early in window
       0 reads 1 and acts from window 1. ``m_axis_tready`` is held low until
       the report path is full and the engine waits.
   * - threshold
     - The threshold_high case, with THRESHOLD written to its largest value
       early in window 0, which acts from window 1.
   * - regs
     - Reset values, patterns, byte strobes, the LIMIT clamp over twelve
       values and with strobes, read-only and unmapped addresses, AW and W in
       either order, a read and a write taken at one edge, held responses,
       strobed preamble writes, and SLVERR while ENABLE and while BUSY. Window
       0 of short then checks the preamble contents.
   * - stalls (seed 1)
     - Windows 0 and 1 of short with random gaps on both streams and held
       AXI4-Lite responses.
   * - reset_core
     - Preamble writes at every ``csr_clk`` edge from 6 before to 8 after each
       ``rst_n`` edge at two phases, which give the SLVERR window, and the
       same in ``test_mode``. ``rst_n`` in mid-stream and with records
       waiting, with a sample in the first cycle after the release taken at
       the third edge. Window 0 after the resets, without reloading the
       preamble.
   * - reset_csr
     - ``csr_rst_n`` in window 0 with a write and a read response pending,
       which must not come. A read and a write in the first cycle after the
       release. The engine finishes window 0 and starts no other.
   * - fullscale
     - Window 0 of the fullscale case, then the rounding case.
   * - doppler
     - Window 0 of the doppler case, bins -4, +3 and -1.
   * - energy
     - Window 0 of energy_low and of energy_high.
   * - duplicate_disable
     - 1,536 samples offered while disabled, with ``s_axis_tready`` required
       at 1, then the duplicate case, which gives exactly one record.
   * - reenable (extra bench)
     - ENABLE cleared and set again while window 0 of short is processed,
       then samples 256 to 767 of the case. No sample may be taken while a
       STATUS read still finds BUSY at 1 (less the four ``clk`` cycles by
       which the read may lag), and the records must be those of window 1
       under window number 0.
   * - unaligned (extra bench)
     - Reads and writes at every register address plus 1, 2 and 3, which give
       0, OKAY and unchanged registers. Writes of the inverse of every
       preamble word to its unaligned addresses while idle, in core reset,
       while enabled and while busy, each answered OKAY where the aligned
       write is answered SLVERR. Window 0 of short then gives its records.

The main bench holds at most twelve runs, and sign-off's design check
rejects a bench that binds to a kit cell inside the design. The two runs that
apply the re-enable of the capture and the unaligned addresses, and the idle
clock checker (see Unit clocks), which is bound to the clock gate cell, are
therefore in an extra bench of the sign-off configuration. Sign-off runs it
for coverage and mutants, which require both runs to pass, but not in the
bench check or at gate level, and it does not count at a release. The twelve
main runs report that no clock gate checker is bound.

All twelve runs pass at commit d0f13eb and in the whole sign-off runs so3
(layout r11) and so5 (layout r12), on the RTL and in gate-level simulation of
the synthesized and final netlists. Run so5 is the first whole run to play
the ``test_mode`` writes of reset_core (commit 9db5cfa). Its coverage and
mutant checks, with the extra bench, give the figures below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - so3 (twelve runs)
     - so5 (with the extra bench)
   * - line coverage
     - 97.72%
     - 97.72%
   * - branch coverage
     - 97.47%
     - 97.47%
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - main bench on the RTL
     - 33 s
     - 40.1 s

The main runs alone, which is what binds at a release, give the same
coverage and catch 28 of 30 mutants and 18 of 20 in control logic. The
unaligned run of the extra bench catches the two clock gate mutants. The
main runs took 40.1 s on the RTL in so5, just over the 40 s they are meant
to keep to. The two survivors in control logic, 104 and 108, change
registers of ``rapd_peak`` that are reloaded before every read, so no port
can see them (run record mutants). The design is not changed to remove them.

Project checks
~~~~~~~~~~~~~~

Each of these checks is seen to fail on a bad input. The bank check is given
the bad mapping or latency on its command line, and each of the others plants
its own faults in a copy of what it reads.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - what it holds
   * - ``model/check_banks.py``
     - No two reads or two writes on one bank in a cycle, and no read that can
       miss an earlier pass's write, over the issue order of two windows of
       four searches. It fails on the mapping ``bank = a[1:0]`` and on a write
       latency of 40 cycles with no drain.
   * - ``scripts/check_structure.py``
     - No asynchronous reset or set on the 335 registers at SRAM pins or on
       the 70 registers that the other clock domain reads, in the sky130 and
       IHP netlists of the frozen RTL.
   * - ``scripts/check_scan.py``
     - The scan shift simulation above, over the eight chains of the final
       netlist.
   * - ``scripts/check_xprop.py``
     - The four-state simulation above, 321 ``clk`` cycles and 2,492 output
       checks on the synthesized and on the final netlist.
   * - ``scripts/check_ihp.py``
     - Every run on the IHP and on the sky130 netlist, with their records
       compared run by run.
   * - ``scripts/check_floorplan.py``
     - Outline, starting utilization, halos, channel blockages, pin edge and
       order, macro orientation, chain balance and routing layers of the
       placed or routed layout, against the settings.

The bank check runs in CI. The other five pass on the frozen netlists and
the ECO stage's layout of r12, run by ``make signoff`` beside run so5. There
the IHP netlist and the sky130 final netlist give the same 55 records over the
twelve runs, and every run passes on both. The comparison before the
capture's reset fix had failed reset_core on both netlists.

ECO 1: SRAM deselect in scan shift
----------------------------------

In release 1.0 every SRAM select and write enable comes from scan flops, so
in shift mode the chain contents select the macros at random at 25 MHz. A
chain flush then overwrites the preamble spectrum that the host loaded, and
the seven macros draw access current in every shift cycle, which no power or
IR figure counts. Release 1.1 fixes this as a functional ECO on the routed
database of layout r12.

* While ``scan_en`` is 1 no SRAM port is selected. On sky130 ``csb0`` and
  ``csb1`` are held at 1, which is 13 pins, since port 1 of the capture
  macro is tied off already. On IHP the active-high memory enables are held
  at 0, which is 12 pins, since capture and preamble are single-port there.
  With ``scan_en`` at 0 the function is that of release 1.0.
* ``scan_en`` gates the selects, not ``test_mode``, because the reset_core
  run writes the preamble with ``test_mode`` at 1 and expects the writes to
  land.
* Each wrapper takes ``scan_en`` as a port, and ``rapd.sv`` connects it. The
  frozen RTL stays as released; the change is a patch that make applies to a
  copy, with its own design description.
* The layout change keeps every select driver of r12 and inserts one OR gate
  between it and its pin, fed from the nearest buffer of the ``scan_en``
  tree. No cell of r12 is moved or removed. The ECO adds at most 26 cells:
  the 13 gates and at most one buffer for each, if hold, transition or the
  router asks for it.
* Each select path gains one gate, about 0.2 ns at ss against 1.87 ns of
  setup slack in r12. The gates switch only with the selects, so power and
  IR drop stay within a few tenths of a percent of r12's.
* Both sign-off modes hold ``scan_en`` by case analysis, so no path from it
  is timed there. The ECO's sign-off adds a mode ``capture``: both clocks at
  40 ns, ``test_mode`` at 1 and ``scan_en`` free with its [0, 5] ns input
  delay. It is run on r12 first and then on the ECO.
* Two checks of the project's own see the change. The ECO's copy of the
  shift simulation (``make eco-check-scan``) requires every used sky130
  select to be 1 at each edge of a shift, of an unload and reload of the
  reset state, and at the exit edge with both resets low; the final netlist
  of r12 is its bad input. ``eco/check_ihp_enables.py`` proves with Yosys
  that no IHP memory enable can be 1 while ``scan_en`` is 1, from any
  register state; the IHP netlist of release 1.0 is its bad input.
* Run e1 added 13 gates and no other cell, and run so7 signed off its layout
  (run record e1).

100 MHz grade
-------------

A wider uplink channel of 312.5 kS/s needs the block at 100 MHz, with
``clk`` still at 320 times the sample rate. Release 1.2 adds this grade
beside the 80 MHz grade of release 1.1. Both are the one level ``rapd`` with
one function, and the top takes either in the same place.

The grade is a new implementation, not an ECO. The RTL of release 1.1 (the
frozen RTL with ECO 1's patch, from the patched copy that make writes) is
synthesized at the grade's clocks and laid out in ``build/rapd_100`` by the
flow's own stages, with r12's settings except those given below. The grade
has its own constraints (``constraints/rapd_100/``), layout settings
(``flow/rapd_100.tcl``, read after the flow's settings) and sign-off
configuration (``signoff/rapd_100.toml``, name ``rapd_100``), which includes
the grade's locked limits unchanged and signs off the modes func, shift and
capture. The frozen files stay as they are, so ``make signoff`` still
rebuilds r12 and ECO 1 byte for byte.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mode
     - ``clk``
     - ``csr_clk``
   * - func
     - 10 ns (100 MHz)
     - 20 ns (50 MHz)
   * - shift, capture
     - 40 ns
     - 40 ns

``csr_clk`` is ``clk`` divided by two outside the block, synchronous with
aligned rising edges, as at 80 MHz. Uncertainty stays 0.375 ns for setup and
0.05 ns for hold, and OCV 5% on cells and nets and 10% on the SRAMs, whose
Liberty is typical only. The cycle budgets do not change: 18,000 cycles a
search and 81,920 a window, which is 819.2 us at 100 MHz and the time that
256 samples take at 312.5 kS/s.

Port budgets
~~~~~~~~~~~~

The port budgets stay the specification's delays outside the block, because
the neighbours' clock-to-output and the wire across the die do not get
faster with the clock. Counted from the mean clock arrival at the registers,
the block keeps the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - outside, ns
     - inside at 80 MHz, ns
     - inside at 100 MHz, ns
   * - stream input, ``s_axis_tready``
     - 5.0
     - 7.125
     - 4.625
   * - report output, ``m_axis_tready``
     - 6.25
     - 5.875
     - 3.375
   * - AXI4-Lite inputs
     - 11.0
     - 13.625
     - 8.625
   * - AXI4-Lite outputs
     - 12.0
     - 12.625
     - 7.625

On r11's flat timing two port paths missed at 10 ns, the worst stream input
(-0.40 ns) and ``m_axis_tready`` (-0.50 ns), so both were named as work for
the grade. A register slice at the port was held in reserve, to be applied
only on a report's reason as a patch to a copy like ECO 1's, with the locked
bench unchanged, equivalence, and the IHP reference synthesized again from
the same patched RTL. Synthesis at 10 ns and placement closed both, and every
internal class, without it (design review, G1).

``rst_n`` and ``csr_rst_n`` are bounded at one ``clk`` period, 10 ns, from
the pin to every register that they reach. This is the only line in which
the grade's interface constraints differ from release 1.1's.

Setup and repair margin
~~~~~~~~~~~~~~~~~~~~~~~

Layout r12 has +1.869 ns at 12.5 ns (run so5), so its netlist is about
0.63 ns short at 10 ns. Timed at 10 ns, its worst classes are the adder trees
of the lanes and of cancellation and the control path from the correlator's
``peak_bin`` to the engine's ``twiddle_index``. The grade is therefore
synthesized at its own clocks.

In sign-off, mode func holds ``scan_en`` and ``test_mode`` at 0, and mode
capture times them at the tester's 40 ns. The flow's constraints leave both
free. At 10 ns their paths would read about -2.2 ns in the flow (the cancel
clock gate's scan enable needs 5.4 ns after its 5 ns input delay) and take
every setup repair. Since both inputs are constant in the functional mode
and change only in a scan test, the grade's flow constraints time their
paths over the tester's period: four ``clk`` cycles and two ``csr_clk``
cycles for setup, with the hold check moved back by three and one cycles.
The hold multipliers must count cycles of the capturing clock (``-end``).
Counted in cycles of the launching ``clk`` they moved the ``csr_clk`` hold
edge by 10 ns instead of 20 ns, and placement read hold -9.4 ns (run record
g1). Sign-off's mode capture is the check that covers this exception.

Setup is repaired to a margin of 0.3 ns at placement, after the tree and
after routing, half of r12's 0.6 ns. On r12 at 12.5 ns a margin of 0 gave
+0.971 ns at sign-off and 0.6 ns gave +1.869 ns, which is about 1.5 ns of
sign-off slack for each ns of margin. r12's flow figures were held down by
the ``scan_en`` paths, which its flow timed at the functional clocks. The
grade's flow times them over four cycles, so its figures stand nearer
sign-off's and a smaller margin serves. Layout g2 then read +0.190 ns after
the flow's last stage and +0.489 ns at sign-off, and layout g3 read +0.280
and +0.472 ns, so at 10 ns sign-off reads 0.2 to 0.3 ns above the flow.

Clock trees and latency
~~~~~~~~~~~~~~~~~~~~~~~

The top balances its neighbours' interface registers to the block's clock
latency, so the grade keeps r12's tree method and its latency. Sign-off's
mean clock arrival at the registers must lie within 0.25 ns of r12's at ss,
tt and ff for both clocks, which the sign-off configuration holds as goals.
The port budgets count from that mean arrival, so the latency does not enter
them. The project's latency check (``make grade-check-latency``) compares the
latency of the port registers with r12's at each corner as well, and fails
on each fault that it plants.

The trees are built as in r12 (section Clock trees), except that a leaf
cluster holds up to 24 registers in place of 20. With 20, the tree of layout
g2 had three levels of ``clkbuf_16`` under the ``csr_clk`` gate where r12 has
one, and ``csr_clk`` came 0.312 ns later than r12's at ss. Clusters of 24
brought both clocks within 0.1 ns of r12's after the tree stage, while
clusters up to 200 um across made ``clk`` 0.95 ns later (run record g2).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock, corner
     - r12 (so5), ns
     - g3 (so8), ns
     - difference, ns
     - latency check, port registers, ns
   * - ``clk``, ss
     - 3.870
     - 3.915
     - +0.045
     - +0.041
   * - ``clk``, tt
     - 2.136
     - 2.173
     - +0.037
     - +0.019
   * - ``clk``, ff
     - 1.426
     - 1.454
     - +0.028
     - +0.013
   * - ``csr_clk``, ss
     - 1.738
     - 1.714
     - -0.024
     - -0.025
   * - ``csr_clk``, tt
     - 0.962
     - 0.940
     - -0.022
     - -0.017
   * - ``csr_clk``, ff
     - 0.639
     - 0.629
     - -0.010
     - -0.007

The columns of r12 and g3 are sign-off's mean arrivals at the registers.
The last column is the difference that the latency check finds at the port
registers, from one router session a corner. The worst clock slew at a
register is 107.7 ps at tt (r12 96.7 ps, limit 150 ps).

Power
~~~~~

Each SRAM counts 7.5 mW, the specification's 6 mW at full activity at
80 MHz scaled by the access rate. Sign-off counts it for power and IR drop
through run-time copies of the typical Liberty without internal power, as
in release 1.1, and the flow's drop estimate takes the same 7.5 mW. Logic and
clock power grow with the clock. From r12's 74.24 mW on the workload at tt,
of which the SRAMs take 42.04 mW, the grade comes to

.. code-block:: text

   (74.24 - 42.04) x 1.25 + 7 x 7.5 = 40.25 + 52.5 = 92.8 mW

and layout g2 read 92.55 mW. The sign-off configuration's goal of at most
95 mW keeps 2.5% above g2 for the final netlist and its extraction. Run so8
on layout g3 gives 92.55 mW as well, of which the SRAMs take 52.55 mW and
the clock 9.09 mW, so four instances draw about 370 mW. The static drop
stays within 3% per rail from the met5 pins, and so8 gives 0.038% on
``vssd1``. Power and drop of the SRAMs are estimates.

Drop-in
~~~~~~~

The grade takes the place of release 1.1 in the top without a change there.
Outline, pins, pin order, macro places and orientations and the met5 straps
with their pitch and offset are r12's, and so is the clock latency at the
registers within 0.25 ns. The top's floorplan, pin access, grid and clock
balance therefore stay whichever grade it takes. Sign-off's ``[frozen]``
table holds the ports, pins, pin order and outline against r12's routed DEF.
The project's floorplan check, run with ``--same-floorplan-as`` on r12's
DEF, compares the die, every pin shape and every macro's place and
orientation, and fails on each change of die, pin, strap or macro that it
plants.

Synthesis at 10 ns gives 23,122 cells, 23,115 of them standard cells, which
with the macros fill 45.3% of the fixed core at the start. Sign-off's size
check counts 22,855, and the routed area of g3 is 1,877,485 um2, 48.1% of
the core.

What stays
~~~~~~~~~~

* Function, RTL, testbench and the IHP reference netlist are release 1.1's.
  The lock holds the testbench and ECO 1's patches.
* Floorplan, power grid, scan stitching and the flow's stages and settings
  are r12's, but for the repair margins, the leaf clusters and the drop
  estimate's SRAM power above.
* Transition limits, derates, port drivers and loads are release 1.1's.
* The project's own checks run on the grade's layout (``make grade-checks``):
  register structure, scan shift with the SRAM select watch, four-state
  simulation, the floorplan check above, the latency check, and the IHP
  records compared with those of the grade's netlist at its clock.

Compact derivative
------------------

The chip carries four instances, and each takes 4.0 mm2 at the requirements'
45% starting utilization, most of it an empty logic band. A second chip needs
the 80 MHz block on a smaller outline with the same north edge. Release 1.3
adds this compact derivative beside the two grades. Its function and clocks
are release 1.1's, and the top takes it in a shorter slot under the same pin
channel.

The derivative is a new implementation, not an ECO. Its netlist is the 80 MHz
synthesis of the patched RTL, the one that ECO 1 names, and it is laid out in
``build/rapd_compact`` by the flow's stages with a floorplan script and a
clock tree stage of its own (``flow/compact_floorplan.tcl``,
``flow/compact_cts.tcl`` with ``flow/gate_clones.tcl``) and its settings
(``flow/rapd_compact.tcl``, read after the flow's). The 80 MHz constraints
serve unchanged. Its sign-off configuration (``signoff/rapd_compact.toml``,
name ``rapd_compact``) includes the derivative's locked limits unchanged and
signs off the modes func, shift and capture as ECO 1's does. The released
files stay as they are, so ``make signoff`` still rebuilds r12, ECO 1 and g3
byte for byte.

Outline
~~~~~~~

The north edge stays r12's 2,282.41 um, with the 228 signal pins on met2 at
r12's x positions and in r12's order, so the top keeps its pin channel and
the neighbours' wiring. The requirements' 1.3:1 at 45% cannot hold on that
edge: 1.3:1 gives r12's height again, and at 3.2 mm2 a 45% start admits
1.395 mm2 of cells and macros, less than the macros' 1.535 mm2. The
derivative therefore has its own outline, which the floorplan check holds.

The height is cut by a whole number of met5 strap pitches, so that every
strap keeps r12's place measured from the north edge and from the south edge
alike, and the top's grid runs on over the block wherever its north edge
lies.

.. code-block:: text

   height      1,755.70 - 13 x 27.6 = 1,396.90 um
   die         2,282.41 x 1,396.90 um = 3,188,299 um2 (1.634:1), 20.4% under r12's
   core        (10.12, 19.04) to (2,272.40, 1,384.48) = 3,089,008 um2
   start       (225,186 + 1,535,200) / 3,089,008 = 57.0%

The macros need two rows, since the four banks alone take 1,919 um of the
2,262 um core width, and r12's stack of row 2, channel and row 1 is 1,017 um
deep. That leaves a band of 348.7 um (788,812 um2) over the full width for
r12's logic. The synthesized cells fill 28.5% of it, where they fill under
15% of r12's band of 707.7 um. The locked limit holds the die to at most
3,200,000 um2. A fourteenth pitch would leave a band of 321 um and was not
tried.

Floorplan
~~~~~~~~~

The macro rows are r12's and stand at r12's places measured from the south
edge: capture, plane and preamble along the south edge, each with its busier
port to the channel, and the four banks in R0 above the 106.2 um channel,
with the 120 um middle gap kept, since r6 overflowed there at 60 um. Only the
band is shorter, and the floorplan script holds it to at least 300 um.
Placement then puts the interface logic under its pins, the lanes, crossbar
and twiddle table over the banks, and correlator, peak and cancel to the
east, over 1,700 um of the band's width. The band over bank 0 holds little,
since the stream input's logic is small. Global routing after placement
counted 1,561 congested gcell edges (r12 1,870), and detailed routing ended
with no violation at 60.7% routed utilization.

Power grid
~~~~~~~~~~

The grid is r12's: met1 rails, met4 straps north to south at 41.4 um and
met5 straps east to west at 27.6 um, 49 a net where r12 has 62. The band's
logic and clock power, about 38 mW on the workload, sits in half r12's band
area, so each met4 strap over the band carries about twice r12's current.
r12 dropped 0.030%, and the specification gives the block 1.5% at its met5
pins, so the pitch stays. A finer pitch would take more met4 tracks from a
band that is twice as dense. At 41.4 um the straps take 273 of the band's
2,459 met4 tracks (11.1%), counted by the floorplan check as the tracks on
which a minimum wire would break the spacing to a strap. The settings bound
that share at r12's.

Run so9 gives a drop of 0.030% on ``vssd1`` at ``u_preamble_ram`` and 0.029%
on ``vccd1`` at ``u_plane_ram``. The worst points lie at the row 2 SRAMs, as
in r12, and not in the band, so the doubled current per strap does not show.

Clock trees and latency
~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in r12 (section Clock trees) with three changes. Each
clock gate with more than 200 registers gets copies, and its registers are
shared among them by place (k-means from equal slices in x), so the engine's
gate is six gates of 95 to 333 registers and cancel, correlator, peak and
report get 3, 3, 2 and 2. Every copy takes the gate's clock, enable and test
enable and moves to the centre of its registers. The root buffers are held
at their pins while the tree is built, since the builder otherwise moved the
``clk`` root to the middle of the die and buffered the port's wire to it. The
tree is built of ``clkbuf_8`` and ``clkbuf_16`` alone. Trials of each change
are in run record d2. Sign-off's equiv and rtl checks prove the routed
netlist with the copies; the project's own equivalence check leaves the
copies undecided.

The aim was a mean ``clk`` arrival under 3.0 ns at ss. It is missed. The
columns are sign-off's mean arrivals at the registers, runs so5 and so9.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - clock, corner
     - r12 (so5), ns
     - derivative (so9), ns
     - difference, ns
   * - ``clk``, ss
     - 3.870
     - 4.161
     - +0.291
   * - ``clk``, tt
     - 2.136
     - 2.314
     - +0.178
   * - ``clk``, ff
     - 1.426
     - 1.544
     - +0.118
   * - ``csr_clk``, ss
     - 1.738
     - 1.769
     - +0.031
   * - ``csr_clk``, tt
     - 0.962
     - 0.983
     - +0.021
   * - ``csr_clk``, ff
     - 0.639
     - 0.655
     - +0.016

The port registers of ``clk`` lie within 0.079 ns of the mean at ss (the
earliest ``u_preamble_ram.read_q[15]``), and the latest sink arrives at
4.406 ns by the project's clock report. Three things limit the tree. The
``clk`` pin is at x = 410 um, 1,860 um from the east end, fixed by r12's pin
order. The builder puts its branch points at the centre of all sinks, which
span the band and the channel, so its second and third levels stand in the
middle bank gap at y = 772 to 898 um and the wire to the band turns back north
by about 420 um. And every branch is balanced to the slowest, so the gate
copies in the band carry up to three delay cells in one place. Layout d4 gave
the 80 sinks under the banks' top edge a second root buffer on the port net,
so the band's tree kept its branch points in the band, and the mean arrival
at ss fell to 3.6 ns by the project's report. But the bank read registers and
the correlator's gate copies then parted at the first level under the root,
and setup fell to +0.62 ns, more than half of r12's margin lost, so d4 was not
kept (run record d4). A shorter tree that keeps the margin needs gated
branches that share more of their path, for example a trunk of our own along
the band with taps down the bank gaps, balanced by hand. The configuration's goals
hold each mean arrival within 3% of run so9, so the latency that the top
balances to stays.

Setup, hold and power
~~~~~~~~~~~~~~~~~~~~~

Run so9 gives setup +1.112 ns at ss and hold +0.102 ns at ff. The worst path
runs from the twiddle register ``u_fft.u_twiddle.re[1]`` to lane 0's stage
E5: the twiddle fans out to both lanes over 2.6 ns of buffers and wire, and
the capturing gate copy comes 0.5 ns before the launching one. It gives up
0.76 ns of r12's +1.869 ns, under half, so it stays.

The workload draws 79.72 mW at tt, of which the SRAMs take 42.04 mW and the
clock 8.98 mW, against r12's 74.24 mW and 7.2 mW. The shallower band spreads
each unit along x, and the routed wire is 2.516 m against r12's 2.067 m. The
configuration's goal of at most 81 mW keeps 1.6% above so9. Four instances
draw about 319 mW. SRAM power and drop are estimates.

What stays
~~~~~~~~~~

* Function, RTL, testbench, constraints and the IHP reference netlist are
  release 1.1's. The derivative's bench, RTL and clocks are ECO 1's, file for
  file.
* Scan stitching, placement, routing, finishing and the ECO stage are the
  flow's, with r12's settings.
* The project's own checks run on the derivative's layout (``make
  compact-checks``): register structure, scan shift with the SRAM select
  watch, four-state simulation, the floorplan check against the derivative's
  own figures and r12's pins and straps, the IHP records, and the clock
  report.

Spare cells and ECO 2 on the compact derivative
-----------------------------------------------

The compact derivative goes to a second chip. Release 1.4 gives its base
layers spare cells, so that a fix after tape-out changes metal only, and makes
the first such fix, STATUS[3] STREAM_HELD (interface note, Stream-held
status), as ECO 2. Layout d3 stays buildable as release 1.3 released it
(``make compact13-layout``, ``make signoff-1.3``).

Spare-cell mix
~~~~~~~~~~~~~~

A cluster holds what the likely fixes of this design need, so that one of
them can be built from one cluster:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - serves
   * - ``inv_2``
     - 2
     - a complement, or a NAND or NOR turned into AND or OR
   * - ``nand2_2``, ``nor2_2``
     - 1 each
     - a new term of an enable or decode
   * - ``a21o_2``, ``o21a_2``
     - 1 each
     - AND-OR and OR-AND: an added term, a set or clear, an extra enable
       (with one input tied, a 2-input OR or AND)
   * - ``mux2_2``
     - 1
     - a select, a hold term, or an AND with one input inverted
   * - ``buf_8``
     - 1
     - about 1 mm of met3 or met4 (some 0.2 pF) within the transition limit
   * - ``dlygate4sd3_1``
     - 2
     - hold: a path from ``csr_clk`` into the ``clk`` leaves needs about
       1 ns at ff, and a route that crosses two clusters finds four
   * - ``sdfrtp_1``
     - 1
     - a register of the design's own scan type, with asynchronous reset for
       registers that have one and the reset tied off for those that do not
   * - ``diode_2``
     - 1
     - an antenna repair that a layer change cannot make
   * - ``conb_1``
     - 1
     - the cluster's ties

That is 13 cells and 121.4 um2 a cluster.

Count and places
~~~~~~~~~~~~~~~~

Clusters are placed by data flow rather than in a uniform scatter:

* 22 across the logic band, in two staggered rows at 30% and 70% of its depth
  and 11 columns at a pitch of 205.6 um over the whole core width, so that no
  point of the band is more than about 150 um from a cluster;
* one under each pin group (``s_axis_*``, ``m_axis_*``, ``s_axil_*``), 12 um
  inside the north edge at the group's mean x;
* one at the pin edge of each macro, 9 um beyond its halo at the mean x of
  the used pins on that edge, where select and read-register fixes land.

The 32 clusters hold 416 cells and 3,884 um2: 1.90% of the 21,925 cells after
synthesis and scan, 1.36% of the 30,576 placed cells of the routed base, and
1.2% of its cell area. They are named ``spare_<cluster>_<kind>``.

Insertion
~~~~~~~~~

* The stage runs after the chains are stitched and before global placement
  (``flow/compact_scan.tcl``, ``flow/spare_cells.tcl``). It puts the cells of
  each cluster on free sites of the rows nearest its place, keeps a site
  clear on each side of the tie cell, and fixes them, so the placer flows
  around them.
* Every input is tied at the cluster's tie cell (RESET_B high, the rest low),
  every output is open, and the flop's clock is low. The chains keep exactly
  the functional flops.
* Cells and tie nets are do-not-touch, the flop aside, so no repair resizes,
  buffers or removes them; a do-not-touch flop stops the tree builder.
* The tree builder keeps its cells off fixed instances over a wider area than
  they cover, which cost 0.2 ns of latency (run record b1). The tree stage
  leaves the clusters placed but not fixed while the tree is built, and
  fixes them again before legalisation.
* The repairs after the tree and after global routing aim at 1.0 ns, so that
  the twiddle to lane paths keep d3's margin at sign-off (run record b2).
* The spare cells' leakage is in the power figure. They switch nothing.

ECO 2
~~~~~

The function is the RTL patch's (interface note, Stream-held status): the bit
``u_capture.stream_held_q`` behind the capture gate with the capture's
synchronized reset, the clear ``u_csr.status_clear_q`` on ``csr_clk`` with
the register domain's synchronized reset, ``u_capture.status_clear_seen_q``,
with which a clear acts at its first ``clk`` edge only, the capture gate's
enable with the clear and the cycle after it, and the STATUS read of bit 3.

The layout change is a stage on the base's routed database
(``flow/compact_eco2.tcl``). It finds every point by query: registers and
ports by name, and the write decode, strobe, data, reset and read-select nets
by what they compute: each candidate within six gates of the sources is
simulated on every combination of up to 14 sources, or else on 2,304 random
patterns whose share of ones runs from 2% to 98%, and compared with the
RTL's function. It takes the nearest spare
cells of each kind, connects them, joins each new flop to the nearest chain
of its clock between two flops on the same gate's leaves, with the scan enable
of the next one, moves the far loads of a branch that breaks a transition or
load limit behind the spare buffer nearest its driver, and routes only the
changed nets on met1 to met4. Nets that
only gained a pin keep their wires and get a branch, and the base's metal fill
stays except beside a new wire. The stage fails unless the layout has the
same cells in the same places, and unless every endpoint off the change's
paths keeps its slack within 10 ps.

On the derivative with ECO 2 the capture's gate also opens for the clear's two
cycles and the one after them, and the idle rule of section Unit clocks counts
these three cycles as capture work. ECO 2's seven bench runs (held_report,
held_realrate, held_clear, held_set_wins, held_reenable, held_resets and
held_clear_edge) stand in its configuration's extra bench, since a design
description lists at most twelve runs.

Hold on the clear: the clear leaves ``csr_clk`` about 2.5 ns before the
capture's leaves at ss and about 0.9 ns before them at ff, so the stage puts
spare delay cells in front of its loads until the estimated hold slack at ff
is 0.15 ns.

ECO 3: capture macro's unused port
----------------------------------

Every layout from r12 to release 1.4 ties port 1 of the capture macro, which
the design does not use, with ``clk1`` at 0, ``csb1`` at 1 and ``addr1`` at
0. That tie can leave one row of the capture memory open on port 1 for as
long as the chip is powered. Release 1.5 ties ``clk1`` at 1 instead, as
ECO 3, by metal only on each layout that it ships: ECO 1 (80 MHz grade), g3
(100 MHz grade) and ECO 2's layout (compact derivative).

Port control
~~~~~~~~~~~~

Each port of the sky130 macros has its own control block, ``control_logic_rw``
for port 0 and ``control_logic_r`` for port 1 (the sky130 SRAM macros' SPICE
netlist of sky130_sram_2kbyte_1rw1r_32x512_8, subcircuits control_logic_rw
and control_logic_r, and the same blocks in the other two macros). A
flip-flop on the port's clock takes ``csb`` at the rising edge, and the
address registers take ``addr`` at the same edge. While the clock is low and
that flip-flop holds the port selected, the port's word-line enable is 1,
and the sense enable follows once the replica bit line has fallen. The
bit-line precharge runs only while the clock is high and the port is
selected. The cell map gives the detail (section Port control).

Failing case
~~~~~~~~~~~~

Port 1 of the capture macro never sees a clock edge, so its select
flip-flop keeps its power-up state. On a chip and a power-up where that
state selects the port, one row, at the power-up state of the port's row
address register, has its port 1 word line enabled for ever, and port 1's
bit lines are never precharged. The row holds four words of the 512x32
macro, which are four capture slots. A sample that port 0 writes there is
written against port 1's bit lines, which are left at the row's old data,
and can be lost. No simulation model shows it, because the kit's Verilog
model acts only on clock edges. The release note gives what the top would
see (RAPD releases, section Open word line of the capture macro).

Fix
~~~

``clk1`` is tied at 1. The port's inverted clock is then 0, so its word-line
and sense enables are 0 whatever its select and address registers hold.
``csb1`` and ``addr1`` stay tied at 1 and 0. The IHP capture macro is
single-port, so the IHP reference does not change.

With this tie every SRAM port is either on the ungated ``clk`` or held
inactive, so a stopped ``clk`` stops every used port of a macro together,
and no row can be written against another port's open word line. ``clk``
may then stop low or high at any edge, together with ``csr_clk`` (interface
note, Clocks).

Layout change and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL change is ``eco/eco3_rtl.patch`` (``.clk1 (1'b1)`` in the sky130
  capture wrapper). Make applies it on top of ECO 1's patches for the two
  grades (``build/rapd_eco3/src``) and on top of ECO 1's and ECO 2's for the
  derivative (``build/rapd_compact_eco3/src``).
* The stage ``flow/eco3.tcl`` runs on ECO 1's routed database
  (``build/rapd_eco1``), g3's (``build/rapd_100/eco``) and ECO 2's
  (``build/rapd_compact_eco2/eco``) and writes ``build/rapd_eco3``,
  ``build/rapd_100_eco3`` and ``build/rapd_compact_eco3``. It finds the net
  of ``u_capture_ram.u_macro/clk1`` by query, requires that pin to be its
  one load, and moves its driver from the LO output of its
  ``sky130_fd_sc_hd__conb_1`` to the same cell's HI output. The net keeps
  its name and its wire to the pin. Only the pin access at LO is removed,
  and the access to HI is routed incrementally. The stage writes
  ``eco3.rpt`` in its layout folder.
* Each configuration (``rapd_eco3``, ``rapd_100_eco3``,
  ``rapd_compact_eco3``) includes the locked limits of its layout, keeps its
  modes and goals, and holds a ``[frozen]`` table against its base's routed
  DEF (base layers, ports, pins, pin order, outline). Its own goals allow
  one rerouted net, the tie net, which the configuration names before the
  run, and no cell added, removed, resized or moved. Setup and hold must stay
  within 10 ps and power within 0.01 mW of the base's sign-off figures (run
  so7 for ECO 1, so8 for g3 and so12 for ECO 2). Sign-off's equivalence
  proves each ECO netlist against its patched RTL.
* The project's SRAM clock check (``scripts/check_sram_clocks.py``, make
  targets ``eco3-check-sram-clocks``, ``grade-eco3-check-sram-clocks`` and
  ``compact-eco3-check-sram-clocks``) requires every SRAM clock pin of the
  final netlist to be on a ``clk`` tree net or tied high. Its bad input is
  release 1.4's netlists, in which ``clk1`` is tied low.

No bench run can see ECO 3, since no model of the macro shows the open word
line. Function and bench are those of each base, and the goals hold its
timing and power.

Low-power revision of the 80 MHz grade
--------------------------------------

The chip carries four instances of the 80 MHz grade, so we cut its power in a
full-mask revision, ``rapd_lp``. It has release 1.5's function, r12's outline,
pins, pin order, macro places and met5 grid, and r12's clock latency at the
ports, so the top takes it in place of ECO 3's layout without a change. Run lp1
split so7's 32.25 mW of logic and clock by unit and class, and each change below
was chosen from that split.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each of the 13 used SRAM ports has its own clock gate in its memory wrapper
(``rapd_local_clock_gate``, a ``sky130_fd_sc_hd__sdlclkp_2`` with its test
enable tied low). Its enable is the OR of three terms:

* the port's select at this edge (the complement of ``csb``, ECO 1's
  ``scan_en`` term included),
* the same select registered at the previous edge, on the ungated ``clk``,
* the core reset flag ``reset_active``.

The macro keeps a port's word line open while its clock is low after a
selected edge (section ECO 3, Port control). The second term gives every burst
of selects one more edge, at which the port is deselected and the row closes,
and the third term clocks every port during the core reset, so that each select
flip-flop leaves its power-up state. A port then sees edges only in its bursts,
one edge after each, and in reset. In scan shift ECO 1 holds every port
deselected. The registered select and the reset flag are scan flip-flops, so a
gate passes shift edges where they hold a 1 of chain data, always with the port
deselected. The capture macro's port 1 keeps ``clk1`` at 1.

The gates sit at their macro's clock pin edge. The tree stage takes each gate's
clock pin off the tree while the tree is built and joins it to a buffer of its
own beside the nearest leaf, as r12 does with the SRAM clock pins, so the tree
is r12's and the macro is clocked one gate delay later than in r12. A stopped
``clk`` still stops every port together: each gate opens again at the first
edge after a selected one, whenever that edge comes, so ``clk`` may stop low or
high at any edge, together with ``csr_clk``, as in release 1.5.

The IHP wrappers gate their macros' ``A_CLK`` and ``B_CLK`` with the same
enables and IHP's gate, so the IHP netlist of the patched RTL gives the same
records as sky130's.

Registers
~~~~~~~~~

The synthesis keeps every register with its name and polarity, and under that
policy it turns no load enable into a clock gate. The gates are therefore in the
RTL, each a ``rapd_local_clock_gate`` with ``scan_en`` as its test enable:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - enable
   * - each wrapper's read register
     - 16 or 32
     - the read port's registered select
   * - correlator product, F0, F1, F2 and plane write stages
     - 100, 50, 105, 70, 41
     - the valid of the data that enters the stage
   * - correlator peak value
     - 32
     - its load condition
   * - each lane's E4, E5 and E6 stages
     - 66, 164, 64
     - the lane fire delayed to the stage; lane 1 only in the bank pass
   * - crossbar read address, each port's read data, each bank's write pair
     - 32, 4 x 32, 4 x 40
     - any read, the port's delayed valid, the bank's write

A stage gate takes the clock ahead of its unit's gate and ANDs its valid with
that unit gate's enable, which gates the same edges as a gate behind the unit
gate but keeps the tree at one level of gates. A second level made every
register 1.7 ns later (run lp2). The smaller gate cell keeps the unit clock gates
the only ``sdlclkp_4`` cells, which the testbench's idle clock checker binds to.
Capture is left on its unit clock: its registers next to the stream port are
port registers, and a gate there would move their latency.

Not taken, from lp1: a clock tree built for power, since the top is balanced to
r12's latency, and operand isolation of the correlator's multipliers beyond the
held stage registers.

Spare cells and layout
~~~~~~~~~~~~~~~~~~~~~~

The revision carries the compact base's spare clusters, 42 clusters of 13 cells
(two staggered rows of 16 across the band, one under each pin group and one off
the pin edge of each macro), fixed before global placement: 546 cells, 1.90% of
the placed cells of run lp2. The layout runs the flow's stages in
``build/rapd_lp`` with ``flow/rapd_lp.tcl`` over the flow's settings and the
tree stage ``flow/lp_cts.tcl``, which holds the two clock root buffers where
they are legalised by their pins (run lp2).

Targets
~~~~~~~

* Function and cycle counts as release 1.5 (16,578 and 67,666 cycles), and the
  IHP records equal to sky130's.
* Sign-off power at most 71.0 mW on the workload at tt with the SRAMs at 6 mW
  each, that is logic and clock at most 28.96 mW. Run so17: 66.015 mW.
* The project's SRAM estimate at least 40% under so7's. Each port counts 3 mW at
  full activity, scaled by its clock edges over ``clk``'s. The macros' typical
  Liberty gives 13.8 pJ a port a clock edge for the 32x512 macros, 9.59 pJ for
  the 32x256 banks and 9.39 pJ for the 8x1024 preamble macro, selected or not.
  Run lp2: 17.51 mW against 39.00 mW, 55.1% less. This is an estimate.
* Setup at least +0.625 ns at ss and hold at sign-off's bars at ff, in func,
  shift and capture.
* Clock arrival at the port registers within 0.25 ns of r12's at ss, tt and ff:
  ``clk`` 3.87, 2.14 and 1.43 ns, ``csr_clk`` 1.74, 0.96 and 0.64 ns.
* Static IR drop at most 1.5% at the met5 pins; the top keeps the other 1.5%.

``signoff/rapd_lp.toml`` includes the locked limits, keeps modes func, shift and
capture, and holds a ``[frozen]`` table against r12's routed DEF (ports, pins,
pin order, outline). The floorplan check holds the macros and straps to r12's.
