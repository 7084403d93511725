Synthesis: cells per unit
=========================

The first synthesis of the whole design ran at commit 9c4f249 with two lanes,
on the ss_100C_1v60 Liberty at 12.5 ns. The frozen RTL (commit d0f13eb) was
synthesized again for layout r10 and r11. Both counts are of the flat netlist
grouped by instance path; SRAM wrappers count their read registers.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - 9c4f249
     - d0f13eb (frozen)
     - d0f13eb at 6175b05
   * - ``u_fft`` (two lanes, crossbar, sequencer, twiddle)
     - 15,000
     - 9,413
     - 9,468
     - 9,084
   * - ``u_cancel``
     - 4,500
     - 5,401
     - 5,419
     - 5,190
   * - ``u_correlator``
     - 3,500
     - 2,988
     - 3,025
     - 2,933
   * - ``u_peak``
     - 1,800
     - 2,278
     - 2,308
     - 2,188
   * - capture, report, control, csr
     - 4,000
     - 1,559
     - 1,532
     - 1,482
   * - top glue, wrappers, gates, synchronisers
     - 
     - 609
     - 622
     - 568
   * - total
     - about 38,000
     - 22,248
     - 22,374
     - 21,445

The total is 41% under the plan. Inside ``u_fft`` the lanes came to 6,031
cells against 9,000 and the twiddle table to 719 against 3,000, since a
quarter-wave table with symmetry logic is far smaller than the plan assumed.
LANES stays 2 because one lane misses the window limit (97,362 cycles), so
the planned size was corrected in the specification and the design was
neither padded nor cut. Sign-off's size check counts 22,354 logic cells in
the frozen netlist, buffers and ties aside.

The synthesis estimate of the layout met 12.5 ns with 0.18 ns to spare on the
frozen RTL; its latest path runs from the crossbar's read register to the
lane's E4 difference register. Its plain timing report, with no buffers on
high-fanout nets, is far more pessimistic (worst -13.6 ns on the report FIFO
enable, 78 loads), and was not used to judge the RTL: placement met timing
with +0.83 ns (layout r11).

Layout r12 starts from a new synthesis of the same RTL at commit 6175b05,
whose constraints hold data transitions to 1.0 ns instead of 0.5 ns (record
p12). Synthesis then sizes fewer drivers up and gives 21,445 cells, 909 fewer.

The IHP SG13G2 reference synthesis of the frozen RTL, with its own memory and
clock-gate wrappers, gives 35,449 cells and 3,264 registers, and 35,218 cells
with the constraints of commit 6175b05.
