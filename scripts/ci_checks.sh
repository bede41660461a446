#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
jobs=${SIGNOFF_JOBS:-6}
mkdir -p build/ci
rm -f build/ci/*.tally

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    echo "--- $name passed in $((SECONDS - started)) s"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED in $((SECONDS - started)) s"
    failed=$((failed + 1))
  fi
}

# Run a chain of steps in the background, with its log and tally in build/ci
lane() {
  local name=$1
  shift
  (
    passed=0
    failed=0
    "$@"
    echo "$passed $failed" > "build/ci/$name.tally"
  ) > "build/ci/$name.log" 2>&1 &
  echo "started $name in the background (build/ci/$name.log)"
}

# Print a lane's log once it ends, and add its tally
collect() {
  local name=$1
  wait "$2"
  cat "build/ci/$name.log"
  if [ -f "build/ci/$name.tally" ]; then
    read -r lane_passed lane_failed < "build/ci/$name.tally"
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
  else
    echo "--- $name lane FAILED: it ended without a tally"
    failed=$((failed + 1))
  fi
}

# The slice's stages stop on a constraint that matches nothing or an untimed
# endpoint, and its floorplan check on an illegal macro or an unconnected supply
slice_lane() {
  step "slice flow through global placement" python3 flow/run.py tdec_slice --to 8_global_place
  step "slice floorplan and scan check" openroad -python -exit -no_splash scripts/check_floorplan.py \
    tdec_slice build/tdec_slice/8_global_place.odb --global
  step "signoff early slice" signoff run signoff/tdec_slice.toml --early build/tdec_slice/8_global_place.odb -j "$jobs"
}

front_lane() {
  step "front-end synthesis" python3 flow/run.py tdec_front --to 1_synth
  step "signoff early front end" signoff run signoff/tdec_front.toml --early build/tdec_front/1_synth.v -j "$jobs"
}

top_lane() {
  step "top synthesis" python3 flow/run.py tdec_top --to 1_synth
  step "signoff early top" signoff run signoff/tdec_top.toml --early build/tdec_top/1_synth.v -j "$jobs"
}

# Start the flows, each followed by its own checks, beside the source checks
lane slice slice_lane
slice_job=$!
lane front front_lane
front_job=$!
lane top top_lane
top_job=$!

# Check the model, the four-state simulation, the bench and its mutants
step "model tests" python3 -m pytest -q tests/model
step "four-state check" tb/run_xcheck.sh
step "write-mask equivalence" tests/equiv/run.sh
step "signoff top lock, design, bench, coverage and mutants" signoff run signoff/tdec_top.toml \
  --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/signoff_top

# Collect the background lanes
collect top "$top_job"
collect front "$front_job"
collect slice "$slice_job"

echo "$passed passed, $failed failed in $SECONDS s"
test $failed -eq 0
