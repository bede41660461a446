#!/bin/sh
# Build and run the unit tests of the engine top with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit-top
mkdir -p "$build"
common="$root/rtl/common/tdec_pkg.sv $root/rtl/common/tdec_sync.sv $root/rtl/common/tdec_reset_sync.sv $root/rtl/common/tdec_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
status=0

for test in ${*:-crossbar ring iteration}; do
  echo "unit-top: building $test"
  case $test in
    crossbar) files="$root/rtl/top/tdec_crossbar_queue.sv $root/rtl/top/tdec_crossbar.sv" ;;
    iteration) files="$root/rtl/top/tdec_iteration_control.sv" ;;
    ring)     files="$root/rtl/top/tdec_ring_station.sv $root/rtl/top/tdec_ring_crossing.sv $root/rtl/top/tdec_register_file.sv" ;;
    *)        echo "unit-top: no test $test"; exit 2 ;;
  esac
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ${test}_tb --Mdir "$build/$test" -o ${test}_tb \
    $common $files "$root/tests/unit/top/${test}_tb.sv" > "$build/$test.build.log" 2>&1 \
    || { echo "unit-top: $test does not build, see $build/$test.build.log"; status=1; continue; }
  echo "unit-top: running $test"
  "$build/$test/${test}_tb" | tee "$build/$test.log"
  tail -n 1 "$build/$test.log" | grep -q "PASS$" || status=1
done

exit $status
