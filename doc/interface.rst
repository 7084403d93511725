RAPD interface
==============

The detector takes complex samples on an AXI4-Stream slave, processes a
512-sample window every 256 samples and sends one 64-bit record for each packet
that it finds on an AXI4-Stream master. Software configures it and loads the
preamble spectrum through an AXI4-Lite slave. This note covers what is seen at
the ports and registers. The arithmetic behind each record is given in the RAPD
plan, section Numerics.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - processing clock, 80 or 100 MHz by grade (see Clocks)
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``csr_clk``
     - in
     - 1
     -
     - register clock, half the ``clk`` frequency
   * - ``csr_rst_n``
     - in
     - 1
     -
     - reset of the ``csr_clk`` domain, active low, asserted asynchronously
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - sample, I in bits 15:0 and Q in bits 31:16, two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - sample accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - detection record
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - record valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - record taken
   * - ``s_axil_awaddr``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - 12, 1, 1
     - csr_clk
     - write address channel (byte address)
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - csr_clk
     - write data channel
   * - ``s_axil_bresp``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - 2, 1, 1
     - csr_clk
     - write response channel
   * - ``s_axil_araddr``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - 12, 1, 1
     - csr_clk
     - read address channel (byte address)
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - csr_clk
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode (see Scan test)
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 7

The block has 228 signal pins. The AXI4-Lite protection signals are not
ported. Every transfer follows the AXI rules: a transfer happens at a rising
edge at which valid and ready are both high, and a source holds valid and its
payload until then.

Clocks
------

The block comes in two grades, which differ at the ports only in their clock
frequencies, and in a compact derivative of the 80 MHz grade on a shorter
outline, which has that grade's clocks. ``clk`` runs at 320 times the
channel's sample rate and ``csr_clk`` at half the frequency of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16 16 18

   * - grade
     - release
     - ``clk``
     - ``csr_clk``
     - sample rate
     - shift and capture
   * - 80 MHz
     - 1.0, 1.1, 1.5
     - 80 MHz (12.5 ns)
     - 40 MHz (25 ns)
     - 250 kS/s
     - 25 MHz (40 ns)
   * - 100 MHz
     - 1.2, 1.5
     - 100 MHz (10 ns)
     - 50 MHz (20 ns)
     - 312.5 kS/s
     - 25 MHz (40 ns)
   * - compact derivative
     - 1.3, 1.4, 1.5
     - 80 MHz (12.5 ns)
     - 40 MHz (25 ns)
     - 250 kS/s
     - 25 MHz (40 ns)

Both clocks come from one source, so they are synchronous with rising edges
aligned, and every ``csr_clk`` edge falls on every other ``clk`` edge. The
stream ports are timed on ``clk`` and the AXI4-Lite port on ``csr_clk``. In a
scan test, in shift and capture alike, both clocks run at 25 MHz in either
grade.

What is seen at the ports and registers is the same in both grades and in
the derivative, cycle for cycle. Every time in this note is given in cycles of ``clk`` or
``csr_clk``, so only its length in ns depends on the grade. The 81,920
``clk`` cycles of a window (see Records) take 1,024 us at 80 MHz and
819.2 us at 100 MHz, which is the time that 256 samples take at the
grade's sample rate.

Stopping the clocks
~~~~~~~~~~~~~~~~~~~

``clk`` and ``csr_clk`` stop and start together, and start again with their
edges aligned as before. Stopping ``clk`` alone while ``csr_clk`` runs is not
supported. A PREAMBLE write is answered on ``csr_clk`` but stored at ``clk``
edges. Each byte's write enable is held for one ``csr_clk`` cycle, so the
memory takes the byte at two ``clk`` edges, and the second edge of byte 3 is
the edge that raises BVALID. With ``clk`` stopped alone, a PREAMBLE write
with ENABLE and BUSY at 0 is answered OKAY and leaves the memory unchanged.
In the same way a STATUS write that clears STREAM_HELD is answered OKAY and
clears nothing, since the clear acts at a ``clk`` edge (see Stream-held
status).

In release 1.5, with both clocks stopped together, ``clk`` may stop low or
high at any edge, in the middle of a stream included. Releases 1.0 to 1.4
can lose capture samples whatever the clocks do (RAPD releases, section
Open word line of the capture macro).

Sample input
------------

Samples are counted from the last time the capture was cleared. Sample ``n``
belongs to window ``n / 256 - 1`` and window ``n / 256`` (integer division),
so window ``w`` holds samples ``256w`` to ``256w + 511``. A window is taken
for processing once its last sample has arrived. With the engine idle, the
window starts, and BUSY rises, at the first ``clk`` edge after that sample's
transfer. The window number in the records is ``w`` modulo 65536.

The capture follows the clock-domain copy of ENABLE, which is ``CTRL.ENABLE``
delayed by one ``clk`` cycle.

* While ENABLE is 0, ``s_axis_tready`` is 1 and every sample is discarded.
* While ENABLE is 0 and no window is in process, the capture is cleared. The
  next sample taken after ENABLE is set again is sample 0 of window 0.
* If ENABLE is set again before the capture has been cleared, ``s_axis_tready``
  is 0 until the window in process has completed and the capture is cleared.
  The stream is held, not discarded, and the first sample taken after that is
  sample 0 of window 0.
* While ENABLE is 1, every sample is kept. ``s_axis_tready`` is 0 only while
  the capture has no free slot for the next sample. A slot is free once both
  windows that contain its sample have read it.
* If ENABLE is cleared while a window is in process, that window completes and
  its records are sent. Samples that arrive after the change are discarded,
  and a window that is complete but not yet started is dropped.

A sample transferred at or after the second ``clk`` edge after the B transfer
of the ``CTRL`` write that sets ENABLE is kept. A sample transferred before
that write is accepted is discarded. Between the two the outcome is free, and
a testbench must not depend on it. The same holds, the other way round, for
the write that clears ENABLE.

At the channel rate (one sample every 320 ``clk`` cycles), with
``m_axis_tready`` at 1 and ENABLE set only while the capture is cleared, no
sample is held. ``s_axis_tready`` is then 0 only for three ``clk`` cycles after
the last sample of each window, and at the third ``clk`` edge after the edge
that accepts the CTRL write setting ENABLE, where an offered sample waits one
cycle. Samples may also arrive back to back; the capture then holds the stream
whenever the engine is behind.

Records
-------

Each detection gives one record. Records leave in window order, and within a
window in iteration order.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 8:0
     - lag
     - start of the packet in the window, in samples, 0 to 255
   * - 11:9
     - bin
     - Doppler bin ``d`` in three-bit two's complement (-4 to +3)
   * - 13:12
     - iteration
     - search of the window that found the packet, 0 to 3
   * - 15:14
     - zero
     -
   * - 31:16
     - phase
     - angle of the packet's gain, signed, in units of pi/32768
   * - 47:32
     - amplitude
     - magnitude of the packet's gain, unsigned, in Q4 (value / 16)
   * - 63:48
     - window
     - window number modulo 65536

The gain is the complex factor by which the stored preamble spectrum, shifted
to the packet's lag and bin, must be multiplied to give the packet's part of the
window spectrum. It is relative to the stored coefficients, so the same packet
reads four times the amplitude with a preamble stored at a quarter of the
scale. A packet that starts at sample ``s`` is reported in window
``s / 256`` only, because a window looks for packets at lags 0 to 255 alone.
With LIMIT at most 4 a window is processed in at most 81,920 ``clk`` cycles,
which is the time that 256 samples take at the channel rate.

The report path holds four records. While it is full, the engine waits before
it sends its next record, and the capture then fills and holds the sample
stream. No record is lost, repeated or reordered by back-pressure on either
stream.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 50 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE
     - 0
   * - 0x004
     - STATUS
     - RO, bit 3 RW1C
     - [0] BUSY, [1] CORE_RESET, [2] CAPTURE_ACTIVE, [3] STREAM_HELD (compact
       derivative from release 1.4, see Stream-held status)
     - see below
   * - 0x008
     - THRESHOLD
     - RW
     - [28:0] detection threshold on the magnitude scale
     - 0x0000_4000
   * - 0x00C
     - LIMIT
     - RW
     - [2:0] searches a window, 1 to 4
     - 4
   * - 0x010
     - RECIP
     - RW
     - [15:0] reciprocal of the preamble energy
     - 0x0400
   * - 0x014
     - ID
     - RO
     - 0x5241_5044
     - 0x5241_5044
   * - 0x400 to 0x7FC
     - PREAMBLE
     - WO
     - word j: [7:0] I of P[2j], [15:8] Q of P[2j], [23:16] I of P[2j+1], [31:24] Q of P[2j+1]
     - kept over both resets, undefined at power-up and after a scan test
       with capture cycles

Bits outside the listed fields read 0 and ignore writes.

* BUSY is 1 while the engine processes a window, from the window start until
  its last search has ended and its last record is in the report path.
* CORE_RESET is 1 while the ``clk`` domain is in reset, as seen through a
  two-flop synchronizer on ``csr_clk``.
* CAPTURE_ACTIVE rises two ``clk`` cycles after the clock-domain copy of
  ENABLE. A STATUS read accepted from the second ``csr_clk`` edge after the
  edge that accepts the CTRL write setting ENABLE returns it as 1. It stays 1
  until the capture is next cleared. If ENABLE was set again before that
  clear, the bit is 0 for one ``clk`` cycle at the clear and 1 again after
  it, so a read near the clear may return either value.
* A STATUS read returns the state of at most two ``csr_clk`` cycles before
  the read data.
* A register write updates only the bytes whose strobe is set.
* A LIMIT write forms a 32-bit value from the strobed bytes of WDATA and the
  other bytes of the stored value, whose bytes 1 to 3 are always 0. Taken as
  unsigned, 0 stores 1, 1 to 4 store themselves and anything above 4 stores 4.
  A write with no strobe set leaves LIMIT unchanged. Reads return the stored
  value.
* THRESHOLD, LIMIT, RECIP and ENABLE are copied into the engine at each window
  start, and only the copies are used. A write during a window acts from the
  next window start.
* Reads of PREAMBLE and of unmapped addresses return 0 with OKAY. Writes to
  STATUS, ID and unmapped addresses are ignored with OKAY, except that a
  STATUS write can clear STREAM_HELD (see Stream-held status).
* An address whose bits 1:0 are not 0 is unmapped, in the register range and
  in the PREAMBLE range alike. A PREAMBLE write to such an address is ignored
  with OKAY even while ENABLE, BUSY or CORE_RESET is 1.

Stream-held status
~~~~~~~~~~~~~~~~~~

From release 1.4 the compact derivative has STATUS[3] STREAM_HELD. It tells
software that the capture has held the sample stream while enabled, which at
the channel rate can overflow the channelizer's FIFO upstream. The bit is
sticky until software clears it. Releases 1.1 to 1.3, and with them the
80 MHz and 100 MHz grades, read it as 0, and in them a STATUS write changes
nothing. The other STATUS bits and every other register are as described
above.

The bit is set at each ``clk`` edge at which ``s_axis_tvalid`` is 1, the
capture's own ready state is 0 and the clock-domain copy of ENABLE is 1. The
ready state is the capture's register before the resets gate it onto
``s_axis_tready``, so a reset never sets the bit, although
``s_axis_tready`` is 0 through the second ``clk`` edge after a release. At
the channel rate there are two causes, and software must allow for both:

* The report consumer holds ``m_axis_tready`` low. The report path fills,
  the engine waits with its next record, and the capture then fills and
  holds the stream (see Records).
* ENABLE is set again before the capture has been cleared. The stream is
  then held until the window in process has completed (see Sample input).

Samples that arrive back to back are held whenever the engine is behind, so
they set the bit too. Note also that the capture's ready state is 0 for one
cycle when the clock-domain copy of ENABLE rises. With the CTRL write that
sets ENABLE accepted at ``csr_clk`` edge E, a sample offered at the third
``clk`` edge after E is held there and sets the bit. Software that sets
ENABLE while samples may arrive must therefore clear the bit once after the
write response.

A STATUS write with WSTRB[0] at 1 and WDATA[3] at 1 clears the bit. A STATUS
write with either of them at 0 leaves it, and so does a write of bit 3 to any
other address. Take the write as accepted at ``csr_clk`` edge C0, so that
BVALID is 1 from C0. The clear acts at one ``clk`` edge, the one halfway
between C0 and C0 + 1. A sample held at that edge wins over the clear and
leaves the bit set, so no hold from that edge on is lost.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - STATUS read accepted at
     - STREAM_HELD returned
   * - C0 or earlier
     - the value before the write
   * - C0 + 1 or later
     - 1 if a sample was held at a ``clk`` edge from the one halfway to
       C0 + 1 up to the one halfway to the read's edge, else 0

The table assumes that no other clear is accepted before the read. The clear
strobe from the register block is high at two ``clk`` edges, the one halfway
to C0 + 1 and C0 + 1 itself. The capture acts on the first and ignores the
second, so a sample held at the first edge alone stays recorded. The
capture's clock gate is opened by the clear for three cycles, the two of the
strobe and the one after it, in which the capture's record of the strobe
returns to 0. A clear is therefore seen with the capture idle. For the
capture's idle rule (RAPD plan, section Unit clocks) these three cycles count
as work.

The bit has the clock domain's reset:

* ``rst_n`` alone clears the bit at the third ``clk`` edge after its
  assertion and holds it at 0 through the second ``clk`` edge after its
  release. With ``test_mode`` at 0, every STATUS read that shows CORE_RESET
  at 1 returns the bit as 0, and so does a read accepted at the first
  ``csr_clk`` edge after the release if that edge is at least the fourth
  ``clk`` edge after the assertion, as it is after every pulse that spans
  three ``clk`` edges or more. After a shorter pulse such a read may return
  the value from before the reset.
* ``csr_rst_n`` alone neither clears the bit nor starts a clear. A STATUS
  read accepted at the first edge after the release at which ARREADY allows
  it (the fourth) returns the bit as it was. The clock-domain copy of ENABLE
  falls at the third ``clk`` edge after the assertion, so a sample held up to
  that edge can still set the bit, and none after it until software sets
  ENABLE again.

The testbench's extra runs held_report, held_realrate, held_clear,
held_set_wins, held_reenable, held_resets and held_clear_edge check these
rules, the edge of the hold after ENABLE, the reads at C0 and C0 + 1, and
clears that meet a hold at their own edge alone among them. No run can
release the core and capture reset synchronizers one edge apart, since the
RTL releases them together, so the rule that a reset never sets the bit rests
on the RTL's use of the ready state.

Preamble
--------

The preamble spectrum is 512 complex coefficients ``P[k]`` with signed 8-bit
I and Q. Software takes the 512-point DFT of its 256-symbol preamble (zero
padded) and scales it into 8 bits; -128 is allowed in either component. It then
writes

.. code-block:: text

   E     = sum over k of (I[k]^2 + Q[k]^2)
   RECIP = round(2^30 / E)

into RECIP. E must lie in (2^14, 2^24], which keeps RECIP in 16 bits and the
gain estimate in range. RECIP scales the correlation peak into the gain that
the cancellation uses, so a wrong RECIP leaves a residual that can be detected
again.

A PREAMBLE write stores only its strobed bytes. It occupies the preamble memory
for four ``csr_clk`` cycles (one byte a cycle, unstrobed bytes included) before
BVALID. It is answered SLVERR and dropped while ENABLE is 1, BUSY is 1 or
CORE_RESET is 1. The condition is taken at the ``csr_clk`` edge at which the
write is accepted.

AXI4-Lite behaviour
-------------------

* One write and one read are handled at a time. AW and W may arrive in either
  order or together, and the write is accepted when both have arrived. AWREADY
  and WREADY stay 0 from then through the edge of the B transfer, so the next
  write is accepted one ``csr_clk`` edge after it at the earliest.
* A register write takes effect no later than the edge that raises BVALID.
* BRESP is OKAY (0) or SLVERR (2). RRESP is always OKAY.
* If a read and a write are accepted in the same cycle, the read returns the
  value from before the write.

Resets
------

Each reset input asserts asynchronously and is released inside the block after
two edges of its own clock. The two domains can be reset separately. A pulse
of ``csr_rst_n`` must span at least one rising ``csr_clk`` edge. A pulse
of ``rst_n`` must span at least one rising ``clk`` edge, and one rising
``csr_clk`` edge for the ``csr_clk`` side to see it.

A shorter pulse is not supported, and the testbench applies none. It clears
only the asynchronously reset registers. The sequencer, the transform engine
and the report path return to idle and the records in the report path are
lost. The capture and the synchronously reset registers are not reset,
CORE_RESET stays 0, and BUSY follows the sequencer from the next edge.
``s_axis_tready`` is 0 during the pulse and through the second ``clk`` edge
after it. A pulse during the load of a window leaves the capture waiting for
the rest of that load, so no further window starts and, while ENABLE is 1, the
stream is held once the free slots are filled, until a reset that spans a
``clk`` edge. A pulse at any other time ends the window in process, if any,
without its remaining records, and later windows are processed as usual.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - ``rst_n`` alone
     - ``csr_rst_n`` alone
   * - registers
     - kept
     - back to their reset values, so ENABLE is 0
   * - preamble memory
     - kept
     - kept
   * - capture
     - cleared, next window is number 0
     - discards samples (ENABLE is 0), cleared once the engine is idle
   * - engine
     - stops at once, to idle
     - finishes its window with its own copies, starts no new one
   * - report path
     - records in it are lost
     - sends the records of that window
   * - ``s_axis_tready``
     - 0 from assertion through the second ``clk`` edge after release, then 1
       with ENABLE at 0 or 1
     - 1 (samples discarded) from the sixth ``clk`` edge after assertion at
       the latest
   * - ``m_axis_tvalid``
     - 0 from assertion until the first record found after the release
     - unchanged
   * - AXI4-Lite
     - serves registers, STATUS shows CORE_RESET
     - AWREADY, WREADY, ARREADY, BVALID and RVALID 0 from assertion through
       the second ``csr_clk`` edge after release. AWREADY, WREADY and
       ARREADY rise at the third edge.
   * - PREAMBLE writes
     - SLVERR while CORE_RESET is 1
     - not accepted

No port accepts a transfer while the logic behind it is in reset. A transfer
offered from the first cycle after a reset ends is served by the normal rules.
A sample offered from the first cycle after the release of ``rst_n`` is
transferred at the third ``clk`` edge after the release, and an AXI4-Lite
request offered from the first cycle after the release of ``csr_rst_n`` is
accepted at the fourth ``csr_clk`` edge after the release. After ``rst_n``
alone with ENABLE at 1, every sample transferred after the release is kept,
the first as sample 0 of window 0.

An AXI4-Lite transfer that ``csr_rst_n`` cuts short is abandoned without a
response. A PREAMBLE word whose write it cuts short holds any mix of its old
and new bytes. A PREAMBLE write answered OKAY is completed even if ``rst_n``
asserts during its four cycles.

CORE_RESET follows ``rst_n`` through two flops on ``csr_clk``, so a PREAMBLE
write near an edge of ``rst_n`` can still see the old state. Edges are counted
below from the first rising ``csr_clk`` edge that samples ``rst_n`` at its new
level (edge 1), and a write belongs to the edge that accepts it (the edge that
completes its AW and W handshakes).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``rst_n`` edge
     - edges 1 and 2
     - edge 3 and later
   * - falling (assertion)
     - as before the edge: OKAY and completed unless ENABLE or BUSY is 1
     - SLVERR, memory unchanged
   * - rising (release)
     - SLVERR, memory unchanged
     - judged by ENABLE and BUSY alone

With ``test_mode`` at 1, CORE_RESET follows the ``rst_n`` pin, and a write is
refused if the pin is low at its accepting edge. The testbench's reset_core
run sweeps writes across both edges at two phases of ``rst_n`` and measures
this window: first SLVERR at edge 3 after the fall and last at edge 2 after
the rise, in the sign-off run of the testbench at commit dfcb1b4, again at
commit d0f13eb and in the whole sign-off run on layout r11 (commit 87e5c56).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - PREAMBLE write while ENABLE, BUSY or CORE_RESET is 1
     - SLVERR, memory unchanged
   * - PREAMBLE write near an ``rst_n`` edge
     - SLVERR in the window given under Resets, judged by ENABLE and BUSY
       outside it
   * - PREAMBLE write after the write that clears ENABLE has been answered,
       with no window in process
     - OKAY, because no window starts after that answer and BUSY stays 0
   * - PREAMBLE write while the engine reads the preamble
     - cannot happen, since the SLVERR rule keeps them apart
   * - register write while its domain is in reset
     - not accepted (``csr_rst_n``); accepted and kept (``rst_n`` alone)
   * - read and write accepted in the same cycle
     - read returns the value from before the write
   * - AW before W, W before AW, or both together
     - same result, the write being accepted when both have arrived
   * - THRESHOLD, LIMIT or RECIP written during a window
     - acts from the next window start
   * - ENABLE cleared while a window is in process
     - the window completes and its records are sent, and a window that is
       complete but not yet started is dropped
   * - ENABLE set again before the engine is idle
     - ``s_axis_tready`` is 0 until the window in process has completed and
       the capture is cleared. The held sample is then taken as sample 0 of
       window 0, and no sample from before the gap is used again.
   * - STATUS write that clears STREAM_HELD and a held sample at the same
       ``clk`` edge (compact derivative, release 1.4)
     - the set wins at the ``clk`` edge at which the clear acts
   * - ``m_axis_tready`` low with the report path full
     - the engine waits, then the capture holds ``s_axis``, and nothing is lost
   * - sample write and window load on the capture memory in one cycle
     - the sample write goes first and the load waits a cycle; seen at the
       ports only as time

Scan test
---------

The block has full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``.
A scan test loads the chains with ``scan_en`` at 1, gives capture cycles with
``scan_en`` at 0, and unloads them, with ``test_mode`` at 1 throughout. While
``test_mode`` is 1 the reset synchronizers are bypassed, so ``rst_n`` and
``csr_rst_n`` act on the registers directly.

From release 1.1, no SRAM port is selected while ``scan_en`` is 1, whatever
the chains hold. Shifting then neither reads nor writes any memory, and the
preamble is kept through the shift. In release 1.0 the chain contents reach
the SRAM selects and write enables, so any shift can overwrite the preamble.
The IHP reference netlist behaves in the same way at its memory enables.

The first ``clk`` edge with ``scan_en`` at 0 acts on whatever the last load
left in the registers that drive the SRAM pins. The preamble write enable is
reset synchronously on ``csr_clk``, and its address and data registers have
no reset. A load that leaves the enable at 1 therefore writes a byte of chain
data into the preamble at that edge, even while ``csr_rst_n`` is low. At the
end of a scan test the tester therefore leaves shift in this order:

#. The last load is the reset state, in which every register that has a
   reset holds its reset value, so every SRAM select and write enable
   register is 0.
#. ``rst_n`` and ``csr_rst_n`` are low before ``scan_en`` falls, and stay
   low through the first rising edge of ``clk`` and ``csr_clk`` with
   ``scan_en`` at 0.
#. ``test_mode`` falls while both resets are still low. The resets are then
   released as after power-up, and software sets up the registers again.

A capture cycle runs the function on the loaded state, so it can read and
write every macro, the preamble included. After a scan test with capture
cycles the preamble is undefined, and software must load it again before it
sets ENABLE. A test that only shifts, and leaves shift as above, keeps the
preamble.
