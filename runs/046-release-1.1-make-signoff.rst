046: release 1.1, make signoff from a clean clone
=================================================

``make signoff`` ran uninterrupted in a fresh clone of commit ``5228a9f``
with an empty build folder, beside the locked limits, from 00:53 to 04:10 (197
minutes wall clock, 1,045 minutes of processor time). It rebuilt both levels
to GDS from the RTL, applied the slice unit's ECO to the released routed top,
ran the sign-off command on the partition, the released top and the ECO's top
in turn, then the project's checks on the released layouts and on the ECO's
layout, the ECO's utilization and jump-latency targets, and the released
design's jump-latency bench. Make ended with status 0. The verdicts:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 31 passed; not applicable: frozen, rebuilt, faults
   ofp_top_eco: SIGNOFF PASS ofp_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO's run passed its ``frozen`` check (6 of 6 items), ``levels`` (on the
partition's run in the same build), its 9 goals and ``record`` (18 of 18
figures equal to those recorded from run 044). Its figures line:

::

   figures: bench_mevents_per_s=100 bench_latency_cycles=29 bench_latency_jump_cycles=32
   synth_cells=35476 die_area_um2=1.2599e+07 core_area_um2=2.0067e+06 cell_area_um2=7.6126e+05
   wire_length_um=2.7877e+06 power_mw=196.16 period_ns=10 setup_slack_ns=0.37404
   hold_slack_ns=0.095076 timed_endpoints=46395 exceptions=11 excepted_endpoints=1828
   max_delays_ns=10

Layouts. The final DEFs of the partition (sha256 ``94226293...``), of the
released top (``5288c63a...``) and of the ECO's top (``58a3c540...``) are byte
for byte those of runs 043 to 045, so the released database rebuilds unchanged
and the ECO repeats exactly.

.. list-table::
   :header-rows: 1

   * - Check
     - Released layouts
     - ECO's layout
   * - Sign-off
     - partition 30 passed, setup +1.640 ns, hold +0.127 ns; top 31 passed,
       setup +1.516 ns, hold +0.094 ns
     - 32 passed, setup +0.374 ns at slow, hold +0.095 ns at fast, 196.16 mW
   * - Flat timing, top with its partitions
     - pass, every mode at slow and fast
     - pass, every mode at slow and fast: setup +0.373 ns (func and parked,
       slow), hold +0.095 ns (parked, fast)
   * - Scan shift, chain table, capture
     - pass
     - pass: 12 chains read back against the netlist, shift and capture with
       0 wrong bits
   * - Four-state reset, RTL and netlist
     - pass, 31 passed and 0 failed in each run
     - pass
   * - Power-down simulation, and its three disturbed cases
     - pass, 168 partition input pins low while off; each disturbed case
       fails as it must
     - pass, 8 tensors match the model; each disturbed case fails as it must
   * - Hand-off views
     - built and read back, corner SPEF within 20 ps of sign-off
     - built and read back, corner SPEF within 20 ps of sign-off
   * - Fault bench, partition-pin bench
     - pass
     - not run on the ECO (these benches run on the released sources)
   * - Floorplan checks
     - partition 51.5% against 52% within 2 points, pass; top 51.3% at
       placement, under its placement density of 62% (pass) and missed
       against 54% within 2 points (pending)
     - not applicable (the check reads a placed DEF)
   * - Utilization, logic cells over the rows of the routed top
     - 39,239 cells, 52.38%
     - 41,640 cells, 53.78%
   * - Jump latency
     - ``make bench-latency-jump``: 952 cycles, MISS as pending under
       ``ofp_top_latency_jump`` (release 1.0.1 alone)
     - ``make eco-latency-jump``: 32 cycles, PASS; sign-off goal
       ``bench_latency_jump_cycles`` 32 of at most 36

Release 1.1 is commit ``5228a9f``: the partition of release 1.0, the top of
release 1.0.1 with the slice unit's ECO on its routed database.

CI ran apart on commit ``290eef0`` (this record added to ``5228a9f``) in a
fresh clone with an empty home: 14 passed, 0 failed, in about 29 minutes.

Not part of this run: ``make bench-long`` (run 034, released sources), the
mutant proofs (run 040), ``--release`` and ``--record``.

Excerpt of the ECO top's sign-off log (``build/signoff/ofp_top_eco.log``), one line per check:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  grid         9 of 9 items passed, 292 s
   PASS  parasitics   3 of 3 items passed, 322 s
   PASS  electrical   28 of 28 items passed, 328 s
   PASS  corners      15 of 15 items passed, 344 s
   PASS  slack        63 of 63 items passed, 344 s
   PASS  crossings    11 of 11 items passed, 392 s
   PASS  frozen       6 of 6 items passed, 508 s
   PASS  bench        16 of 16 items passed, 710 s
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  exceptions   3 of 3 items passed, 722 s
   PASS  constrained  26 of 26 items passed, 723 s
   PASS  clocks       24 of 24 items passed, 724 s
   PASS  sdc          30 of 30 items passed, 726 s
   PASS  coverage     3 of 3 items passed, 736 s
   PASS  rtl          6 of 6 items passed, 748 s
   PASS  macros       11 of 11 items passed, 767 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  power        4 of 4 items passed, 1332 s
   PASS  ir           3 of 3 items passed, 1482 s
   PASS  gatesim      24 of 24 items passed, 1580 s
   PASS  lvs          11 of 11 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 1887 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
