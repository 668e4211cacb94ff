050: release 2.0, make signoff from a clean clone
=================================================

``make signoff`` ran uninterrupted in a fresh clone of commit ``e0e0c5b``
with an empty build folder, from 18:51 to 21:37 (9,699 s, about 162
minutes). The machine ran the sign-off ``--record`` runs of run 049, the
mutant proofs and a CI trial beside it for most of that time, at a load of up
to 40 on 15 cores, so the time is no measure of the flow. Make ended with
status 0. The verdicts:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's run passed ``levels`` on the partition's run of the same build,
its 4 goals with ``bench_latency_jump_cycles=32`` against at most 36, and
``record`` against the figures committed in ``runs/signoff.csv``. Its
figures line equals that of run 049:

::

   figures: bench_mevents_per_s=100 bench_latency_cycles=29 bench_latency_jump_cycles=32
   synth_cells=35476 die_area_um2=1.2599e+07 core_area_um2=2.0067e+06 cell_area_um2=7.5839e+05
   wire_length_um=2.5619e+06 power_mw=196.19 period_ns=10 setup_slack_ns=1.0593
   hold_slack_ns=0.10279 timed_endpoints=46395 exceptions=11 excepted_endpoints=1828
   max_delays_ns=10

Layouts. The partition's final DEF (sha256 ``94226293...``) is byte for byte
that of release 1.0 and runs 043 to 046, and the top's (``bfd64644...``) that
of run 049 in the project's build.

The project's checks, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, RTL and netlist
     - ``xprop: PASS``
   * - Scan chain trace, shift and capture, both levels
     - ``Trace``, ``scan`` and ``capture``: PASS
   * - Flat timing, top with its partitions
     - slow 3 passed, fast 3 passed
   * - Power-down simulation and its three disturbed cases
     - PASS, 0 partition input samples not low; each disturbed case fails
       as it must
   * - Floorplan checks
     - partition 51.5% against 52% within 2 points; top 52.4% against 54%
       within 2 points; both pass
   * - Hand-off views
     - built and read back; each corner's SPEF within 20 ps of sign-off
       (6 pairs of mode and corner on the partition, 9 on the top)
   * - Fault, partition-pin and quiet-drain benches
     - PASS; the router busy at most 16 cycles into the 128-cycle quiet time
   * - Jump latency, slice unit bench
     - ``bench-latency-jump``: 32 cycles, PASS; ``bench-slice`` PASS, and
       ``bench-slice-old`` fails the bench on release 1.0.1's unit as it must
   * - Utilization, logic cells over the rows
     - 52.36% at placement, 53.57% routed

Release 2.0 is commit ``e0e0c5b``; later commits change documents and run
records only.

In the project's build, ``signoff run signoff/ofp_flow.toml --record`` and
then ``signoff run signoff/ofp_top.toml --record`` on the same layouts both
ended in SIGNOFF PASS (``record`` not applicable in a recording run) and left
``runs/signoff.csv`` byte-equal to the file committed at ``e0e0c5b``, whose
rows had been written from the figures of run 049's sign-off reports.

CI (``.ci/run`` with an empty home, fresh clone of ``e0e0c5b``, beside this
run): 16 passed, 0 failed in 2,278 s, at a load of up to 40. Again on a
fresh clone of ``091ea58`` with nothing else running: 16 passed, 0 failed in
1,182 s, the four lanes taking 1,176 s (the top's bench with coverage and
mutants), 886 s (the partition's mutants), 376 s (the partition's bench) and
about 280 s (the short checks).
