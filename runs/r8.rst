r8: SRAM read registers at their data pins
==========================================

The read registers stood at their SRAM data pins and the ECO added no long-wire buffers.
The layout routed clean and the ECO ended at +0.32 ns and +0.10 ns after 7 cells. Sign-off's
electrical check then found the SRAM clock copies:

::

   FAIL  electrical   fail slew/func/ss_100C_1v60: 16 pins over;
                      worst clkbuf_leaf_59_clk_root23839_sram_68024/A 0.5364 ns (at most 0.5)

Each copy stood at its SRAM pin, so its input loaded the leaf's branch with the whole wire
to the SRAM. The copy now stands beside the leaf buffer it copies and drives
the wire itself, which adds one pin and no wire to the branch (df00917, run in r9).

.. list-table::
   :header-rows: 1

   * - figure
     - r8
     - r9
   * - sign-off electrical
     - 16 clock buffer inputs over 0.5 ns
     - passed
   * - ECO setup, hold
     - +0.32 ns, +0.10 ns
     - +0.33 ns, +0.10 ns
