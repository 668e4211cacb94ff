052: release 2.1 implemented, power at the workload
====================================================

Both levels were implemented again from synthesis in the project's build from
the sources of release 2.1 (design plan, "Power at the sustained workload"):
the stamp scrub paced at one read a bank every 10 cycles, reads of only the
stamp words that hold an event's window, and clock gates on the partition's
input queue entries (16 gates, 512 registers) and stamp capture (4 gates, 256
registers) and on the top's configuration copies (9 gates, 172 registers).
The floorplans, outlines, pins, memory places, supply grids and clock plans
are those of release 2.0. Two flow steps are new: each clock gate is placed
on its registers' centroid before the clock tree (``flow/place_gates.tcl``;
20 of 20 gates moved in the partition from 235 um to 4 um on average, 9 of 9
in the top from 82 um to 2 um), and the top's placement buffers any data
input that its repairs left without a buffer (``tn_tready``, which first
failed sign-off's ``port_buffers`` check). The sign-off figures below are
those of ``signoff run --record`` at both levels on these layouts (partition
at commit ``6368fb2``, top at ``3cb902f``), against release 2.0's clean run
(run 050).

Power by group and unit
-----------------------

``flow/power_breakdown.py`` on sign-off's instance tables, mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Partition 2.0
     - Partition 2.1
     - Top's own 2.0
     - Top's own 2.1
   * - Memories
     - 21.48
     - 14.99
     - 0.94
     - 0.94
   * - Registers with their clock pins
     - 11.04
     - 8.65
     - 28.43
     - 27.67
   * - Clock tree and gates
     - 3.84
     - 3.19
     - 10.44
     - 10.75
   * - Other logic
     - 2.24
     - 2.08
     - 1.99
     - 2.02
   * - Total
     - 38.60
     - 28.90
     - 41.81
     - 41.39
   * - With four partitions (sign-off's power_mw)
     - 
     - 
     - 196.19
     - 157.01

By unit, mW (registers with the unit's clock gates; memories in ``u_tsmem``
and ``u_accum``):

::

   partition            2.0      2.1       top                  2.0      2.1
   u_tsmem           23.607   16.434       u_router           9.770   9.752
   u_normflow         3.019    3.019       u_flow_arb         6.753   6.735
   u_queue            1.870    0.217       u_accum            3.872   3.871
   u_planefit         1.185    1.177       u_hotpix           3.657   3.675
   u_outq             1.076    1.070       u_slice            1.424   1.428
   u_cfg              0.690    0.689       u_regs             1.347   0.624
   u_window           0.641    0.642       u_stream           1.085   1.081
   u_mbist            0.099    0.099       u_ev_in            0.687   0.688
   (no unit)          6.409    5.557       u_pwrseq           0.646   0.644
                                           (no unit)         12.419   12.746

The stamp memories fell by 6.49 mW a partition, against 6.9 mW expected
(4.0 for the scrub's pace and 2.9 for the reads): each bank's enable is high
in 42% of the cycles against 61%. The input queue's registers fell from 1.82
to 0.19 mW and the stamp capture registers' share of ``u_tsmem`` from 2.13
to 1.43 mW (with the scrub's new counter and due flags), against 1.7 and
0.8 mW expected. The clock tree fell by 0.65 mW, since each gate's subtree
toggles only while the gate is open. The top's own logic fell by only 0.42 mW: the configuration copies
(``u_regs``) by 0.72 mW, while the top's clock tree rose by 0.31 mW, as it
now balances the registers against the partitions' later clock (see below).
The top's goal is met by the partitions, each counted at its own run's
28.90 mW. Gating the router's event buffers, the merge's tag queues and the
hot-pixel list would save about 18 mW more at the top, but would take its
utilization at placement to about 47%, below its band; that is left to a release with a
smaller outline (design plan, "Power at the sustained workload").

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Net
     - Limit
     - 2.0
     - 2.1
   * - Top, VDD
     - 1.0%
     - 0.47% (5.6 mV)
     - 0.51% (6.17 mV)
   * - Top, VDD_FLOW
     - 1.0%
     - 0.60% (7.21 mV)
     - 0.45% (5.40 mV)
   * - Top, VSS
     - 1.0%
     - 0.93% (11.2 mV)
     - 0.77% (9.21 mV)
   * - Partition, VDD
     - 0.6%
     - 0.033% (0.399 mV)
     - 0.034% (0.403 mV)
   * - Partition, VSS
     - 0.6%
     - 0.030% (0.361 mV)
     - 0.027% (0.327 mV)

VSS and VDD_FLOW fall with the partitions' power. VDD rises from 0.47% to
0.51%: its worst point moved from a hot-pixel register to a leaf buffer of
the clock tree (``clkbuf_leaf_0__00369_``) in the top's logic, whose tree now
draws 0.31 mW more.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 2.0
     - Partition 2.1
     - Top 2.0
     - Top 2.1
   * - Cells after synthesis
     - 25,210
     - 24,098
     - 35,476
     - 35,253
   * - Cell area, sign-off
     - 406,616 um2
     - 398,430 um2
     - 758,388 um2
     - 756,833 um2
   * - Utilization at placement (floorplan check)
     - 51.5%
     - 50.4%
     - 52.4%
     - 52.3%
   * - Setup slack at slow, sign-off
     - +1.640 ns
     - +1.279 ns
     - +1.059 ns
     - +1.312 ns
   * - Hold slack at fast, sign-off
     - +0.127 ns
     - +0.110 ns
     - +0.103 ns
     - +0.102 ns
   * - Wire length, sign-off
     - 1,365,125 um
     - 1,316,758 um
     - 2,561,860 um
     - 2,568,542 um
   * - Clock insertion, registers, slow, min/mean/max (routed)
     - 0.923/0.966/1.035 ns
     - 1.330/1.397/1.456 ns
     - 1.783/1.817/1.865 ns
     - 2.066/2.105/2.180 ns
   * - Clock skew over registers, slow (routed)
     - 0.113 ns
     - 0.127 ns
     - 0.082 ns
     - 0.114 ns
   * - Clock insertion, registers, fast, mean (routed)
     - 0.438 ns
     - 0.599 ns
     - 0.768 ns
     - 0.890 ns
   * - Global route overflow, final
     - 
     - 6 tracks on 6 edges
     - 6 tracks on 5 edges
     - 5 tracks on 4 edges
   * - Detailed router violations
     - 0
     - 0
     - 0
     - 0

Clock figures are those of ``make LEVEL-clock-report`` on the routed
databases (2.0 from run 050's build). The gated registers of the partition
sit at 1.393 to 1.456 ns and the others at 1.330 to 1.418 ns (slow). The
tree brings every register as late as those behind a gate, which is the
insertion delay's growth at both levels: the top balances its registers
against the partition's clock latency from its timing view.

Worst paths at slow
-------------------

Partition (``build/ofp_flow/route_timing.rpt``):

::

   +1.256  u_normflow.squares_b_low[1]   ->  u_normflow.sum_norm[47]
   +1.277  u_normflow.reciprocal[3]      ->  u_normflow.products_b_low[31]
   +1.358  rst_n                         ->  u_tsmem.prescale[2]  (recovery)
   +1.445  u_normflow.reciprocal[11]     ->  u_normflow.products_b_high[31]
   +1.458  u_normflow.reciprocal[10]     ->  u_normflow.products_a_high[31]

The list above is the layout flow's own report, which times register paths
alone. Sign-off's worst setup path of the partition (+1.287 ns, func, slow)
runs from the slot register ``u_tsmem.row_parity`` through the refractory
check (the own stamp's select and the age comparison) into the enable
``A_MEN`` of bank 1's memory, which a dropped event holds low. That logic is
release 2.0's. The partition lost 0.36 ns of setup slack (1.640 to 1.279
ns) on it because the memories stay clocked from their own early branch,
about 0.58 ns at slow, while the tree now brings the registers 0.43 ns later
to balance them with those behind a gate: every path from a register into a
memory input loses that time, and every path from a memory output gains it.
Release 2.0's worst path, the carry chain of ``u_normflow``, now has +1.256
ns in the flow's report.

Top (``build/ofp_top/route_timing.rpt``): the slice unit, as in release
2.0, and no path through the new gates or input buffer:

::

   +1.387  u_slice.waiting               ->  u_slice.bank_start[1][31]
   +1.412  u_slice.held_length[4]        ->  u_slice.divide_remainder[8]
   +2.733  u_clk_reset_sync.stage2       ->  u_router.g_part[1].count[2]  (recovery)

Routed top
----------

.. image:: ../doc/images/ofp_top_routed.png
   :width: 420

Sign-off and tests
------------------

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ofp_top:  SIGNOFF PASS ofp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures (top): synth_cells=35253 cell_area_um2=7.5683e+05 wire_length_um=2.5685e+06
                  power_mw=157.01 setup_slack_ns=1.3123 hold_slack_ns=0.10217

``record`` was not compared in these ``--record`` runs, which wrote the
figures to ``runs/signoff.csv``. Two earlier runs on these sources failed
and were fixed before them: the partition's ``rtl`` check could not map the
input queue's entries, written on sixteen gated clocks, as a memory (each
entry is now a register of its own), and the top's ``electrical`` check
found ``tn_tready`` without an input buffer (the placement now adds one).

Mutants, design's bench alone: partition 93.3% of all modules and 90.0% of
control (survivors 8, 29, 100, 104), top 90.0% and 85.0% (survivors 3, 8,
100, 105). Partition 100 and top 105 fail ``make bench-accesses-mutant-100``
and ``make bench-scrub-mutant-105``; the others have proof jobs. ``make -j 2
-f tests/mutants/mutants.mk mutant-proofs`` passed 12 jobs and failed 2,
both undecided: ``top2-14-use`` as before, and ``top-100`` after 906 s under
a load of about 20, which then passed alone (equivalent under its reset
condition in 564 s).

New benches on the sources: ``bench-scrub`` worst revisit 9,601 cycles at
``UNIT_CYCLES`` 1 and 255, 1,653 scrub writes raced by event writes with
every event stamp intact; ``bench-scrub-slow``, ``bench-scrub-race-old`` and
``bench-scrub-mutant-105`` fail the bench as they must (10,560 and 14,400
cycles, zeroed event lanes); ``bench-accesses`` 4,280 events at 3 or 6 reads
by lane, one write unless dropped, 1,458 scrub reads a bank against 1,459
allowed; ``bench-accesses-old`` and ``-mutant-100`` fail it. ``ofp_flow-gates``
and ``ofp_top-gates`` on the routed netlists: 768 and 172 gated registers
hold with their enables low and shift, 0 mismatches; each bad input fails.
``make bench-long``: 1,000,000 events accepted in 1,000,000 cycles, 0 refused
(178 s). CI (``.ci/run`` on a fresh clone of ``865f102`` with an empty home,
beside two sign-off runs): 25 passed, 0 failed, about 33 minutes.

Not run here
------------

The second mutant draw (seed 2) was not run on these sources. The project's
checks on these layouts are those of the clean ``make signoff`` (run 053).
