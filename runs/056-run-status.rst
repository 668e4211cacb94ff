056: STATUS.RUN through loads, tests and a pending park
=======================================================

STATUS.RUN read 1 while the power sequencer dropped ``PART_LOAD`` and the
partitions' ``BIST_START``. A driver that started the partition memory test,
waited for the test's done bits and RUN, and then loaded a new configuration
sent its load while the partitions still cleared their banks after the test.
The load was answered 0 and dropped, and every later event used the
configuration of the test's frame. This run mends the sequencer, adds a bench
that fails on the old one, implements the top again and records the top's
new sign-off figures.

Cause and fix
-------------

The status flop took the sequencer's run flag, which is 1 in the run, quiet,
test and drain states and holds its value in the frame state, while the
sequencer takes the two commands in its run state alone. RUN now comes from
the run state alone. The run flag that fixes each slice's kind is unchanged:
in the frame state it took the status flop, and now takes the inverted clamp.
The frame state is entered only from the wake's configuration state (clamp
on, run flag 0) and from the quiet time (clamp off, run flag 1), so both give
the same value. A proof of this, every output of the old and new sequencer
but the status flop equal from reset, ran with a PDR engine on both
sequencers in a scratch folder: undecided when stopped at 900 s, and proved
in 1,403 s in a second run with a longer limit. The proof script is not
part of the project.

Bench
-----

``make bench-run-status`` (``tests/status/ofp_run_status_tb.sv``) drives the
whole top in the simulator through the bring-up of the defect's first case:
configuration loaded with ``UNIT_CYCLES`` 1, ``SLICE_LEN`` 20,000,
``WINDOW`` 500 and ``MIN_NEIGHBOURS`` 1, ``BIST_START`` = 2 with ``STATUS``
read back to back, and ``WINDOW`` 5, ``MIN_NEIGHBOURS`` 4 and ``PART_LOAD``
at the first read that shows RUN after the done bits. It then offers events
at 0.4 a cycle for 8,000 cycles, closes the slice and compares its tensor with
the reference model of both configurations. A last part writes ``CTRL.PARK``
with a long time-out and reads RUN while the park is pending, then clears it.
Each read is judged from 2,400 cycles after the last byte of the command's
reply.

The pixels are random over the sensor but most events step to a neighbouring
cell, since uniform pixels at this rate leave neighbours empty and no tensor
could tell the two configurations apart. ``WINDOW`` 5 with
``MIN_NEIGHBOURS`` 4 still gives almost no flow at 0.4 events a cycle, so the
tensor shows the load mainly by the absence of the flow that ``WINDOW`` 500
gives (202 tiles). That is listed as a weakness.

On the mended sequencer:

::

   run status: step 3: running after PART_LOAD: STATUS 00001e7d, 0 reads from cycle 18897 before it
   run status: tensor of slice 0, kind 0, 0 tiles with flow, fits WINDOW 5 and MIN_NEIGHBOURS 4,
               does not fit WINDOW 500 and MIN_NEIGHBOURS 1
   run status: park: 101 reads checked while pending, 101 of them with RUN 0 and PARKED 0
   run status: PASS

On release 2.1's sequencer (``make bench-run-status-old``, from
``tests/cases/ofp_pwrseq_2.1.patch``):

::

   run status FAIL: step 2: RUN 1 with partition test done bits 0000, STATUS 00000005,
                    read sent 2406 cycles after the BIST_START reply
   run status FAIL: step 5: tensor of slice 0 fits WINDOW 500 and MIN_NEIGHBOURS 1,
                    so the second PART_LOAD was not applied
   run status FAIL: park: 101 of 101 reads show RUN or PARKED while the park is pending

The bench takes about 3 s in the simulator and also builds and passes in
Verilator, where sign-off runs it as an extra bench of the top (coverage and
mutants). Both targets run in CI and ``make signoff``. Sign-off's bench
check passed 16 of 16 items on the mended sources with the locked bench
unchanged, and its coverage check 3 of 3 with the new bench (lines 99.3% and
branches 98.5% by the design's own bench).

What the bench does not check: RUN during a load itself, which is shorter
than a snapshot's age, the top's memory test, a park that completes, and
whether a command sent while RUN is 0 is dropped other than through the
tensor.

Layout
------

A functional change on the routed top could be made as an ECO (the status
flop's input and one gate), but ``make`` rebuilds the top from its sources,
and a layout patched from the old netlist would no longer follow from them.
The top's flow is scripted, deterministic and takes about three minutes, and
release 2.1's top had 1.3 ns of setup slack, so the top was implemented again
from synthesis. The partition's sources did not change, and its layout
rebuilt in a clean clone is byte for byte release 2.1's (final DEF sha256
``6d3a6360...``).

.. list-table::
   :header-rows: 1

   * - Top, the layout flow's figures
     - Release 2.1
     - This run
   * - Cells after synthesis
     - 35,253
     - 35,282
   * - Setup at slow, routed
     - +1.387 ns
     - +1.356 ns
   * - Global route overflow, final
     - 5 tracks on 4 edges
     - 6 tracks on 5 edges
   * - Detailed router violations
     - 0
     - 0

Sign-off's figures of the top (``--only size,placement,routing,power,slack,
constrained,exceptions --record``), each passing:

::

   synth_cells=35276 cell_area_um2=7.5846e+05 wire_length_um=2.5749e+06
   setup_slack_ns=1.3367 hold_slack_ns=0.11619 timed_endpoints=46422

Run alone, the power check counts the partitions by their Liberty only and
gave the top's own 41.316 mW (41.39 mW in release 2.1). The recorded power
therefore stayed release 2.1's full figure until a whole run gave it (run
057).

Sign-off's clocks check on this layout (``--only clocks``) gave the latency
from the clock pin to the mean of the top's registers, which the integration
guide quotes: ``clk`` 2.388, 1.487 and 0.971 ns and ``ring_clk`` 0.565,
0.371 and 0.266 ns at slow, typical and fast, skew 0.099 ns, port skew
0.026 ns, slew 59 ps. The layout flow's clock report gives a mean register
insertion of 2.310 ns at slow (2.105 ns in release 2.1).

Mutants
-------

CI's top bench lane on these sources (run 057) left one new survivor in the
control draw, 101: the frame state's match in the run flag's case stuck at
0, which drops flow_ok in the frame of a load or a test. The draw's numbers
above 101 moved up by one, so release 2.1's top 105 is now 106. A bench part
that swept a waiting event's bank across a load's frame (nine loads, the
bank freed from 100 to 420 cycles after the reply) passed on the mutant as
on the design: routing is held through the frame, and a slice opens only
when the router takes an event, so flow_ok is never read while it differs.
That part was not kept. The proof job ``top-101`` shows the sequencer's
state, asserts three invariants of its hold and clamp and compares flow_ok
while route_hold is low: equivalent by k-induction in 1.6 s. It fails without
that condition and with an invariant made wrong. In the clean run's own
draw, sign-off set 101 aside by its rule without proof.

The second draw (seed 2) on these sources, ``--only mutants --seed 2``,
gave 93.3% and 85.0% with survivors 14, 20, 103 and 109, those of release
2.1's sources (run 054), each with its proof job or failing test.
