047: reset release check, mutant proofs with their invariants, sign-off again
==============================================================================

Two changes that leave the RTL and the layouts as released: a bench check of
the ``clk`` domain's reset release, which catches top mutant 25, and proofs
of partition mutants 8 and 27 that carry their inductive invariant. The
bench change was signed off again at all three levels in the project's
build, on the layouts of runs 043 to 046.

Reset release
-------------

The interface specification ("Resets", Reset release) now states what the
design does: each reset synchronizer has two registers, so the ``clk``
domain leaves reset at the second rising edge of ``clk`` after ``rst_n``
rises (the third where ``rst_n`` rises within a register's setup and hold
window), and ``ev_ready`` rises with the 1,027th rising edge at the earliest:
two in the synchronizer, 1,024 of clearing and one for its register. It
rises with that edge after ``rst_n`` alone.

The bench (commit ``6f11d9f``) fails in every run on a rise of ``ev_ready``
sooner than the 1,027th edge after any rise of ``rst_n``, and the
``resets`` run checks the exact edge after a minimum-length ``rst_n`` alone.
ECO's bench patch was regenerated for the new line numbers and applies
without offset or fuzz.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result in the simulator
   * - Released RTL, twelve runs
     - all pass; ``ev_ready rose 1027 rising edges of clk after a
       minimum-length rst_n alone``
   * - Released RTL with top mutant 25 (the ``clk`` domain's synchronizer
       without reset on its first register)
     - ``resets`` fails 20 times (the bench stops there):
       ``ev_ready rose 1026 rising edges of clk after rst_n, sooner than
       1027``, from the power-up reset on
   * - Patched sources (``make eco-bench eco-latency-jump``)
     - 12 runs pass; jump latency 32 cycles

Mutant proofs
-------------

``make -j 3 -f tests/mutants/mutants.mk mutant-proofs`` from an empty result
folder (commit ``a1a3669``): 17 passed, 2 failed, both undecided.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Job and unit
     - Before
     - Now
   * - partition 8 (a frame bit cleared between loads)
     - ``flow-8``, ``cfg_shadow_frame``: the shadow with its frame shown
       except for the one bit that the mutant may have changed and carried
       down a place a shift
     - (d), PDR undecided after 1,800 s on the shadow alone, k-induction
       failing from unreachable frames (run 035)
     - (b), k-induction in 2 s, under loads of at least 75 cycles
   * - partition 27 (the load register without reset)
     - ``flow-27-frames``, ``flow_cfg_view``: the partition's configuration
       shadow, the only reader of that register, with the other units as
       stubs made from the RTL headers, each side's registers starting from
       values of their own, and the frame shown where it must agree
     - (c) without a frame assumption (job ``flow-27``, kept); with 80-bit
       frames undecided after 900 s on the whole partition
     - (b), k-induction in 4 s, under loads of at least 80 shifts
   * - top seed 2 14 (the stream's bank loaded while idle)
     - ``top2-14-use``, ``stream_bank_use``: the stream with its bank as the
       accumulator reads it
     - (c) at the stream's own ``bank`` port (job ``top2-14``, kept)
     - (c) without a condition: ``tn_tdata`` differs with ``tn_tvalid`` low
       in 11 cycles; (d) with the data read only under ``tn_tvalid``, PDR
       undecided after 900 s
   * - top 109 (the router's idle flag stuck at 1)
     - ``top-109``
     - (d), no difference in 129 cycles
     - (d) again; a run with ABC's bmc3 in place of the SMT solver reached
       135 cycles in 1,530 s without a difference (not kept as a job)

A variant of ``stream_bank_use`` that also showed the stream's control
state, its buffered beats and its low word was undecided as well
(k-induction failed from a state with ``tn_tlast`` shown before the last
tile; PDR undecided after 1,800 s). It was not kept.

Failures on bad input. The two new proofs were run once from copies of
their jobs in a scratch folder, with the frame bound one lower (74 for
mutant 8, 79 for mutant 27) and with the environment left out. Each came out
different and the target failed::

   FAIL mutant 27 (partition): (c) against the claimed (b), different in 601.0 s by prove with smtbmc yices, 98 cycles, differs at stamp_shift
   FAIL mutant 8 (partition): (c) against the claimed (b), different in 374.6 s by prove with smtbmc yices, 77 cycles, differs at frame_seen, stamp_shift

The stub file is checked against the RTL before every proof
(``make_flow_stubs.py --check``); with a line added to it the target
stopped: ``flow_stubs.sv is stale``.

Sign-off
--------

``make signoff`` in the project's build at commit ``6f11d9f`` (the layouts'
inputs unchanged, so no stage was redone; later commits change the proof
jobs and documents only):

::

   SIGNOFF PASS ofp_flow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ofp_top_eco: 32 passed; not applicable: rebuilt, faults

Each run's figures equal those of run 046 (``record`` passed 16 of 16, 17 of
17 and 18 of 18 figures; the figures lines are identical): setup +1.640 and
hold +0.127 ns for the partition, +1.516 and +0.094 ns for the released top,
+0.374 and +0.095 ns and 196.16 mW for the ECO's top, whose ``frozen`` check
(6 of 6) and 9 goals passed, the jump latency of 32 cycles among them. The
bench, gate simulation, coverage and mutant checks ran anew on the changed
bench; sign-off's notes on the mutants read, for the top's first draw, ``all:
86.7% by the design's own bench alone, which is what binds at a release``
(83.3% in run 046), with survivors 3, 8 and 24; the same for the ECO's top;
90.0% for the partition, as before.

Mutant draws of this run against run 046 (caught counts every mutant that
a bench failed on or that hung it):

.. list-table::
   :header-rows: 1

   * - Draw
     - Run 046
     - This run
   * - partition, all and control
     - survivors 8, 27, 29 (all) and 101, 108 (control)
     - the same, each mutant with the same verdict
   * - top, all
     - 26 of 30 (25 by the design's bench alone, 1 by the stuck-cell
       bench); survivors 3, 8, 24, 25
     - 27 of 30 (26 by the design's bench alone, 1 by the stuck-cell
       bench); survivors 3, 8, 24; mutant 25 caught in the run
       ``boundary``
   * - top, control
     - survivors 99, 109; 97 equivalent
     - the same

CI
--

``.ci/run`` in a fresh clone of commit ``a1a3669`` with an empty home: 14
passed, 0 failed, the checks taking 1,972 s in all (sign-off's bench,
coverage and mutants on the top 851 s).

Project checks
--------------

The same ``make signoff`` then ran the project's checks, from 08:15 to
09:10, and ended with status 0. On the released and on the ECO's layouts
they gave the results of run 046: scan shift, the chain table read back and
capture with 0 wrong bits through all twelve chains of the top and both of
the partition; the four-state reset check 31 passed, 0 failed in each of
its four runs (``ev_ready`` high at cycle 1,229 after both resets, as
before); flat timing in every mode at slow and fast (setup +1.515 ns
released and +0.373 ns ECO, slow func; hold +0.094 and +0.095 ns, fast
parked); the power-down simulation and its disturbed cases, each of which
failed as it must; the per-corner parasitics within 20 ps of sign-off; the
fault and partition-pin benches; the floorplan checks (partition 51.5%
against 52% within two points; the top's 51.3% against 54% a miss pending
as ``ofp_top_utilization``); the top's utilization 52.38% released and
53.78% after the ECO; the patched jump latency 32 cycles, and the released
design's 952, pending as ``ofp_top_latency_jump``.
