058: TopMetal2 wide-line space of the top's supply feeds
=======================================================

Each pair of VDD_FLOW and VSS feeds of the top is two 12 um TopMetal2 lines
that cross the die. Release 2.2 drew them 4.0 um apart. The kit's
recommended rule TM2.bR (layout rules, TopMetal2 section) asks 5.0 um
beside a TopMetal2 line wider than 5.0 um where the run is longer than
50 um, so every pair broke it: 59 gaps, at the top level only. Sign-off's
drc check passed release 2.2. This run finds why, widens the gaps, adds a
deck of the project's own to sign-off and runs ``make signoff`` on the new
layout in a clean clone.

Why sign-off passed
-------------------

Sign-off runs the kit's KLayout deck with its recommended rules
(``no_recommended=false`` in the command line of each of its deck runs, and
its back-end log shows ``Executing rule TM2.bR``). The kit's deck checks
the rule as the space from all TopMetal2 to the TopMetal2 that is left after
shrinking and growing by 2.5 um, with KLayout's default shielding. A wide
line is then in both layers, and its own edge shields the gap to the next
wide line, so two wide lines side by side give no marker; a narrow line
beside a wide one does. Run here:

* The kit's ``run_drc.py`` on release 2.2's top GDS, table ``topmetal2``,
  front end off, recommended rules on: TM2.bR executed, 0 markers, "No DRC
  violations detected".
* The same on small drawn cases: two 12 um lines 4.0 um apart over 200 um,
  0 markers; a 2 um line 4.0 um beside a 12 um line, 1 marker.

Fix
---

``flow/ofp_top/settings.tcl`` sets ``feed_spacing`` to 5.0 um. The feeds
keep their 12 um width and 40 um pitch and the same count; each pair's
centre stays where it was, so the VDD_FLOW taps moved 0.5 um south and the
VSS taps 0.5 um north. The top was laid out again from its floorplan (the
settings file is an input of every stage): 1 minute 36 seconds, routed with
0 violations and 0 antenna nets, the flow's own routed estimate setup +1.191
ns and hold +0.128 ns, floorplan check 0 failed. Placement and routing
moved too (the final DEF holds 67 more instances); the supply grid is the
only input that changed, and how it reaches the placer was not traced.

The project's deck
------------------

``signoff/rules/topmetal2_wide_space.drc`` checks the rule as written, with
the same construction as the kit's but transparent, so that a gap between
two wide lines counts, once from each side. Both configurations name it
under ``[decks] own``, and sign-off reports it as
``own/topmetal2_wide_space``.

* On release 2.2's top GDS, run by hand: 118 edge pairs, two for each of
  the 59 gaps (``y`` 122.78 to 126.78 and every 40 um up, across the die).
* In ``signoff run signoff/ofp_top.toml --only drc`` on release 2.2's layout:
  the item ``own/topmetal2_wide_space/TM2.bR`` failed with 59 markers (see
  "Release 2.2's layout in sign-off" below).
* On release 2.3's top: 0 markers, by hand and in sign-off (run 059).

``make rule-wide-space-cases`` draws nine small TopMetal2 cases (pairs of
12 um lines at 4.0 and 5.0 um, a 2 um line at 4.0 and 5.0 um beside a wide
one, wide pairs at 4.0 um over runs of 50 and 60 um, two narrow lines at
2.0 um, and two of the top's feed pairs at 4.0 and 5.0 um) and fails unless
each gives its count: PASS. With the deck's space set to 4.0 um it fails 4
cases, and with the deck shielded it fails 3 (the wide pairs), as it must.
It runs in CI and in ``make signoff``.

make signoff from a clean clone of 380befb
------------------------------------------

``make signoff`` in a fresh clone of commit ``380befb`` with an empty home,
from 10:31 to 11:40 (69 minutes), beside the sign-off run on release 2.2's
layout and CI. Make ended with status 2:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF FAIL ofp_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The only item that failed is the top's recorded setup slack: 1.0986 ns
against release 2.2's 1.3367 ns, more than 2% of the period. The worst path
is the slice unit's divider (``u_slice.held_length[22]`` to
``u_slice.divide_remainder[29]``), as in release 2.0. In the same clone,
``signoff run ... --only slack,placement,routing --record`` and then
``--only power --record`` (each partition counted by its own run) wrote the
new figures, committed as ``runs/signoff.csv`` in ``2ac56d2``: setup
+1.09858 ns, hold +0.119813 ns, cell area 758,172 um2, wire 2,575,503 um,
power 156.946 mW.

Every project check of that ``make signoff`` passed: the hand-off views,
parasitics within 1.2 ps of sign-off at the top's 9 pairs of mode and
corner (0.9 ps at the partition's 6), four-state reset, scan shift and
capture, gated registers with their bad inputs, flat timing (slow setup
+1.098 ns, fast hold +0.111 ns, 6 of 6), power-down and its three disturbed
cases, both floorplan checks (utilization 50.4% and 52.4%), every bench and
its bad inputs, and ``rule-wide-space-cases``. Top utilization over its rows:
52.35% at placement, 53.56% routed. Scan chains 2,235, 2,233, 2,232 and 429
flops on the top; capture 285,648 flop values compared on each clock, 54,916
and 578 changed, none wrong or unknown (the same counts as release 2.2).

Figures of the layout read from this run
----------------------------------------

* Static drop: VDD 0.49% (5.92 mV), VDD_FLOW 0.45% (5.41 mV at
  ``u_flow0``), VSS 0.77% (9.25 mV at ``u_flow0``).
* Tap currents, from sign-off's branch currents by
  ``doc/derive/tap_currents.py`` (``doc/derive/tap_currents.txt``): VDD 34.4
  mA over 4 taps, VDD_FLOW 96.3 mA and VSS 130.8 mA over 6 taps each, at
  156.95 mW.
* Clocks check: ``clk`` latency 2.398, 1.493 and 0.975 ns at slow, typical
  and fast, ``ring_clk`` 0.564, 0.370 and 0.265 ns; register skew 0.094 ns,
  port register skew 0.028 ns, clock slew 59 ps.
* ``make ofp_top-clock-report`` in the same clone: ``clk`` insertion
  2.278/2.313/2.385 ns (min/mean/max) at slow, skew 0.107 ns.
* Global route: 4 tracks over the held-back capacity on 3 gcell edges;
  detailed route 0 violations.

CI
--

``.ci/run`` on a fresh clone of ``380befb`` with an empty home, beside
``make signoff``: ``29 passed, 0 failed`` in 11 minutes 49 seconds, with the
new check ``wide_space_cases``.

Release 2.2's layout in sign-off
--------------------------------

A worktree of release 2.2 (``9e87534``) with the new deck and
configurations, release 2.2's top GDS and DEF (copied from this machine's
build before the new layout replaced them) and the partition's build, ran
``signoff run signoff/ofp_top.toml --only drc`` from 10:25 to 12:35 (130
minutes, beside both ``make signoff`` runs):

::

   FAIL  drc          3 of 5 items passed, 7799 s
           fail own/topmetal2_wide_space/TM2.bR: 59 of 'Min. space beside a TopMetal2 line wider
                than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (2509.92, 1284.78) in
                ofp_top, (3373.00, 1204.78) in ofp_top, (3373.00, 1164.78) in ofp_top and 56 more
           error run: klayout exited with -9: no output; see .../drc/extra4.log

So sign-off's drc check fails release 2.2's top on the project's deck, with
the 59 gaps. The worktree had no sign-off report of the partition, so the
kit's deck checked the partitions' insides as well, and one of its extra-rule
runs was killed (signal 9) while both clean-clone runs shared the memory;
this run therefore judges only the project's deck, and the kit's rules on
release 2.2 stand as run 057 judged them (pass).

Not run here
------------

``make bench-long`` and the mutant proof jobs were not run again, since the
sources are release 2.2's (run 057). Only the top's TopMetal2 was held to
the rule's text; no other rule of the kit's deck was compared with its
text.
