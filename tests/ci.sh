#!/usr/bin/env bash
# Continuous integration checks, in four lanes side by side: the top's bench with coverage and
# mutants, the partition's bench, the partition's mutants, and a lane of short checks in order
# (the model's self-test, the partition's layout steps, the top's synthesis, the simulator's runs
# outside sign-off's bench and the own layout deck's cases). Each check logs to its own file and
# leaves its status beside it; the run fails when any check fails or leaves no status.

set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

# Run one named check, logging to its own file and writing its status
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo pass > "$log_dir/$name.status"
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    echo fail > "$log_dir/$name.status"
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    tail -30 "$log_dir/$name.log"
  fi
}

# Require a verdict line that signoff printed
signoff_check() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
}

# Run the reference model's own test
model_selftest() {
  verilator --binary --timing -j 4 --top-module ofp_model_test -Mdir build/ci/model \
    model/ofp_model_pkg.sv tests/model/ofp_model_test.sv > build/ci/model_build.log 2>&1 || return 1
  build/ci/model/Vofp_model_test
}

names=()

# Sign-off of the sources: lock, design and bench, then coverage and mutants
names+=(top_bench flow_bench flow_mutants)
check top_bench signoff_check build/ci/signoff/top_bench signoff/ofp_top.toml \
  --only lock,design,bench,coverage,mutants &
check flow_bench signoff_check build/ci/signoff/flow_bench signoff/ofp_flow.toml --only lock,design,bench &
check flow_mutants signoff_check build/ci/signoff/flow_mutants signoff/ofp_flow.toml --only mutants &

# Short checks, in order since the layout steps build on each other
short_lane() {
  check model_selftest model_selftest

  # Partition flow through global placement, its floorplan check and equivalence
  check flow_place make ofp_flow-place
  check flow_floorplan make ofp_flow-check
  check flow_equivalence make ofp_flow-equivalence

  # Constraints and taps before routing, on each level
  check flow_early signoff_check build/ci/signoff/flow_early signoff/ofp_flow.toml --early build/ofp_flow/place.def
  check flow_views make ofp_flow-views
  check top_synth make ofp_top-synth
  check top_early signoff_check build/ci/signoff/top_early signoff/ofp_top.toml --early build/ofp_top/synth.v

  # The slice unit's bench passes on the unit and fails on release 1.0.1's, and the latency of the
  # first event after a jump of slices stays within the interface specification's 36 cycles
  check slice_unit make bench-slice
  check slice_unit_old make bench-slice-old
  check latency_jump make bench-latency-jump

  # The router's drain in the quiet time of a partition load stays below the 128 cycles, and the check
  # fails on a lower bound than the figure it measures
  check quiet_drain make bench-quiet-drain
  check quiet_drain_bound bash -c '! make bench-quiet-drain BENCH_QUIET_ARGS=+quiet_limit=16 \
    BENCH_QUIET_DIR=build/ci/quiet_drain_bound && grep -q "^BENCH FAIL quiet" build/ci/quiet_drain_bound/sim.log'

  # Every scrub revisit within the specification's sweep, failing on a slower pace and on a scrub
  # that zeroes an event's fresh stamp, and the stamp memory accesses of every event, failing on
  # reads of both words whatever the lane, on a scrub read far too often and on a capture gate that
  # opens without a read
  check scrub_sweep make bench-scrub
  check scrub_sweep_slow make bench-scrub-slow
  check scrub_race_old make bench-scrub-race-old
  check scrub_mutant_105 make bench-scrub-mutant-105
  check memory_accesses make bench-accesses
  check memory_accesses_old make bench-accesses-old
  check accesses_mutant_100 make bench-accesses-mutant-100
  check accesses_mutant_109 make bench-accesses-mutant-109

  # STATUS.RUN reads 0 through a partition memory test and a pending park, so a load sent at the first
  # read of RUN acts; the bench fails on release 2.1's sequencer
  check run_status make bench-run-status
  check run_status_old make bench-run-status-old

  # The partition's gated register groups hold with their enables low and shift with their gates
  # open, on the placed netlist, and the check fails with an enable forced high or a test enable low
  check gates make ofp_flow-gates ofp_flow_GATES_NETLIST=build/ofp_flow/place.v
  check gates_bad make ofp_flow-gates-bad ofp_flow_GATES_NETLIST=build/ofp_flow/place.v

  # The project's own TopMetal2 wide-line space deck flags the drawn cases at 4.0 um and passes those
  # at 5.0 um
  check wide_space_cases make rule-wide-space-cases
}
names+=(model_selftest flow_place flow_floorplan flow_equivalence flow_early flow_views top_synth top_early
  slice_unit slice_unit_old latency_jump quiet_drain quiet_drain_bound scrub_sweep scrub_sweep_slow scrub_race_old scrub_mutant_105 memory_accesses
  memory_accesses_old accesses_mutant_100 accesses_mutant_109 run_status run_status_old gates gates_bad wide_space_cases)
short_lane &

wait

passed=0
failed=0
for name in "${names[@]}"; do
  status=$(cat "$log_dir/$name.status" 2>/dev/null || echo "no status")
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name ($status)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
