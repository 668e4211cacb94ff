035: equivalence proofs of the surviving mutants
================================================

The survivors of the three mutant draws on commit ``f44eb66`` (partition,
top, and top with seed 2) were each applied to a copy of the RTL of the
smallest unit that holds them and proved against the original. The script
``tests/mutants/prove_mutant.py`` makes the mutated copy from the job's file,
line and edit, and refuses a job whose edit text is not on its line. One job
file for each survivor lies in ``tests/mutants/jobs``. You run them all with::

    make -j 4 -f tests/mutants/mutants.mk mutant-proofs

The target fails when any result differs from the one that its job claims,
and always on an undecided proof. Results and logs go to
``build/mutant-proofs/JOB``.

Method
------

Most jobs build a miter in Yosys and prove it with SymbiYosys and ABC's PDR.
Both copies see the same inputs and the same reset, asserted in the first
cycles and then released (16 cycles in the partition, as the interface
specification gives under "Partition reset", and 8 at the top). Every
register that both copies hold starts at the same arbitrary value, so that a
register without reset is compared from an unknown but common power-up. Small
arrays are mapped to registers and coupled the same way. A memory macro is
cut at its pins: both copies read the same free data, and every input pin of
the macro must be equal in both, so an extra read counts as a difference.
Each output is compared in every cycle unless the job names a condition.

Where an input of the unit is constrained by the rest of the design, the job
states it and a small environment module in ``tests/mutants/units`` assumes
it. Two mutants lie in expressions of ``ofp_top``, which is too large for
these proofs. Their units (``pwrseq_router_idle``, ``ev_in_block``) form the
same expression around the module that reads it, and the edit is applied
there. The clock gate and the clamp cells are modelled in
``tests/mutants/units/cells.sv``.

The equivalence checker was used on the synthesized mutant against the
original sources (mode replace, the reset held for the job's cycles) for
mutant 27, where it found the difference below. It takes no assumption on
inputs, so it was not used for the jobs that need one. On mutant 99 it
reported a difference in frame 22 at ``result_flow``. Its trace asserts the
reset again for half a cycle while heads are valid, which the interface
specification rules out, so the formal job takes resets of 8 cycles instead.

Results
-------

Result (a) is equivalent from reset, (b) equivalent only under the stated
assumption, (c) not equivalent, and (d) undecided. A (b) mutant is visible
without its assumption and is not unobservable.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Unit
     - Result
     - Assumption, or what differs
     - Time
   * - 8
     - partition
     - ``ofp_cfg_shadow``
     - (d)
     - Every load lasts at least 75 cycles: undecided. Without it (c) in 39
       cycles at ``refractory``
     - 900 s
   * - 27
     - partition
     - ``flow_reset_load``
     - (c)
     - ``cfg_load`` low in reset. Differs at a memory address pin in frame 43
     - 24 s
   * - 29
     - partition
     - ``ofp_window``
     - (b)
     - Slot timing (below), and the ages read only while ``out_valid`` is 1
     - 6 s
   * - 101
     - partition, control
     - ``ofp_window``
     - (b)
     - The ages read only while ``out_valid`` is 1
     - 6 s
   * - 103
     - partition, control
     - ``ofp_mbist``
     - (c)
     - Differs at ``bist_write`` after 136 cycles, at a 3-bit address
     - 3 s
   * - 108
     - partition, control
     - ``ofp_window``
     - (b)
     - Slot timing
     - 10 s
   * - 3
     - top
     - ``ofp_window``
     - (b)
     - Slot timing
     - 19 s
   * - 8
     - top
     - ``ofp_iso``
     - (c)
     - Differs at ``flow_cfg_data`` in 1 cycle
     - 1 s
   * - 24
     - top
     - ``ofp_iso``
     - (c)
     - Differs at ``flow_clk`` in 3 cycles
     - 1 s
   * - 25
     - top
     - ``ofp_sync``
     - (c)
     - ``d`` tied to 1. Differs at ``q`` in 10 cycles
     - 1 s
   * - 99
     - top, control
     - ``ofp_flow_arb``
     - (b)
     - Every reset lasts 8 cycles, and no output is read while ``rst_n`` is low
     - 239 s
   * - 109
     - top, control
     - ``pwrseq_router_idle``
     - (d)
     - No assumption on ``router_idle``. No difference in the first 129 cycles, and PDR was undecided after 1,800 s
     - 1,200 s
   * - 14
     - top, seed 2
     - ``ofp_stream``
     - (c)
     - Differs at ``bank`` in 10 cycles
     - 2 s
   * - 16
     - top, seed 2
     - ``ofp_ev_in``
     - (c)
     - Differs at ``out_time`` in 2 cycles
     - 1 s
   * - 20
     - top, seed 2
     - ``ofp_iso``
     - (c)
     - Differs at ``top_in_ready`` in 1 cycle
     - 1 s
   * - 21
     - top, seed 2
     - ``ev_in_block``
     - (c)
     - Differs at ``ev_ready`` in 10 cycles
     - 1 s
   * - 105
     - top, seed 2, control
     - ``ofp_accum``
     - (c)
     - Differs at the read enable of bank 1's memory in 1 cycle
     - 2 s

The slot timing is the way the time-stamp memory drives the window: ``load``
is low in reset and never high in two cycles running, and ``lane`` and
``left_edge`` hold the value of the cycle before each load. It follows from
the three-cycle slot of ``ofp_tsmem``, but that was read from the RTL and not
proved.

Findings
--------

Several of the testbench's explanations did not hold as given:

- Mutant 29 is not a double inversion. The inverted output also feeds the
  register's own hold path, so the bit is loaded inverted and then toggles in
  every cycle without a load. It is right only in the cycle after the load,
  which is the one in which ``out_valid`` is 1.
- Mutant 101 loads ages 5 to 7 in every cycle, not one cycle early. It shows
  at the window's ports in 2 cycles.
- Mutants 108 and top 3 load the held register in every cycle without a load
  and hold it during the load, so they keep the value of the cycle before it.
- Mutant 27 is visible even with ``cfg_load`` held low in reset. The register
  can power up at 1, shift the frame once in reset, and a later load shorter
  than 80 bits then applies a different frame. With 80-bit loads assumed as
  well, PDR was undecided after 900 s on ``ofp_flow``.
- Mutant 99 clears itself only when the reset lasts at least 4 cycles. In a
  reset after power-up, the stale heads still pop and change ``result_flow``
  while ``rst_n`` is low. A power-up reset of one cycle was also proved
  equivalent (758 s).
- Top 14 is the stream's ``bank`` register, not a window register. It loads
  while ``hold`` is high and shows at the port ``bank``.
- Top 8, 20 and 24 change the isolation cell's outputs at once. Whether the
  sequencer keeps the partition held, clamped or in reset while they act, so
  that no top output changes, was not proved.
- Top 105 makes extra reads at bank 1's memory. Whether any output uses
  their data was not proved, because the memory is compared at its pins.

Failures on bad input
---------------------

The target was run once on copies of jobs 8 and 108 with their assumptions
removed and a claim of (a). Both came out (c) and the target failed::

    FAIL mutant 108 (partition, control): (c) against the claimed (a), different in 7.1 s by prove with abc pdr, 20 cycles, differs at out_neighbour_age
    FAIL mutant 8 (partition): (c) against the claimed (a), different in 8.2 s by prove with abc pdr, 39 cycles, differs at refractory
    1 passed, 2 failed

The logs are in a scratch folder outside the build.

Open
----

The last full run passed 15 jobs and failed 2, both undecided: mutant 8 under
its frame assumption, and mutant 109, whose difference would lie after the
power-up sequence, a full frame and the 128-cycle quiet time, beyond the 129
cycles that the bounded check reached. Mutant 8 was also left
undecided by PDR after 1,800 s, and by k-induction at depth 100, whose
induction step fails from unreachable frame states.

Mutant 29 on the whole of ``ofp_flow`` was undecided after 900 s, so the
assumption that the ages are read only with ``out_valid`` is not discharged.
Mutant 103 was proved at a 3-bit address, because the last element of the
test lies about 10,000 cycles deep at 10 bits. The proofs take one reset at
power-up, except for mutant 99. Top-level proofs of 8, 20, 24, 105 and 109
were not attempted.

After that run, ``prove_mutant.py`` changed once more (a missing job key now
reads as empty) and an unused environment module was removed, so these
results come from the script just before its committed form. The proofs were
not run again, and no job was run with the committed script.
