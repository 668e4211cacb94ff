Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second review of
the plan added cases 14 to 18, and a review of the change to the slice unit,
first delivered as an engineering change in release 1.1, added cases 19 to
23. Case 24 came from a reading of the sources against the specification
after release 1.1. A review of release 2.1's power design, given only the
requirements and that design, added cases 25 to 30. The table keeps each fault, its severity, the fix and the
test or run that covers it. Test names are the bench's runs
(``+test=NAME``), the flow's records in ``runs/``, and make targets such as
``bench-slice``, the slice unit's bench, with its groups of cases
(``+only=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first event after reset has only empty neighbours and returns
       nothing, so its slice never streams and ``ev_ready`` stays low once
       two slices later begin. Refractory drops and failed fits do the same.
     - High
     - Every owned event returns exactly one result with a flow bit. Copies
       return none.
     - ``flowcases``: refractory drops, empty neighbourhoods and singular fits
       across several slice boundaries, every tensor checked
   * - 2
     - Parking isolates a partition while an event routed one cycle before
       the slice boundary is still in its input register.
     - High
     - Park only once every event of the closing slice has returned its
       result, counted in the top, not read from ``st_idle``.
     - ``park``: a park request timed so that an event is one cycle from the
       partition, the slice streams and matches the model
   * - 3
     - The accumulator banks are never cleared after ``rst_n``, so the first
       tensor carries unknown data and a reset in mid-stream leaves old sums.
     - High
     - Both banks are zeroed on port B after ``rst_n``, with ``ev_ready`` low
       until done.
     - ``resets``: ``rst_n`` in mid-stream, then a tensor compared with the
       model; gate simulation from random starts
   * - 4
     - In scan shift the flop behind the isolation passes pattern data, so
       partitions lose clock edges, are reset and get ``scan_in`` held low.
     - High
     - Separate clamp, hold, partition reset and clock enable, each
       overridden by ``scan_mode``. Reset synchronizers are bypassed in
       ``scan_mode``.
     - Scan shift simulation through every chain on the placed top with the
       routed partitions, with patterns that load a 1 into every sequencer
       flop (run 015)
   * - 5
     - ``rst_n`` alone after an odd number of ring writes replays the last
       write, and ``ring_rst_n`` alone writes zero to register 0.
     - High
     - Both ends of every crossing are reset by either reset, each released
       by its own synchronizer. Register values are copied again after
       either reset. The ring node answers with an error while the ``clk``
       domain is in reset.
     - ``resets``: each reset alone after an odd number of writes and in
       mid-traffic, then an access in the first cycle after it
   * - 6
     - A neighbour 65.8 ms old reads as 300 us old after the 16-bit stamp
       wraps, and an empty stamp passes when the event's stamp is below the
       window.
     - Medium
     - Zero is never valid, a scrub zeroes old stamps in idle bank cycles,
       and window and refractory are at most 2^15.
     - ``flowcases``: a cell left quiet for more than one wrap, then its
       neighbours fire
   * - 7
     - All eight neighbours fire together, the matrix is regular and a = b =
       0, so the flow unit divides by zero.
     - Medium
     - No flow when a^2 + b^2 is below a configured floor, which also bounds
       the magnitude.
     - ``flowcases``: a window of equal stamps and a slope just below the floor
   * - 8
     - The saturated sum of a boundary tile depends on the order in which
       the two partitions' results merge.
     - Medium
     - The interface specification leaves that order free. The bench's
       reference accepts any value that an interleaving of the two result
       sequences gives.
     - ``boundary``: saturating flow on a boundary tile with unequal queue
       depths
   * - 9
     - With a gap of two slices the parity tag aliases, and the later event
       lands in a bank that has not streamed yet.
     - Medium
     - Slices are counted by index. An event of slice k+2 or later waits
       until its bank is free. Empty slices are not streamed.
     - ``sparse``: gaps of 0, 1, 2 and 5 slices in flow and count slices
   * - 10
     - ``u_flow2``'s interface of 130 signals cannot pass the two 25 um
       channels.
     - High
     - At most 96 signals (83 in the design), with configuration and test
       control loaded serially, pins split between the north and east edges.
     - Top global route with no overflow at the junction (runs 010 and 020),
       congestion picture ``doc/images/ofp_top_junction.png``
   * - 11
     - The partition's pin corner lies on an SRAM, which blocks Metal1 to
       Metal4.
     - High
     - A corridor of at least 35 um east of the upper SRAM pair and a strip
       north of it.
     - Partition global route with no overflow in the corridor (runs 009
       and 012)
   * - 12
     - The die-size rule leaves no channels or margins.
     - Medium
     - Die width is the larger of 3 w + 2 c and 2 (2 h + c) + m, plus edge
       margins.
     - Floorplan check script, which measures every channel and margin
       (runs 006 and 008)
   * - 13
     - The units add up to less than the level estimates.
     - Medium
     - The first synthesis replaces the unit figures, ``HOT_PIXELS`` is set
       nearest the top's estimate, and a level that is still off has its
       planned size corrected.
     - First synthesis, cell counts in runs 001, 005 and 020
   * - 14
     - In a still scene the scrub's time stops with the last event, so after
       one stamp wrap an old neighbour looks fresh.
     - Medium
     - Each partition advances its own time estimate from ``clk`` between
       events. Event time must follow real time.
     - ``flowcases``: a gap longer than one wrap
   * - 15
     - Slices are undefined when the 32-bit timestamp wraps after 71.6
       minutes.
     - Medium
     - Timestamp order is modulo 2^32, slices advance by the modular
       difference from the slice start, and the index is a running counter.
     - ``sparse``: a workload across the wrap
   * - 16
     - A park request never completes in a still scene, because only an event
       of a later slice closes the open one.
     - Medium
     - A time-out closes the open flow slice. Later events of its index go
       into a count slice of the same index.
     - ``park``: a still scene ended by the time-out
   * - 17
     - A reset during the power handshake can release the partitions on a
       falling supply when the regulator's ``pw_ack`` lags.
     - High
     - The sequencer resets to the off state and raises ``pw_req`` only after
       ``pw_ack`` has been seen low.
     - ``park``: ``rst_n`` during the handshake with a slow regulator
   * - 18
     - An asynchronous reset of one domain can corrupt a transfer being
       captured in the other.
     - High
     - Each reset's assertion is synchronized into the other domain, which
       stops loading before its end of the crossing is cleared.
     - ``resets``: a reset asserted in each cycle of a crossing transfer
   * - 19
     - After a gap in the events, the first event of a jump of an even number
       of slices takes the bank of the slice that it closes and waits for that
       slice's whole tensor, about 950 cycles against the 36 of the latency
       bound. An event that takes up a timed-out slice's index does the same.
     - High
     - Each slice that opens takes the bank that the last opened slice did
       not, whatever the step in the index. ``ofp_slice`` alone decides the
       bank, and no other unit derives one from the index.
     - ``bench-slice``: ``alone`` (jumps of 2 to 9 slices that close a slice
       whose tensor streams) and ``timeout``, with the bank of every event
       and tensor checked in all groups. ``bench-slice-old``: the bench fails
       on release 1.0.1's unit. ``bench-latency-jump``: every jump after a
       gap, 32 cycles
   * - 20
     - With ``SLICE_LEN`` below about 9.3 us, an event alone in the design
       still waits for the tensor of the slice two before its own, which two
       banks cannot avoid.
     - Medium
     - The interface specification (Latency) bounds that case on its own:
       the result is written at most 36 cycles after the last beat of the
       tensor that held the bank. The 36-cycle bound holds with the bank free.
     - ``bench-slice``: ``short``, twelve slices back to back and twelve
       60 cycles apart, each event waiting only while its bank streams. The
       bound after the last beat has no test of its own.
   * - 21
     - A ``SLICE_LEN`` write while an event waits for its bank puts the event
       into a slice that neither the old nor the new length gives, because the
       open slice moves to the waiting event's slice at once and the event is
       judged again with the new length.
     - Medium
     - The unit holds ``SLICE_LEN`` from an event's first cycle until the event
       is taken, and the reference slice moves only when it is taken.
     - ``bench-slice``: ``wait_write``, 3,000 and 5,000 written 0 to 100 cycles
       into the wait of a next-slice event and of a jump, with the slice
       index checked in every cycle of the wait
   * - 22
     - After a jump the top's stage takes 11 cycles against its budget of 6.
     - Low
     - The interface specification (Latency) gives the split after a jump
       and binds only the sum of 36 cycles.
     - ``bench-latency-jump``: the sum, 32 cycles for every jump
   * - 23
     - The integration guide gave 42 cycles after a jump of 100 slices, which
       no run had measured.
     - Low
     - The guide gives the latencies that the jump run measures on
       release 1.0.1 and the bound of release 1.1.
     - ``bench-latency-jump``, on release 1.0.1's slice unit (run 041) and
       on the current sources
   * - 24
     - The interface specification left open which values an event takes
       when it is accepted before ``PART_LOAD`` stops routing but routed
       after the load, from the input stages or waiting for its bank: it
       takes the new ones.
     - Low
     - The interface specification (Registers) states that such an event
       may use the old or the new values and that ``ev_ready`` is low for
       at least the 80 cycles of the load, and advises a load with no event
       offered or held for one outcome.
     - ``park``: a load under a full router buffer of boundary copies with
       the values in use, every tensor checked and the stop seen at
       ``ev_ready``; ``bench-quiet-drain`` (run 048). A load that changes a
       value under traffic has no test, since its outcome is free.
   * - 25
     - With the scrub paced, an event that writes a lane of the word that
       the scrub has read but not yet written back would see its new stamp
       zeroed, if the old one had been stale.
     - High
     - Kept from release 1.0: the bank records the lanes that events write
       to the scrub's word between its read and its write and leaves them
       out of the scrub's mask. The pace leaves the read-to-write time at
       six cycles at most, as before.
     - ``scrub``: scrub writes raced by event writes to the same word, every
       tensor checked against the model; ``bench-scrub``: every scrub write
       checked against the lanes that events wrote since its read
   * - 26
     - The expected savings take 0.21 events a cycle from the workload's
       activity, which includes the clear after reset, where a partition at
       the full rate takes 0.26: the read saving would be 3.6 mW and the
       scrub's 2.4 mW.
     - Low
     - The goals are judged by sign-off's power check on its own workload,
       and the design is measured there, 2.0 beside 2.1.
     - Run 052: sign-off's power of both releases by group and unit
   * - 27
     - The sweep bound needs the scrub's address to wrap at word 959 and its
       tick to run through stalls, and no outcome shows a slow scrub, so a
       pace of 11 cycles (10,560 per sweep) passes the bench.
     - Medium
     - The address wraps at 959, and the tick runs in every cycle in which
       the partition accepts events, whatever the output does. The
       interface specification states the pace and the bound.
     - ``bench-scrub``: every revisit of every word at the smallest and
       largest ``UNIT_CYCLES`` under the busiest bank schedule, against
       10,000 cycles; ``bench-scrub-slow`` fails it with a pace of 11
   * - 28
     - The top's utilization falls to about 52.2% against a floor of 52%,
       leaving about 3,000 um2 for repair, and the top's goal is met without
       its gates.
     - Medium
     - The top keeps its gates, the largest share of its own power taken as
       far as its band allows, and the floorplan check holds the band at
       every placement. Larger gate groups wait for a smaller outline.
     - Floorplan checks at placement of both levels (run 052)
   * - 29
     - A register behind a gate that opens only on its load would miss a
       hardware update or a synchronous reset.
     - Low
     - No gated register changes other than by its load, and those with a
       reset take it asynchronously, without a clock.
     - ``resets``: each reset in mid-traffic; the gated groups' netlist test
       (hold with the enable low, shift with the gate open)
   * - 30
     - The gates' fan-out adds clock buffers outside the area estimate, the
       reduced reads need directed columns, and the new registers change the
       scan chains.
     - Low
     - Clock buffers come after placement, where utilization is measured.
       Reads are counted per event at the edge columns and every lane. The
       chains are checked again on the new layouts.
     - ``bench-accesses``: columns 0 to 7, 318, 319 and random ones, both
       row parities, owned events, copies and drops; floorplan checks and
       scan shift and capture on the new layouts

Notes
-----

* The SRAMs' input hold is about 1.0 ns at the slow corner and 0.4 ns at the
  fast one. The partition's clock tree hangs the SRAMs on a branch of their
  own, about 0.5 ns ahead of the registers at the slow corner (run 011).
* The top's 54% utilization cannot be reached with four identical partitions
  in this outline, because the top gets a fifth of the die. It stays a listed
  miss with its measured figure (floorplan check script).
