Releases
========

Release 1.8
-----------

A clean clone of commit 6bf3ed6, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``, with an empty ``HOME``, from 20:18 UTC on 2026-12-23. ``make signoff``
passed in 106 minutes, ``make handoff`` in 2 and ``make handoff-compare`` in 1. The test command ran in a second clean clone of the
same commit beside it, during the layouts, and passed in 8 minutes 54 seconds. Commits
after 6bf3ed6 change only documents, run records and make comments.

``make signoff`` rebuilt r12, ECO 1's layout, g3 and b3, and laid out lp4, g5 and b5 from
their patched copies. All three configurations passed with the release bars, with the
record within 2%; every figure printed equals that of so21, so22 and so20::

   SIGNOFF PASS rapd_lp: 31 passed; not applicable: rebuilt, levels, faults
      (power_mw=66.015 setup_slack_ns=1.0752 hold_slack_ns=0.10535; goals 17 of 17, record 19 of 19)
   SIGNOFF PASS rapd_100_eco4: 31 passed; not applicable: rebuilt, levels, faults
      (power_mw=93.239 setup_slack_ns=0.45091 hold_slack_ns=0.10161; goals 16 of 16, record 19 of 19)
   SIGNOFF PASS rapd_compact_eco4: 31 passed; not applicable: rebuilt, levels, faults
      (power_mw=76.853 setup_slack_ns=1.4151 hold_slack_ns=0.096612; goals 10 of 10, record 19 of 19)

The power breakdowns and the own checks passed on all three layouts, each planted fault
caught; among them::

   RTL RUNS lp_1.6: 3 of 3 runs fail, as they must      (and grade_1.6, compact_1.6)
   RTL RUNS lp: 3 of 3 runs pass, as they must          (and grade, compact)
   PORT CLOCKS PASS build/rapd_lp/eco/rapd.v: 14 ports, 13 clocked, 1 tied high, 0 failing, ...
   PASS SRAM estimate 17.514 mW, 55.1% under the base's 39.000 mW (at least 40%)
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed   (each layout)
   LATENCY CHECK PASS                                    (lp4 and g5 against r12)

The synthesized netlists, routed netlists and DEFs of lp4, g5 and b5 equal those of
so20 to so22's builds, and r12's, ECO 1's, g3's and b3's DEFs have the SHA-256 that this
file gives for the earlier releases, so the ECO stage's port pass and the derivative's
clock root changed no earlier layout.

``make handoff`` wrote the three packages, each with the SDC of each mode for each corner.
``make handoff-compare`` compared all 18 views of the three packages and passed on every
one; the largest difference from flat timing on any port but the resets is 10 ps::

   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   (the six views of rapd_lp, rapd_100_eco4 and rapd_compact_eco4 alike)

Release 1.7
-----------

A clean clone of commit 7701dff, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``, with an empty ``HOME``, from 10:48 UTC on 2026-12-23. ``make signoff``
passed in 80 minutes and ``make handoff`` in 1. ``make handoff-compare`` failed after
17 seconds, on the first package it compares. The test command ran beside it during the
layouts and passed in 7 minutes 47 seconds. Commits after 7701dff change only documents
and run records.

``make signoff`` rebuilt r12, ECO 1's layout, g3 and b3, and laid out lp3, g4 and b4 from
their patched copies. All three configurations passed with the release bars, with the
record within 2%; every figure printed equals that of so17, so18 and so19::

   SIGNOFF PASS rapd_lp: 31 passed; not applicable: rebuilt, levels, faults
      (power_mw=66.015 setup_slack_ns=1.0752 hold_slack_ns=0.10535; goals 17 of 17, record 19 of 19)
   SIGNOFF PASS rapd_100_eco4: 31 passed; not applicable: rebuilt, levels, faults
      (power_mw=93.239 setup_slack_ns=0.45091 hold_slack_ns=0.10161; goals 16 of 16, record 19 of 19)
   SIGNOFF PASS rapd_compact_eco4: 31 passed; not applicable: rebuilt, levels, faults
      (power_mw=76.823 setup_slack_ns=1.1825 hold_slack_ns=0.094764; goals 16 of 16, record 19 of 19)

The power breakdowns and the own checks passed on all three layouts, each planted fault
caught; among them::

   RTL RUNS lp_1.6: 3 of 3 runs fail, as they must      (and grade_1.6, compact_1.6)
   RTL RUNS lp: 3 of 3 runs pass, as they must          (and grade, compact)
   PASS  sky130 test=csr_reset_pulse_window: 9 records  (on each final netlist, with the other two runs)
   PORT CLOCKS PASS build/rapd_lp/eco/rapd.v: 14 ports, 13 clocked, 1 tied high, 0 failing, ...
   PASS SRAM estimate 17.514 mW, 55.1% under the base's 39.000 mW (at least 40%)
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed   (each layout; 7 held runs on b4)
   LATENCY CHECK PASS                                    (lp3 and g4 against r12)

The synthesized netlists and DEFs of lp3, g4 and b4 equal those of so17 to so19's builds,
and r12's, ECO 1's, g3's and b3's DEFs have the SHA-256 that this file gives for the
earlier releases, so the ECO stage's new repair changed no earlier layout.

``make handoff`` wrote the three packages. ``make handoff-compare`` failed on the first
of them, ``rapd_lp``'s shift view at tt, where ``scan_en``'s setup and hold slacks differ
from flat timing by -27 and +33 ps against the 25 ps bound::

   BEYOND  scan_en input setup: flat 31.996, top 31.969, top-flat -0.027 ns
   BEYOND  scan_en input hold: flat 0.623, top 0.656, top-flat +0.033 ns
   FAIL  444 port slacks compared, 2 beyond 25 ps, 2 known differences, 0 ports on one side only

The comparison stopped there, so the other views of ``rapd_lp`` and the packages of
``rapd_100_eco4`` and ``rapd_compact_eco4`` were not compared in this run.

Release 1.6
-----------

A clean clone of commit 2d61640, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``, with an empty ``HOME``. Synthesis and the layout stages ran on their
default four threads. All three targets passed, in 96 minutes together (20:41 to 22:16
UTC on 2026-12-22): ``make signoff`` took 93 minutes, ``make handoff`` 2 and ``make
handoff-compare`` 1. The test command ran beside it during the layouts. Commits after
2d61640 change only documents and run records.

``make signoff`` rebuilt r12, ECO 1, g3, b3, ECO 2 and the three ECO 3 layouts as in
release 1.5, synthesized the low-power revision's patched copy for sky130 and IHP, and
laid it out (lp2). All three configurations passed with the release bars, each with its
recorded figures within 2% of ``runs/signoff.csv``; every figure printed equals that of
so16 (``rapd_lp``), so8 (``rapd_100_eco3``) and so12 (``rapd_compact_eco3``)::

   signoff 1.6d: rapd_lp (block, sky130hd)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  slack        66 of 66 items passed, 348 s
   PASS  power        4 of 4 items passed, 397 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 649 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21690 ... power_mw=66.585 ... setup_slack_ns=1.5908 hold_slack_ns=0.086436 ...
   SIGNOFF PASS rapd_lp: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS rapd_100_eco3: 31 passed; not applicable: rebuilt, levels, faults    (power_mw=92.554 ... setup_slack_ns=0.47182 hold_slack_ns=0.098605)
   SIGNOFF PASS rapd_compact_eco3: 31 passed; not applicable: rebuilt, levels, faults (power_mw=80.411 ... setup_slack_ns=1.2194 hold_slack_ns=0.11015)

The power breakdowns and the project's own checks passed on all three layouts, each
planted fault caught; among them, on the revision::

   SCAN PASS 8 chains, 3289 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1493 edges
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   LATENCY CHECK PASS
   SRAM CLOCKS PASS build/rapd_lp/eco/rapd.v: 14 clock pins, 0 on the clk tree, 13 gated from it, 1 tied high
   PORT CLOCKS PASS build/rapd_lp/eco/rapd.v: 14 ports, 13 clocked, 1 tied high, 0 failing, 0 stops after a selected edge, 0 resets without a deselected edge
   SELECT-ONLY GATES: caught, see build/rapd_lp/own/port_clocks/fault/check/port_clocks.rpt
   PASS SRAM estimate 17.514 mW, 55.1% under the base's 39.000 mW (at least 40%)

``make handoff`` wrote the packages of ``rapd_lp``, ``rapd_100_eco3`` and
``rapd_compact_eco3``, and ``make handoff-compare`` passed on each at ss, tt and ff for the
functional and shift views (440 and 444 port slacks, none beyond 25 ps).

The rebuilt netlists and DEFs of r12, ECO 1, g3, b3, ECO 2 and the three ECO 3 layouts
have the SHA-256 given in Release 1.2, 1.4 and 1.5, all seventeen files byte for byte, so
release 1.5's layouts are the released ones. ``make signoff-1.5`` itself was not run for
this release. The revision's files, the DEF equal to that of so16's build::

   a9258bb9a013b4dfee335b9406e95f69d3cb5ba0fd218a6749d7552ba1b6cea5  build/rapd_lp/synth/rapd.v
   d42bf0a62a26818f9f0ee690ab0d52c952032beb11153c832ef67d721cf64c68  build/rapd_lp/ihp/rapd.v
   ab54f29f24d49abab6cc0ef20d5eebe1cd598f8094a550a1f9c55291a44b4ca9  build/rapd_lp/eco/rapd.def
   58419bcaf891dd89c1eb81674ee8c860cd772c4b50f62dc77f1fc129899383b4  build/rapd_lp/eco/rapd.v

Release 1.5
-----------

A clean clone of commit d4e01f7, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``, with an empty ``HOME``. Synthesis and the layout stages ran on their
default four threads. All three targets passed, in 190 minutes together (11:30 to 14:40
UTC on 2026-12-22): ``make signoff`` took 176 minutes, of which the layouts from
synthesis to GDS took 17, the three sign-offs one after the other 121 (44, 44 and 33,
each ending with the DRC deck) and the project's own checks on the three layouts 38;
``make handoff`` took 3 minutes and ``make handoff-compare`` 2. The test command ran
beside it during the own checks. Commits after d4e01f7 change only documents.

``make signoff`` rebuilt r12, the ECO 1 stage on it, the 100 MHz grade (layout g3), the
compact derivative's base with spare cells (layout b3) and ECO 2 on it (layout m1) from
synthesis, patched the three ECO 3 copies and synthesized them, and ran ECO 3's stage on
ECO 1, g3 and ECO 2 (layout e3). All three configurations passed with the release bars,
with the 19 recorded figures of each within 2% of ``runs/signoff.csv``; every figure
printed equals that of so7 (``rapd_eco3``), so8 (``rapd_100_eco3``) and so12
(``rapd_compact_eco3``) to its last digit::

   signoff 1.6d: rapd_eco3 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 3 s
   PASS  frozen       5 of 5 items passed, 375 s
   PASS  slack        66 of 66 items passed, 399 s
   PASS  lvs          12 of 12 items passed, 1609 s
   PASS  drc          3 of 3 items passed, 2654 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21516 ... power_mw=74.248 ... setup_slack_ns=1.8684 hold_slack_ns=0.10535 ...
   SIGNOFF PASS rapd_eco3: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_100_eco3 (block, sky130hd)
   PASS  frozen       5 of 5 items passed, 403 s
   PASS  drc          3 of 3 items passed, 2617 s
   PASS  goals        26 of 26 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=23115 ... power_mw=92.554 ... setup_slack_ns=0.47182 hold_slack_ns=0.098605 ...
   SIGNOFF PASS rapd_100_eco3: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_compact_eco3 (block, sky130hd)
   PASS  frozen       5 of 5 items passed, 286 s
   PASS  drc          3 of 3 items passed, 1957 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21557 ... power_mw=80.411 ... setup_slack_ns=1.2194 hold_slack_ns=0.11015 ...
   SIGNOFF PASS rapd_compact_eco3: 31 passed; not applicable: rebuilt, levels, faults

Each configuration's ``[frozen]`` items (base layers, ports, pins, pin order, outline)
found no change against its base's routed DEF, and its goals passed: no cell added,
removed, resized or moved, one net rerouted, the tie net named in the configuration,
and setup, hold and power equal to the base's.

The project's own checks passed on all three layouts, each planted fault caught; among
them, on the three ECO 3 netlists and DEFs::

   SRAM CLOCKS PASS build/rapd_eco3/rapd.v: 14 clock pins, 13 on the clk tree, 1 tied high
   SRAM CLOCKS FAULTS ALL CAUGHT
   REROUTED PASS: only net24770 differs from the base
   SRAM CLOCKS PASS build/rapd_100_eco3/rapd.v: 14 clock pins, 13 on the clk tree, 1 tied high
   REROUTED PASS: only net23402 differs from the base
   LATENCY CHECK PASS
   SRAM CLOCKS PASS build/rapd_compact_eco3/rapd.v: 14 clock pins, 13 on the clk tree, 1 tied high
   REROUTED PASS: only net29306 differs from the base

and the structure, scan shift with the SRAM select watch (13 selects at 1 at 1,484
edges on both grades, 1,487 on the derivative), four-state, floorplan, IHP record (55
records of the 12 runs on each, 15 of ECO 2's 7 extra runs on the derivative) and IHP
enable checks, as in release 1.4's run. The grade's latency check compares the ECO 3
layout's arrivals with r12's.

``make handoff`` wrote the three packages, each after its view check passed::

   build/rapd_eco3/handoff/manifest.tsv: 80 MHz, release 1.5, 38 files, 294.9 MB, commit d4e01f71d64bca186d9577853bdbf88144c0b637
   build/rapd_100_eco3/handoff/manifest.tsv: 100 MHz, release 1.5, 38 files, 308.4 MB, commit d4e01f71d64bca186d9577853bdbf88144c0b637
   build/rapd_compact_eco3/handoff/manifest.tsv: 80 MHz, release 1.5, 38 files, 294.8 MB, commit d4e01f71d64bca186d9577853bdbf88144c0b637

``make handoff-compare`` compared each package's functional and shift views with flat
timing of its layout at every corner, without derate, and every comparison passed, for
each of the three packages::

   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   tt_025C_1v80: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   ff_n40C_1v95: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift ss_100C_1v60: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift ff_n40C_1v95: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

The rebuilt netlists and DEFs of r12, ECO 1, g3, b3 and ECO 2 have the SHA-256 given in
Release 1.2 and Release 1.4 below, all eleven files byte for byte, so the release 1.4
layouts under ECO 3 are the released ones. ``make signoff-1.4`` itself was not run for
this release. The SHA-256 of the ECO 3 layouts::

   d17697c93f084434411d7bd62b140cdd03c3925a58ad70ea4783ff0f9a4dc8f3  build/rapd_eco3/rapd.def
   57964548638a0249017a06777be0a90d0053dd3fd5608bae4e6438f2c9b9472b  build/rapd_eco3/rapd.v
   61d42504e8847c1524bb9c363188b667d1d7792b6af475ca0748e68174aec36e  build/rapd_100_eco3/rapd.def
   9724b8d71783a5218c66bd2ceb83198e366aac641c6772d13d553d1f4e3bd9de  build/rapd_100_eco3/rapd.v
   ec10a6b5d54aa6311a466e28b2f93b9b68f2acc8765318fad5439543e89316c3  build/rapd_compact_eco3/rapd.def
   52b5cd130743f3f42fdff752d71bb3793ffac4b929b6d2f339f725c6f7602451  build/rapd_compact_eco3/rapd.v

Not run here: ``make signoff-1.4``, ``make signoff-1.3``, and the project's equivalence of
the derivative's gate copies (``make compact-equivalence``), which ends undecided (run
record d3).

Release 1.4
-----------

A clean clone of commit d5c1d36, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``. Synthesis and the layout stages ran on their default four threads.
All three targets passed, in 207 minutes together (02:00 to 05:27 UTC on 2026-12-22):
``make signoff`` took 202 minutes, in which the four sign-offs ran one after the other,
each ending with the DRC deck, and the project's own checks on the four layouts ran
after them; ``make handoff`` took 2.5 minutes and ``make handoff-compare`` 2. The test
command ran beside it twice in its first half hour. Commits after d5c1d36 change only
documents.

``make signoff`` rebuilt r12, the ECO 1 stage on it, the 100 MHz grade (layout g3), the
compact derivative's base with spare cells (layout b3) and ECO 2's metal-only stage on
it (layout m1) from synthesis. All four configurations passed with the release bars,
with the 19 recorded figures of each within 2% of ``runs/signoff.csv``. Every figure
printed equals that of release 1.3's run (``rapd_eco1``, ``rapd_100``) or of runs so11
(``rapd_compact``) and so12 (``rapd_compact_eco2``) to its last digit::

   signoff 1.6d: rapd_eco1 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 439 s
   PASS  slack        66 of 66 items passed, 460 s
   PASS  lvs          12 of 12 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 2324 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=74.248 ... setup_slack_ns=1.8684 hold_slack_ns=0.10535 ...
   SIGNOFF PASS rapd_eco1: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_100 (block, sky130hd)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 338 s
   PASS  slack        66 of 66 items passed, 848 s
   PASS  drc          3 of 3 items passed, 2508 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=92.554 period_ns=10 setup_slack_ns=0.47182 hold_slack_ns=0.098605 ...
   SIGNOFF PASS rapd_100: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_compact (block, sky130hd)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  frozen       2 of 2 items passed, 293 s
   PASS  slack        66 of 66 items passed, 540 s
   PASS  power        4 of 4 items passed, 769 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  lvs          12 of 12 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21516 die_area_um2=3.1883e+06 core_area_um2=3.089e+06 cell_area_um2=3.23e+05
            wire_length_um=2.5031e+06 power_mw=80.376 period_ns=12.5 setup_slack_ns=1.2219 hold_slack_ns=0.10899 ...
   SIGNOFF PASS rapd_compact: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_compact_eco2 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 3 s
   PASS  frozen       5 of 5 items passed, 274 s
   PASS  bench        16 of 16 items passed, 426 s
   PASS  slack        66 of 66 items passed, 660 s
   PASS  equiv        6 of 6 items passed, 741 s
   PASS  rtl          6 of 6 items passed, 776 s
   PASS  lvs          12 of 12 items passed, 1182 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1900 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21557 die_area_um2=3.1883e+06 core_area_um2=3.089e+06 cell_area_um2=3.23e+05
            wire_length_um=2.5126e+06 power_mw=80.411 period_ns=12.5 setup_slack_ns=1.2194 hold_slack_ns=0.11015 ...
   SIGNOFF PASS rapd_compact_eco2: 31 passed; not applicable: rebuilt, levels, faults

All four reports give ``"release": true`` and an empty ``not_run`` list. The base's goals
(die area, bench cycles, the six mean clock arrivals and power) passed with so11's
figures. ECO 2's [frozen] items (base layers, ports, pins, pin order, outline) found 0
changes, and its 19 goals passed with so12's figures: 0 cells added, removed, resized or
moved, 89 nets rerouted (at most 150), setup +1.2194 ns (at least +1.212), hold
+0.11015 ns (at least +0.099), power 80.411 mW (80.27 to 80.48), drop 0.030% (at most
0.0305%). ECO 2's sign-off took 32 minutes against so12's 80, since its bench now
compiles in minutes (``doc/release.rst``, Bench runs of ECO 2).

The project's own checks passed on all four layouts, each planted fault caught. On the
base and on the ECO layout::

   STRUCTURE PASS build/rapd_eco1/synth/rapd.v
   SPARES 32 idle spare flops left out of 32, 0 in use kept
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1484 edges, simulation 1 s
   XPROP PASS 2 netlists
   PASS  spare_count   32 clusters ...; 416 spare cells, 1.36% of the 30576 placed cells ...
   PASS  spare_fixed   all 416 spare cells FIXED, the cells of a cluster at most 27.4 um apart (at most 60)
   FLOORPLAN CHECK PASS
   FLOORPLAN FAULTS ALL CAUGHT
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)

   STRUCTURE PASS build/rapd_compact_eco2/synth/rapd.v
   STRUCTURE PASS build/rapd_compact_eco2/ihp/rapd.v
   SPARES 29 idle spare flops left out of 32, 3 in use kept
   SCAN PASS 8 chains, 3267 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1487 edges, simulation 1 s
   XPROP PASS 2 netlists
   PASS  spare_ties    698 inputs of the spare cells on their cluster's tie net ...; 30 cells in use ...
   FLOORPLAN CHECK PASS
   FLOORPLAN FAULTS ALL CAUGHT
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   IHP PASS 7 runs, 15 records compared, 0 runs differ or failed (ihp against sky130)
   spare cells used: 30
   nets routed again: 68

The last two lines are the ECO stage's own counts (the nets that it routes; sign-off's
89 also counts the nets that the router moved beside them). On the ECO layout of r12 and
on the grade's, the lines of release 1.3's run, with ``ENABLES PASS`` and ``LATENCY
CHECK PASS``.

``make handoff`` wrote the three packages, each after its view check passed::

   build/rapd_eco1/handoff/manifest.tsv: 80 MHz, release 1.1, 38 files, 294.9 MB, commit d5c1d363b715a7ef401e2a435ecce874f30b3893
   build/rapd_100/handoff/manifest.tsv: 100 MHz, release 1.2, 38 files, 308.4 MB, commit d5c1d363b715a7ef401e2a435ecce874f30b3893
   build/rapd_compact_eco2/handoff/manifest.tsv: 80 MHz, release 1.4, 38 files, 294.8 MB, commit d5c1d363b715a7ef401e2a435ecce874f30b3893

``make handoff-compare`` compared each package's functional and shift views with flat
timing of its layout at every corner, without derate, and every comparison passed; for
the derivative with ECO 2::

   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   tt_025C_1v80: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   ff_n40C_1v95: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift ss_100C_1v60: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift ff_n40C_1v95: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

The rebuilt netlists and DEFs of r12, ECO 1 and g3 are byte for byte those of release
1.2's and 1.3's runs (the SHA-256 in Release 1.2 and Release 1.3), so ``make signoff`` of release 1.4
rebuilds the released layouts as released. The base's and the ECO layout's DEFs and
netlists are those of runs so11 and so12::

   7a9bba42577fc4e00d58170f1c01f20b4d6cdbc34c933679f738facca44e107f  build/rapd_compact/eco/rapd.def
   ec0b7ed640c4b4717c959b7cf8677387e54cda5fcedab53cfccc74c8934312e3  build/rapd_compact/eco/rapd.v
   fc79a58cd5bc666295df4ab60a2fc14e89261db2d5bcb5370bc4b1aefc888b91  build/rapd_compact_eco2/eco/rapd.def
   452e0df2cca51be143068ba38e8a894008c4280eb0771adce3e9c482eed82179  build/rapd_compact_eco2/eco/rapd.v

Not run here: the project's equivalence of the derivative's gate copies (``make
compact-equivalence``), which ends undecided (run record d3), and ``make
signoff-1.3``, which rebuilds layout d3 (``doc/release.rst``, Release 1.3's layout and
the record).

Release 1.3
-----------

A clean clone of commit 21ef1d0, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``. Synthesis and the layout stages ran on their default four threads.
All three targets passed, in 172 minutes together (16:23 to 19:15 UTC on 2026-12-21):
``make signoff`` took 166 minutes, in which the three sign-offs ran one after the other,
each ending with the DRC deck, and the project's own checks on the three layouts ran
after them; ``make handoff`` took 3 minutes and ``make handoff-compare`` 2.5. Other
runs shared the machine for the first hour.

``make signoff`` rebuilt r12, the ECO 1 stage on it, the 100 MHz grade (layout g3) and
the compact derivative (layout d3) from synthesis. All three configurations passed with
the release bars, with the 19 recorded figures of each within 2% of ``runs/signoff.csv``.
Every figure printed equals that of release 1.2's run (``rapd_eco1``, ``rapd_100``) or of
run so9 (``rapd_compact``) to its last digit::

   signoff 1.6d: rapd_eco1 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 366 s
   PASS  slack        66 of 66 items passed, 469 s
   PASS  lvs          12 of 12 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 2422 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=74.248 ... setup_slack_ns=1.8684 hold_slack_ns=0.10535 ...
   SIGNOFF PASS rapd_eco1: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_100 (block, sky130hd)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 305 s
   PASS  slack        66 of 66 items passed, 453 s
   PASS  drc          3 of 3 items passed, 2532 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=92.554 period_ns=10 setup_slack_ns=0.47182 hold_slack_ns=0.098605 ...
   SIGNOFF PASS rapd_100: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_compact (block, sky130hd)
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       2 of 2 items passed, 336 s
   PASS  slack        66 of 66 items passed, 747 s
   PASS  clocks       24 of 24 items passed, 824 s
   PASS  power        4 of 4 items passed, 864 s
   PASS  ir           2 of 2 items passed, 947 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  lvs          12 of 12 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1958 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21516 die_area_um2=3.1883e+06 core_area_um2=3.089e+06 cell_area_um2=3.1457e+05
            wire_length_um=2.5163e+06 power_mw=79.718 period_ns=12.5 setup_slack_ns=1.1122 hold_slack_ns=0.10218 ...
   SIGNOFF PASS rapd_compact: 31 passed; not applicable: rebuilt, levels, faults

All three reports give ``"release": true`` and an empty ``not_run`` list. The
derivative's goals (die area, bench cycles, the six mean clock arrivals and power)
passed with the figures of so9.

The project's own checks passed on all three layouts, each planted fault caught. On the
derivative's layout::

   STRUCTURE PASS build/rapd_eco1/synth/rapd.v
   STRUCTURE PASS build/rapd_eco1/ihp/rapd.v
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1484 edges, simulation 2 s
   XPROP PASS 2 netlists
   PASS  derived_die        die 2282.41 x 1396.90 um from (0.00 0.00); r12 2282.41 x 1755.70 less 13 x 27.6 um is 2282.41 x 1396.90; area 3188299 um2 (3.188 mm2) ...
   PASS  north_pins         all 228 signal pins at r12's x (to 0.005 um) on met2 with r12's shapes, 1.00 um from the north edge as in r12, in r12's order west to east
   PASS  met5_straps        PINS 49 vccd1, 49 vssd1; SPECIALNETS 49 vccd1, 49 vssd1: 1.60 um wide, die edge to edge, each at r12's place of its net from the south edge and from the north edge ...
   PASS  met4_tracks        109 straps over the logic band ...; 273 of the band's 2459 met4 tracks (pitch 0.92 um) taken, 11.1% (at most 11.2%) ...
   FLOORPLAN CHECK PASS
   FLOORPLAN FAULTS ALL CAUGHT
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   LATENCY clk ss registers 312 mean 4.111 min 4.013 max 4.122 all_registers 3097 all_mean 4.105 ns

On the ECO layout and the grade's, the lines of release 1.2's run below, with
``ENABLES PASS`` and ``LATENCY CHECK PASS``.

``make handoff`` wrote the three packages, each after its view check passed::

   build/rapd_eco1/handoff/manifest.tsv: 80 MHz, release 1.1, 38 files, 294.9 MB, commit 21ef1d0f53d1795d5cd3e2dd0e313574ff0c0d84
   build/rapd_100/handoff/manifest.tsv: 100 MHz, release 1.2, 38 files, 308.4 MB, commit 21ef1d0f53d1795d5cd3e2dd0e313574ff0c0d84
   build/rapd_compact/handoff/manifest.tsv: 80 MHz, release 1.3, 38 files, 293.7 MB, commit 21ef1d0f53d1795d5cd3e2dd0e313574ff0c0d84

The derivative's manifest header names its configuration, ``rapd_compact``. ``make
handoff-compare`` compared each package's functional and shift views with flat timing of
its layout at every corner, without derate, and every comparison passed, for the
derivative as for the grades::

   ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   tt_025C_1v80: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   ff_n40C_1v95: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift ss_100C_1v60: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift tt_025C_1v80: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   shift ff_n40C_1v95: PASS  444 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

The known differences are the reset inputs' bounds, as in ``runs/handoff.rst``.

The rebuilt netlists and DEFs of r12, ECO 1 and g3 are byte for byte those of release
1.2's run (the SHA-256 below, in Release 1.2), so ``make signoff`` of release 1.3
rebuilds the released layouts as released. The derivative's DEF and netlist are those
of run so9::

   632a8c9eec21f7aa492fb511981ae8ac73a48984ae4dc41ea73c1a9bf01bee6e  build/rapd_eco1/synth/rapd.v
   9b42657dfd6ea0863ad56926d3a0c013ee2c13875917587a0e791588fe345fa2  build/rapd_compact/eco/rapd.def
   2ffbc66e9d9add17d7281fdfeebf597113584dd82fc57edd492279830e070076  build/rapd_compact/eco/rapd.v

Not run here: the project's equivalence of the derivative's gate copies (``make
compact-equivalence``), which ends undecided (run record d3).

Release 1.2
-----------

A clean clone of commit a6ae025, with no ``build/`` folder, beside the specification's
lock, ran ``make signoff SIGNOFF_JOBS=10``, then ``make handoff`` and ``make
handoff-compare``. Synthesis and the layout stages ran on their default four threads.
All three targets passed, in 109 minutes together (10:25 to 12:14 UTC on 2026-12-21):
``make signoff`` took 105 minutes, in which the two sign-offs ran one after the other,
34 and 41 minutes, each ending with the DRC deck; ``make handoff`` took 2 minutes and
``make handoff-compare`` 1.5.

``make signoff`` rebuilt r12, the ECO 1 stage on it and the 100 MHz grade (layout g3)
from synthesis. Both configurations passed with the release bars, with all 19
recorded figures of each within 2% of ``runs/signoff.csv``; every figure printed equals
that of release 1.1 (``rapd_eco1``) and of run so8 (``rapd_100``) to its last digit::

   signoff 1.6d: rapd_eco1 (block, sky130hd)
   PASS  lock         2 of 2 items passed, 3 s
   PASS  frozen       8 of 8 items passed, 351 s
   PASS  slack        66 of 66 items passed, 360 s
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  lvs          12 of 12 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 2056 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21516 ... cell_area_um2=3.0696e+05 ... power_mw=74.248
            period_ns=12.5 setup_slack_ns=1.8684 hold_slack_ns=0.10535 ...
   SIGNOFF PASS rapd_eco1: 31 passed; not applicable: rebuilt, levels, faults

   signoff 1.6d: rapd_100 (block, sky130hd)
   PASS  lock         3 of 3 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 302 s
   PASS  slack        66 of 66 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  lvs          12 of 12 items passed, 1400 s
   PASS  drc          3 of 3 items passed, 2459 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=23115 ... cell_area_um2=3.0411e+05 ... power_mw=92.554
            period_ns=10 setup_slack_ns=0.47182 hold_slack_ns=0.098605 ...
   SIGNOFF PASS rapd_100: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``"release": true`` and an empty ``not_run`` list. The lock check
ran and passed for both (run so8 had no lock beside it and counted 30 checks).

The project's own checks passed on both layouts. On the ECO layout::

   STRUCTURE PASS build/rapd_eco1/synth/rapd.v
   STRUCTURE PASS build/rapd_eco1/ihp/rapd.v
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1484 edges, simulation 1 s
   XPROP PASS 2 netlists
   FLOORPLAN CHECK PASS
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   ENABLES PASS 12 memory enables and 12 BIST enables of 7 macros, 0 not proved, build/rapd_eco1/ihp/rapd.v

On the 100 MHz grade's layout::

   STRUCTURE PASS build/rapd_100/synth/rapd.v
   STRUCTURE PASS build/rapd_eco1/ihp/rapd.v
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1484 edges, simulation 1 s
   XPROP PASS 2 netlists
   PASS  same_outline       die (0.00 0.00) (2282.41 1755.70) um as in the reference
   PASS  same_pins          230 pins as in the reference: names, layers, shapes, places and order of 228 signal pins, 2 supply pins with 372 shapes
   PASS  same_macros        7 macros at the reference's places and orientations
   FLOORPLAN CHECK PASS
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   PASS  clk      ss port registers  3.889 ns, reference 3.848 ns, difference +0.041 (at most 0.25)
   PASS  csr_clk  ss port registers  1.728 ns, reference 1.753 ns, difference -0.025 (at most 0.25)
   PASS  clk      tt port registers  2.125 ns, reference 2.106 ns, difference +0.019 (at most 0.25)
   LATENCY CHECK PASS

Each check's planted faults were caught, as in its own record. The latency check
compares against r12 as this run rebuilt it (3.848, 2.106 and 1.404 ns for clk at the
port registers at ss, tt and ff); the sign-off goals compare the clocks check's
arrival at the registers with so5's (3.870, 2.136 and 1.426 ns for clk), and passed.

``make handoff`` wrote both packages, each after its view check passed (43 checks, 17
planted faults caught)::

   build/rapd_eco1/handoff/manifest.tsv: 80 MHz, release 1.1, 38 files, 294.9 MB, commit a6ae025e1f0333c20290aacea96849f55be05d4f
   build/rapd_100/handoff/manifest.tsv: 100 MHz, release 1.2, 38 files, 308.4 MB, commit a6ae025e1f0333c20290aacea96849f55be05d4f

The grade's views read setup slack 0.791, 2.131 and 2.649 ns and hold slack 0.697,
0.304 and 0.161 ns at ss, tt and ff, the figures of the package in ``runs/handoff.rst``.
``make handoff-compare`` compared each grade's functional view with flat timing of its
layout at every corner, without derate::

   80 MHz  ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   80 MHz  tt_025C_1v80: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   80 MHz  ff_n40C_1v95: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   100 MHz ss_100C_1v60: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   100 MHz tt_025C_1v80: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only
   100 MHz ff_n40C_1v95: PASS  440 port slacks compared, 0 beyond 25 ps, 2 known differences, 0 ports on one side only

The two known differences are the reset inputs' setup bounds, as in ``runs/handoff.rst``
(``rst_n`` +2.384 ns and ``csr_rst_n`` +1.548 ns at ss for the grade). The shift views
were not compared in this run; the rules that compare them were added afterwards and
run on this run's packages (``runs/handoff.rst``, Shift views against flat timing).

The folder that built so8 and release 1.1 was not kept, so after the run the layouts
behind them were rebuilt from their own commits, each in a clean clone with no
``build/`` folder on four threads: commit 7a9ce38 (release 1.1) with ``make eco
eco-synth eco-layout`` in 5 minutes, and commit c21d5de (the flow that built g3 for
so8) with ``make grade-eco`` in 4 minutes. The synthesized netlists, r12's ECO-stage
DEF, the ECO 1 netlist and DEF, and the grade's ECO-stage DEF of both rebuilds are byte
for byte those of this release run, so ``make signoff`` of release 1.2 rebuilds r12,
ECO 1 and g3 as released. The SHA-256 of the rebuilt files, the same in all three
builds::

   7d7f922a16abde2726659c8857238dfee33043b543ba511622b2e685650bcd34  build/rapd/synth/rapd.v
   ee7314e840c437541b7fd391f49c43c16204c506e10bdccafbea056fc2045893  build/rapd/eco/rapd.def
   141ad0cfa430231f542529b1868e204db970cdbd5a0efcd8b51841764790c6bc  build/rapd_eco1/rapd.v
   13a820f55af9603a5bcc6af051c4835250648b9e353d71e52f3feb9d53ba7769  build/rapd_eco1/rapd.def
   60e2ed20a35e50b24fe39ce9a315c16aed45e1201872bd2bc51a38539857f5f9  build/rapd_100/synth/rapd.v
   d25e7bde4d2e26b3bc488a6d1957589c9652aee9c362ec54804552343e42c59d  build/rapd_100/eco/rapd.def

Release 1.1
-----------

A clean clone of commit 7a9ce38, with no ``build/`` folder, ran ``make signoff
SIGNOFF_JOBS=10`` and then ``make handoff``. Synthesis and the layout stages ran on
their default four threads. Both targets passed, in 110 minutes together; the two
sign-offs ran one after the other, 41 and 44 minutes, most of each the DRC deck.

The synthesized netlist and the DEF of r12's ECO stage were byte for byte those of the
release 1.0 run, and the patched netlist, the ECO 1 netlist and its DEF byte for byte
those of run so7. Both configurations passed with the release bars, each with every
recorded figure within 2% of ``runs/signoff.csv``::

   signoff 1.6d: rapd (block, sky130hd)
   PASS  lock         2 of 2 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2477 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21438 ... cell_area_um2=3.0688e+05 ... power_mw=74.244
            setup_slack_ns=1.8688 hold_slack_ns=0.10637 ...
   SIGNOFF PASS rapd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: rapd_eco1 (block, sky130hd)
   PASS  lock         1 of 1 items passed, 3 s
   PASS  frozen       8 of 8 items passed, 358 s
   PASS  slack        66 of 66 items passed, 873 s
   PASS  drc          3 of 3 items passed, 2640 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21516 ... cell_area_um2=3.0696e+05 ... power_mw=74.248
            setup_slack_ns=1.8684 hold_slack_ns=0.10535 ...
   SIGNOFF PASS rapd_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``"release": true`` and leave nothing out. The clone stood beside
the specification's lock, so the lock check ran and passed for both.

The project's own checks passed on both layouts::

   STRUCTURE PASS build/rapd/synth/rapd.v
   STRUCTURE PASS build/rapd/ihp/rapd.v
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, shift 1 s
   XPROP PASS 2 netlists
   FLOORPLAN CHECK PASS
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   STRUCTURE PASS build/rapd_eco1/synth/rapd.v
   STRUCTURE PASS build/rapd_eco1/ihp/rapd.v
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, 13 SRAM selects (1 tied high left out) at 1484 edges, simulation 1 s
   FAULT netlist build/rapd/eco/rapd.v: caught, selected in shift 665 of 665 edges; unload 408 of 409 edges; load 406 of 409 edges
   XPROP PASS 2 netlists
   FLOORPLAN CHECK PASS
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)
   ENABLES PASS 12 memory enables and 12 BIST enables of 7 macros, 0 not proved, build/rapd_eco1/ihp/rapd.v

``make handoff`` wrote the package of release 1.1 from the ECO database, checked the
views (43 checks, 17 planted faults caught) and wrote a manifest of 38 files that names
commit 7a9ce38 with no local changes.

Release 1.0
-----------

A clean clone of commit d778e38, with no ``build/`` folder, ran ``make signoff
SIGNOFF_JOBS=10`` and then ``make handoff``. Synthesis and the layout stages ran on
their default four threads. Both targets passed, in 50 minutes together, most of it
sign-off's DRC deck (38 minutes, in parallel with the rest).

The synthesized netlist and the ECO stage's DEF were byte for byte those of run so5
(layout r12), and sign-off with the release bars passed every check, with all 19
recorded figures within 2% of ``runs/signoff.csv``::

   PASS  slack        45 of 45 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  lvs          12 of 12 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2298 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=21438 die_area_um2=4.0072e+06 cell_area_um2=3.0688e+05 power_mw=74.244
            setup_slack_ns=1.8688 hold_slack_ns=0.10637 ...
   SIGNOFF PASS rapd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report gives ``"release": true`` and nothing left out. The lock check found nothing
to compare the limits with in the clone and was not applicable; run so5, in the
workspace, passed it.

The project's own checks, run by ``make signoff`` after sign-off, passed::

   STRUCTURE PASS build/rapd/synth/rapd.v
   STRUCTURE PASS build/rapd/ihp/rapd.v
   SCAN PASS 8 chains, 3264 registers, 1 lockup latches, shift 1 s
   XPROP PASS 2 netlists
   FLOORPLAN CHECK PASS
   IHP PASS 12 runs, 55 records compared, 0 runs differ or failed (ihp against sky130)

``make handoff`` wrote the package of the release note, checked the views (43 checks,
17 planted faults caught) and wrote a manifest of 38 files that names commit d778e38
with no local changes.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/signoff.csv (so5)
     - release run
   * - setup slack, ss
     - +1.86881 ns
     - +1.8688 ns
   * - hold slack, ff
     - +0.106374 ns
     - +0.10637 ns
   * - power, workload at tt
     - 74.2438 mW
     - 74.244 mW
   * - cell area
     - 306,878 um2
     - 306,880 um2
   * - synthesized cells
     - 21,438
     - 21,438
   * - die area
     - 4,007,230 um2
     - 4,007,200 um2
   * - iteration, window
     - 16,578, 67,666 cycles
     - 16,578, 67,666 cycles

The test command ``.ci/run`` passed on a clean clone of commit 4281785 (the same flow and
bench; later commits changed documents, run records and ``runs/signoff.csv`` only) with
an empty ``HOME`` in 32.5 minutes,
while runs so5 and this release run shared the machine, and in 29 minutes on a clean
clone of 36754a6 on an idle machine, 26 of them in the mutant check, which now also runs
the extra bench. With that check on eight jobs (commit 8b8ccf2) it passed on a clean
clone of 8b8ccf2 with an empty ``HOME`` in 19 minutes.

Commits after d778e38 change documents, run records, the tools' README and the job count
of the CI target only.
