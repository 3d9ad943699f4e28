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

# Build the bench with the model in place of rtl/rpe_sync.sv, once with the
# RTL and once with a copy of rpe_registers that hides FRAME_COUNT only while
# core_rst_ring is high, which the core_reset runs must catch
rm -rf "$out"
mkdir -p "$out/logs" "$out/hidden_count"
rtl=$(ls rtl/*.sv | grep -v '/rpe_sync\.sv$')
hidden_rtl=$(echo "$rtl" | grep -v '/rpe_registers\.sv$')
sed 's/^  assign frame_count_hidden = core_rst_ring || (core_rst_ring_last != 2'"'"'b00);$/  assign frame_count_hidden = core_rst_ring;/' \
  rtl/rpe_registers.sv > "$out/hidden_count/rpe_registers.sv"
if cmp -s rtl/rpe_registers.sv "$out/hidden_count/rpe_registers.sv"; then
  echo "reset-length: FAIL, the hidden-count copy of rpe_registers is unchanged"
  exit 1
fi

build() {
  local obj=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -j "$jobs" --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module guillemot_rpe_tb -Mdir "$obj" -o bench \
    tb/guillemot_rpe_tb.sv sim/rpe_sync.sv "$@" sim/*.v
}

echo "reset-length: building the benches with sim/rpe_sync.sv under Verilator $version in $out"
start=$(date +%s)
build "$out/obj" $rtl > "$out/build.log" 2>&1 &
rtl_build=$!
build "$out/hidden_count/obj" $hidden_rtl "$out/hidden_count/rpe_registers.sv" > "$out/hidden_count/build.log" 2>&1 &
hidden_build=$!
built=1
for job in "$rtl_build:$out/build.log" "$hidden_build:$out/hidden_count/build.log"; do
  if ! wait "${job%%:*}"; then
    tail -n 20 "${job#*:}"
    echo "reset-length: FAIL, a bench did not build (see ${job#*:})"
    built=0
  fi
done
if [ $built -eq 0 ]; then
  exit 1
fi
echo "reset-length: built in $(( $(date +%s) - start )) s"

# List the runs: name, expected verdict, bench, clk period in ns, plusargs
# A failing run names the check that must fail it: fault (a candidate beat or
# weight word), read (a read that the ring node did not answer) or count
# (FRAME_COUNT).
resets=u_rst_sync,u_ring_rst_sync,u_core_rst_ring_sync,u_abort_sync,u_stream_error_sync
core_resets=u_rst_sync,u_core_rst_ring_sync,u_abort_sync,u_stream_error_sync
pointers=u_write_gray_sync,u_read_gray_sync
count=g_frame_count_sync
delay="+sync_delay=$pointers +sync_delay_ns=1.0"
fault="+sync_late_fall=u_rst_sync +sync_late=u_core_rst_ring_sync $delay"
runs=()

# Shortest resets from random start states and across a weight word, at the
# rated clk and at the slowest that the integration notes allow
for period in 1 5; do
  suffix=$([ "$period" = 1 ] || echo "_${period}ns")
  fault_seed=$([ "$period" = 1 ] && echo 9 || echo 4)
  runs+=(
    "fault_core_40ns$suffix fail:fault rtl $period +test=min_reset +seed=$fault_seed +core_reset_ns=40 $fault"
    "fault_core_60ns$suffix pass rtl $period +test=min_reset +seed=$fault_seed $fault"
    "late_seed9$suffix pass rtl $period +test=min_reset +seed=9 +sync_late=$resets $delay +ring_sync_slack=1"
    "late_rise_seed7$suffix pass rtl $period +test=min_reset +seed=7 +sync_late_rise=$resets $delay +ring_sync_slack=1"
    "late_fall_seed7$suffix pass rtl $period +test=min_reset +seed=7 +sync_late_fall=$resets $delay +ring_sync_slack=1"
  )
  for seed in 1 2 3 4 5 6; do
    runs+=("random_seed$seed$suffix pass rtl $period +test=min_reset +seed=$seed +sync_random=$resets,$pointers $delay +ring_sync_slack=1")
  done
done

# Core reset: FRAME_COUNT and STATUS read across paired resets, and in turn
# within one. At the slowest clk the count's clear can reach the ring side a
# ring_clk edge after core_rst_ring falls, and later still when the count's
# synchronizers resolve late.
for period in 1 5; do
  suffix=$([ "$period" = 1 ] || echo "_${period}ns")
  runs+=(
    "core_late_seed5$suffix pass rtl $period +test=core_reset +seed=5 +sync_late=$core_resets $delay"
    "core_late_rise_seed11$suffix pass rtl $period +test=core_reset +seed=11 +sync_late_rise=$core_resets $delay"
    "core_late_fall_seed5$suffix pass rtl $period +test=core_reset +seed=5 +sync_late_fall=$core_resets $delay"
    "core_random_seed5$suffix pass rtl $period +test=core_reset +seed=5 +sync_random=u_core_rst_ring_sync $delay"
    "core_random_seed11$suffix pass rtl $period +test=core_reset +seed=11 +sync_random=u_core_rst_ring_sync $delay"
    "core_random_all_seed5$suffix pass rtl $period +test=core_reset +seed=5 +sync_random=$core_resets,$pointers $delay"
    "core_random_all_seed11$suffix pass rtl $period +test=core_reset +seed=11 +sync_random=$core_resets,$pointers $delay"
    "core_random_single_seed5$suffix pass rtl $period +test=core_reset +seed=5 +single_reset_reads +sync_random=$core_resets,$pointers $delay"
    "core_random_single_seed11$suffix pass rtl $period +test=core_reset +seed=11 +single_reset_reads +sync_random=$core_resets,$pointers $delay"
    "count_late_seed5$suffix pass rtl $period +test=core_reset +seed=5 +sync_late=$count $delay"
    "count_late_seed11$suffix pass rtl $period +test=core_reset +seed=11 +sync_late=$count $delay"
    "count_late_rise_seed5$suffix pass rtl $period +test=core_reset +seed=5 +sync_late=$count +sync_late_rise=$core_resets $delay"
    "count_random_seed11$suffix pass rtl $period +test=core_reset +seed=11 +sync_late=$count +sync_random=$core_resets,$pointers $delay"
    "count_random_single_seed5$suffix pass rtl $period +test=core_reset +seed=5 +single_reset_reads +sync_late=$count +sync_random=$core_resets,$pointers $delay"
    "hidden_count_seed5$suffix fail:count hidden $period +test=core_reset +seed=5"
    "hidden_count_random_seed5$suffix fail:count hidden $period +test=core_reset +seed=5 +sync_random=u_core_rst_ring_sync $delay"
    "hidden_count_random_all_seed11$suffix fail:count hidden $period +test=core_reset +seed=11 +sync_random=$core_resets,$pointers $delay"
  )
done

# Ring reset: the first read after the release on the fourth edge, alone and
# with the core reset, and one edge earlier, which a late synchronizer drops;
# a list that the reset lets finish; ERROR.stream after the reset's clear of
# the stream error toggle
for period in 1 5; do
  suffix=$([ "$period" = 1 ] || echo "_${period}ns")
  runs+=(
    "ring_random_seed6$suffix pass rtl $period +test=ring_reset +seed=6 +sync_random=$core_resets,$pointers $delay"
    "ring_random_seed10$suffix pass rtl $period +test=ring_reset +seed=10 +sync_random=$core_resets,$pointers $delay"
    "ring_late_ring_sync_seed3$suffix pass rtl $period +test=ring +seed=3 +sync_late=u_ring_rst_sync +ring_sync_slack=1"
    "ring_reset_late_ring_sync_seed6$suffix pass rtl $period +test=ring_reset +seed=6 +sync_late=u_ring_rst_sync +ring_sync_slack=1"
    "ring_random_ring_sync_seed3$suffix pass rtl $period +test=ring +seed=3 +sync_random=$resets +ring_sync_slack=1"
    "ring_third_edge_seed3$suffix pass rtl $period +test=ring +seed=3 +ring_first_edge=3 +ring_sync_slack=1"
    "ring_third_edge_late_seed3$suffix fail:read rtl $period +test=ring +seed=3 +ring_first_edge=3 +ring_sync_slack=1 +sync_late=u_ring_rst_sync"
    "stream_late_seed8$suffix pass rtl $period +test=stream +seed=8 +sync_late_fall=u_ring_rst_sync +sync_late=u_stream_error_sync +ring_sync_slack=1"
    "stream_late_seed3$suffix pass rtl $period +test=stream +seed=3 +sync_late_fall=u_ring_rst_sync +sync_late=u_stream_error_sync +ring_sync_slack=1"
    "stream_random_seed8$suffix pass rtl $period +test=stream +seed=8 +sync_random=$resets +ring_sync_slack=1"
  )
done

# Write guard: a guarded write on the fourth ring_clk edge after CTRL.run is
# cleared, behind a run pulse of two ring_clk cycles that starts a frame, with
# the run and stopped synchronizers late and their paths at the full crossing
# delay. The guard holds up to a 4.5 ns clk and fails above it, which
# signoff/pending lists.
guard="+sync_late=u_run_sync,u_stopped_sync +sync_delay=u_run_sync,u_stopped_sync +sync_delay_ns=1.0"
runs+=(
  "guard_late_seed2 pass rtl 1 +test=guard_round_trip +seed=2 $guard"
  "guard_late_seed2_4.5ns pass rtl 4.5 +test=guard_round_trip +seed=2 $guard"
  "guard_late_seed4_4.5ns pass rtl 4.5 +test=guard_round_trip +seed=4 $guard"
  "guard_late_seed2_5ns open:guard_slow_clk rtl 5 +test=guard_round_trip +seed=2 $guard"
)

# A frame's first beat in each clk cycle around the edge at which the core
# sees run fall, behind a run clear with a guarded write on the fourth
# ring_clk edge, a weight word or a STATUS read, with u_run_sync at the RTL's
# timing and late on its fall
for period in 1 3 4.5; do
  suffix=$([ "$period" = 1 ] || echo "_${period}ns")
  runs+=(
    "run_clear_seed1$suffix pass rtl $period +test=run_clear_beat +seed=1"
    "run_clear_seed2$suffix pass rtl $period +test=run_clear_beat +seed=2"
    "run_clear_late_seed1$suffix pass rtl $period +test=run_clear_beat +seed=1 +sync_late_fall=u_run_sync"
  )
done

# Run them, a few at a time
echo "reset-length: running ${#runs[@]} runs on $jobs threads"
for entry in "${runs[@]}"; do
  read -r name expect variant period plusargs <<< "$entry"
  bench=$out/obj/bench
  if [ "$variant" = hidden ]; then
    bench=$out/hidden_count/obj/bench
  fi

  # A slower clk stretches every test, and the watchdog with it
  watchdog_us=$(awk -v period="$period" 'BEGIN { printf "%d", 250 * period + 0.5 }')
  plusargs="$plusargs +watchdog_us=$watchdog_us +period_ns=$period"
  echo "$bench $plusargs" > "$out/logs/$name.log.cmd"
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
  echo "reset-length: starting $name"
  "$bench" $plusargs > "$out/logs/$name.log" 2>&1 &
done
wait

# Judge each log
status=0
open_runs=0
for entry in "${runs[@]}"; do
  read -r name expect variant period plusargs <<< "$entry"
  log=$out/logs/$name.log
  failure=$(grep -m 1 "BENCH FAIL" "$log")
  if [ -n "$failure" ]; then
    verdict=fail
  elif [ "$(grep -v "^- \|^$" "$log" | tail -n 1)" = "BENCH PASS" ]; then
    verdict=pass
  else
    verdict=none
  fi

  # Accept an expected failure only from the check that the run names
  if [ "${expect%%:*}" = fail ] && [ "$verdict" = fail ]; then
    case "${expect#fail:}" in
      fault) pattern="BENCH FAIL \(candidate beat\|ERROR\|a weight word\)" ;;
      read) pattern="BENCH FAIL the CTRL read whose header was sampled on edge" ;;
      count) pattern="BENCH FAIL FRAME_COUNT read" ;;
      *) pattern="unknown check" ;;
    esac
    if echo "$failure" | grep -q "$pattern"; then
      verdict=$expect
    else
      verdict="fail by another check"
    fi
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
    echo "  $plusargs +period_ns=$period"
    grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/  /'
    status=1
  fi
  if [ "${expect%%:*}" = fail ] && [ -n "$failure" ]; then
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
