#!/bin/sh
# Four-state check of the engine's control outputs, built and run with Icarus
# XCHECK_RTL, when set, replaces the design file list, and XCHECK_OUT the build folder

set -e
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/tb/xcheck}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog
mkdir -p "$out"

# Copy the kit's SRAM models without their specify blocks, because Icarus cannot parse the
# edge-sensitive path delay in them
for ram in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$ram.v" > "$out/$ram.v"
done

# Build with those and the bench's models of the other cells
echo "xcheck: building with iverilog"
rtl=${XCHECK_RTL:-"rtl/common/tdec_pkg.sv rtl/slice/tdec_slice_pkg.sv $(ls rtl/*/*.sv | grep -v '_pkg\.sv$')"}
iverilog -g2012 -o "$out/xcheck.vvp" -s tdec_xcheck $rtl \
  "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" \
  tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/xcheck.sv

echo "xcheck: running"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"

# Pass only on the verdict line
if grep -qx "XCHECK PASS" "$out/xcheck.log"; then
  exit 0
fi
echo "xcheck: failed" >&2
exit 1
