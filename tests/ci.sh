#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one named check, logging to its own file
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

check model_selftest model_selftest

# Sign-off of the sources: lock, design and bench, then coverage and mutants
check flow_bench signoff_check build/ci/signoff/flow_bench signoff/ofp_flow.toml --only lock,design,bench
check top_bench signoff_check build/ci/signoff/top_bench signoff/ofp_top.toml --only lock,design,bench,coverage,mutants
check flow_mutants signoff_check build/ci/signoff/flow_mutants signoff/ofp_flow.toml --only mutants

# Partition flow through global placement, its floorplan check and equivalence
check flow_place make ofp_flow-place
check flow_floorplan make ofp_flow-check
check flow_equivalence make ofp_flow-equivalence

# Constraints and taps before routing, on each level
check flow_early signoff_check build/ci/signoff/flow_early signoff/ofp_flow.toml --early build/ofp_flow/place.def
check flow_views make ofp_flow-views
check top_synth make ofp_top-synth
check top_early signoff_check build/ci/signoff/top_early signoff/ofp_top.toml --early build/ofp_top/synth.v

# The slice unit's engineering change: the patch applies to the released sources, its unit bench
# passes on the patched unit and fails on the released one, and the patched bench's jump latency
# stays within the bound
check eco_unit make eco-unit
check eco_unit_released bash -c '! make eco-unit ECO_UNIT_SLICE=rtl/ofp_slice.sv ECO_UNIT_DIR=build/ci/eco_unit_released \
  && grep -q "eco unit FAIL" build/ci/eco_unit_released/sim.log'
check eco_latency_jump make eco-latency-jump

# The router's drain in the quiet time of a partition load stays below the 128 cycles, and the check
# fails on a lower bound than the figure it measures
check quiet_drain make bench-quiet-drain
check quiet_drain_bound bash -c '! make bench-quiet-drain BENCH_QUIET_ARGS=+quiet_limit=16 \
  BENCH_QUIET_DIR=build/ci/quiet_drain_bound && grep -q "^BENCH FAIL quiet" build/ci/quiet_drain_bound/sim.log'

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
