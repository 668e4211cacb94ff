Interface specification
=======================

jabalpur-ofp takes timestamped events from a 1280 x 720 event sensor and
streams normal flow, summed per tile and per time slice, as tensors on
AXI4-Stream. This document gives everything that is seen at the ports of
``ofp_top`` and of the hardened partition ``ofp_flow``, the register map, and
the arithmetic of the flow computation, bit for bit. The reference model in
``model/`` follows it exactly, and where the two disagree this document holds.

Every port is synchronous to the rising edge of its clock. A transfer on a
valid/ready pair takes place in a cycle in which both are high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 100 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     -
     - Reset of the ``clk`` domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Reset of the ``ring_clk`` domain, active low
   * - ``ev_valid``, ``ev_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Event handshake
   * - ``ev_data``
     - in
     - 64
     - ``clk``
     - Event word
   * - ``tn_tvalid``, ``tn_tready``
     - out, in
     - 1, 1
     - ``clk``
     - Tensor stream handshake (AXI4-Stream)
   * - ``tn_tdata``
     - out
     - 64
     - ``clk``
     - Tensor beat
   * - ``tn_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a tensor
   * - ``tn_tuser``
     - out
     - 1
     - ``clk``
     - Header beat
   * - ``pw_req``
     - out
     - 1
     - ``clk``
     - Request for VDD_FLOW to the board regulator, high for on
   * - ``pw_ack``
     - in
     - 1
     - ``clk``
     - VDD_FLOW is up (high) or down (low)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - Register ring, from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - Register ring, to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, which also opens every register clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: bypasses reset synchronizers, enables the partition clock
       gates and overrides the power controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - ``clk`` or ``ring_clk``
     - Scan chains: bits 0 to 2 on ``clk``, bit 3 on ``ring_clk``, bits
       4+2k and 5+2k are the two chains of partition ``u_flow``\ k

``pw_ack`` is synchronized inside the top and may change at any time relative
to ``clk``. The ring inputs are synchronous to ``ring_clk``.

Events
------

.. list-table::
   :header-rows: 1

   * - Bits of ``ev_data``
     - Field
   * - 31:0
     - Timestamp in microseconds
   * - 42:32
     - x, 0 to 1279
   * - 52:43
     - y, 0 to 719
   * - 53
     - Polarity (not used by the flow computation)
   * - 63:54
     - Reserved, must be zero

An event with x above 1279, y above 719 or any reserved bit set is dropped
and counted in ``EV_ERRORS``. Such an event is counted in ``EV_ERRORS`` only,
even at a listed pixel. The hot-pixel list holds ``HOT_PIXELS`` entries (a
parameter of ``ofp_top``, 32 to 96, 32 by default). An event
whose (x, y) matches a valid entry of the list is dropped and counted in
``HOT_DROPS``. Every other event is *accepted*.

Event time must follow real time. Timestamps are non-decreasing modulo 2^32:
the difference between an event's timestamp and the one before it, taken
modulo 2^32, is below 2^31. An event must not arrive late, after real time
has passed its timestamp, by more than L stamp units (see below), where real
time is counted in ``clk`` cycles through ``UNIT_CYCLES``. L plus the
scrub's sweep of 10,000 cycles, also in stamp units, must stay below 2^14.
At the default ``UNIT_CYCLES`` of 100 that allows 2^13 units of lateness at
every ``STAMP_SHIFT``. An event whose
timestamp lies before the start of the open slice (modular difference of
2^31 or more) is counted into the open slice.

The binned cell of an event is (xb, yb) = (x >> 2, y >> 2), on a grid of 320
by 180 cells. Partition k = yb / 45 owns binned rows 45k to 45k + 44, and the
cell's local row in it is yb - 45k + 1. A cell in the first row of a stripe
(local row 1, k > 0) is also sent to partition k - 1 as local row 46. A cell
in the last row (local row 45, k < 3) is also sent to partition k + 1 as
local row 0. Such a *copy* updates the stamp memory of the receiving
partition and never yields a result.

The tile of a cell is t = (yb >> 3) x 40 + (xb >> 3), 0 to 919. Tile rows 5,
11 and 16 hold cells of two partitions. Tile row 22 holds four rows of cells.

Time slices
-----------

A slice lasts ``SLICE_LEN`` microseconds of event time. Slices are counted by
a running index. The first accepted event after ``rst_n`` opens slice 0,
whose start time S is that event's timestamp. For each later accepted event
with timestamp t, let d = (t - S) mod 2^32.

* d below ``SLICE_LEN``, or d of 2^31 or more: the event belongs to the open
  slice.
* Otherwise the event belongs to slice index + n, where n = d / ``SLICE_LEN``
  (integer division), and that slice starts at S + n x ``SLICE_LEN``
  (mod 2^32). It becomes the open slice, and the slice before it is closed.

The timestamp therefore wraps after 71.6 minutes without effect on slices.
A slice is closed only by an event of a later slice, or by the park time-out
(see Power modes). Each slice has a kind, fixed when it opens: *flow* if the
partitions are running at that moment and no park is pending, else *count*.
The partitions are running from the end of a wake until they are parked.
No slice opens while a ``PART_LOAD`` or a memory test holds routing.

Two accumulator banks hold slices. Each slice that opens takes the bank that
the slice opened before it did not take, so the banks alternate with every
opened slice, whatever the step in the index. A count slice that takes up
the index of a slice closed by the park time-out opens in this way too.
Release 1.0.1 took the bank from the index mod 2 instead.

An event that opens a slice waits until the slice's bank holds no other
slice, so slices are never dropped or merged. While it waits, ``ev_ready``
falls, and because ``ev_ready`` is registered up to three further events can
be accepted and wait behind it. The waiting event opens its slice, and fixes
the slice's kind, only when it leaves the wait, not when it is accepted. Its
slice is decided before the wait and does not change during it, so if
``SLICE_LEN`` is written while the event waits, the event goes into the slice
that either the old or the new length gives. The events behind it are judged
after the wait, with the length then in force. In release 1.0.1 such a write
could put the event into a slice that neither length gives.

A closed slice is streamed once every event of it has returned its result.
Slices that received no event are not streamed, and the gap shows in the
header's index.

Tiles and accumulation
----------------------

A tile word is 32 bits. In a flow slice it holds two saturating signed 16-bit
sums, vx in bits 15:0 and vy in bits 31:16. Each result with flow adds its
(vx, vy), each component saturating to -32768 and 32767 after every
addition. In a count slice the word is a saturating unsigned 32-bit count of
the accepted events whose cell lies in the tile.

The four partitions return results in their own order, and the order in
which results of two partitions reach the accumulator is free. For tiles of
rows 5, 11 and 16 the saturated sum can depend on it. The results of one
partition are accumulated in the order in which their events were accepted.

Tensors
-------

A tensor is 461 beats on ``tn_*``: one header beat followed by 460 data
beats. ``tn_tuser`` is high on the header beat only and ``tn_tlast`` on the
last data beat only. Data beat i (0 to 459) carries tile 2i in bits 31:0 and
tile 2i + 1 in bits 63:32.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:0
     - Start time of the slice, microseconds
   * - 55:32
     - Slice index, modulo 2^24
   * - 57:56
     - Kind: 0 flow, 1 count
   * - 63:58
     - Zero

Tensors leave in slice order. ``tn_tvalid`` stays high from the header to the
last beat only while ``tn_tready`` allows it: the stream may insert idle
cycles between beats, and holds ``tn_tdata`` stable while ``tn_tvalid`` is
high and ``tn_tready`` low.

The header beat of a slice is presented no earlier than the cycle after the
last result of that slice has been written into the accumulator, and exactly
three cycles after it when the stream is otherwise idle. The bench measures
latency with this rule.

Stamps and the flow computation
-------------------------------

A partition keeps one 16-bit stamp per cell of its 47 local rows. The stamp
of an event is s = (t >> ``STAMP_SHIFT``) mod 2^16, and a computed 0 is
replaced by 1. Zero means empty. All differences below are taken modulo
2^16 with the event's stamp s (after that replacement).

Refractory filter. Let s0 be the stamp of the event's own cell before the
event. The event is *dropped* if s0 is not zero and (s - s0) mod 2^16 is
below ``REFRACTORY``. A dropped event does not write its stamp. An event that
is not dropped writes s into its own cell. Copies go through the same
filter.

Neighbours. Each of the eight neighbours (dx, dy), dx and dy in {-1, 0, 1},
has stamp sn (empty beyond column 0 or 319). It is *valid* if sn is not zero
and 0 < (s - sn) mod 2^16 <= ``WINDOW``. For a valid neighbour let
e = -((s - sn) mod 2^16), a negative integer, which is the time of the
neighbour minus the time of the event. The sums over valid neighbours are

* Sxx = sum of dx^2, Syy = sum of dy^2, Sxy = sum of dx dy
* Px = sum of dx e, Py = sum of dy e

and D = Sxx Syy - Sxy^2 (0 to 36). The fit t_n - t_e = a dx + b dy then has

* Na = Syy Px - Sxy Py, Nb = Sxx Py - Sxy Px
* R = floor((2^17 + D) / (2 D)), a table of 36 entries (R = 65536 for D = 1)
* a = sat24((Na x R + 2^7) >> 8), b = sat24((Nb x R + 2^7) >> 8)

where >> is an arithmetic shift (rounding towards minus infinity) and sat24
saturates to -2^23 and 2^23 - 1. a and b are in stamp units per cell with 8
fraction bits.

The squared gradient is n = a^2 + b^2, an unsigned integer of up to 48 bits
with 16 fraction bits. Let k be the index of its highest set bit and f the
eight bits just below it (zero-filled below bit 0 when k is under 8):
f = (n << 8 >> k) mod 256. The reciprocal table gives
Q(f) = floor(2^25 / (513 + 2 f)), a 16-bit value. The flow is

* p = a x Q(f), q = b x Q(f) (signed, 41 bits)
* with h = k - 4: vx = sat16((p + 2^(h-1)) >> h) and vy alike when h > 0,
  vx = sat16(p << -h) when h <= 0

where sat16 saturates to -32768 and 32767. vx and vy are in cells per stamp
unit with 12 fraction bits (1.0 is 4096).

An event yields flow only if it is owned, not dropped, has at least
``MIN_NEIGHBOURS`` valid neighbours, D is not zero and n is at least
``FLOW_FLOOR``. In every other case its result carries no flow. The floor
also bounds the flow's magnitude.

Stamp scrub. Between events, each partition advances its own estimate of the
current stamp from the last event's stamp, one unit every
``UNIT_CYCLES`` x 2^``STAMP_SHIFT`` cycles of its clock. In idle bank cycles
it reads every word of the stamp memory in turn and zeroes each stamp whose
age against that estimate, (estimate - sn) mod 2^16, exceeds 49,152 (three
quarters of the wrap). While the partition accepts events, a scrub read
falls due in each of the four banks once every 10 cycles and waits for a
cycle free of event accesses, at most three cycles, and a bank holds 960
words, so every word is visited again within 9,603 cycles, which is within
the sweep of 10,000 cycles that the lateness L above allows for. The bound
is in cycles at every ``UNIT_CYCLES`` and ``STAMP_SHIFT``. The
estimate lags the event time by at most the lateness L allowed above, so a
stamp is always cleared before its true age reaches 49,152 plus L plus the
sweep, which is below 2^16, and a cell left quiet for longer than the wrap
is empty, never valid. The reference model treats a stamp more than 2^15 + 1
units old as empty. A stamp between 2^15 and 49,152 units old is not valid
either, because ``WINDOW`` and ``REFRACTORY`` are at most 2^15. The outcome of any event therefore does not depend on when the
scrub visits a word, as long as event time follows real time as stated above.

Stamp memory accesses. A partition keeps its stamps in four single-port
banks, four stamps to a 64-bit word, with rows of one parity in two banks
and the even and odd words of a row split between them (design plan, "Stamp
memory"). An event or a copy at column c of local row r reads, in rows r,
r - 1 and r + 1, the words that hold columns c - 1 to c + 1: one word a row
when (c - 1) mod 4 is 0 or 1, and two otherwise, where column 0 counts c - 1
as lane 3 of the word before it. That is 3 or 6 reads. It then writes its
stamp with a mask to one lane of one word, unless the refractory check drops
it. Its reads and its write take one slot of three cycles. The scrub adds
one read a bank every 10 cycles while the partition accepts events, and one
masked write for each word in which it finds a stamp to zero. The clear
after reset and after a memory test writes every word of every bank once.

Configuration ranges. ``WINDOW`` and ``REFRACTORY`` written above 32,768 are
stored as 32,768. ``MIN_NEIGHBOURS`` above 8 is stored as 8. ``SLICE_LEN``
and ``UNIT_CYCLES`` of 0 are stored as 1. Bits above a register's field are
ignored, and the range rules apply to the field.

Power modes
-----------

The partitions run on VDD_FLOW. The always-on sequencer in the top requests
it with ``pw_req`` and learns its state from ``pw_ack``. In the off state
(``parked``) every partition output is clamped low, every partition input is
held low, the partition clock is stopped and the partition reset is
asserted. Slices then open as count slices. Events of a count slice never
reach the partitions and leave no stamp.

Park. Setting ``CTRL.PARK`` to 1 requests parked mode. The next slice to open
is a count slice. The open flow slice closes either by the next event of a
later slice or, if no such event arrives within ``PARK_TIMEOUT``
microseconds of real time (counted in ``clk`` cycles through
``UNIT_CYCLES``) after the request reached the sequencer, by the time-out.
Events that arrive after a time-out and belong to the closed slice's index
open a slice of the same index and start time, whose kind follows Time
slices, so two tensors can carry one index and start. Once every
event of the closed flow slice has returned its result, the sequencer clamps
and holds the partitions, asserts their reset, stops their clock, drops
``pw_req`` and waits for ``pw_ack`` to fall.

Wake. Clearing ``CTRL.PARK`` starts the wake sequence once ``pw_ack`` has been
seen low. The sequencer raises ``pw_req`` and waits for ``pw_ack``. It starts
the partition clock with the partition reset still asserted for 16 cycles,
releases it, releases the hold, loads the partition configuration, releases
the clamp and waits for ``st_clear_done`` from all four partitions. It then
sets ``STATUS.RUN``, and the next slice to open is a flow slice.

Clearing ``CTRL.PARK`` while the park still waits for its flow slice to close
and return its results cancels it: ``pw_req`` stays high, the partitions keep
running, and a slice that the time-out has closed stays closed. A later clear
wakes the partitions as above.

``pw_req`` is only raised after ``pw_ack`` has been seen low since the last
fall of ``pw_req``, so a slow regulator that still reports the supply as up
after a switch-off request is never taken for a finished power-up.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. Each reset must be held low for at least 8 cycles of
``ring_clk`` (320 ns) with both clocks running.

``rst_n`` alone resets the ``clk`` domain: the event input, hot-pixel list
(all entries invalid), router, slice state (the next accepted event opens
slice 0), accumulator, stream, error counters and the sequencer. The
sequencer restarts in the off state with ``pw_req`` low and then wakes the
partitions, unless ``CTRL.PARK`` is set. After release, both accumulator
banks are written with zeros in 1,024 cycles, and the configuration is copied
again from the ring side. ``ev_ready`` stays low until both are done. A
tensor being streamed is cut off without ``tn_tlast``, and ``tn_tvalid`` is
low throughout reset. The ring registers keep their values.

Reset release. Each synchronizer has two registers: the ``clk`` domain leaves
reset at the second rising edge of ``clk`` after ``rst_n`` rises, or at the
third where ``rst_n`` rises within a register's setup and hold window. So
``ev_ready`` rises with the 1,027th rising edge of ``clk`` after ``rst_n``
rises at the earliest: two edges in the synchronizer, 1,024 of clearing and
one for the register of ``ev_ready``. It rises with that edge when the copy of
the configuration is done by then, as it is after ``rst_n`` alone with the
``ring_clk`` domain out of reset.

``ring_rst_n`` alone resets the ``ring_clk`` domain: the ring node and every
register to its default. The defaults are then copied to the ``clk`` side, so
the datapath runs on with the default configuration once the copy is done. No
ring frame is forwarded during reset.

Crossings. Register values cross from ``ring_clk`` to ``clk`` and status
snapshots back by a toggle handshake with held data. Either reset clears both
ends of every crossing, the other domain's end only after that domain has
seen the reset through its own synchronizer and stopped loading, so no
partial word is ever taken. A register value is state, not an event, so the
ring side copies every register to the ``clk`` side again after either reset,
and a reset of one domain never leaves the two sides different once the copy
is done. Commands (``PART_LOAD``, ``HOTPIX_WRITE``, ``BIST_START``,
``COUNT_CLEAR``) are events: each is executed at most once. A command whose
reply said OK is executed unless a reset of either domain starts before it
reaches the ``clk`` side, in which case it is dropped. The ring node answers
every access with status 1 while the ``clk`` domain is in reset or its copy
is not done, and a command with status 3 while an earlier command is still
crossing.

Partition reset. The sequencer holds ``part_rst_n`` low for 16 clock cycles
with the partition clock running. After release the partition writes zeros
to its four banks in 1,024 cycles and raises ``st_clear_done``; it accepts no
event before that.

Register ring
-------------

The ring carries frames of seven bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. Frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Reply
   * - 0
     - op (bits 7:6: 0 read, 1 write) and hop count (bits 5:0)
     - op 2, hop 0
   * - 1
     - Register number
     - Register number
   * - 2 to 5
     - Write data, least significant byte first (any value for a read)
     - Read data, or the write data echoed
   * - 6
     - Zero
     - Status: 0 OK, 1 not ready, 2 unknown register, 3 busy

The node delays the byte stream by exactly two cycles. A request frame with
hop count 0 is taken by this node and leaves as its reply. A request with a
non-zero hop count leaves with the count reduced by one. Replies and op 3
frames pass unchanged. A burst of other than seven bytes is handled as a frame
by its first byte and never writes a register. A write with a status
other than 0 has no effect. Reads of write-only registers return 0. A write to a read-only register is
answered 0 and has no effect.

Registers
---------

.. list-table::
   :header-rows: 1

   * - No.
     - Name
     - Access
     - Reset
     - Bits and function
   * - 0x00
     - ``ID``
     - R
     - 0x4F465031
     - Identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``PARK``: 1 requests parked mode
   * - 0x02
     - ``SLICE_LEN``
     - RW
     - 10,000
     - Slice length in microseconds
   * - 0x03
     - ``STAMP_SHIFT``
     - RW
     - 0
     - Bits 2:0, stamp unit is 2^``STAMP_SHIFT`` microseconds
   * - 0x04
     - ``WINDOW``
     - RW
     - 1,000
     - Bits 15:0, neighbour window in stamp units
   * - 0x05
     - ``REFRACTORY``
     - RW
     - 50
     - Bits 15:0, refractory period in stamp units
   * - 0x06
     - ``MIN_NEIGHBOURS``
     - RW
     - 3
     - Bits 3:0, minimum valid neighbours for flow
   * - 0x07
     - ``FLOW_FLOOR``
     - RW
     - 1,024
     - Minimum of n (16 fraction bits) for flow
   * - 0x08
     - ``UNIT_CYCLES``
     - RW
     - 100
     - Bits 7:0, ``clk`` cycles per microsecond
   * - 0x09
     - ``PARK_TIMEOUT``
     - RW
     - 100,000
     - Park time-out in microseconds
   * - 0x0A
     - ``PART_LOAD``
     - W
     -
     - Command: load the partition configuration
   * - 0x0B
     - ``HOTPIX_WRITE``
     - W
     -
     - Command: bits 10:0 x, 20:11 y, 27:21 entry
       (0 to ``HOT_PIXELS`` - 1; others are ignored), 31 valid
   * - 0x0C
     - ``BIST_START``
     - W
     -
     - Command: bit 0 top memories, bit 1 partition memories
   * - 0x0D
     - ``COUNT_CLEAR``
     - W
     -
     - Command: clears ``EV_ERRORS`` and ``HOT_DROPS``
   * - 0x10
     - ``STATUS``
     - R
     -
     - Snapshot, see below
   * - 0x11
     - ``EV_ERRORS``
     - R
     - 0
     - Snapshot: events dropped for range or reserved bits, saturating
   * - 0x12
     - ``HOT_DROPS``
     - R
     - 0
     - Snapshot: events dropped as hot pixels, saturating
   * - 0x13
     - ``SLICE_INDEX``
     - R
     - 0
     - Snapshot: index of the open slice, modulo 2^32

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bits
     - Function
   * - 0
     - ``RUN``: partitions powered, configured and cleared, and
       ``PART_LOAD`` and the partitions' ``BIST_START`` are taken
   * - 1
     - ``PARKED``: supply off and partitions isolated. It shows the
       sequencer's state, so it stays 1 while ``scan_mode`` overrides the
       isolation of parked partitions
   * - 2
     - Accumulator banks cleared after reset
   * - 6:3
     - ``st_clear_done`` of partitions 0 to 3
   * - 7
     - Top BIST done
   * - 8
     - Top BIST failed
   * - 12:9
     - Partition BIST done, partitions 0 to 3
   * - 16:13
     - Partition BIST failed, partitions 0 to 3

Snapshot registers are refreshed from the ``clk`` domain at least every 2,000
``clk`` cycles. Other registers read back the value last written, after the
range rules above. Register values reach the ``clk`` side within 200 ``clk``
cycles of the reply's last byte. A change of ``STAMP_SHIFT``, ``WINDOW``,
``REFRACTORY``, ``MIN_NEIGHBOURS``, ``FLOW_FLOOR`` or ``UNIT_CYCLES`` reaches
the partitions only by ``PART_LOAD``, the partitions' ``BIST_START`` or the
next wake. ``PART_LOAD`` stops
routing until every event in the partitions has returned its result, then
loads all four and resumes, so every event accepted after the load uses the
new values. The load takes the register values that stand once routing has
stopped and the partitions have drained, so write the next values only when
``STATUS.RUN`` reads 1 again. ``ev_ready`` is low from the stop until routing resumes, at least
the 80 cycles of the load. The stop comes when the command reaches the
``clk`` side. An event accepted before the stop but not yet routed, in the
input stages or waiting for its bank, is routed after the load and uses the
new values, so an event accepted shortly before the stop, or held, may use
the old or the new values. For one outcome, make the load with no event
offered or held, as the testbench does for each load that changes a value.
``PART_LOAD`` and the partitions' ``BIST_START`` act only while
``STATUS.RUN`` is 1. ``STATUS.RUN`` is 0 while the partitions are parked or
waking and while a park is pending. It is also 0 from the moment a
``PART_LOAD`` or a partition test reaches the ``clk`` side until the load is
done, or until the test and the clear after it are done. A command sent while
it is 0 is dropped without a status of its own. A ``STATUS`` read sent 2,400
``clk`` cycles or more after the last byte of a command's reply shows the
command's effect, so wait that long after a command before you poll for
``STATUS.RUN``. The outcome for events accepted while a register write or a
hot-pixel write is crossing is free (old or new value).

Memory test. ``BIST_START`` runs March C- through the BIST ports of the
selected memories: both ports of the two accumulator memories, or the four
stamp memories of each partition. ``ev_ready`` is low while a test runs. A
test clears the memories it tested again afterwards, discarding the open and
closing slices (top) or all stamps (partitions). Run it before traffic. A
test of the top resets the slice state as ``rst_n`` does, so the next
accepted event opens slice 0.

Partition ports
---------------

``ofp_flow`` has no parameters and 83 signal ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Gated partition clock and partition reset (asynchronous assertion,
       released by the top in step with ``clk``)
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - Event handshake
   * - ``in_data``
     - in
     - 32
     - Bits 15:0 stamp s, 24:16 column xb, 30:25 local row (0 to 46), 31
       owned (0 for a copy)
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - Result handshake
   * - ``out_data``
     - out
     - 33
     - Bits 15:0 vx, 31:16 vy, 32 flow (vx and vy are 0 without flow)
   * - ``cfg_load``, ``cfg_data``
     - in
     - 1, 1
     - Serial configuration
   * - ``st_idle``
     - out
     - 1
     - No event in the queue, pipeline or result queue
   * - ``st_clear_done``
     - out
     - 1
     - Stamp banks cleared, events accepted
   * - ``st_bist_done``, ``st_bist_fail``
     - out
     - 1, 1
     - Memory test finished, and failed
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - Scan shift enable, which opens every clock gate of the partition, and
       test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two scan chains

Every input and output of ``ofp_flow`` is registered inside it, and so is its
counterpart in the top, so each side of the boundary has half the period. The
one exception is ``in_ready``, which the top's router uses directly, after
its clamp, to decide whether an event leaves in the same cycle. Its path in
the top takes the other half of the period with about 3 ns to spare at the
slow corner.

A partition returns exactly one result for every owned event, in the order
of the events, and none for a copy. The top pairs each result with the tile
and slice of its event, which it keeps in a queue of its own.

Serial configuration. While ``cfg_load`` is high, one bit of ``cfg_data`` is
shifted in each cycle, least significant bit of the frame first. On the
cycle after ``cfg_load`` falls, the last 80 bits shifted in become the active
configuration. The top sends exactly 80 bits, and only while the partition is
idle.

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Field
   * - 2:0
     - ``STAMP_SHIFT``
   * - 10:3
     - ``UNIT_CYCLES``
   * - 26:11
     - ``WINDOW``
   * - 42:27
     - ``REFRACTORY``
   * - 46:43
     - ``MIN_NEIGHBOURS``
   * - 78:47
     - ``FLOW_FLOOR``
   * - 79
     - Run the memory test

After reset the configuration is all zeros except ``UNIT_CYCLES`` = 100. A
frame with bit 79 set starts March C- on the four stamp memories. The
partition then holds ``in_ready`` and ``st_clear_done`` low, runs the test,
raises ``st_bist_done`` (and ``st_bist_fail`` on a miscompare), clears the
banks again and raises ``st_clear_done``. ``st_bist_done`` and
``st_bist_fail`` stay until the next test or reset.

Queues and flow control
-----------------------

``ev_ready`` falls only when an event cannot move on, never to drop one. The
queues on the way are these:

.. list-table::
   :header-rows: 1

   * - Queue
     - Places
     - Held by
   * - Input register and its skid register, the hot-pixel filter's two
       stages
     - 4
     - every accepted event
   * - Router buffer of each partition, with its output register
     - 12 + 1
     - every owned event and copy of that partition
   * - Partition input register and queue
     - 16 together
     - every owned event and copy; the partition's ``in_ready`` falls early
       enough that the event already on its way still finds a place
   * - Result tag queue of each partition, in the top
     - 32
     - every owned event, from its router output register until its result is
       merged
   * - Partition result queue
     - 8
     - every owned event, from the start of its slot until its result leaves
       the partition

A partition starts an event every three cycles, an owned one only while its
result queue has a free place. Results leave the partition one every two
cycles at most. The top merges them as they come: a result without flow is
retired with its tag at once, and results with flow are written into the
accumulator one a cycle, in turn over the partitions. ``tn_tready`` never holds
results: a tensor that waits for the stream keeps its bank occupied, and
events wait only under the bank rule of Time slices.

With the design empty and running, and an event of one partition's own rows
(no copy) offered in every cycle, exactly 46 events are accepted before
``ev_ready`` first falls, when the first of them belongs to the open or the
next slice. By then the partition has started some of them, and
the others fill its queue, the router's buffer and the registers between.
After that one event is accepted every three cycles. When the first event
jumps slices, its division holds the input (see Latency), and ``ev_ready``
falls after 4.

At the sustained workload, events spread evenly over the sensor, each
partition receives about 0.26 events a cycle and serves one every three
cycles. The design plan ("Queues on the event and result paths") derives the
depths above from that load.

Latency
-------

From acceptance on ``ev_*`` to the write of its result into the accumulator,
an event takes at most 36 cycles when no other event is in the design and
its slice's bank is free (see Time slices). An event of the open or the next
slice takes at most 29 cycles. The first event of a slice after a jump of 2 to
2^31 - 1 slices takes at most 35, because it waits 6 cycles in the top while
its slice's index is divided.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (cycles)
     - Open or next slice
     - First event after a jump
   * - Top, from acceptance to the partition's input register
     - 6
     - 5
     - 11
   * - Partition, input register to output register
     - 24
     - 19
     - 19
   * - Result path, output register to the accumulator write
     - 6
     - 5
     - 5
   * - Acceptance to the accumulator write
     - 36
     - 29
     - 35

Only the sum of 36 cycles binds. After a jump the top takes 5 cycles more
than its budget, which the two later stages leave free. Release 1.0.1 took
up to 87 cycles, since it divided for about 2 log2 n cycles after a jump of n
slices.

An event whose slice's bank still holds an earlier slice waits until that
slice's tensor has left, and the bound above does not apply to it. Its result
is written at most 36 cycles after the last beat (``tn_tlast``) of that
tensor. With ``tn_tready`` held high a tensor takes about 930 cycles, so an
event alone in the design waits only when two slices close within that time
(``SLICE_LEN`` below about 9.3 us at the default ``UNIT_CYCLES``) or when
``tn_tready`` holds the stream back.
