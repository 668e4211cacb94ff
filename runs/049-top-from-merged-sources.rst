049: the top implemented again from the merged sources
======================================================

The slice unit's change of release 1.1 is now in the sources
(``rtl/ofp_slice.sv`` and ``tb/ofp_tb.sv`` as patched, commit ``57519d2``),
and the top was implemented again from synthesis in the project's build with
the flow's scripts unchanged: the same floorplan, outline, pins, partition and
memory places, power grid and clock plan. The partition was not rebuilt; its
final DEF is that of release 1.0 (sha256 ``94226293...``). Synthesis to GDS
took about 3 minutes on 8 threads. The sign-off figures below are those
of ``signoff run signoff/ofp_top.toml`` on this layout (commit ``c2f986e``,
figures recorded in ``runs/signoff.csv`` at ``e0e0c5b``).

Placement read by unit
----------------------

``make ofp_top-units`` reads the placed database by unit. Synthesis flattens
the top, so only registers keep their unit's name; the table gives where they
lie (um, the box that holds the middle 80% of them in x and in y).

::

   unit              cells    area um2   centroid      middle 80%
   u_hotpix            840      53351    2111 1479     1821 1344  2623 1639
   u_router            201      12777    2611 1624     2149 1306  3035 1918
   u_router.buffers   2064     131072    2536 1593     2239 1344  2862 1854
   u_slice             338      21535    2923 1809     2784 1627  3028 1933
   u_flow_arb         1849     117430    2119 1876     1714 1608  3225 2209
   u_accum             934      40929    2589 2041     2014 1975  3068 2058

The router's four event buffers spread over the south half of the top's
logic, east of the hot-pixel filter and towards the isolation cells of
``u_flow1`` and ``u_flow2`` in the south-east, where their words go. The
slice unit sits north-east of the buffers, about 400 um from their centre,
beside the register file, whose ``SLICE_LEN`` it reads. The 20 worst paths
at placement are all inside the slice unit but one port budget, and the
event's way from the filter through the slice decision into the buffers is
not among them, so the unit's distance from the buffers costs no slack:

::

   place: worst slack 1.072 ns, total 0.000 ns
   units: path slack 1.072 ns  tn_tready -> u_slice.head$_DFFE_PP0P_/D
   units: path slack 1.098 ns  u_slice.divide_remainder[20]$_DFFE_PP_/Q -> u_slice.divide_remainder[22]$_DFFE_PP_/D

The first is the port budget of ``tn_tready``; the rest are rounds of the
radix-4 divider. Release 1.0.1's placement had +0.540 ns. No congestion was
counted at the ``u_flow2`` junction in the route after placement. Nothing was
found that asked for a change of the flow's scripts, so none was made.

Back end
--------

::

   Clock tree: slow setup 1.342 ns (total 0.000), hold 0.352 ns (total 0.000)
   Clock tree: fast setup 2.764 ns (total 0.000), hold 0.101 ns (total 0.000)
   Global route: slow setup 1.033 ns (total 0.000), hold 0.332 ns (total 0.000)
   Total          1759156        362013           20.58%             0 /  4 /  6
   Route: 0 violations, 0 wiring faults, 0 antenna nets
   Route: slow setup 1.132 ns (total 0.000), hold 0.332 ns (total 0.000)
   Route: fast setup 3.020 ns (total 0.000), hold 0.104 ns (total 0.000)

The global route left 6 tracks over the capacity that it holds back for the
detailed router, on 5 gcell edges: three at the north-west corner of
``u_flow2`` (3334 to 3362, 1267 to 1296 um) and two by the router's partition
outputs (3247 to 3283, 2066 to 2074 um). Release 1.0.1 left 3 tracks on 2
edges, one of them at the same place. The detailed router cleared them.

The worst setup path at slow in sign-off is a round of the divider, three
radix-4 steps of about 55 cells:

::

   Startpoint: u_slice.divide_remainder[15]$_DFFE_PP_
   Endpoint: u_slice.divide_remainder[5]$_DFFE_PP_
      1.9798 ^ u_slice.divide_remainder[15]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     10.1736   data arrival time
                1.0593   slack (MET)

The next paths are the same round to other remainder bits (+1.071 to
+1.105 ns) and the held length into the remainder (+1.112 ns).

.. image:: ../doc/images/ofp_top_routed.png
   :width: 600

The routed top of release 2.0 (``make ofp_top-routed-picture``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 top (run 043)
     - Release 1.1, ECO (runs 044, 046)
     - Release 2.0 top (this run)
   * - Cells of the synthesized top
     - 33,872
     - 35,476
     - 35,476
   * - Cell area, sign-off
     - 741,589 um2
     - 761,261 um2
     - 758,388 um2
   * - Utilization at placement, floorplan check
     - 51.3%, missed
     - not measured (no placement of its own)
     - 52.4%, within 54% and two points
   * - Logic cells over the rows of the routed top
     - 52.38% (39,239 cells)
     - 53.78% (41,640)
     - 53.57% (41,075)
   * - Setup slack at slow, sign-off
     - +1.516 ns
     - +0.374 ns
     - +1.059 ns
   * - Hold slack at fast, sign-off
     - +0.094 ns
     - +0.095 ns
     - +0.103 ns
   * - Wire length, sign-off
     - 2,482,540 um
     - 2,787,736 um
     - 2,561,860 um
   * - Power at the workload, sign-off
     - 196.05 mW
     - 196.16 mW
     - 196.19 mW
   * - Static drop, sign-off (VSS, VDD_FLOW, VDD)
     - 0.93%, 0.60%, 0.50%
     - 0.93%, 0.60%, 0.51%
     - 0.93%, 0.60%, 0.47%
   * - Worst latency after a jump of slices
     - 952 cycles
     - 32 cycles
     - 32 cycles

Compared with the ECO, the slack is 0.69 ns better and the wire 8% shorter,
because the new logic is placed with the rest instead of into the room that
the released cells left, and no cone outside the slice unit is rebuilt. The
utilization at placement rose by 1.1 points with the 1,604 cells of the
change, and no logic, blockage or density setting was added or changed for
it; the ``ofp_top_utilization`` row left the pending list.

Sign-off and the project's checks
---------------------------------

The top's sign-off run passed every check but two (``levels``, since the
partition's report predated the change of ``rtl/ofp_slice.sv`` that its
configuration also reads, and ``record``, since the figures were not yet
recorded), with the goals 4 of 4 and ``bench_latency_jump_cycles=32``. The
partition's run on the unchanged layout failed only ``record``, for the new
jump-latency figure. Both were then recorded, and the release's clean run is
run 050.

::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3137 s
   PASS  mutants      2 of 2 items passed, 2014 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   figures: ... synth_cells=35476 ... cell_area_um2=7.5839e+05 wire_length_um=2.5619e+06
            power_mw=196.19 period_ns=10 setup_slack_ns=1.0593 hold_slack_ns=0.10279

On the new layout, ``make -j 3`` of the project's checks passed (exit 0):
the four-state reset check, scan shift and capture through all 12 chains
with 0 wrong bits, flat timing of the top with its partitions (setup
+1.057 ns at slow, hold +0.101 ns at fast, every mode), the power-down
simulation and its three disturbed cases (each failing as it must), both
floorplan checks, the hand-off views with each corner's SPEF within 6.5 ps of
sign-off, the fault and partition-pin benches, the quiet-drain bench (16
cycles), ``bench-latency-jump`` (32 cycles in each of the 12 cases),
``bench-slice`` and ``bench-slice-old`` (the unit bench fails on release
1.0.1's unit). ``make bench-long`` on the merged sources accepted 1,000,000
of 1,000,000 events in 1,000,000 cycles and refused none.

Mutants
-------

The draws on the merged sources give the same survivors as before. The
slice unit's new text moved the control draws by one place, so top 99 and
109 are now 100 and 110 and seed-2 105 is now 103, and their proof jobs were
renamed (commit ``e53ee71``).

.. list-table::
   :header-rows: 1

   * - Draw
     - All (by the design's bench alone)
     - Control
     - Survivors
   * - top
     - 86.7%
     - 85.0%
     - 3, 8, 24; 100, 110
   * - top, seed 2
     - 93.3%
     - 85.0%
     - 14, 20; 103

Not run here: the partition's draws (its RTL is unchanged, and sign-off's
partition run repeats them).

``make -j 3 -f tests/mutants/mutants.mk mutant-proofs`` on the merged sources
first ended with 18 passed and 3 failed: top 100 stopped undecided at its
900 s limit while the machine ran three other sign-off jobs (a load of about
36 on 15 cores). Run again alone it was proved equivalent under its job's
reset condition in 732 s (run 040 took 247 s on the released sources). The
target then ended with 19 passed and 2 failed, the two undecided jobs of run
048 (``top-110``, formerly ``top-109``, with every input free, and
``top2-14-use``), each claim decided by another job:

::

   PASS mutant 100 (top, control): (b) equivalent in 732.2 s by prove with abc pdr
   PASS mutant 110 (top, control): (c) different in 378.7 s by bmc with smtbmc yices, 244 cycles, differs at cfg_load
   FAIL mutant 110 (top, control): undecided, undecided in 1202.4 s by bmc with smtbmc yices
   PASS mutant 103 (top, seed 2, control): (c) different in 11.4 s by prove with abc pdr, 1 cycles, differs at g_bank[1].u_memory.u_macro.A_REN
   FAIL mutant 14 (top, seed 2): undecided, undecided in 903.1 s by prove with abc pdr
   19 passed, 2 failed

The proof of top 100 now takes most of its time limit, so on a loaded
machine it can end undecided, which the target reports as a failure.
