#!/usr/bin/env bash
# Project checks

set -u
cd "$(dirname "$0")/.."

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

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p build/ci

# Start the slice flow through placement, and the synthesis of the front end
# and the top, beside the source checks
python3 flow/run.py tdec_slice --to 10_detail_place > build/ci/slice.log 2>&1 &
slice_job=$!
python3 flow/run.py tdec_front --to 1_synth > build/ci/front.log 2>&1 &
front_job=$!
python3 flow/run.py tdec_top --to 1_synth > build/ci/top.log 2>&1 &
top_job=$!

# Check the model, the four-state simulation, the bench and its mutants
step "model tests" python3 -m pytest -q tests/model
step "four-state check" tb/run_xcheck.sh
step "write-mask equivalence" tests/equiv/run.sh
step "signoff top lock, design, bench, coverage and mutants" signoff run signoff/tdec_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top

# Collect the flow runs: the slice stages stop on a constraint that matches
# nothing, an untimed endpoint, an illegal placement or an unconnected supply
wait $slice_job
slice_status=$?
cat build/ci/slice.log
step "slice flow through placement" test $slice_status -eq 0
step "slice floorplan and scan check" openroad -python -exit -no_splash scripts/check_floorplan.py tdec_slice build/tdec_slice/10_detail_place.odb
wait $front_job
front_status=$?
cat build/ci/front.log
step "front-end synthesis" test $front_status -eq 0
wait $top_job
top_status=$?
cat build/ci/top.log
step "top synthesis" test $top_status -eq 0

# Check constraints and taps of every level before routing
step "signoff early slice" signoff run signoff/tdec_slice.toml --early build/tdec_slice/10_detail_place.odb
step "signoff early front end" signoff run signoff/tdec_front.toml --early build/tdec_front/1_synth.v
step "signoff early top" signoff run signoff/tdec_top.toml --early build/tdec_top/1_synth.v

echo "$passed passed, $failed failed"
test $failed -eq 0
