053: release 2.1, make signoff from a clean clone
=================================================

``make signoff`` ran in a fresh clone of commit ``865f102`` with an empty
build folder, from 01:10 to 03:12 (about 122 minutes), beside the
project's own sign-off run of the top and a CI run for most of that time, at
a load of up to 35 on 15 cores. While the partition's sign-off ran, the
clone was fast-forwarded to ``fc41b44``, whose only changes are the top's
recorded figures in ``runs/signoff.csv`` and the tools' README, neither of
them an input of any build, so that the top's ``record`` check compared
against them. Both layouts are byte for byte those of run 052 (final DEF
sha256 ``6d3a6360...`` for the partition, ``b47014ac...`` for the top).

Both levels end in SIGNOFF PASS:

::

   ofp_flow: SIGNOFF PASS ofp_flow: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ofp_top: SIGNOFF PASS ofp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures (partition): synth_cells=24098 cell_area_um2=3.9843e+05 power_mw=28.905
                        setup_slack_ns=1.2788 hold_slack_ns=0.10957
   figures (top): synth_cells=35253 cell_area_um2=7.5683e+05 power_mw=157.01
                  setup_slack_ns=1.3123 hold_slack_ns=0.10217

The top passed ``levels`` on the partition's run of the same build, its 5
goals (power 157.01 mW against at most 166.8, and the partition's 28.905
against 32.8 in its own run) and ``record`` (18 of 18 figures within their
bounds). ``lock`` was not applicable in the clone, which has no locked
limits beside it; it passes in the project (``signoff lock``: LOCK PASS).

Make then stopped with status 2 on one project check:

::

   Check SPEF: mode    corner check    sign-off    hand-off   diff ps
   Check SPEF: func    slow   setup      1.2788      1.2446     -34.1 FAIL
   Check SPEF: ofp_flow fails with 1 faults

The check times the partition's hand-off netlist with the hand-off
parasitics in every mode and corner and compares the worst slack with
sign-off's. At the func mode's slow corner it finds 1.2446 ns against
sign-off's 1.2788 ns, 34.1 ps apart against the check's 20 ps. Every other
mode, corner and check of both levels is within 1.2 ps, and release 2.0's
largest difference was 6.5 ps.

A first reading after the run: the check's timing session, given sign-off's
own slow parasitics in place of the hand-off file, times the same 1.2446 ns,
so the hand-off parasitics are not what differs. Its worst path is the carry
chain of ``u_normflow`` (``squares_b_low[1]`` to ``sum_norm[47]``), which
sign-off times at +1.3058 ns: the clock paths agree to the picosecond, and
the data arrives 60 ps later in the check's session, from the first gate on
(``_29075_``, a NAND2, 0.155 against 0.139 ns). The cause in the session (the
hand-off netlist, the reading of the parasitics, or the derates) has not
been found.

Make does not go on after a failed check, so the remaining checks ran again
in the same clone with ``make -k``. Their results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Hand-off views of both levels, read back
     - pass, but for the partition's SPEF timing above (top within 1.2 ps)
   * - Four-state reset, RTL and netlist
     - ``xprop: PASS`` (31 passed, 0 failed each)
   * - Scan chain trace, shift and capture, both levels
     - PASS
   * - Gated registers, both levels, and their bad inputs
     - PASS; 4 and 2 bad inputs each fail as they must
   * - Flat timing, top with its partitions
     - slow 3 passed, fast 3 passed
   * - Power-down simulation and its three disturbed cases
     - PASS, and each of the three disturbed cases fails as it must
   * - Floorplan checks
     - partition 50.4%, top 52.3%; both pass
   * - Fault, partition-pin, quiet-drain and jump-latency benches
     - PASS
   * - Slice unit bench, and on release 1.0.1's unit
     - PASS, and the bench fails on the old unit as it must
   * - Scrub sweep, access benches and their bad inputs and mutants
     - PASS; each bad input and mutant fails the bench as it must

Release 2.1 is therefore not released: ``make signoff`` must end with every
project check passing. Release 2.0 stays the signed-off release.
