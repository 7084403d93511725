b3: the base with spare cells to sign off
=========================================

b3 is b2 with ``cts(setup_margin)`` and ``route(setup_margin)`` at 1.0 ns in the base's
own settings (``flow/rapd_compact_spares.tcl``, which reads d3's settings first). Layout
d3 keeps its settings file and rebuilds byte for byte (``make compact13-layout``: the
netlist and DEFs of its final and ECO stages have the SHA-256 of release 1.3's run; the
GDS differs in its header's date only).

::

   [INFO CTS-0901]  Latency 4324.8 - 4426.9 ps, skew 102.0 ps
   STAGE route setup_wns_ns 0.508 setup_tns_ns 0.00 hold_wns_ns 0.112
   ROUTE violations 0, antenna nets 0
   STAGE eco setup_wns_ns 0.581 setup_tns_ns 0.00 hold_wns_ns 0.100

The flow's worst setup paths are ``test_mode`` paths that sign-off holds by case
analysis. Sign-off's slack, clocks and electrical checks (``--out build/signoff/s3_timing``)::

   figures: period_ns=12.5 setup_slack_ns=1.2219 hold_slack_ns=0.10899

.. list-table::
   :header-rows: 1

   * - figure
     - d3 (so9)
     - b1
     - b2
     - b3
   * - setup slack at ss, ns
     - +1.112
     - +1.002
     - +0.719
     - +1.222
   * - hold slack at ff, ns
     - +0.102
     - +0.111
     - +0.101
     - +0.109
   * - mean ``clk`` arrival ss / tt / ff, ns
     - 4.161 / 2.314 / 1.544
     - 4.544 / 2.529 / 1.678
     - 4.238 / 2.356 / 1.571
     - 4.236 / 2.353 / 1.569
   * - ``clk`` port register skew at ss (func), ns
     - 0.079
     - 0.120
     - 0.116
     - 0.079

In the capture mode every register counts as a port register, and there the spread is
0.421 ns against b2's 0.116 ns: with the larger margin the repair's last steps delay the
clocks of bank 1's read registers by up to 0.42 ns, within sign-off's 1.2 ns for that
mode.

Sign-off
--------

The whole sign-off so11 (``signoff run signoff/rapd_compact.toml --record``,
without the release bars, since a recording run may not use them)::

   figures: ... cell_area_um2=3.23e+05 wire_length_um=2.5031e+06 power_mw=80.376 period_ns=12.5
            setup_slack_ns=1.2219 hold_slack_ns=0.10899 timed_endpoints=26495 ...
   SIGNOFF PASS rapd_compact: 30 passed; not applicable: rebuilt, levels, faults, record

Structure, equivalence and crossings needed no entry for the spare cells. The power is
80.38 mW against d3's 79.72 mW and the goal's 81 mW: the 1.0 ns margins added 9,400 um2
of cells (3% of cell area), and the spare cells' leakage is in the figure. The static drop
is 0.030% on ``vssd1`` (0.543 mV) and 0.029% on ``vccd1``, as d3's. Mutants: 104 and 108
survive the main bench, as in every release since 1.0.
