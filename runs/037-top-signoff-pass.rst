037: the top's sign-off passes
==============================

A full, recorded sign-off run of ``ofp_top`` (``signoff run
signoff/ofp_top.toml --record``) at commit ``2c63835``, on the layout of run
033 with the taps of commit ``410d6b1`` (one terminal a supply net), after
the partition's run 036 had passed. It ended::

   SIGNOFF PASS ofp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030 (``845e079``)
     - This run
   * - Setup at slow, hold at fast
     - +1.474 ns, +0.098 ns
     - +1.516 ns, +0.094 ns
   * - Mutants, all modules (bar 85%) and control (bar 70%)
     - 86.7% and 90%
     - 86.7% (26 of 30) and 90% (18 of 20)
   * - Coverage, lines and branches (bar 90%)
     - 99% and 97%
     - 99.4% and 98.3%
   * - Static drop, VDD, VDD_FLOW and VSS (limit 1.0%)
     - 0.85% (worst)
     - 0.50%, 0.60% and 0.93%
   * - Power at the workload
     - 185.8 mW
     - 196.0 mW
   * - Cells after synthesis
     - 24,715
     - 33,872
   * - Die area (goal at most 12,600,000 um2)
     - not a goal then
     - 12,599,397 um2
   * - Sustained workload (goal 100), latency (goal 36)
     - 100.0, 29
     - 100, 29

levels passed on the partition's run 036. The parked mode is now timed with
the clamps and holds on (commit ``70de266``); its slack did not bind. VSS has
the least margin, 0.93% against 1.0%, with the worst point at ``u_flow0``'s
supply pins. The run took 28 minutes, 27 of them in drc.
