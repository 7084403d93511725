Releases
========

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
