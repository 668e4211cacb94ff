057: release 2.2, make signoff from a clean clone
=================================================

``make signoff`` ran in a fresh clone of commit ``b52d51f`` with an empty
build folder and an empty home, from 17:33 to 18:45 (72 minutes), beside CI
and the second mutant draw for the first hour. The commit holds the mended
power sequencer, the run status bench and the top's renewed sign-off
figures (run 056). The top's layout is byte for byte run 056's (final DEF
sha256 ``98a6c277...``) and the partition's is release 2.1's
(``6d3a6360...``). Make ended with status 0:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures (partition): synth_cells=24098 cell_area_um2=398429.5 power_mw=28.905
                        setup_slack_ns=1.2788 hold_slack_ns=0.10957
   figures (top): synth_cells=35276 cell_area_um2=7.5846e+05 power_mw=156.94
                  setup_slack_ns=1.3367 hold_slack_ns=0.11619

The top passed ``levels`` on the partition's run of the same build, its
goals (power 156.94 mW against at most 166.8, the partition's 28.905 against
32.8) and ``record`` (18 of 18 within 2% of ``runs/signoff.csv``). ``lock``
is not applicable in a clone, which has no locked limits beside it; in the
project ``signoff lock`` gives LOCK PASS.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Release 2.1 (run 055)
     - Release 2.2
   * - Setup slack at slow (``func``, ``shift``)
     - +1.312, +7.398 ns
     - +1.337, +7.582 ns
   * - Hold slack at fast
     - +0.102 ns
     - +0.116 ns
   * - Power at the workload
     - 157.01 mW
     - 156.94 mW
   * - Static drop, VDD, VDD_FLOW, VSS
     - 0.51%, 0.45%, 0.77%
     - 0.49%, 0.45%, 0.77%
   * - Cells after synthesis
     - 35,253
     - 35,276
   * - Wire length
     - 2,568,542 um
     - 2,574,865 um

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
     - partition within 0.9 ps at 6 pairs of mode and corner, top within 1.2
       ps at 9
   * - Four-state reset, RTL and netlist
     - ``xprop: PASS`` (31 passed, 0 failed each)
   * - Scan chain trace, shift and capture, both levels
     - PASS, 2 and 12 chains; top chains 2,235, 2,233, 2,232 and 429 flops
   * - Gated registers, both levels, and their bad inputs
     - PASS; each bad input fails as it must
   * - Flat timing, top with its partitions
     - slow setup +1.268 ns, fast hold +0.111 ns, 6 of 6 mode and corner
       pairs pass
   * - Power-down simulation and its three disturbed cases
     - PASS, and each disturbed case fails as it must
   * - Floorplan checks
     - both pass; utilization at placement 50.4% and 52.4%
   * - Fault, partition-pin, quiet-drain and jump-latency benches
     - PASS
   * - Slice unit bench, and on release 1.0.1's unit
     - PASS, and the bench fails on the old unit as it must
   * - Scrub sweep, its slow, race and mutant inputs
     - PASS, and each bad input fails as it must
   * - Access bench, its two-word unit and mutants 100 and 109
     - PASS, and each bad input fails as it must
   * - Run status bench, and on release 2.1's sequencer
     - PASS, and the bench fails on the old sequencer as it must

Scan capture on the routed netlists, 16 patterns a clock: partition 42,896
flop values compared and 10,908 changed by the capture, top 285,648 compared
with 54,916 changed on ``clk`` and 578 on ``ring_clk``, none wrong or
unknown. The top's utilization over its rows is 52.35% at placement and
53.58% routed.

CI
--

``.ci/run`` on a fresh clone of ``b52d51f`` with an empty home, beside
``make signoff``, from 17:33 to 17:51: ``28 passed, 0 failed``. Its top
bench lane passed lock, design, bench, coverage and mutants, and left top
mutant 101 as a new survivor in the control draw (run 056, now proved by the
job ``top-101``).

Release
-------

Release 2.2 is released at commit ``b52d51f``. It replaces release 2.1
(``0096da1``) as the signed-off release, and release 2.1 stays buildable
from its commit.

Bench-long and mutant proofs
----------------------------

After the run, in the same clone: ``make bench-long`` accepted 1,000,000
events in 1,000,000 cycles with 0 refused (``bench-long: PASS``).
``make -j 3 -f tests/mutants/mutants.mk mutant-proofs`` ran the 12 jobs of
that commit: 11 passed and 1 failed, undecided, the same as in run 055:

::

   PASS mutant 100 (top, control): (b) equivalent in 228.5 s by prove with abc pdr
   FAIL mutant 14 (top, seed 2): undecided, undecided in 902.1 s by prove with abc pdr
   PASS mutant 14 (top, seed 2): (b) equivalent in 2.5 s by prove with smtbmc yices
   PASS mutant 14 (top, seed 2): (c) different in 2.2 s by prove with abc pdr, 10 cycles, differs at bank

The undecided job is ``top2-14-use``, whose mutant ``top2-14`` and
``top2-14-view`` decide, so the target still ends with status 2, a listed
weakness. The job ``top-101``, committed after the release commit with
release 2.2's sources unchanged, passed in the project's build (equivalent
in 1.6 s).

Power record
------------

In the same clone, ``signoff run signoff/ofp_top.toml --only power
--record`` counted each partition with its own run's 28.9 mW and wrote
``power_mw`` 156.936 to ``runs/signoff.csv``, which replaced release 2.1's
157.013 in the project.

Not run here
------------

The seed-2 draw ran in the project's build (run 056), not in this clone. The
top's layout was not opened in the layout viewer beyond the committed
pictures.
