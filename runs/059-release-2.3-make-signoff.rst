059: release 2.3, make signoff from a clean clone
=================================================

``make signoff`` ran in a fresh clone of commit ``2ac56d2`` with an empty
build folder and an empty home, from 11:39 to 12:40 (60 minutes), beside the
end of run 058's clone and its sign-off run on release 2.2's layout. The
commit holds the top's feeds 5.0 um apart, the project's TopMetal2 deck in
both sign-off configurations and the sign-off figures recorded in run 058.
The top's layout is byte for byte run 058's (final DEF sha256
``475270cb...``) and the partition's is release 2.1's (``6d3a6360...``).
Make ended with status 0:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   drc (both levels): pass own/topmetal2_wide_space (1 rule ran, no marker),
                      pass deck (862 KLayout rules), pass gds/wires, pass gds/cells
   figures (partition): synth_cells=24098 cell_area_um2=398429.5 power_mw=28.905
                        setup_slack_ns=1.2788 hold_slack_ns=0.10957
   figures (top): synth_cells=35276 cell_area_um2=7.5817e+05 power_mw=156.95
                  setup_slack_ns=1.0986 hold_slack_ns=0.11981

The top passed ``levels`` on the partition's run of the same build, its
goals (power 156.95 mW against at most 166.8, the partition's 28.905 against
32.8, latency 29 and 32 cycles against 36, throughput 100 Mevents/s, die
area) and ``record`` (18 of 18 within 2% of ``runs/signoff.csv``). ``lock``
is not applicable in a clone, which has no locked limits beside it; in the
project ``signoff lock`` gives LOCK PASS.

Project checks
--------------

Every project check of ``make signoff`` passed, with the same results as run
058: hand-off views of both levels read back; hand-off parasitics within 1.2
ps of sign-off at the top's 9 pairs of mode and corner and the partition's
6; four-state reset; scan trace, shift and capture on both levels (top
chains 2,235, 2,233, 2,232 and 429 flops; capture 285,648 flop values
compared on each top clock, 54,916 and 578 changed, the partition 42,896
with 10,908 changed, none wrong or unknown); gated registers and their bad
inputs; flat timing (slow setup +1.098 ns, fast hold +0.111 ns, 6 of 6);
power-down and its three disturbed cases; both floorplan checks
(utilization 50.4% and 52.4%); the fault, partition-pin, quiet-drain,
jump-latency, slice, scrub, access and run status benches with their bad
inputs; and ``rule-wide-space-cases``. The top's utilization over its rows
is 52.35% at placement and 53.56% routed. The tap currents that
``doc/derive/tap_currents.py`` reads from this run's static drop analysis
equal run 058's.

Release
-------

Release 2.3 is released at commit ``2ac56d2``. It replaces release 2.2
(``b52d51f``), whose top breaks the kit's recommended rule TM2.bR (run 058),
as the signed-off release.

CI
--

``.ci/run`` on a fresh clone of ``1148873`` (this release with its documents)
with an empty home, after ``make signoff``: ``29 passed, 0 failed`` in 11
minutes 9 seconds, ``wide_space_cases`` among them. It also passed on
``380befb`` (run 058).

Not run here
------------

``make bench-long`` and the mutant proof jobs did not run again: the sources
are release 2.2's, so those of run 057 stand. The top's layout was not opened in the layout viewer beyond
the committed pictures.
