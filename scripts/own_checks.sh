#!/usr/bin/env bash
# Own checks on the routed levels

set -u
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/own_checks
mkdir -p "$out"

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "--- $name passed in $((SECONDS - started)) s"
    passed=$((passed + 1))
  else
    tail -n 20 "$out/$name.log"
    echo "--- $name FAILED in $((SECONDS - started)) s, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Four-state simulation of the control outputs after reset
step xcheck env XCHECK_OUT=$out/xcheck tb/run_xcheck.sh

# Latency of every inter-partition bus in the bench's runs, against its bound
step bus_latency python3 tb/run_bus_latency.py --out $out/bus_latency

# Shift through every chain of every level, the top's through the partitions
step scan_slice python3 scripts/scan_shift.py --work $out/scan_slice tdec_slice build/tdec_slice/final.v
step scan_front python3 scripts/scan_shift.py --work $out/scan_front tdec_front build/tdec_front/final.v
step scan_top python3 scripts/scan_shift.py --work $out/scan_top tdec_top build/tdec_top/final.v \
  build/tdec_front/final.v build/tdec_slice/final.v

# Utilization, channels, SLVT share, skew and insertion delay of each level
step level_report python3 scripts/level_report.py --work $out/level_report \
  tdec_slice build/tdec_slice/final.odb tdec_front build/tdec_front/final.odb tdec_top build/tdec_top/final.odb

# Flat timing of the whole engine from the routed netlists and extracted parasitics
step flat_timing python3 scripts/flat_timing.py --out $out/flat_timing \
  --top build/tdec_top/final.v --top-spef build/tdec_top/final.spef \
  --front build/tdec_front/final.v --front-spef build/tdec_front/final.spef \
  --slice build/tdec_slice/final.v --slice-spef build/tdec_slice/final.spef

echo "own checks: $passed passed, $failed failed"
test $failed -eq 0
