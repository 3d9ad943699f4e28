#!/bin/sh
# Four-state reset check of guillemot_rpe under Icarus Verilog.
# Extra arguments go to iverilog, for example -DXPROP_BREAK.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${XPROP_RTL:-$root/rtl}
out=${XPROP_BUILD:-$root/build/xprop}
mkdir -p "$out"

echo "xprop: compiling with iverilog -g2012 $*"
iverilog -g2012 "$@" -o "$out/xprop.vvp" -s xprop_tb "$root/tests/xprop/xprop_tb.sv" "$rtl"/*.sv "$root"/sim/*.v \
  > "$out/iverilog.log" 2>&1
status=$?
notes=$(grep -c "sorry: constant selects" "$out/iverilog.log")
grep -v "sorry: constant selects\|cannot be synthesized" "$out/iverilog.log"
echo "xprop: $notes notes on constant selects in always_* processes (sensitivity only)"
if [ $status -ne 0 ]; then
  echo "xprop: FAIL, iverilog could not build the simulation"
  exit 1
fi

echo "xprop: running"
vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
cat "$out/xprop.log"
if ! tail -n 2 "$out/xprop.log" | grep -q "^XPROP PASS"; then
  echo "xprop: FAIL"
  exit 1
fi
echo "xprop: PASS"
