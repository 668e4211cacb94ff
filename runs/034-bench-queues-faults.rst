034: queue, memory-fault and scan-override tests, and the long workload
=======================================================================

The testbench gained a run of its own for the queues (``queues``), stuck
memory cells in the ``bist`` run, a scan case in the ``park`` run, new flow
and scrub cases, and a workload window counted in accepted events, all from
the interface specification at commit ``4539ea9``. The design was not changed
for any of them.

Long workload. ``make bench-long`` offers 1,000,000 events, one every cycle,
and fails on any refused offer, on a missing summary line or on a failed
bench:

::

   ofp_tb workload: window of 1000000 events: 1000000 accepted in 1000000 cycles, 0 offered events refused
   FIGURE mevents_per_s 100.00
   bench-long: PASS

With ``BENCH_LONG_ARGS=+stream_stall=30000``, which holds ``tn_tready`` low
for 30,000 cycles halfway, the same target reports 12,851 refused offers,
``FIGURE mevents_per_s 98.73`` and fails; with a watchdog of 100 us it stops
on the missing summary line. The 40-second bench's workload window of 20,000
events prints 100.00.

Queues. For each partition in turn, with every event in its own rows,
exactly 46 events are accepted before ``ev_ready`` first falls, and one every
three cycles after that. With ``tn_tready`` held low through two slices, no
offer is refused until the third slice's first event waits for its bank, and
three more are accepted behind it.

Memory faults. The bench's memory cores stand in for the kit's behavioural
cores, with the same ports and behaviour and a cell that can be stuck from a
package of the bench. Each of the 18 memories gets a stuck cell in turn, and
the memory test through the ring must report exactly that memory's unit as
failed: the partition for a stamp memory, the top for an accumulator memory,
which also gets a fault seen on one port only. The status gives a unit, not
one of its memories, so the test goes to that grain.

Scan override. With the domain parked, raising ``scan_mode`` must clock,
release and unclamp the partitions, which then clear their banks (1,164
cycles), and the design returns to parked when ``scan_mode`` falls.

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Before (run 029)
     - After
     - Bar
   * - Partition, all modules
     - 25 of 30
     - 27 of 30
     - 26
   * - Partition, control
     - 17 of 20
     - 17 of 20
     - 14
   * - Top, all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - Top, control
     - 18 of 20
     - 18 of 20
     - 14
   * - Top, seed 2, all modules
     - 21 of 30 (on the new RTL)
     - 26 of 30
     - 26
   * - Top, seed 2, control
     - 18 of 20
     - 19 of 20
     - 14

The twelve bench runs take 12.3 s together in sign-off's simulator (7.5 s
before). Not run here: coverage and the gate-level simulations, which the
full sign-off runs make. The hold override of a parked partition's inputs
shows only in the netlist's scan chains, so only the netlist scan-shift check
tests it.
