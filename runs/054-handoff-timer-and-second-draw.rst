054: hand-off parasitics check timed as sign-off, second mutant draw
===================================================================

Run 053 stopped on the partition's hand-off parasitics check: func mode,
slow corner, setup 1.2446 ns in the check against sign-off's 1.2788 ns, 34.1
ps apart against the check's 20 ps. This run finds the cause, fixes the
check's session and runs the second mutant draw (seed 2) on release 2.1's
sources.

Cause
-----

The check times the hand-off netlist in the layout tool. Sign-off times the
final database in its own timer. Changes to the check's session, one at
a time, on run 053's files (clone of ``865f102``, slow parasitics, func mode):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup slack, ns
   * - The check as in run 053
     - 1.2446
   * - Parasitics read once, before the constraints
     - 1.2446
   * - Parasitics read once, after the constraints
     - 1.2446
   * - Final DEF in place of the hand-off netlist
     - 1.2446
   * - One thread in place of four
     - 1.2446
   * - Inputs of a gate that carry one signal timed one by one
     - 1.2797
   * - Sign-off
     - 1.2788

The delay calculation of the first gate of the worst path (``_29075_``, a
NAND2 in the carry chain of ``u_normflow``) showed the cause. The layout
tool's timer counts the inputs of a gate that carry one signal as switching
together and adds their delay (0.0166 ns on that arc), while sign-off's timer
takes them one by one. Along the chain this made up the 60 ps of extra data
delay seen in run 053. The setting is the layout tool's own, so it stands in
the tool layer (``tools/README.rst``), and the check sources it for every
mode and corner. The layout steps keep the tool's default, which is the more
pessimistic.

Check with the setting
----------------------

The 15 sessions of both levels ran again on run 053's hand-off files with the
setting, and the comparison script on their results:

::

   Check SPEF: func    slow   setup      1.2788      1.2797       0.9 ok
   Check SPEF: func    slow   hold       0.3558      0.3559       0.1 ok
   Check SPEF: ofp_flow within 20 ps of sign-off at 6 pairs of mode and corner
   Check SPEF: func    slow   setup      1.3123      1.3111      -1.3 ok
   Check SPEF: func    slow   hold       0.3437      0.3428      -0.9 ok
   Check SPEF: ofp_top within 20 ps of sign-off at 9 pairs of mode and corner

Every pair of mode and corner of both levels now lies within 1.3 ps of
sign-off. The top's slow hold, 7.9 ps below sign-off in run 053, is now 0.9
ps below.

``make signoff`` then ran in a fresh clone of ``f871fc2`` (the fixed check)
with an empty build folder, from 04:15 to 06:59 (164 minutes, beside the
second draw, a second ``make signoff`` and CI, at a load of up to 31 on 15
cores). The tool layer's make include changed, so both levels were built
again from synthesis, and their final DEFs are byte for byte those of runs
052 and 053 (``6d3a6360...`` and ``b47014ac...``). It ended with status 0:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   Check SPEF: ofp_flow within 20 ps of sign-off at 6 pairs of mode and corner
   Check SPEF: ofp_top within 20 ps of sign-off at 9 pairs of mode and corner

That clone predates the capture gate check below, so the release's run is
run 055.

Second mutant draw
------------------

``signoff run signoff/ofp_top.toml --only mutants --seed 2`` on release 2.1's
sources (1,804 s): all modules 93.3% (28 of 30), control 85.0% (17 of 20),
against 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 14
     - ``rtl/ofp_stream.sv:72``: ``!hold`` stuck at 1
     - proof jobs ``top2-14``, ``top2-14-view`` and ``top2-14-use``, as before
   * - 20
     - ``rtl/ofp_iso.sv:54``: ``part_clamp`` stuck at 0
     - proof job ``top2-20``, as before
   * - 103
     - ``rtl/ofp_accum.sv:163``: ``stream_read`` stuck at 1
     - proof job ``top2-103``, as before
   * - 109 (new)
     - ``rtl/ofp_tsmem.sv:426``: bank 2's capture enable stuck at 1
     - ``make bench-accesses-mutant-109``, new

Mutant 109 opens bank 2's capture gate in every cycle. The memory's output
changes only after a read, so the capture register loads the same word and no
output shows the change. The access bench now checks each bank's capture gate
against the plan's gate table (open exactly in the cycle after a read of its
macro or during the memory test) and fails on the mutant:

::

   memory accesses: bank 2 captured in 6232 cycles after 6232 reads, 15818 cycles checked
   memory accesses: bank 2 captured in 15818 cycles after 6232 reads, 15818 cycles checked   (mutant)
   memory accesses FAIL bank 2: capture enable 1 in cycle 5 after a cycle with read 0
   bench-accesses-mutant-109: PASS, the bench fails on the mutant

Mutants 16 and 21 of release 2.0's second draw are no longer survivors (16
is caught by the design's bench, and 21 is now another mutant), so their
jobs moved to ``tests/mutants/jobs/earlier``. The proof jobs were not run
again in this run. Their last results are those of run 052.
