031: events refused at the sustained workload
=============================================

The workload run printed ``FIGURE mevents_per_s 100.0`` while 0.02 to 0.05%
of the offered events waited for ``ev_ready``. A trace of the cycles in which
``ev_ready`` was low showed each stall behind a full router output of one
partition, whose queue was at 15 or 16, and that partition out of result
places in 18% of the window's cycles. The merge behind them granted a result
in 12,814 of 12,824 cycles:

::

   cycles 12824 results 12814 flows 6171 arb idle 10 idle with tags 10

Every owned event returns one result, flow or not, and the merge passed one
a cycle, so at one event a cycle it ran at its limit and the partitions'
results waited. The tag queues, ``route_hold``, the copies' second buffer and
the scrub were not involved in any stall.

Fix, commit ``28d8fd3``: a result without flow now retires with its tag in the
cycle it reaches the merge, and only results with flow take the accumulator's
update slot (48% of results in this workload). The slice's counts of results
outstanding take up to four retirements a cycle.

A window of 1,000,000 events (the workload run with its window widened in a
scratch copy of the bench) then still refused 7. Each refusal came with one
partition's queue at 15 or 16 entries: a partition receives about 0.26 events
a cycle and serves one every three, so a 16-entry queue overflows about once
in 10^5 cycles. The router now keeps a buffer for each partition (commit
``28d8fd3``: 16 words with 64 tags; commit ``b796494``: 12 words, each with
its tag, and 32 tags), so that 30 events a partition can wait.

.. list-table::
   :header-rows: 1

   * - RTL
     - 20,000-event window
     - 1,000,000-event window
     - Top cells (registers)
   * - ``845e079``
     - 99.95 to 99.98% accepted
     - not run
     - 24,721 (5,141)
   * - merge retiring results without flow
     - all accepted
     - 7 refused
     - not synthesized
   * - with 16-word buffers and 64 tags
     - all accepted
     - none refused
     - 40,294 (8,539)
   * - ``b796494``, 12-word buffers with tags
     - all accepted
     - none refused
     - 33,878 (7,164)

All eleven bench runs passed in the simulator after each change. The
1,000,000-event figures come from a widened copy of the workload run; the
bench's own long run and its record follow with the testbench's changes.
