048: partition load under a full router, quiet-time drain, two mutant proofs decided
=====================================================================================

Changes that leave the RTL and the layouts as released: a bench case and a
drain measurement for the quiet time before a partition load, a statement
in the interface specification of the values that an event in flight takes
across a load, and two mutant proofs decided. The bench change was signed
off again at all three levels in the project's build, on the layouts of
runs 043 to 046.

Partition load under a full router buffer
-----------------------------------------

Reading the released sources against the interface specification
("Registers") showed that an event accepted before a ``PART_LOAD`` stops
routing, but still in the input stages or waiting for its bank, is routed
after the load and uses the new values; the specification said nothing of
it. It now states that such an event may use the old or the new values,
that ``ev_ready`` is low for at least the 80 cycles of the load, and how to
make a load with one outcome (review case 24).

The bench's ``park`` run gains ``load_with_router_full`` (commit
``3042dd0``): the flood of boundary copies into partition 1 of the park case
goes on while ``PART_LOAD`` is sent with the values in use, so every event
has one outcome on either side of the load; every tensor is checked against
the model and probes read the stamps below the last copies. Before it, every
load in the bench was made with no event in the design.

``make bench-quiet-drain`` runs the same ``park`` run in a bench around the
top-level bench that reads the sequencer's state and the partitions' and the
router's idle flags, and measures how far into a run of empty partitions
(the flag counts owned events, not copies) the router stays busy during the
quiet time.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result in the simulator
   * - Released RTL, twelve runs
     - all pass; ``667 events in the flood, ev_ready low for at most 246
       cycles in a row``
   * - Patched sources (``make eco-bench``)
     - 12 runs pass
   * - ``make bench-quiet-drain`` on the released RTL
     - ``6 quiet times, 1 with the router busy while the partitions were
       empty``; ``FIGURE quiet_router_busy_cycles 16``, against the 128
       cycles of the quiet time; PASS
   * - The same with ``BENCH_QUIET_ARGS=+quiet_limit=16`` (bad input)
     - ``BENCH FAIL quiet: router busy 16 cycles into a run of empty
       partitions, not below 16``; the target failed
   * - Released RTL with top mutant 109 (``router_idle`` left out of the
       quiet time, a scratch copy of ``rtl/ofp_top.sv``), ``park`` in the
       same bench
     - passes; ``672 events in the flood, ev_ready low for at most 230
       cycles in a row``: routing resumes 16 cycles sooner, with every
       tensor as the model gives

The figure of 16 cycles is one case, the flood that the bench makes, and
not a bound: no proof shows that the router drains within the quiet time in
every case.

Mutant proofs
-------------

``make -j 3 -f tests/mutants/mutants.mk mutant-proofs`` from an empty
result folder (commit ``996439b``): 19 passed, 2 failed, both undecided.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job and unit
     - Before (run 047)
     - Now
   * - top 109 (the router's idle flag stuck at 1 in the quiet time)
     - ``top-109-quiet``, ``pwrseq_router_idle`` with an environment that
       drives the sequencer to a load with the partitions empty and the
       router busy
     - (d), no difference in 135 cycles with every input free (job
       ``top-109``, kept, again undecided after 1,203 s)
     - (c), different at ``cfg_load`` after 244 cycles, in 364 s: the
       mutant sends the frame where the original waits
   * - top seed 2 14 (the stream's bank loaded while idle)
     - ``top2-14-view``, ``stream_bank_view``: the stream with its
       registers shown and compared, and ten invariants of its control
       asserted on the original side
     - (d) with the data read only under ``tn_tvalid`` (job
       ``top2-14-use``, kept, again undecided after 903 s)
     - (b), k-induction at depth 6 in 5 s: nothing that AXI4-Stream lets a
       receiver read differs

Failures on bad input, from copies of ``top2-14-view`` in a scratch folder
at depth 20: without the ``tn_tvalid`` condition the proof found
``tn_tdata`` different in 11 cycles, and with one invariant made wrong (an
idle stream with one beat outstanding) it failed in 9 cycles::

   PASS mutant 14 (top, seed 2): (c) different in 3.8 s by prove with smtbmc yices, 11 cycles, differs at tn_tdata
   FAIL mutant 14 (top, seed 2): (c) against the claimed (b), different in 3.7 s by prove with smtbmc yices, 9 cycles, differs at

Mutant 109 thus changes an output of the design, the time at which
``ev_ready`` rises after a load with boundary copies in the router, and in
the bench no result; the interface specification does not fix that time, so
no test of the specification can fail on it as long as the router drains
within the quiet time. It stays a survivor with that reason.

Sign-off
--------

``make signoff`` in the project's build at commit ``3042dd0`` (the layouts'
inputs unchanged, so no stage was redone; the later commits ``996439b``
and this record's change proof jobs and documents only), 10:50 to 13:55,
exit status 0:

::

   SIGNOFF PASS ofp_flow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ofp_top_eco: 32 passed; not applicable: rebuilt, faults

The figures lines of all three levels are identical to those of run 047
(``record`` passed 16 of 16, 17 of 17 and 18 of 18): setup +1.640 and hold
+0.127 ns for the partition, +1.516 and +0.094 ns for the released top,
+0.374 and +0.095 ns for the ECO's top, whose ``frozen`` check (6 of 6) and
9 goals passed, the jump latency of 32 cycles among them. Sign-off's mutant
notes are those of run 047: the top's first draw 86.7% by the design's own
bench alone with survivors 3, 8 and 24, control 85.0% with survivors 99 and
109; the partition 90.0% and 90.0%.

The project's checks in the same run gave the results of run 047 on the
released and on the ECO's layouts: scan shift and capture with 0 wrong bits
through every chain, the four-state reset check 31 passed in each of its four
runs, flat timing, the power-down simulation and its three disturbed cases
failing as they must, the per-corner parasitics within 20 ps of sign-off,
the fault and partition-pin benches, the floorplan checks (partition 51.5%,
top 51.3% a miss pending as ``ofp_top_utilization``), the patched jump
latency 32 cycles and the released design's 952, pending as
``ofp_top_latency_jump``; and the new ``bench-quiet-drain``, 16 cycles.

CI
--

``.ci/run`` in a fresh clone of commit ``b0ae59f`` with an empty home: 16
passed, 0 failed, the checks taking 1660 s in all; the two new checks are
``quiet_drain`` (the drain measured, 16 cycles) and ``quiet_drain_bound``
(the same check failing with a bound of 16).
