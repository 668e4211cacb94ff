055: release 2.1, make signoff from a clean clone
=================================================

``make signoff`` ran in a fresh clone of commit ``0096da1`` with an empty
build folder and an empty home, from 05:13 to 08:14 (181 minutes), beside run
054's ``make signoff``, the second mutant draw and CI for the first two hours,
at a load of up to 31 on 15 cores. The commit holds the hand-off check timed
as sign-off (run 054) and the access bench's capture gate check with its
mutant. Both layouts are byte for byte those of runs 052, 053 and 054 (final
DEF sha256 ``6d3a6360...`` for the partition, ``b47014ac...`` for the top).
Make ended with status 0:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures (partition): synth_cells=24098 cell_area_um2=398429.5 power_mw=28.905
                        setup_slack_ns=1.2788 hold_slack_ns=0.10957
   figures (top): synth_cells=35253 cell_area_um2=756833.4 power_mw=157.013
                  setup_slack_ns=1.3123 hold_slack_ns=0.10217

The top passed ``levels`` on the partition's run of the same build, its
goals (power 157.01 mW against at most 166.8, the partition's 28.905 against
32.8) and ``record``. ``lock`` is not applicable in a clone, which has no
locked limits beside it; in the project ``signoff lock`` gives LOCK PASS.

Project checks
--------------

Every project check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views of both levels, read back (GDS, views, UPF, netlists,
       chains, access)
     - pass
   * - Hand-off parasitics against sign-off
     - partition within 0.9 ps at 6 pairs of mode and corner, top within 1.3
       ps at 9
   * - Four-state reset, RTL and netlist
     - ``xprop: PASS`` (31 passed, 0 failed each)
   * - Scan chain trace, shift and capture, both levels
     - PASS, 2 and 12 chains
   * - Gated registers, both levels, and their bad inputs
     - PASS; 4 and 2 bad inputs each fail as they must
   * - Flat timing, top with its partitions
     - slow setup +1.268 ns, fast hold +0.100 ns, 6 of 6 mode and corner
       pairs pass
   * - Power-down simulation and its three disturbed cases
     - PASS, and each disturbed case fails as it must
   * - Floorplan checks
     - both pass; utilization at placement 50.4% (52% within two points) and
       52.3% (54% within two points)
   * - Fault, partition-pin, quiet-drain and jump-latency benches
     - PASS
   * - Slice unit bench, and on release 1.0.1's unit
     - PASS, and the bench fails on the old unit as it must
   * - Scrub sweep at UNIT_CYCLES 1 and 255, its slow, race and mutant
       inputs
     - PASS, and each bad input fails as it must
   * - Access bench, its two-word unit and mutants 100 and 109
     - PASS, and each bad input fails as it must

Hand-off parasitics at the slow corner:

::

   Check SPEF: func    slow   setup      1.2788      1.2797       0.9 ok
   Check SPEF: ofp_flow within 20 ps of sign-off at 6 pairs of mode and corner
   Check SPEF: func    slow   setup      1.3123      1.3111      -1.3 ok
   Check SPEF: ofp_top within 20 ps of sign-off at 9 pairs of mode and corner

CI
--

``.ci/run`` on a fresh clone of ``0096da1`` with an empty home, beside both
``make signoff`` runs, from 06:29 to about 07:08: ``26 passed, 0 failed``.

Release
-------

Release 2.1 is released at commit ``0096da1``. It replaces release 2.0
(``e0e0c5b``) as the signed-off release, and release 2.0 stays buildable
from its commit.

Bench-long and mutant proofs
----------------------------

After the run, in the same clone: ``make bench-long`` accepted 1,000,000
events in 1,000,000 cycles with 0 refused (``bench-long: PASS``). ``make -j 3
-f tests/mutants/mutants.mk mutant-proofs`` ran the 12 jobs of the current
survivors: 11 passed and 1 failed, undecided. ``top-100``, undecided under
load in run 052, passed here in 367 s:

::

   PASS mutant 100 (top, control): (b) equivalent in 367.0 s by prove with abc pdr
   FAIL mutant 14 (top, seed 2): undecided, undecided in 902.6 s by prove with abc pdr
   PASS mutant 14 (top, seed 2): (b) equivalent in 3.4 s by prove with smtbmc yices
   PASS mutant 14 (top, seed 2): (c) different in 3.7 s by prove with abc pdr, 10 cycles, differs at bank

The undecided job is ``top2-14-use`` (mutant 14 on the stream alone). The
same mutant is decided by ``top2-14`` (different with every input free) and
``top2-14-view``. The target therefore ends with status 2, and this is a
listed weakness.
