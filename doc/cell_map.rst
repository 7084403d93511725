Memory and clock cell map
=========================

The block uses seven SRAM macros and one kind of clock-gate cell (two in the
low-power revision), and every
one of them sits inside a wrapper. The wrappers have the same module names
and ports in both kits, so the rest of the RTL is common to both. The sky130
set is in ``rtl/sky130/`` and the IHP SG13G2 reference set in ``rtl/ihp/``.
These are the only RTL files that name kit cells. The macro inside each memory wrapper
is always named ``u_macro`` and the cell inside the clock gate ``u_gate``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - IHP SG13G2 macro
     - sky130 macro
     - Ports used
   * - ``u_capture_ram``
     - ``rapd_sram_capture``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (single port)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (1RW+1R)
     - sky130 port 0 only, port 1 unused
   * - ``u_bank_ram[0..3]``
     - ``rapd_sram_bank``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (two port)
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (1RW+1R)
     - write on IHP A / sky130 0, read on IHP B / sky130 1
   * - ``u_plane_ram``
     - ``rapd_sram_plane``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (two port)
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (1RW+1R)
     - write on IHP A / sky130 0, read on IHP B / sky130 1
   * - ``u_preamble_ram``
     - ``rapd_sram_preamble``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist`` (single port)
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (1RW+1R)
     - IHP port A for both; sky130 port 0 for writes and the I byte, port 1 for the Q byte

Read latency
~~~~~~~~~~~~

Each wrapper ends in a 32-bit (preamble 16-bit) read register without reset,
with no logic between the macro output and the register. Address and enable
come from a register of the caller. The macro samples them at edge N, the
read register loads at edge N+1, and ``rdata``/``rd_data`` is valid after edge
N+1. This is two edges from the caller's address register in both kits.

.. list-table::
   :header-rows: 1

   * - Kit
     - Macro read
     - Data at the read register
   * - sky130
     - The array is read after the falling edge of the sampling cycle. The
       typical Liberty gives ``dout`` 0.38 to 0.53 ns after that edge.
     - About 5.7 ns before edge N+1 at 80 MHz. The Liberty is typical only,
       so this is an estimate.
   * - IHP SG13G2
     - Read within the cycle. Clock to data out is 5.32 ns (256x32),
       6.31 ns (512x16), 6.45 ns (512x32 single port) and 6.62 ns (512x32 two
       port) at 1.08 V 125 C, by the macros' datasheets (Timing Characteristics).
     - About 5.9 ns before edge N+1 at 80 MHz in the worst case.

The IHP macros would allow the data to be used one cycle earlier. We keep the
read register there too, so that both kits give the same latency and the same
cycle-by-cycle behaviour at the wrapper ports.

Pin connections
~~~~~~~~~~~~~~~

sky130 (``csb`` and ``web`` are active low, ``wmask`` has one bit a byte):

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Port 0
     - Port 1
   * - capture
     - ``csb0 = !en``, ``web0 = !we``, ``wmask0 = 1111``
     - ``clk1 = 1`` from release 1.5 (0 in releases 1.0 to 1.4),
       ``csb1 = 1``, ``addr1 = 0``. The port gets no clock net, because its
       pins face the core edge (see Port control).
   * - bank, plane
     - ``csb0 = !wr_en``, ``web0 = 0``, ``wmask0 = 1111``
     - ``csb1 = !rd_en``, ``addr1 = rd_addr``
   * - preamble
     - ``csb0 = !(wr_en | rd_en)``, ``web0 = !wr_en``, ``wmask0 = 1``,
       ``addr0 = wr_en ? wr_addr : {rd_addr, 0}``
     - ``csb1 = !rd_en``, ``addr1 = {rd_addr, 1}``

IHP SG13G2 (all enables active high):

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Port A
     - Port B
   * - capture
     - ``A_MEN = en``, ``A_WEN = we``, ``A_REN = !we``, ``A_BM`` all ones
     - (single port)
   * - bank, plane
     - ``A_MEN = wr_en``, ``A_WEN = 1``, ``A_REN = 0``, ``A_BM`` all ones
     - ``B_MEN = rd_en``, ``B_WEN = 0``, ``B_REN = 1``
   * - preamble
     - ``A_MEN = wr_en | rd_en``, ``A_WEN = wr_en``, ``A_REN = !wr_en``,
       ``A_ADDR = wr_en ? wr_addr[9:1] : rd_addr``,
       ``A_BM = wr_addr[0] ? FF00 : 00FF``, ``A_DIN = {wr_data, wr_data}``
     - (single port)

On every IHP macro ``A_DLY`` and ``B_DLY`` are tied to 1, as the datasheets
require. The BIST interface is held inactive: ``A_BIST_EN`` and ``B_BIST_EN``
are 0, and the BIST clocks, enables, addresses, data and masks are 0.

From release 1.1 every memory wrapper also has a ``scan_en`` input, which
gates the select or enable of each port in the tables above, so that no port
is selected while ``scan_en`` is 1:

.. list-table::
   :header-rows: 1

   * - Kit
     - Gating
     - Pins
   * - sky130
     - ``csb = (as above) | scan_en``
     - 13: ``csb0`` of the capture macro, ``csb0`` and ``csb1`` of each bank,
       the plane and the preamble
   * - IHP SG13G2
     - ``MEN = (as above) & !scan_en``
     - 12: ``A_MEN`` of the capture and preamble macros, ``A_MEN`` and
       ``B_MEN`` of each bank and the plane

The sky130 capture macro's ``csb1`` is tied to 1 already. Write enables,
addresses and data are not gated, because a deselected port ignores them. In
the sky130 layout each gate stands between the select driver of layout r12
and its macro pin.

Supply pins are not connected in the RTL. The flow joins them (sky130
``vccd1``/``vssd1``, IHP ``VDD``/``VSS``/``VDDARRAY``).

Port control
~~~~~~~~~~~~

Each port of a sky130 macro has a control block of its own, the same in all
three macros: ``control_logic_rw`` for port 0 and ``control_logic_r`` for
port 1 (the sky130 SRAM macros' SPICE netlists, for example that of
sky130_sram_2kbyte_1rw1r_32x512_8, subcircuits control_logic_rw and
control_logic_r).

* A flip-flop on the port's buffered clock takes ``csb`` at the rising edge,
  and on port 0 ``web`` as well. Its inverted output ``cs`` is 1 when the
  port was selected at that edge. The port's address registers are clocked
  at the same edge.
* The word-line enable ``wl_en`` is ``cs`` while the clock is low, and 0
  while it is high. It gates every word line of the port's row decoder and
  the port's replica word line.
* The sense enable ``s_en`` is ``wl_en`` once the replica bit line has
  fallen through a delay chain (on port 0 only in a read). Port 0's write
  enable is ``wl_en`` in a write, until that same point.
* The bit-line precharge (``p_en_bar`` low) runs only while the clock is
  high and ``cs`` is 1, until the replica bit line is high again. With the
  clock low, or ``cs`` at 0, the port's bit lines are left as they are.

A port therefore acts in the low half of a cycle whose rising edge found it
selected. If its clock stops low after such an edge, the addressed row keeps
its word line open on that port, without precharge, until the next rising
edge.

The capture macro's port 1 is unused. In releases 1.0 to 1.4 its ``clk1`` is
tied at 0, so it never sees an edge and its select flip-flop keeps its
power-up state. If that state is selected (``csb`` held as 0, ``cs`` at 1),
``wl_en`` of port 1 is 1 for as long as the chip is powered. One row, set by
the power-up state of the port's row address register (``addr1[8:2]``), then
has its port 1 word line open, and port 1's bit lines are never precharged
and follow that row's old data. A row of the 512x32 macro holds four words
(``addr[1:0]`` selects the column), so that is four capture slots, and a
sample written to one of them through port 0 can be lost. The kit's Verilog
model acts only on clock edges, so no simulation shows it.

From release 1.5 (ECO 3) ``clk1`` is tied at 1. The port's inverted clock is
then 0, so its ``wl_en`` and ``s_en`` are 0 whatever its select and address
registers hold. ``csb1`` and ``addr1`` stay tied. The IHP capture macro is
single-port, so the IHP reference does not change.

Preamble layout
~~~~~~~~~~~~~~~

Coefficient k has its I byte at byte address 2k and its Q byte at 2k+1, and
``rd_data`` is ``{Q, I}``. On sky130 the 8x1024 macro returns the two bytes
from its two ports in one cycle. On IHP word k of the 512x16 macro holds
``{Q, I}`` directly and a byte is written through the bit mask. A write on
``wr_en`` takes the common port ahead of a read. The read data of that cycle
are then undefined: IHP reads nothing, and sky130 still returns the Q byte
but not the I byte. The engine never reads in such a cycle, because a
preamble write is answered SLVERR and dropped while ENABLE or BUSY is set.

Differences that callers must respect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A read of an address that is written in the same cycle on the other port
  is undefined in both kits. The engine's drain between passes avoids it.
- The read register loads every cycle. Its value is valid only in the cycle
  after a read. sky130 gives unknown data in other cycles, while IHP holds the
  last read.

Clock gate
----------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2 cell
     - sky130 cell
     - Pins
   * - ``rapd_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``CLK = clk``, ``GATE = enable``, ``SCE = test_enable``, ``GCLK = gclk``

Both cells are latch-based gates with a test enable ORed into the latch, and
they use the same pin names. We use the sky130 drive strength 4 because each
gate drives the root of a unit's clock subtree. Its limit is 0.334 pF at
ss 1.60 V 100 C against 0.190 pF for strength 2 and 0.099 pF for strength 1,
for 22.5 um2 against 18.8 um2. IHP offers only strength 1.

The low-power revision (release 1.6) adds a second wrapper for the gates of one
SRAM port or one register group:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2 cell
     - sky130 cell
     - Pins
   * - ``rapd_local_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_2``
     - as ``rapd_clock_gate``

Each drives one macro clock pin or the root of a subtree of at most 164
registers, so strength 2 serves. The unit gates stay the only
``sdlclkp_4`` cells, which the testbench's idle clock checker finds by their
cell.

SRAM port clock gates
~~~~~~~~~~~~~~~~~~~~~

In ``rapd_lp`` each used port's clock pin is driven by its own gate in the
memory wrapper, with ``test_enable`` tied to 0:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Gate instances
     - Macro pins (sky130; IHP)
   * - ``rapd_sram_bank``, ``rapd_sram_plane``
     - ``u_write_clock_gate``, ``u_read_clock_gate``
     - ``clk0``, ``clk1``; ``A_CLK``, ``B_CLK``
   * - ``rapd_sram_preamble``
     - ``u_port0_clock_gate``, ``u_port1_clock_gate`` (sky130), ``u_port_clock_gate`` (IHP)
     - ``clk0``, ``clk1``; ``A_CLK``
   * - ``rapd_sram_capture``
     - ``u_port_clock_gate``
     - ``clk0`` (``clk1`` tied at 1); ``A_CLK``

The enable is ``select | select_q | reset_active``: the port's select of this
edge (the complement of its ``csb``, or its memory enable on IHP), that select
registered on the ungated ``clk``, and the core reset flag, which the wrappers
take as a new input. The select is the request ANDed with ``~scan_en`` as in
ECO 1. Each wrapper's read register is clocked by its own
``u_read_register_gate``, enabled by the read port's registered select, with
``scan_en`` as its test enable.

Clock multiplexers
------------------

The block has no clock multiplexer in either kit. ``clk`` and ``csr_clk``
come from outside the block, and scan shift uses the same clock pins. The
``test_mode`` selection in ``rapd_reset_sync`` switches the resets, not a
clock.

Reset synchronizer
------------------

``rapd_reset_sync`` uses no kit cell and is the same RTL in both sets. The
asynchronous chain is ``async_q[0]``, ``async_q[1]`` and the synchronous
chain ``sync_q[0]``, ``sync_q[1]``.
