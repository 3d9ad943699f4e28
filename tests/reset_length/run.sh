#!/bin/bash
# Reset-length check of guillemot_rpe with the synchronizer model
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RESET_LENGTH_BUILD:-$root/build/reset_length}
jobs=${RESET_LENGTH_JOBS:-3}
cd "$root"

# Check the simulator
if ! command -v verilator > /dev/null; then
  echo "reset-length: FAIL, verilator is not installed"
  exit 1
fi
version=$(verilator --version | awk '{print $2}')
case "$version" in
  5.*) ;;
  *) echo "reset-length: FAIL, needs Verilator 5, found '$version'"; exit 1 ;;
esac

# Build the bench with the model in place of rtl/rpe_sync.sv
rm -rf "$out"
mkdir -p "$out/logs"
rtl=$(ls rtl/*.sv | grep -v '/rpe_sync\.sv$')
echo "reset-length: building the bench with sim/rpe_sync.sv under Verilator $version in $out/obj"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -j "$jobs" --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module guillemot_rpe_tb -Mdir "$out/obj" -o bench \
    tb/guillemot_rpe_tb.sv sim/rpe_sync.sv $rtl sim/*.v > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "reset-length: FAIL, the bench did not build (see $out/build.log)"
  exit 1
fi
echo "reset-length: built in $(( $(date +%s) - start )) s"

# List the runs: name, expected verdict, plusargs
resets=u_rst_sync,u_ring_rst_sync,u_core_rst_ring_sync,u_abort_sync
pointers=u_write_gray_sync,u_read_gray_sync
delay="+sync_delay=$pointers +sync_delay_ns=1.0"
fault="+sync_late_fall=u_rst_sync +sync_late=u_core_rst_ring_sync $delay"
runs=(
  "fault_core_40ns fail +test=min_reset +seed=9 +core_reset_ns=40 $fault"
  "fault_core_60ns pass +test=min_reset +seed=9 $fault"
  "late_seed9 pass +test=min_reset +seed=9 +sync_late=$resets $delay +ring_sync_slack=1"
  "late_rise_seed7 pass +test=min_reset +seed=7 +sync_late_rise=$resets $delay +ring_sync_slack=1"
  "late_fall_seed7 pass +test=min_reset +seed=7 +sync_late_fall=$resets $delay +ring_sync_slack=1"
)
for seed in 1 2 3 4 5 6; do
  runs+=("random_seed$seed pass +test=min_reset +seed=$seed +sync_random=$resets,$pointers $delay +ring_sync_slack=1")
done
runs+=(
  "core_late_seed5 pass +test=core_reset +seed=5 +sync_late=u_rst_sync,u_core_rst_ring_sync,u_abort_sync $delay"
  "core_late_rise_seed11 pass +test=core_reset +seed=11 +sync_late_rise=u_rst_sync,u_core_rst_ring_sync,u_abort_sync $delay"
  "core_late_fall_seed5 pass +test=core_reset +seed=5 +sync_late_fall=u_rst_sync,u_core_rst_ring_sync,u_abort_sync $delay"
  "ring_random_seed6 pass +test=ring_reset +seed=6 +sync_random=u_rst_sync,u_core_rst_ring_sync,u_abort_sync,$pointers $delay"
  "ring_random_seed10 pass +test=ring_reset +seed=10 +sync_random=u_rst_sync,u_core_rst_ring_sync,u_abort_sync,$pointers $delay"
  "core_random_single_seed5 pass +test=core_reset +seed=5 +single_reset_reads +sync_random=u_rst_sync,u_core_rst_ring_sync,u_abort_sync,$pointers $delay"
  "core_random_single_seed11 pass +test=core_reset +seed=11 +single_reset_reads +sync_random=u_rst_sync,u_core_rst_ring_sync,u_abort_sync,$pointers $delay"
)

# Runs that fail with an item open in signoff/pending, named after the colon
runs+=(
  "ring_late_ring_sync_seed3 open:reset-release-late-ring-sync +test=ring +seed=3 +sync_late=u_ring_rst_sync +ring_sync_slack=1"
  "ring_reset_late_ring_sync_seed6 open:reset-release-late-ring-sync +test=ring_reset +seed=6 +sync_late=u_ring_rst_sync +ring_sync_slack=1"
  "core_random_seed5 open:reset-core-random-frame-count +test=core_reset +seed=5 +sync_random=u_core_rst_ring_sync $delay"
)

# Run them, a few at a time
echo "reset-length: running ${#runs[@]} runs on $jobs threads"
for entry in "${runs[@]}"; do
  read -r name expect plusargs <<< "$entry"
  echo "$out/obj/bench $plusargs +period_ns=1" > "$out/logs/$name.log.cmd"
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
  echo "reset-length: starting $name"
  "$out/obj/bench" $plusargs +period_ns=1 > "$out/logs/$name.log" 2>&1 &
done
wait

# Judge each log
status=0
open_runs=0
for entry in "${runs[@]}"; do
  read -r name expect plusargs <<< "$entry"
  log=$out/logs/$name.log
  failure=$(grep -m 1 "BENCH FAIL" "$log")
  if [ -n "$failure" ]; then
    verdict=fail
  elif [ "$(grep -v "^- \|^$" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=none
  fi

  # Accept the short reset's failure only from the candidate or weight checks
  if [ "$expect" = fail ] && [ "$verdict" = fail ] &&
      ! echo "$failure" | grep -q "BENCH FAIL \(candidate beat\|ERROR\|a weight word\)"; then
    verdict="fail by another check"
  fi

  # Hold an open run to its row in signoff/pending
  if [ "${expect%%:*}" = open ]; then
    key=${expect#open:}
    if ! grep -q "^$key " signoff/pending; then
      echo "reset-length: MISS  $name: it is marked open, but signoff/pending has no row $key"
      status=1
    elif [ "$verdict" = fail ]; then
      echo "reset-length: open  $name fails, listed in signoff/pending as $key"
      echo "  $failure"
      open_runs=$((open_runs + 1))
    elif [ "$verdict" = pass ]; then
      echo "reset-length: MISS  $name passes, so row $key of signoff/pending must be removed"
      status=1
    else
      echo "reset-length: MISS  $name ended without a verdict"
      status=1
    fi
    continue
  fi

  if [ "$verdict" = "$expect" ]; then
    echo "reset-length: ok    $name ($verdict as expected)"
  else
    echo "reset-length: MISS  $name: expected $expect, got $verdict"
    echo "  $plusargs"
    grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/  /'
    status=1
  fi
  if [ "$expect" = fail ] && [ -n "$failure" ]; then
    echo "  $failure"
  fi
done

echo "reset-length: logs in $out/logs, $(( $(date +%s) - start )) s in all"
if [ $status -ne 0 ]; then
  echo "reset-length: FAIL"
  exit 1
fi
if [ $open_runs -gt 0 ]; then
  echo "reset-length: OPEN, every other run as expected; $open_runs runs fail as signoff/pending lists"
  exit 0
fi
echo "reset-length: PASS"
