#!/bin/bash
# Scan shift simulation of a netlist
set -u -o pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [WORK_FOLDER]"
  exit 2
fi
netlist=$(realpath "$1")
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${2:-$root/build/scan_shift}")
threads=${SCAN_SHIFT_THREADS:-4}
here="$root/scripts/scan_shift"

failed() {
  echo "scan shift: FAIL, $1"
  exit 1
}

# Check the inputs and tools
[ -f "$netlist" ] || failed "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || failed "FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found"
for tool in python3 yosys verilator; do
  command -v $tool > /dev/null || failed "$tool is not on PATH"
done
rm -rf "$work/obj"
mkdir -p "$work"
echo "scan shift: netlist $netlist"
echo "scan shift: work folder $work"
start=$SECONDS

# Write the cell models from the Liberty functions
python3 "$here/scan_chains.py" models "$netlist" "$work" || failed "cannot list the netlist's cells"
echo "scan shift: reading Liberty with yosys"
yosys -q -l "$work/yosys.log" -s "$work/cells.ys" > /dev/null 2>&1 || failed "yosys could not read the Liberty files (see $work/yosys.log)"
rm -f "$work"/*.lib

# Trace the chains and write the testbench
models=("$root/sim/ICGx1_ASAP7_75t_R.v" "$root"/sim/fake*.v)
python3 "$here/scan_chains.py" trace "$netlist" "$work" "${models[@]}"
trace_status=$?
[ $trace_status -le 1 ] || failed "the chains could not be traced"

# Build the simulation
echo "scan shift: building with verilator on $threads threads"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module scan_shift_tb -CFLAGS -O1 \
  --Mdir "$work/obj" -o scan_shift_sim \
  "$work/scan_shift_tb.sv" "$netlist" "$work/used_cells.v" "$work/physical_cells.v" "${models[@]}" \
  > "$work/verilator.log" 2>&1 || { tail -n 20 "$work/verilator.log"; failed "verilator could not build the simulation (see $work/verilator.log)"; }
echo "scan shift: built in $((SECONDS - start)) s"

# Shift the patterns
"$work/obj/scan_shift_sim" 2>&1 | tee "$work/scan_shift.log"
sim_status=$?
echo "scan shift: finished in $((SECONDS - start)) s"
[ $sim_status -eq 0 ] || failed "the simulation stopped with status $sim_status"
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log" || failed "a chain does not shift"
[ $trace_status -eq 0 ] || failed "the chain trace found errors"
[ "$(grep -c ': PASS$' "$work/scan_shift.log")" -eq 8 ] || failed "fewer than 8 chains passed"
echo "scan shift: PASS"
