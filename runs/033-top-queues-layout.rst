033: the top laid out again with the router buffers
===================================================

The top was synthesized and laid out again from commit ``b796494`` (router
buffers with tags, merge retiring results without flow) with the notch pins of
commit ``70067a8``. A first layout with 16-word buffers and 64-entry tag
queues (commit ``28d8fd3``) reached 60.8% of the free area at placement, above
the 54% target; carrying the tags in the buffers brought the top back to
51.3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030 (``845e079``)
     - This run
   * - Cells after synthesis
     - 24,721
     - 33,878
   * - Utilization at placement
     - 37.2%
     - 51.3%
   * - Setup at slow, sign-off
     - +1.474 ns
     - +1.516 ns
   * - Hold at fast, sign-off
     - +0.098 ns
     - +0.094 ns
   * - Router violations
     - 66
     - 0
   * - Static drop, top share (limit 1.0%)
     - 0.85%
     - 0.93%
   * - Power at the workload
     - 185.8 mW
     - 196.9 mW

Sign-off ran with ``--only`` on every layout, logic and timing check: 21
passed. The bench, coverage, mutant, gate simulation, drc, lvs and levels
checks were left for the full run, since the testbench was being extended.
On the same layout the project's checks passed: scan shift through all chains,
the four-state reset check on RTL and netlist, flat timing in every mode at
slow (+1.515 ns setup) and fast (+0.094 ns hold), and the power-down
simulation (8 tensors, 0 mismatches, no unknown on a top output or flop). The
first flat timing run read the top parasitics of run 030 and reported
-1.999 ns; the check now fails on parasitics of another layout.

The placed utilization, 51.3%, still misses 54% by more than the check's two
points and stays in the pending list.
