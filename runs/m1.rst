m1: ECO 2 by metal only on the base b3
======================================

m1 is ECO 2's stage (``flow/compact_eco2.tcl``, ``make eco2-layout``) on the routed
database of layout b3, after the trials below. It finds its points by query, takes 30
spare cells, connects them, moves the far loads of any branch that breaks a transition or
load limit behind a spare buffer, and routes only the changed nets::

   ECO high_zero      is net u_csr._0101_, on 2304 patterns
   ECO low_zero       is net not u_csr._0081_, on 2304 patterns
   ECO address_bit2   is net not net33303, on 2304 patterns
   ECO address_bit3   is net not u_csr._0082_, on 2304 patterns
   ECO write_take     is net u_csr._0196_, on 64 patterns
   ECO write_strobe0  is net not u_csr._0066_, on 64 patterns
   ECO write_data3    is net u_csr._0060_, on 64 patterns
   ECO csr_reset      is net _1199_, on 64 patterns
   ECO status_read    is net not u_csr._0010_, on 4096 patterns
   ECO stream_valid   is net net24833, on 64 patterns
   ECO spare_band_b7_flop joins the chain between u_csr.pre_byte_q\[1\]$_DFFE_PP_ and u_csr.pre_wr_addr_q\[0\]$_DFFE_PP_
   ECO spare_band_b5_flop joins the chain between u_capture.window_number_q\[7\]$_DFFE_PP_ and u_capture.window_number_q\[2\]$_DFFE_PP_
   ECO spare_band_b4_flop joins the chain between u_capture.window_number_q\[0\]$_DFFE_PP_ and u_capture.next_window_q\[3\]$_DFF_P_
   ECO 3 loads of eco2_clear_seen moved behind a spare buffer
   ECO 1 loads of eco2_offered_n moved behind a spare buffer
   ECO 1 loads of u_csr._0101_ moved behind a spare buffer
   ECO 1 loads of net24833 moved behind a spare buffer
   ECO 1 loads of eco2_clear_next_0 moved behind a spare buffer
   ECO 2 loads of eco2_status_clear_delay0 moved behind a spare buffer
   ECO clear hold 0.202 ns with 1 delay cells, estimated
   ECO wiring faults after the route: 0
   ECO 13 other nets moved by the router
   ECO 2 fill shapes beside new or moved wires removed; 277 added again
   ECO 4097 other nets with their capacitance moved by over 0.01 fF
   ECO 0 transition, load and fanout violations
   ECO 30 spare cells used, 68 nets routed again, 1 delay cells on the clear
   ECO 345 endpoints on paths through the change moved by over 10 ps
   ECO 0 other endpoints lost over 10 ps, at most 0.0 ps; 0 gained over it
   ECO violations 0, antenna nets 0

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
   * - STATUS write decode, strobe, data and reset into ``status_clear_q`` (``csr_clk``)
     - NAND and NOR gates of b6, b7 and the register pins' cluster, a mux of b6, the flop of b7
   * - the clear to the capture, about 700 um west
     - the buffer of b7 and a delay cell of b4
   * - set, keep and synchronized reset of the bit (``clk``, capture gate)
     - NAND of a7, NOR, mux, AND-OR, OR-AND and flop of b4
   * - the clear at its first ``clk`` edge only
     - flop, OR-AND and mux of b5
   * - capture gate enable with the clear and the cycle after it
     - AND-OR gates of a4 and b3
   * - STATUS read of bit 3
     - AND-OR of b8 and mux of the register pins' cluster
   * - branches over their transition or load limit
     - the buffers of a7, b1, b3, b4, b5, b6 and the register pins' cluster

The three flops take their clocks from leaves of the capture gate and of the register
block's gate, their scan input from the flop before them in a chain of the same gate's
leaves, and the scan enable of the flop after them. Chain 6 took both ``clk`` flops and
has 410 flops, and chain 7 took the ``csr_clk`` flop and has 409.

Trials
------

* On b1 the decode nets were tapped at their drivers, and nets that gained a pin lost all
  their wires. ``enable_q`` then took a 500 um branch from a small flop and 54 endpoints
  lost up to 1.1 ns. The stage now taps the copy of a net whose nearest pin is nearest
  the new load, and a net that only gains a pin keeps its wires.
* With the base's metal fill cleared around the change and drawn again, 57 endpoints off
  the change's paths moved by 10 to 29 ps. The router keeps to the existing fill, so the
  stage now keeps it and clears only shapes that a new wire runs over or beside: one.
* The remaining moves of 10 to 34 ps were on nets beside the new wires. The stage takes
  every net whose extracted capacitance changes by over 0.01 fF as beside the change,
  and counts the paths through such nets as the change's.
* A clear that acted at both ``clk`` edges of its ``csr_clk`` cycle could lose a set
  (review finding M5); the RTL patch and the stage add the seen flop and its gates.
* The first whole sign-off of the ECO failed its electrical check: 20 pins over the
  1 ns transition limit at ss (worst 2.43 ns at the read mux, on the bit's 800 um run
  from its flop), and the bit's flop over its load limit (186.8 fF against 115.4). The
  stage had checked hold and slack only. It now checks transition, load and fanout after
  extraction, and before routing moves the far loads of each such branch behind the
  spare buffer nearest its driver (six buffers, beside the one that drives the bit to the
  register block), or, on a net of the base, the
  change's own loads. It also takes the gates that load a weak net of the base from the
  cluster nearest that net's pin. The run was stopped before its DRC.
* The first search by function simulated one word of 64 half-and-half random patterns.
  Such patterns almost never hit a 12-bit decode, so the STATUS read select matched the
  complement of the ID select (``u_csr._0028_``), and STATUS[3] read 0. The ECO's
  extra bench runs on the layout netlist failed (``make eco2-check-ihp-held``: 7 of 7
  runs), while the IHP netlist of the RTL passed them. The search now takes every
  combination of up to 14 sources, and otherwise 36 words with shares of ones from 2%
  to 98%; the select is ``u_csr._0010_``, and all seven runs pass on the layout
  netlist with records equal to the IHP netlist's.

Sign-off
--------

The whole sign-off so12 (``signoff run signoff/rapd_compact_eco2.toml --record``, without
the release bars, since a recording run may not use them)::

   figures: ... synth_cells=21557 ... cell_area_um2=3.23e+05 wire_length_um=2.5126e+06 power_mw=80.411
            period_ns=12.5 setup_slack_ns=1.2194 hold_slack_ns=0.11015 ...
   SIGNOFF PASS rapd_compact_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base b3 (so11)
     - ECO 2 (so12)
     - goal
   * - setup slack at ss, ns
     - +1.222
     - +1.219
     - at least +1.212
   * - hold slack at ff, ns
     - +0.109
     - +0.110
     - at least +0.099
   * - power on the workload at tt, mW
     - 80.38
     - 80.41
     - 80.27 to 80.48
   * - static drop, worst rail
     - 0.030%
     - 0.030%
     - at most 0.0305%
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted (sign-off's count)
     - 
     - 89
     - at most 150

Frozen holds the base's layers, ports, pins, pin order and outline with no change.
Equivalence with the synthesis of the patched RTL and the RTL check pass, so the spare
cells' netlist computes the RTL's three new registers. DRC and LVS are clean. The
mutants of the patched copy are caught at 93.3% and 95% by the main bench alone, and
at 100% and 95% with the extra bench; survivor 108 is release 1.0's. The project's own
checks pass on the ECO layout (``make eco2-checks``): structure, shift through the
chains of 406 to 410 flops, four-state, the floorplan with the 30 spare cells in use,
the 55 records of the twelve runs and the 15 of the seven extra runs equal to the IHP
netlist's.
