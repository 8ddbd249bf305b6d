#!/usr/bin/env bash
# Runs every landing check, counts the results and fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# A sign-off run counts as passed when it exits 0 with a PASS, OPEN or PARTIAL verdict as its last line.
signoff_ok() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local rc=${PIPESTATUS[0]}
  [ "$rc" -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# FUNCTION
step model-tests make model-test
step lane-function signoff_ok build/ci/lane_function.log run signoff/demod_lane.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff/demod_lane.ci
step top-function signoff_ok build/ci/top_function.log run signoff/demod_top.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff/demod_top.ci

step reset-x make reset-x
step reset-step make reset-step
step reset-domains make own-reset-domains

# STRICT ANTENNA CHECK ON ITS TEST LAYOUTS
step antenna-check-test make antenna-strict-test

# LANE THROUGH GLOBAL PLACEMENT, FLOORPLAN AND SCAN TARGETS
step lane-place make lane-place
step lane-early signoff_ok build/ci/lane_early.log run signoff/demod_lane.toml \
  --early build/flow_lane/placed.odb --out build/flow_lane/early

# LANE SCAN CHAINS
step lane-chains sh -c 'make lane-stitch && CHAIN_ODB=build/flow_lane/stitched.odb openroad -no_init -exit scripts/check_chains.tcl'

# TOP CONSTRAINTS ON ITS SYNTHESIZED NETLIST
step top-synth make top-synth
step top-early signoff_ok build/ci/top_early.log run signoff/demod_top.toml \
  --early build/flow_top/synth.v --out build/flow_top/early \
  -D lane_views=build/flow_lane/abstract -D lane_lef=build/flow_top/lane/demod_lane.lef

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
