Design plan
===========

jabalpur-ofp is the normal-flow preprocessor of an automotive event-vision
chip, built in IHP SG13G2 at 100 MHz. It takes 64-bit events from a 1280 x
720 sensor, drops listed hot pixels, bins the events 4 x 4 onto a 320 x 180
grid and hands each to the partition that owns its stripe of 45 binned rows.
Each of the four partitions keeps its stripe's timestamps in SRAM, filters
repeats, fits a plane to the 3 x 3 neighbourhood and returns one result per
event. The top sums the flow per 8 x 8-cell tile and streams each time slice
as a tensor on 64-bit AXI4-Stream. The partitions sit on a switchable supply,
VDD_FLOW. While it is off (parked mode) the top, on VDD, counts events per
tile instead.

This plan is the specification of the design's structure, floorplan and
clocking. What is seen at the ports, the register map and the flow
arithmetic are given in the interface specification. The review of this plan
and its fixes are in the design review table.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - Top
     - ``ofp_top``
     - 1
     - 33,900
     - 2 x RM_IHPSG13_2P_1024x32_c2_bm_bist
   * - Partition
     - ``ofp_flow``
     - 4 (``u_flow0`` to ``u_flow3``)
     - 25,200 each
     - 4 x RM_IHPSG13_1P_1024x64_c2_bm_bist each

The first estimates were 14,000 cells for the top and 18,000 for a partition.
The first synthesis at 10 ns gave 25,214 cells for the partition (run 001) and
28,015 for the top with 64 hot-pixel entries (run 005), so the planned sizes
above are the synthesized ones. The partition's largest units are the normal
flow (8,800 cells, four split multipliers and a normalizing shifter), the
plane fit (5,300) and the stamp memory path with its window (5,900).
``HOT_PIXELS`` is set to 32, the lowest accepted value, which comes nearest
the top's first estimate and gave 24,701 cells (run 020) and 24,721 with 5,141
registers at the frozen RTL (commit ``5423251``). The router's buffers for the
sustained workload (see RTL freeze and outlines) raise the top to 33,878 cells
with 7,164 registers (commit ``b796494``). Its largest units are now the
router with its four 12-word buffers and the result merge with its four
32-entry tag queues.

.. list-table::
   :header-rows: 1

   * - Unit, synthesized alone
     - Cells at ``5423251``
     - Cells at ``b796494``
     - Registers at ``b796494``
   * - ``ofp_router``
     - 1,299
     - 10,332
     - 2,265
   * - ``ofp_flow_arb``
     - 7,658
     - 7,452
     - 1,849

The router's growth, 9,033 cells, is nearly all of the top's 9,157. Neither
level was padded or cut to reach a figure.

``ofp_flow`` is hardened once and placed four times. It has no parameters,
so all four instances are the same macro. Instance k owns binned rows 45k to
45k + 44.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Function
   * - ``ofp_ev_in``
     - Register slice on ``ev_*``, range and reserved-bit check, error count
   * - ``ofp_hotpix``
     - ``HOT_PIXELS`` entries compared with every event in two stages
   * - ``ofp_slice``
     - Slice start, index and kind, bank wait rule, results outstanding per
       slice
   * - ``ofp_router``
     - Binning, stripe, boundary copies, one event a cycle, a 12-word
       buffer for each partition with the tag of every owned word
   * - ``ofp_iso``
     - Clamps, holds, partition reset and clock gate for one partition
   * - ``ofp_pwrseq``
     - Always-on power sequencer, ``pw_*`` handshake, serial configuration
   * - ``ofp_flow_arb``
     - Result tag queues, results without flow retired at once,
       round-robin merge of the results with flow
   * - ``ofp_accum``
     - Read, forward, add, saturate and write, bank clear after reset
   * - ``ofp_stream``
     - Reads and clears the finished bank, tensor on ``tn_*``
   * - ``ofp_ring``, ``ofp_regs``
     - Ring node, register file on ``ring_clk``, crossings to ``clk``
   * - ``ofp_mbist``
     - March C- through the memories' test ports

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Function
   * - ``ofp_flow_queue``
     - 16-entry event queue that keeps a place for the word in the input
       register, one in a cycle, one out every three
   * - ``ofp_tsmem``
     - Four banks, slot schedule, SRAM output registers, masked stamp
       write, bank clear, stamp scrub
   * - ``ofp_refractory``
     - Drops an event whose cell fired within the refractory period
   * - ``ofp_window``
     - 3 x 3 window from six words, stamp ages, validity
   * - ``ofp_planefit``
     - Least-squares plane anchored at the event, gradient (a, b)
   * - ``ofp_normflow``
     - v = (a, b) / (a^2 + b^2) in fixed point
   * - ``ofp_flow_outq``
     - 8-entry result queue, one credit for every owned event from the
       start of its slot
   * - ``ofp_cfg_shadow``
     - Serial configuration and memory test control
   * - ``ofp_mbist``
     - March C- on the four stamp memories

SRAMs, clock gates, synchronizers and clamp cells stand behind the wrappers
``ofp_sram_1p``, ``ofp_sram_2p``, ``ofp_clkgate``, ``ofp_sync`` and
``ofp_clamp``. Both clock pins of an SRAM take the same clock, and ``A_DLY``
and ``B_DLY`` are tied to 1 as the datasheet requires.

Stamp memory
------------

A partition stores 47 local rows of 320 stamps of 16 bits, four stamps to a
64-bit word and 80 words to a row, 3,760 words in all. The bank is {local row
bit 0, word bit 0} and the address in the bank is (row >> 1) x 40 + (word >>
1), at most 959, so each 1024-word bank is 94% used. Columns c - 1 to c + 1
fall in at most two adjacent words of different parity, and rows r - 1 and r
+ 1 share a parity, the other one from row r. Each event therefore takes a
slot of three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Banks of row r's parity
     - Other two banks
   * - 0
     - Read row r, words w and w + 1
     - Read row r - 1, words w and w + 1
   * - 1
     - Idle
     - Read row r + 1
   * - 2
     - Masked write of the new stamp, unless dropped
     - Idle

The next slot's reads come after this slot's write, so events never see
stale stamps. A partition takes an event every three cycles, 33 Mevents/s.
The sustained workload of 100 Mevents/s spread evenly gives ``u_flow1`` and
``u_flow2`` 25 Mevents/s of their own rows and 1.1 Mevents/s of copies of
two boundary rows, which is 78% of their capacity. ``u_flow0`` and
``u_flow3`` copy one row and run at 77%.

SRAM read path. At the slow corner the memory's clock-to-output is 7.27 to
7.41 ns (1024 x 64) and 7.41 to 7.55 ns (1024 x 32 two-port). With 5% late
derate, 300 ps of uncertainty and about 0.15 ns of flop setup, a 10 ns
period leaves 1.4 to 1.6 ns for the wire to the capture register and clock
skew. Each output is therefore captured by a register placed at the macro's
pins, with no logic in between, and the macros are clocked ahead of their
capture registers.

SRAM input hold. The memories need 0.85 ns of hold on their inputs at the
slow corner and 0.34 ns at the fast one. Clocking the macros ahead of their
input registers turns that early clock into hold margin, in place of a delay
cell on every input. In the partition the SRAM clock pins are taken off the
register tree before it is built and hang on a branch of their own off the
clock port, one buffer in the east corridor feeding one buffer for each SRAM
column. Routed, the SRAMs are clocked at 0.50 ns (slow) and 0.23 ns (fast),
against up to 1.09 and 0.49 ns at the registers, and the read path keeps
1.94 ns of slack (runs 011 and 014).

Queues on the event and result paths
------------------------------------

The queues are sized for the sustained workload, one event a cycle spread
evenly over the sensor. A partition receives its 45 own rows and one or two
copied boundary rows, so an event arrives for it in a given cycle with
probability p = 47/180 = 0.261 (``u_flow1`` and ``u_flow2``) or 46/180 =
0.256 (``u_flow0`` and ``u_flow3``). It starts a slot at most every three
cycles, a load of 3p, 78% or 77%. No queue drops an event or a result. A full
queue stops the one before it, and only ``ev_ready`` refuses an event, which
the source then offers again.

.. list-table::
   :header-rows: 1

   * - Queue
     - Places
     - Sized by
     - Refused events per event
   * - Input register, skid register, two hot-pixel stages
     - 4
     - The registered ``ev_ready`` and the compare's timing
     - None of its own
   * - Router buffer, router output register, partition input register and
       queue
     - 12 + 1 + 16 for each partition
     - The queue tail below
     - 1.4 x 10^-9
   * - Result tag queue
     - 32 for each partition
     - 28 places for an owned event beyond the router
     - None
   * - Partition result queue
     - 8 credits
     - 17 cycles from slot start to leaving, 6 credits at full rate
     - None
   * - Merge input register and second entry
     - 2 for each partition
     - A wait of at most three cycles in the round robin
     - None
   * - Accumulator update
     - One a cycle
     - Results with flow only, a load of 0.48 to 1.0
     - None

Front registers. At one event a cycle the front never runs dry, so a place
in it that fills stays full until the source pauses, and more places would
add no protection. The depth therefore follows from timing. ``ev_ready`` is
registered, so the skid register takes the event that arrives in the cycle
after the router stops, and the hot-pixel compare takes two stages. The
front refuses events only while the router stops. ``ev_ready`` then stays
low for 1.3 cycles on average for each event that waits (probe, below).

Partition queue. The events of one partition wait in its 12-word router
buffer, the router's output register, and the partition's input register and
16-entry queue. The input register and the queue hold 16 together, because the
queue's room test keeps a place for the word that ``in_ready`` has already let
in. So 29 events of a partition can wait, and with the one in its slot that
makes the 30 of commit ``b796494``. The refusal probabilities below are
generated by ``doc/derive/queue_tail.py``, which writes them to
``doc/derive/queue_tail.txt`` when you run ``python3
doc/derive/queue_tail.py --output doc/derive/queue_tail.txt``. The script
follows one partition as a Markov
chain, cycle by cycle:

* an event arrives with probability p in each cycle,
* a slot starts at most every three cycles,
* an event taken by the router reaches the queue head three cycles later,
* a place freed by a slot start reaches the router's room test two cycles
  later,
* a refused event is offered again in every cycle until it is taken, and no
  other event arrives meanwhile.

It solves the chain by state reduction, checks the result against power
iteration and the balance equations, and exits with an error if the
iteration does not converge, if a probability is not positive or if they do
not sum to one. A load of 1.2 or a limit of 50 iterations makes it fail. The
figure for each partition is the share of its arriving events that are
refused at least once. The figure per event of the workload is the sum over
the four partitions of p times that share.

.. list-table::
   :header-rows: 1

   * - Waiting places
     - ``u_flow1``, ``u_flow2``
     - ``u_flow0``, ``u_flow3``
     - Per event
     - In 1,000,000 events
   * - 16, the partition's own queue only
     - 1.55 x 10^-5
     - 7.23 x 10^-6
     - 1.18 x 10^-5
     - 11.8
   * - 18, before commit ``28d8fd3``
     - 3.97 x 10^-6
     - 1.65 x 10^-6
     - 2.92 x 10^-6
     - 2.9
   * - 20
     - 1.02 x 10^-6
     - 3.79 x 10^-7
     - 7.24 x 10^-7
     - 0.72
   * - 22
     - 2.60 x 10^-7
     - 8.68 x 10^-8
     - 1.80 x 10^-7
     - 0.18
   * - 24
     - 6.66 x 10^-8
     - 1.99 x 10^-8
     - 4.49 x 10^-8
     - 0.045
   * - 26
     - 1.70 x 10^-8
     - 4.55 x 10^-9
     - 1.12 x 10^-8
     - 0.011
   * - 28
     - 4.36 x 10^-9
     - 1.04 x 10^-9
     - 2.81 x 10^-9
     - 0.0028
   * - 29, commit ``b796494``
     - 2.21 x 10^-9
     - 4.98 x 10^-10
     - 1.41 x 10^-9
     - 0.0014
   * - 30
     - 1.12 x 10^-9
     - 2.39 x 10^-10
     - 7.05 x 10^-10
     - 0.0007

Each place roughly halves the figure. The design before commit ``28d8fd3`` had
18 places (the router's output and skid registers and the partition's 16), for
which the model expects 2.9 refused events in 1,000,000. The bench's workload,
which also closes a slice every 100 us, refused 7 in a 1,000,000-event window
at that depth. With 29 places the workload refuses 1.4 events in 10^9, at 100
Mevents/s one short wait of the source every 7 seconds.

The probe ``doc/derive/queue_probe.sv`` checks the model on the RTL. It runs
the top with this workload and the registers at their defaults, with the file
list ``doc/derive/queue_probe.f``, and reports the events held, the refused
events and the result path. For the shallower rows, a copy of the router had
``BUFFER_DEPTH`` lowered. Each run lasted 20,000,000 cycles at commit
``b796494``, and one more of 100,000,000 cycles at 29 places refused none.
Down to 10^-3, the share of cycles in which a partition holds n or more events
agrees with the model within 7%, and within 3% down to 2.5 x 10^-3
(``queue_tail.py --compare``). Deeper in the tail the probe sees too few
excursions for a close match. ``doc/derive/queue_probe.txt`` keeps the probe's
reports. You can run the probe in the simulator from the repository's top
folder, with that file list and ``queue_probe`` as the top, and ``+cycles=N``,
``+free_credits`` and ``+refractory_zero`` as options.

.. list-table::
   :header-rows: 1

   * - Waiting places
     - Router buffer
     - Refused in 20,000,000 events, probe
     - Refused in 20,000,000 events, model
   * - 18
     - 1
     - 77, 58 and 59 (seeds 1, 2 and 3)
     - 58
   * - 19
     - 2
     - 34
     - 29
   * - 21
     - 4
     - 5
     - 7.2
   * - 23
     - 6
     - 0
     - 1.8
   * - 29
     - 12
     - 0
     - 0.03

The model takes each partition alone, so it leaves out the following. The
partitions' arrivals are correlated, because a boundary event reaches two
partitions in the same cycle and an event of one stripe is none of the
others'. A refused event stops the shared front and with it the events of
every partition. The model also assumes that the result path never delays a
slot (see the credits below), and it leaves out the bank wait at slice
boundaries and ``tn_tready``. The probe covers the first three and agrees with
the model within its counting noise, but its slices last 1,000,000 cycles and
``tn_tready`` stays high, so the bank wait never comes into play there.
Neither covers a real sensor's bursts. An edge that sweeps one stripe loads
one partition far above p, and the figures hold only for events spread evenly.

Tag queues. An owned event takes a tag place as its word enters the router's
output register and frees it when its result is merged. Beyond the router it
can be in the router's output register (1), the partition's input register and
queue (16), between slot start and leaving the result queue (8, the credits),
the partition's output register (1) and the merge's input register and second
entry (2). That is 28 places, so 32 tags never stop the router. The probe saw
at most 27 in use, 25 with the default registers. Copies hold places but no
tag, which only lowers the count.

Result queue. An owned event takes a credit when its slot starts and
returns it when its result leaves the result queue, 17 cycles later (cycles
6 and 23 after acceptance in the probe). At one slot every three cycles 6
credits are in use, so a result can wait 6 cycles at the partition's output
before a slot waits for a credit. The 8 entries match the 8 credits, so the
queue never overflows.

Merge and accumulator. A result without flow is retired with its tag in the
cycle it reaches the merge. Only results with flow need the accumulator's
update, one a cycle, and the accumulator never stops the merge, because a bank
that is streamed has no result pending. The merge's load is therefore the
share of results with flow. A trace shortly after the start found 0.48 (6,171
of 12,814, commit ``28d8fd3``), but in the probe the share rises to 0.92 once
every cell has recent neighbours within ``WINDOW``, and then only refractory
drops give results without flow. Round robin lets a result with flow wait at
most three cycles. A partition presents a result at most every two cycles, and
the merge refuses it only while both of its places still hold earlier results.
At a load of 0.92 about 1% of the presentations are refused and repeated two
cycles later, and 2 to 4 slot starts in 100,000 wait for a credit. That is too
few to change the queue tail, since with the credits forced free the probe
refuses the same 77 events at 18 places.

With ``REFRACTORY`` forced to 0, 99.7% of results carry flow and the merge
runs at full load. A third of the presentations are then refused and 3% of the
slot starts wait for a credit. The probe refuses 205 events at 18 places and
15 at 21, about three times as many as with the default registers, and none at
23 or 29. The result path then acts roughly like a load 2 to 3% higher, for
which the model gives 6 to 11 x 10^-9 refused events per event at 29 places,
four to eight times the figure above. Before commit ``28d8fd3`` every result
took the merge's one slot a cycle, so at one event a cycle the merge ran at
full load from the start. It granted a result in 12,814 of 12,824 cycles of
the trace, credits ran out, slots waited, and the workload refused 0.02 to
0.05% of its events.

Latency. An event that finds its router buffer empty goes straight to the
router's output register, so the buffers add no latency. The budget below
is that of the interface specification. The RTL figures are the cycles
after acceptance at which an event is in the partition's input register (5),
at which its result is in the partition's output register (24) and at which
it is written into the accumulator (29). The bench's latency test measures
29 at commit ``b796494``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (cycles)
     - RTL (cycles)
   * - Event register slice, hot-pixel compare (two stages), slice and
       router, output register to the partition
     - 6
     - 5
   * - Partition: input register, queue, three-cycle slot, capture
       registers, window and refractory check, plane fit, normal flow,
       result queue, output register
     - 24
     - 19
   * - Top input register, merge, SRAM read, capture register, add and
       saturate, SRAM write
     - 6
     - 5
   * - Event to accumulator write, without contention
     - 36
     - 29

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``clk``
     - ``clk``
     - 10 ns, 40 ns in scan shift
     - All datapath; the partitions through their clock gates
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - Ring node and register file

Register values and commands cross from ``ring_clk`` to ``clk`` by a toggle
handshake with held data, and status snapshots cross back the same way. Each
crossing is bounded by a maximum delay of one ``clk`` period with no hold
check, so the held data is stable for at least two ``clk`` cycles before it
is loaded.

Resets. ``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring
domain. Both are asserted asynchronously and released through a two-stage
synchronizer in their own domain, bypassed in ``scan_mode``. What each reset
alone does is given in the interface specification. Each must be held for at
least 8 ``ring_clk`` cycles (320 ns) with both clocks running. That length
comes from the crossings: the other domain sees the reset through a two-stage
synchronizer (three cycles of its clock at most), stops loading, and only
then clears its end of the crossing one cycle later. Four ``ring_clk``
cycles cover the slower domain, and the minimum is twice that. The
partitions' pipelines and handshakes need no reset length of their own,
because the top's sequencer resets them separately.

The partition reset ``part_rst_n`` is held for 16 cycles of the running
partition clock, which covers the partition's input and output registers and
its two-stage reset release with margin. After release the partition clears
its banks in 1,024 cycles and raises ``st_clear_done``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 10 ns
     - 40 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0, VDD_FLOW on
   * - ``parked``
     - 10 ns
     - 40 ns
     - As ``func``, partition clocks held and clamps on
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

``ofp_flow`` has the modes ``func`` and ``shift``.

Power
-----

.. list-table::
   :header-rows: 1

   * - Net
     - Feeds
     - Taps
   * - VDD
     - Every top cell and SRAM, the clamps and the sequencer
     - 4 on TopMetal2
   * - VDD_FLOW
     - The four partitions only
     - 6 on TopMetal2
   * - VSS
     - Everything
     - 6 on TopMetal2

The taps lie along the north and east edges and are the top's only supply
pins. VDD_FLOW never joins VDD, so the domain's quiescent current can be
measured at its own taps. The library has no isolation cells, so ``ofp_iso``
uses ordinary AND cells on VDD: ``clamp`` forces every partition output low,
``hold`` forces every partition input other than the clock and reset low,
and the partition reset and clock gate enable are separate controls. All four
are overridden by ``scan_mode``, so scan shift never clamps, holds or resets
a partition.

Static IR drop must stay within 2% at 1.25 times the sustained workload's
power. Drop scales with current, so that is 1.6% at the workload's power,
which sign-off measures. It is shared as 1.0% to the top, from the taps to
the partition pins, and 0.6% to the partition, from its TopMetal1 pins to its
cells. The partitions beside the notch are farthest from the VDD_FLOW taps,
so the top's TopMetal2 straps for VDD_FLOW run over the whole south row.

Test
----

Every flop is a scan flop. ``ofp_flow`` has two chains on ``scan_in[1:0]`` and
``scan_out[1:0]``. The top has four chains, three on ``clk`` and one on
``ring_clk``, and carries chains 4 + 2k and 5 + 2k of ``u_flow``\ k. Shift
runs at 25 MHz with the domain on. Clock gates are ``sg13g2_slgcp_1``.
The partition clock gates in the top are enabled in test by ``scan_mode``,
and the register clock gates of release 2.1 by ``scan_en``, so that shift
clocks every register and capture runs each gate's enable logic. No chain ends on a synchronizer's first
stage. Memory test is started and read through ring registers, with one
controller in each partition and one in the top.

Floorplan
---------

The outline is an L, twice as wide as tall, with a notch a third wide and
half high in the southwest corner for the sensor receiver. It is split into
five cells, each a third wide and half high.

.. list-table::
   :header-rows: 1

   * - Cell
     - Holds
     - Orientation
     - Faces the top with
   * - Northwest, above the notch
     - ``u_flow0``
     - R0
     - East edge
   * - North middle
     - Top logic, both accumulator SRAMs
     -
     -
   * - Northeast
     - ``u_flow3``
     - MY
     - West edge
   * - South middle, east of the notch
     - ``u_flow1``
     - R0
     - North edge
   * - Southeast
     - ``u_flow2``
     - MY
     - Northwest corner, through the channels

Events enter on both notch edges within 100 um of the inner corner. Tensors
leave on the east edge near its north end, along the north margin. The ring
and power handshake pins are on the north edge above the top.

Partition. The four SRAMs stand two by two, the upper pair in R0 and the
lower pair in MX, so that all their pins face a logic band across the middle,
and the capture registers sit along each SRAM's pin edge. The partition's
pins cluster at its northeast corner, about 60 on the north edge and 30 on
the east edge, so that every instance, mirrored as above, meets the top
within a few hundred microns. The upper SRAM pair leaves a corridor of at
least 35 um along the east edge and a strip of about 20 um along the north
edge, through which these pins reach the band. Partitions route to Metal5
and carry their grid on Metal5 and TopMetal1, with VDD_FLOW and VSS pins on
TopMetal1. The SRAMs' Metal4 supply pins are crossed by Metal5 straps.

Partition size. The SRAM is 784.48 x 336.46 um and keeps a 10 um halo on
every side. The width is 10 + 784.48 + 20 + 784.48 + 40.24 = 1639.20 um
(3,415 placement sites), the last term being the corridor. The SRAMs with
their halos take 2 x 1608.96 x 356.46 = 1,147,059 um2. The first synthesis
gave 381,303 um2 of standard cells with every flop as its scan twin (run
001), and with 5% for port buffers and repair at 52% utilization the cells
need 769,940 um2 of free area. The height is therefore (769,940 + 1,147,059)
/ 1639.20 um, rounded up to whole rows: 1171.80 um (310 rows). That leaves a
logic band of 448.88 um between the halos. The outline stays fixed when the
RTL changes, so the top keeps its size, and the floorplan check reports the
utilization that results.

Top. The die height is two partitions and a channel plus the north margin and
the south edge margin, H = 2 h + c + m + e, and the width is twice that. The
width must also hold three partitions and two channels, W = 3 w + 2 c + 2 e.
Here w and h are the partition's width and height, c the channel between
partitions (at most 25 um), m the north margin (about 40 um) for the tensor
wires and north-edge pins and e the edge margin (20 um). With w = 1639.20 and
h = 1171.80 um, 3 w + 2 c + 2 e = 5007.60 um and 2 (2 h + c + m + e) = 4857.20
um, so the width decides. Snapped to the grid, the die is 5019.84 x 2509.92
um, and the notch is 1673.28 x 1254.96 um. The channels are 24.00 um (between
``u_flow1`` and ``u_flow2``) and 24.36 um (between ``u_flow2`` and
``u_flow3``), and the north margin is 41.16 um (run 006). The top routes to
TopMetal1, and its rails run on TopMetal1 and TopMetal2, joining the
partitions' TopMetal1 pins from TopMetal2. The TopMetal2 feeds of VDD_FLOW
and VSS run in pairs of 12 um lines, 5.0 um apart, every 40 um, which keeps
the kit's recommended rule TM2.bR (5.0 um beside a line wider than 5.0 um
over a run of more than 50 um). The notch is a placement and routing
blockage, and the abstract marks it free.

Utilization is measured by the floorplan check script as standard-cell area
over the area of the rows that are free for standard cells. A level meets
its target when the floorplan check measures it within two points, at
placement, of 52% for the partition and 54% for the top. The band is the
allowance for port buffers and repair that sizes the outlines below (5% of
the cell area, 2.6 points at 52%) rounded down, so that an outline sized for
the target stays inside the band whatever repair adds, and both checks use
it. Whatever the
partitions' aspect ratio, they leave the top at least one partition's area
of the L. Let the bounding box be W x H and a partition a wide and b high,
all four in one orientation as R0 and MY keep them, and write r = W / a and
s = H / b, both at least 1. A horizontal line crosses at most floor(r)
partitions above the notch and at most floor(2r / 3) beside it, where the L
is 2W / 3 wide. A vertical line crosses at most floor(s / 2) partitions over
the notch, where the L is H / 2 high, and at most floor(s) east of it.
Integrating the partitions crossed over all lines of each kind gives two
bounds on their area:

* 4ab <= a (H / 2) (floor(r) + floor(2r / 3)), so 8 / s <= floor(r) +
  floor(2r / 3),
* 4ab <= b ((W / 3) floor(s / 2) + (2W / 3) floor(s)), so 12 / r <=
  floor(s / 2) + 2 floor(s).

These give rs >= 6 for every s:

* s < 2: the second bound gives 12 / r <= 2, so r >= 6.
* 2 <= s < 3: the second bound gives r >= 2.4. From r = 3 on, rs >= 6.
  Below it the first sum is 3, so s >= 8 / 3 and rs >= 6.4.
* 3 <= s < 4: 8 / s is above 2, so the first sum must be at least 3, which
  needs r >= 2.
* 4 <= s < 6: 8 / s is above 4 / 3, so the sum must be at least 2, which
  needs r >= 1.5.
* s >= 6: r >= 1.

A partition is therefore at most W H / 6, the area of one of the five
cells. The four cover at most 4 W H / 6 of the L's 5 W H / 6, and the top
keeps at least W H / 6, which is at least one partition's area. Channels and
margins between the partitions only make the bound stronger.

The north-middle cell offers 1,412,302 um2 of rows for the top's standard
cells, the floorplan check's measure. 54% of that is 762,643 um2 of cells,
and the lower edge of the target's two-point band, 52%, is 734,397 um2. With
the router's buffers the top placed 723,944 um2, 51.3% (commit ``b796494``),
0.7 points below the band, through releases 1.0 to 1.1. With the slice unit's
divider of release 2.0 it places 739,506 um2, 52.4%, and meets the target
(run 049). The figure rose from 37.3% (run 020) with the router's buffers and
the divider, never to reach the target: no logic, blockage or density
setting was added or changed for it.

RTL freeze and outlines
-----------------------

The RTL was frozen at commit ``dae21fb``. Both levels were routed to GDS
from it, and the changes before it came from failing checks: the scan
outputs' gating from the power-down simulation (runs 026 and 027) and the
hot-pixel list size from the first synthesis (run 020). A later RTL change
needs a reason from a report, a review or a failing test, and the commit that
makes it names that reason.

The top's RTL changed after the freeze for the sustained workload, which
refused 0.02 to 0.05% of its events. The result merge granted a result in
12,814 of 12,824 cycles of a trace, because every owned event returns a result
and the merge took one a cycle. Commit ``28d8fd3`` retires results without
flow at once and adds a buffer for each partition to the router. Commit
``b796494`` carries each owned event's tag in that buffer, 12 words deep, so
that the tag queues stay at 32 entries. The bench's 1,000,000-event window
then refused none. The partition's RTL is the frozen one, and both outlines
stayed as below.

The outlines below are the ones that the utilization targets give, and the
locked limits bound each level's die area by them (commit ``5423251``).

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Die area (um2)
     - Rests on
   * - ``ofp_flow``
     - 1639.20
     - 1171.80
     - 1,920,808
     - 381,303 um2 of cells after synthesis with scan flops (run 001)
   * - ``ofp_top``
     - 5019.84
     - 2509.92
     - 10,499,479 inside the L (12,599,397 for the bounding box)
     - the partition's outline, channels and margins (run 006)

Partition. With the SRAMs and their halos taking 1,147,059 um2 and 5% added
to the synthesized cell area for port buffers and repair, 52% utilization
needs 769,940 um2 free for cells, which gives the height above at the fixed
width. Routed, the cells take 406,616 um2 (run 023) of the 759,131 um2 that
the core leaves free beside the SRAMs and halos, which is 53.6%, against 51.3%
at placement. The outline holds because the clock tree and repair grew the
cells by 6.6% instead of 5%. Release 2.1's clock gates take the partition to
50.4% at placement (390,165 um2 on 773,755 um2, run 052).

Top. The outline follows from the partition and not from the top's own
utilization: the width is 3 w + 2 c + 2 e and the height half of it, with the
notch a third wide and half high (see Floorplan). The north-middle cell
offers 1,412,302 um2 of rows. At the frozen RTL the top's cells filled 37.3%
of them at placement (run 020 and its rebuild) and 38.1% routed (538,349
um2, run 024). With the router's buffers they filled 51.3% at placement
(723,944 um2, commit ``b796494``), with the slice unit of release 2.0
they fill 52.4% (739,506 um2, run 049), and with the clock gates of release
2.1 52.3% (739,103 um2, run 052). The L's die
area is its bounding box less the notch of 1673.28 x 1254.96 um.

Slice index of a jump
---------------------

The slice unit, ``ofp_slice``, finds the slice of an event from its distance
d to the open slice's start. An event of the open or the next slice is
decided in one cycle. After a jump of 2 or more slices the unit divides d by
``SLICE_LEN`` in radix 4, three steps a cycle, and holds the event 6 cycles
in the slice stage whatever the length of the jump. Each slice that opens
takes the bank that the last opened slice did not take, so a jump never
waits for the tensor of the slice that it closes. An event's decision holds
while the event waits for its bank, even if ``SLICE_LEN`` is written
meanwhile.

Release 1.0.1 divided one quotient bit a cycle after doubling the divisor up
to d. The first event after a jump of n slices waited about 2 log2(n) cycles
in the slice stage, 13 for n = 101 and 61 for the largest jump that the slice
rules allow (n = 2^31 - 1 at ``SLICE_LEN`` = 1), and missed the 36 cycles of
the interface specification (Latency). It also took the bank from the index.
Release 1.1 delivered the unit below as a change on the routed top of release
1.0.1 (see ECO of the routed top), and the sources now contain it. The ports
of ``ofp_slice`` and ``ofp_top``, the register file and every other unit are
those of release 1.0.1.

Cycles for the decision. An accepted event is in the input register in
cycle 1 and in the hot-pixel filter's two stages in cycles 2 and 3. In cycle
3 the slice unit decides its slice from the filter's output register, and
without a jump the router takes the event in that cycle. Its word is in the
router's output register in cycle 4 and in the partition's input register in
cycle 5. A jump holds the event in the filter's output register for the whole
division, so each cycle of the division adds a cycle of latency. The other
stages leave 7 cycles below the bound, one in the top, five in the partition
and one on the result path. The specification binds the sum alone, so the
top's stage may take more than its own budget after a jump.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (cycles)
     - RTL, event of the open or next slice
     - RTL, first event after a jump
   * - Event register slice, hot-pixel compare, slice and router, output
       register to the partition
     - 6
     - 5
     - 11
   * - Partition, input register to output register
     - 24
     - 19
     - 19
   * - Result path to the accumulator write
     - 6
     - 5
     - 5
   * - Event to accumulator write, without contention
     - 36
     - 29
     - 35

Options. Each divider below was written into ``ofp_slice`` and synthesized
alone with the top's synthesis script at 10 ns (inputs and outputs at
0.5 ns), at the slow corner of 1.08 V and 125 C. The cycles are those that
the largest jump adds.

.. list-table::
   :header-rows: 1

   * - Divider
     - Cycles added
     - Latency (cycles)
     - Cells of ``ofp_slice``
     - 10 ns by the layout estimate
     - Units changed
   * - Restoring, radix 2, one step a cycle (release 1.0.1)
     - 61
     - 90
     - 3,100
     - met
     - none
   * - Radix 2, eight steps a cycle
     - 5
     - 34
     - 5,356
     - missed by 3.29 ns
     - ``ofp_slice``
   * - Radix 4, four steps a cycle and a cycle for the sums
     - 6
     - 35
     - 5,941
     - met
     - ``ofp_slice``
   * - Radix 4, three steps a cycle, sums while the event waits (chosen)
     - 6
     - 35
     - 4,386
     - met
     - ``ofp_slice``
   * - Reciprocal of ``SLICE_LEN`` multiplied out, estimate corrected by one
     - 5
     - 34
     - 7,953 for its datapath alone, besides the rest of the unit
     - met
     - ``ofp_slice``, or ``ofp_regs`` and ``ofp_top`` for a reciprocal at
       the register write

The reciprocal needs two multipliers (d by the reciprocal, and the estimate
back by ``SLICE_LEN``) and a division of 63 cycles after every write, during
which a jump must either wait or use the old value. It costs four times the
cells of the chosen divider for one cycle less. Starting the division in the
input stages saves at most the 2 cycles between the input register and the
slice stage. It needs the event time as a new port of ``ofp_slice`` and a
restart whenever an event ahead moves the open slice or the event is dropped
as a hot pixel, and a radix-2 divider would still add 59 cycles. A radix-2
divider with eight steps a cycle puts eight 32-bit subtractions in series and
misses the period. A carry-save (SRT) remainder shortens a step, but needs a
carrying addition, a sign correction and a quotient conversion at the end,
which gives the same 6 cycles with more to verify. It was not built.

Divider. At the decision the unit loads bits 29 to 0 of d into
``divide_quotient`` and three times ``SLICE_LEN`` into ``divide_triple``, and
divides bit 30 of d on the way in (a quotient bit only at ``SLICE_LEN`` = 1).
The divisor itself is the held ``SLICE_LEN`` (below). Five rounds in
``DIVIDE_DOWN`` follow. In each of the three steps of a round the next two
bits of d come down, the partial remainder is compared with one, two and three
times ``SLICE_LEN`` at once, and the largest multiple that fits is taken off.
The quotient fills ``divide_quotient`` from the right as the bits of d leave
it. After 15 steps it holds n, and ``divide_remainder`` holds d minus n x
``SLICE_LEN``. In ``DIVIDE_DONE`` the new index (index + n) and start (the
event's time t minus the remainder) are summed from these registers while the
event waits, and the event leaves in that cycle if its bank is free. The bank
comes from a register of its own (below), not from the sum, so the decision
path is no longer than in release 1.0.1. Every jump takes 6 cycles, where
jumps of 2 and 3 slices took 3 in release 1.0.1. Keeping those short would put
the comparison with four times ``SLICE_LEN`` back on the decision, which was
release 1.0.1's latest path, for a case that already meets the bound.

.. list-table::
   :header-rows: 1

   * - Register of ``u_slice``
     - Bits
     - Release 1.0.1 (bits)
   * - ``divide_state``
     - 2, ``DIVIDE_IDLE``, ``DIVIDE_DOWN``, ``DIVIDE_DONE``
     - 3, five states
   * - ``divide_remainder``
     - 30
     - 32
   * - ``divide_quotient``
     - 32, dividend and quotient
     - 32
   * - ``divide_triple``
     - 32, three times ``SLICE_LEN``
     - none
   * - ``divide_rounds``
     - 3
     - none
   * - ``open_bank``
     - 1, bank of the last opened slice
     - none, bit 0 of ``reference_index``
   * - ``held_length``
     - 32, ``SLICE_LEN`` held while an event waits
     - none
   * - ``waiting``
     - 1, an event was offered and not taken in the cycle before
     - none
   * - ``divide_divisor``
     - none, bits 29 to 0 of ``held_length``
     - 32
   * - ``divide_shift``
     - none
     - 5
   * - ``divide_index``, ``divide_start``
     - none, sums of other registers
     - 32 each

Every other register of the unit has the name, width and function that it
had in release 1.0.1.

SLICE_LEN written in mid-traffic. The clk side's ``SLICE_LEN`` is loaded in
one cycle from the word that the register crossing holds, never in part. In
the first cycle of an event in the slice stage the unit compares with that
value directly and copies it into ``held_length``. From the next cycle until
the event is taken, ``waiting`` is set and the comparisons, the next slice's
start and the divisor all use the held copy, and the reference slice moves
only when the event is taken. An event is therefore judged in every cycle of
its wait with the same length against the same slice, and a write during a
division or a bank wait leaves its decision as first made. The next event
takes the new value. Release 1.0.1 instead moved the reference slice to the
waiting event's slice at once and judged the event again with the new value,
which could give a slice of neither length (Design review, case 21).

Timestamp wrap. d is taken modulo 2^32, and d of 2^31 or more keeps the event
in the open slice without a division. A division sees d below 2^31 only, and
the new start t minus the remainder and the new index both wrap modulo 2^32.

Range of SLICE_LEN. A jump needs d of twice ``SLICE_LEN`` or more, so
``SLICE_LEN`` is below 2^30 whenever the unit divides. The divisor is
therefore 30 bits, bits 29 to 0 of ``held_length``, and its triple fits in 32.
In simulation an assertion reports an error when a jump is divided with a
larger ``SLICE_LEN``. ``SLICE_LEN`` = 1 gives the largest quotient, 31 bits.
At 2^31 - 1 the only later slice is the next one (d = 2^31 - 1), and at
2^32 - 1 every event stays in the open slice.

Bank rule. ``open_bank`` holds the bank of the last opened slice, and every
slice that opens takes the other one, whatever the step in the index. A reset
or a discard sets it to bank 1, so that slice 0 takes bank 0. An event of a
later slice, after a jump or not, closes the open slice at its decision and
waits, in ``DIVIDE_DONE`` after a jump, until the new slice's bank is free.
That bank is the one of the slice opened before the open one, so an event
alone in the design never waits for the tensor of the slice that it closes.
It waits only while the slice two before its own still streams, which needs
two slices to close within the about 930 cycles of a tensor with
``tn_tready`` high, or the stream held back. A count slice that takes up the
index of a slice closed by the park time-out also takes the other bank. No
other unit derives a bank from the index. The router, the result merge, the
accumulator and the stream take the bank from ``ofp_slice``, and the
reference model keeps no banks. Release 1.0.1 took bit 0 of the index, so a
jump of an even number of slices waited about 930 cycles for the tensor of the
slice that it closed, unless the time-out had closed that slice and its tensor
had left (Design review, case 19).

Park, wake and discard. The park time-out closes the open slice and keeps its
index and start, so a later jump divides as usual, and the new slice's kind is
fixed when the event leaves the wait. Only the memory test discards the
slices. It returns the division to ``DIVIDE_IDLE`` with no open slice and
``open_bank`` at bank 1, and the waiting event then opens slice 0 at its own
time in bank 0.

Reset. ``divide_state``, ``open_bank`` and ``waiting`` are reset
asynchronously with the unit. The datapath registers, ``held_length``
included, are loaded before they are used and have no reset.

The latency from acceptance to the accumulator write is:

.. list-table::
   :header-rows: 1

   * - Event, alone in the design
     - Latency (cycles)
   * - Of the open slice or the next one, its bank free
     - 29 at most
   * - First of a slice after a jump of 2 to 2^31 - 1 slices, its bank free
     - 35 at most
   * - Of a slice whose bank still holds an earlier slice
     - 36 at most after the last beat of that slice's tensor

Cost. Synthesized, the change adds 1,604 cells (4.7%) to the top and takes 35
registers away. The top of these sources has 35,476 cells, against 33,872 in
release 1.0.1 (run 044). A division round, from ``u_slice.divide_quotient`` to
``u_slice.divide_remainder``, became the top's latest path, and the layout
estimate at synthesis met 10 ns on it by 0.01 ns only. The size check's
setting is 28,000 cells, twice the first estimate of the top, and its ceiling
of 1.5 times that, 42,000 cells, still holds. The top is 4.6% above the
33,900 cells planned for it (Levels and units).

Verification. The unit has a testbench of its own,
``tests/slice/ofp_slice_tb.sv``, and the design's testbench measures the
latency after a jump.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``bench-slice``
     - Unit bench of ``ofp_slice``. It checks the index, start, bank and
       tensor records against integer division and alternating banks, 6
       cycles for each jump and none for other events, and no wait once the
       bank is free. Its cases include a ``SLICE_LEN`` write at each cycle of
       a division and during a bank wait, jumps of 2 to 9 slices alone, the
       park time-out, consecutive short slices, and discard and reset in each
       cycle of a division. ``BENCH_SLICE_SOURCE`` names another
       ``ofp_slice``, and ``BENCH_SLICE_ARGS=+only=NAME`` runs one group of
       cases (``ones``, ``lengths``, ``multiples``, ``long``, ``write``,
       ``alone``, ``timeout``, ``short``, ``wait_write``, ``interruptions``
       or ``random``). It ends with ``slice unit: PASS``.
   * - ``bench-slice-old``
     - Rebuilds release 1.0.1's slice unit from
       ``tests/cases/ofp_slice_1.0.1.patch``, runs ``bench-slice`` on it and
       passes only when the bench reports a fault.
   * - ``bench-latency-jump``
     - The testbench's ``+test=latency_jump`` run on the sources. It measures
       an event alone after jumps of 2, 3, 4, 101 and 65,537 slices and of
       2^31 - 1 slices at ``SLICE_LEN`` = 1, each after a park time-out and
       after a plain gap, and fails above 36 cycles.

After a plain gap the jump closes the open slice, and the header of the
measured slice follows the tensor of that slice, so the header alone does not
show the latency. The testbench therefore offers eight events of a listed hot
pixel right behind the measured event. They fill the input stages and are
taken again only once the event has left the slice stage, which times its stay
there at the ports. The way past the slice stage is that of the time-out case
of the same jump, whose header gives the whole latency, and the run fails if
that way differs between jumps. The testbench's latency run (``+test=latency``)
runs the jump cases too, and the top's sign-off limits bound its figure
``bench_latency_jump_cycles`` at 36 cycles. The testbench also keeps mode
changes away from an event that waits for its bank. It takes an event as held
when the open slice and the slices not yet streamed are more than two, which
follows the bank rule.

The unit bench runs 4,526 decisions with 2,586 jumps, among them every jump
of 2, 3, 4, 101, 65,537 and 2^31 - 1 slices at several lengths, d just below,
at and above multiples of ``SLICE_LEN``, d of 2^31 - 1 and 2^31, and
``SLICE_LEN`` of 1, 2^31 - 1 and 2^32 - 1. It fails on release 1.0.1's unit,
and on a first version of the change that took the bank from the index. The
jump latency run measures 32 cycles for each of the 12 cases, after a plain
gap and after the park time-out alike (run 046). On release 1.0.1's unit it
measures 29, 29, 31, 39, 59 and 87 cycles for the jumps after the time-out,
and 952 cycles for a jump of 2 or 4 slices after a gap, nearly all of them
spent waiting for the tensor of the slice that the jump closed (run 041).

ECO of the routed top
---------------------

Release 1.1 carried the slice unit above as an engineering change (ECO) on
the routed database of release 1.0.1, so that the partitions, the pins, the
outline, the clock tree and nearly all of the top's cells and wires stayed as
signed off. The ECO added 10,471 cells and removed 8,070, and no released
cell was moved or resized. Setup slack at the slow corner fell from +1.516 ns
to +0.374 ns, to the slice unit's new paths (run 044). The ECO's top had a
sign-off configuration of its own, with a frozen check against the released
layout and goals on the cells added, removed, moved and resized, and passed
in ``make signoff`` of commit ``5228a9f`` (run 046). The top is now
implemented from the sources like any other level.

The ECO stage's scripts stay in ``flow/ofp_top_eco/`` for a change to the top
after hand-off. Their make rules and the sign-off configuration are in commit
``5228a9f``, and they last ran for release 1.1 (run 046). The rules pass the
released database, the results folder, the constraints and the libraries of
both corners in the environment, and pin the layout's thread count to the
released top's, whose results the steps must follow. The steps run in this
order, each reading what the one before saved in the results folder:

#. ``read_netlist.tcl`` reads the synthesis netlist of the changed sources,
   made with the top's own synthesis script and constraints, and writes its
   connections, a line for each port and each cell, to ``patched.net``.
#. ``patch.tcl`` opens the released routed database and records its cells and
   nets in ``start.record``. With ``cones.tcl`` it compares every end point of
   the changed netlist with the layout's by the function of its cone, mends or
   rebuilds each cone that differs, puts new registers on the chain places of
   removed ones of the same unit and sweeps the gates that drive nothing. A
   simulation of every end point must then match the changed netlist. It
   saves ``patch.odb`` and lists the added and removed cells and the flops
   still to be stitched in ``patch.record``.
#. ``place.tcl`` places the new cells with every released cell locked, hangs
   each new flop on the nearest clock leaf with room for a sink at its
   neighbours' depth in the tree, and stitches the flops that took no
   removed flop's place into the scan chains. It repairs setup and hold at
   both corners on new cells alone, removes the clock buffers left without a
   sink and saves ``place.odb``.
#. ``route.tcl`` reroutes incrementally the nets whose pins changed or that
   touch a new cell, repairs their antennas, fills the rows and counts the
   cells added, removed, moved and resized against ``start.record``. It saves
   ``final.odb``, ``final.def`` and ``final.v``, with timing at both corners
   in ``route_timing.rpt``.
#. The GDS is streamed from ``final.def`` by the top's own stream script, and
   ``picture.py`` draws the new cells in red over the released layout, with
   the box round them.

The cone comparison runs down to registers, ports and memory outputs, so a
change inside one unit also rebuilds the cones that read its changed
registers. That made release 1.1's ECO larger than a change at the unit's
boundary needs (run 044).

Power at the sustained workload
-------------------------------

Release 2.0 draws 196.19 mW at the sustained workload, 38.60 mW in each
partition and 41.81 mW in the top's own logic (sign-off's power check, run
050). Release 2.1 takes the power down by 15% at both levels (at most 32.8
and 166.8 mW) with the same function, floorplan, outline, memories and
targets. The top's figure counts each partition copy at its own run's power,
so a partition at 31.2 mW meets the top's goal with the top's logic
unchanged. Run 051 reads release 2.0's power by group and unit from
sign-off's table of instance power (``flow/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Partition
     - Top's own logic
   * - Memories
     - 21.48 (55.7%)
     - 0.94 (2.3%)
   * - Registers with their clock pins
     - 11.04 (28.6%)
     - 28.43 (68.0%)
   * - Clock tree
     - 3.84 (10.0%)
     - 10.44 (25.0%)
   * - Other logic
     - 2.24 (5.8%)
     - 1.99 (4.8%)

A register costs about 4.2 uW at 100 MHz whether its data moves or not (the
partition's 79 applied configuration registers, which hold still through the
workload, take 4.3 uW each): nearly all of it is the clock pin. Each memory
draws 5.37 mW with its enable high in 61% of the cycles (the workload's
activity): about 0.37 of a cycle for events, 0.03 for the clear after
reset, 0.01 for scrub writes and the rest, about 0.21, for scrub reads.

The changes below take each share at its cause, largest first.

Stamp memory: scrub pace. Release 2.0 scrubs a bank in every idle cycle,
four cycles a word (read, wait, check, write) and one read in about five
cycles under the workload. The interface specification asks only that each
word be visited within 10,000 cycles ("Stamp scrub"). In release 2.1 a
counter shared by the four banks ticks once every 10 cycles while the
partition runs, and each tick makes one scrub read due in every bank. A due
read waits for a cycle in which the bank is free of event reads and writes.

Worst-case sweep. Slots start at most every three cycles, and a bank is busy
in at most three cycles in a row (the write of one event, then the reads of
the next, whose row has the other parity), so a due read waits at most three
cycles: counted from the tick at cycle T, it is issued by T + 4. The word
is then in its wait and check steps at T + 5 and T + 6, and a masked write
of stale stamps waits at most three more cycles and is issued by T + 10, so
the scrub is back at its read step by T + 11, when the next tick's read
falls due. No tick is lost, every bank reads one word every 10 cycles, and
a word is visited again 960 ticks later: 9,600 cycles, give or take the
three cycles of wait, which is 9,603 at most and within 10,000. The bound
is in cycles, whatever ``UNIT_CYCLES`` and ``STAMP_SHIFT`` are, so the
lateness that the specification allows stays that of release 2.0 at every
setting. A pace counted in stamp units would save more where a stamp unit
is longer than 10 cycles, but it would lengthen the sweep in stamp units and
cut the allowed lateness at the smallest ``UNIT_CYCLES``, so it is not used.
Expected saving: about 0.11 reads a cycle in each of four banks at 91.8 pJ a
read (the kit's typical Liberty), 4.0 mW a partition.

Stamp memory: accesses per event. Columns c - 1 to c + 1 lie in one word
when c - 1 is in lane 0 or 1 of its word, and in two adjacent words when it
is in lane 2 or 3 (column 0, whose c - 1 is lane 3 of word -1, reads two).
Release 2.1 reads only the words that hold the three columns:

.. list-table::
   :header-rows: 1

   * - Slot cycle
     - c - 1 in lane 0 or 1
     - c - 1 in lane 2 or 3
   * - 0
     - row r and row r - 1, one word each (2 reads)
     - row r and row r - 1, two words each (4 reads)
   * - 1
     - row r + 1, one word (1 read)
     - row r + 1, two words (2 reads)
   * - 2
     - one masked write, none if the refractory check drops the event
     - the same

An event or a copy therefore takes 3 or 6 reads and at most one write. The
own cell's word, which the refractory check reads, is always among those
read. A bank that does not read keeps its last word in its capture
register, and the window takes lanes from the low word only when c - 1 is
in lane 0 or 1, so the unread word is never used. Expected saving: half the
events read three words fewer, at about 0.21 events a cycle a partition,
2.9 mW a partition.

Registers and clock tree: clock gates. The kit has no enable flop, so every
register with an enable loads its own output back through an enable select
(an ``a22oi`` and an inverter, 16.3 um2). A register on a gated clock needs
no select. Each gate is an ``ofp_clkgate`` (``sg13g2_slgcp_1``, 30.8 um2)
whose test enable is ``scan_en``, so that scan shift clocks every gated
register and capture observes the gate's enable logic. The partition clock
gates in the top keep ``scan_mode``. Utilization at placement must stay in
its band (52% and 54% within two points), which leaves the partition about
11,400 um2 of placed cells before 50% and the top about 5,600 um2 before 52%
(759,131 and 1,412,302 um2 of free rows, run 049's 51.5% and 52.4%).

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Gates and enable
     - Area change, um2
     - Power in 2.0, expected saving
   * - Partition input queue entries (``u_queue``)
     - 512
     - 16, one an entry: a push to that entry
     - -8,360 selects, +493 gates: -7,870
     - 1.82 mW, about 1.7 mW
   * - Partition stamp capture (``u_tsmem``)
     - 256
     - 4, one a bank: a read or the memory test in the cycle before
     - no selects (they load every cycle); +123 gates, +196 for four enable
       registers: +320
     - 1.19 mW, about 0.8 mW
   * - Top configuration copies and hot-pixel command (``u_regs``)
     - 172
     - 9, one a register: a configuration word of its code
     - -2,800 selects, +278 gates: -2,530
     - 0.74 mW, about 0.7 mW

The capture registers' gate needs no select because the memory's output
register changes only after a read (the kit's memory model loads it on a
read alone), so a capture that skips the cycles after no read holds the word
that it would have loaded. The scrub pace adds a 4-bit counter and a due
flag a bank, about +600 um2. The partition should fall by about 7,000 um2,
from 51.5% to about 50.6%, and the top by about 2,500 um2, from 52.4% to
about 52.2%. Gating beyond that room belongs to a later release with a
smaller outline; by the same figures it would save:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Power in 2.0
     - Area change
   * - Top: router event buffers (``u_router.g_part``)
     - 2,112
     - 9.1 mW
     - about -34,000 um2
   * - Top: merge tag queues (``u_flow_arb.g_part``)
     - 1,608
     - about 5.9 mW
     - about -26,000 um2
   * - Top: hot-pixel list (``u_hotpix.list_*``)
     - 704
     - about 3.1 mW
     - about -11,000 um2
   * - Partition: result queue entries (``u_outq``)
     - 264
     - 1.01 mW
     - about -4,000 um2
   * - Partition: configuration frame and applied values (``u_cfg``)
     - 159
     - 0.68 mW
     - about -2,500 um2

Layout. The clock tree script builds the gated subtrees: each gate is
placed by its registers, and the tree beyond it runs only while it is open.
Clock-gating checks are timed like any other path. Skew and insertion delay
are reported at both levels before and after.

Expected result. Partition: 38.60 - 4.0 - 2.9 - 1.7 - 0.8, about 29 mW.
Top: four partitions at about 29 mW and its own logic less 0.7 mW, about
157 mW. Both goals would be met without the top's gates; those are the top's
own largest share taken as far as its band allows.

Measured (run 052). The partition draws 28.90 mW, its memories 14.99 mW
(6.49 mW less, against 6.9 expected) and its registers 8.65 mW (2.39 mW
less, against 2.5 expected). The top draws 157.01 mW, its own logic
41.39 mW. Utilization at placement is 50.4% in the partition and 52.3% in
the top. The gates moved the clock insertion delay of the partition's
registers from 0.97 to 1.40 ns at the slow corner and the top's from 1.82 to
2.11 ns, and the partition's setup slack from 1.640 to 1.279 ns, on the path from
the slot registers through the refractory check into a memory's enable: the
memories keep their early clock, so every register-to-memory path loses the
registers' added 0.43 ns.
