036: the partition's sign-off passes
====================================

A full, recorded sign-off run of ``ofp_flow`` (``signoff run
signoff/ofp_flow.toml --record``) at commit ``f44eb66``, on the layout of run
028, which the RTL's later changes left the same (the partition's synthesis
was rebuilt and came out identical). It ended::

   SIGNOFF PASS ofp_flow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - This run
   * - Mutants, all modules (bar 85%)
     - 73.3%
     - 90%, 27 of 30
   * - Mutants, control (bar 70%)
     - not recorded
     - 85%, 17 of 20
   * - Coverage, lines and branches (bar 90%)
     - 99.2% and 95.7%
     - 99.6% and 97.3%
   * - Setup at slow, hold at fast
     - +1.640 ns, +0.127 ns
     - +1.640 ns, +0.127 ns
   * - Static drop, VDD and VSS (limit 0.6%)
     - 0.03%
     - 0.033% and 0.030%
   * - Power at the workload
     - 38.8 mW
     - 38.6 mW
   * - Die area (goal at most 1,921,000 um2)
     - not a goal then
     - 1,920,815 um2

The power changed with the bench's workload, whose window now ends after a
number of accepted events. The survivors are 8, 27 and 29 of the full draw
and 101, 103 and 108 of the control draw; run 035 gives the equivalence
proofs. The run took 17 minutes, most of it in drc.
