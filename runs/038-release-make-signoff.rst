038: make signoff from a clean clone, release 1.0
=================================================

``make signoff`` ran in a fresh clone of commit ``f36f2ff`` with an empty
build folder, beside the locked limits. It synthesized and laid out both
levels to GDS, ran the sign-off command on the partition and then on the top,
then the project's own checks and the hand-off views, and ended with exit
status 0 after 45 minutes:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 31 passed; not applicable: frozen, rebuilt, faults

lock and record passed at both levels, so the limits equal the locked ones and
every main figure lies within 2% of ``runs/signoff.csv``. The final DEFs of
both levels are byte for byte those of runs 036 and 037; the GDS files differ
only in their date stamps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup at slow, hold at fast (sign-off)
     - partition +1.640 and +0.127 ns, top +1.516 and +0.094 ns
   * - Flat timing, top with its partitions, every mode
     - setup +1.515 ns at slow, hold +0.094 ns at fast (parked)
   * - Static drop (limits 0.6% and 1.0%)
     - partition 0.033%, top 0.93% (VSS)
   * - Mutants, all and control
     - partition 90% and 85%, top 86.7% and 90%
   * - Coverage, lines and branches
     - partition 99.6% and 97.3%, top 99.4% and 98.3%
   * - Scan shift
     - every chain of the partition and of the top with its partitions
   * - Four-state reset, RTL and netlist
     - 31 of 31 control outputs known
   * - Power-down simulation
     - 8 tensors, 0 mismatches, no unknown on a top output or flop
   * - Floorplan checks
     - partition all passed; top 0 failed, utilization 51.3% missed (pending)
   * - Hand-off views
     - both levels built and read back, both UPF files read
   * - Outline goals
     - 1,920,815 and 12,599,397 um2

The one miss is the top's utilization, 51.3% at placement against 54%, which
stands in ``signoff/pending``. Not part of this run: ``make bench-long`` (run
034), the mutant proofs (run 035) and CI, which ran apart.
