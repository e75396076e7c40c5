#!/usr/bin/env bash
# Power of the workload spans against full load
set -uo pipefail
cd "$(dirname "$0")/.."

root=${BUILD_ROOT:-build}
out=${POWER_DIR:-$root/power_windows}
threads=${POWER_THREADS:-3}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export PLATFORM_DIR=${PLATFORM_DIR:-$kit}
began=$(date +%s)
label="power windows"
verdict="POWER WINDOWS"
source scripts/power_common.sh

# check the tools and both routed netlists
require "$root"/lro_slice/final.v "$root"/lro_slice/final.spef "$root"/lro_top/final.v "$root"/lro_top/final.spef
mkdir -p "$out"
rm -f "$out/power_windows.txt"

# build the bench with the corrected models
prepare_models "$out"
read_design workload power
build_simulation "$out"

# Run one bench run untraced, then traced to each window edge, and report the
# power of its windows with scripts/power_ratio.tcl. Windows are given as
# name, start figure and end figure; a start of 0 is the run's beginning and
# an end of "finish" its last whole nanosecond.
measure() {
  local name=$1
  local run=$2
  shift 2
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # run untraced and take the edges
  run_bench "$dir" "$run"
  local windows=""
  local edges=""
  local figures=""
  while [ $# -gt 0 ]; do
    local window=$1
    local start=$2
    local end=$3
    shift 3
    if [ "$start" != 0 ]; then
      figures="$figures|$start"
      start=$(figure "$dir" "$start")
    fi
    if [ "$end" = finish ]; then
      # The last line's time is the finish edge rounded to a whole
      # nanosecond, so one nanosecond less is still before the finish.
      end=$(sed -nE 's/^\[([0-9]+)\] .*: [0-9]+ headers, .*/\1/p' "$dir/bench.log" | tail -1)
      [[ "$end" =~ ^[0-9]+$ ]] && end=$(( end / 1000 - 1 ))
    else
      figures="$figures|$end"
      end=$(figure "$dir" "$end")
    fi
    add_window "$dir" "$window" "$start" "$end"
    echo "power windows: $window of $name, $start to $end ns"
  done

  # trace to each edge
  echo "power windows: tracing $name to$edges ns"
  trace_edges "$dir" "$run" "^(${figures#|})\$" "$edges"

  # power of the windows on both routed netlists
  echo "power windows: reading the routed netlists at TT for $name"
  report_power "$dir" "$windows" "$root/lro_top/final.v" "$root/lro_top/final.spef" \
    || verdict_fail "power analysis of $name failed, log $dir/power.log"
}

measure workload "${runs[0]}" workload_run 0 finish \
  workload_window workload_window_start_ns workload_window_end_ns
measure power "${runs[1]}" full_load power_full_start_ns power_full_end_ns

# compare the spans
tclsh scripts/power_windows_table.tcl "$out/power_windows.txt" workload_window \
  "$out/workload/power_workload_run.txt" "$out/workload/power_workload_window.txt" "$out/power/power_full_load.txt"
status=$?
echo "power windows: $(( $(date +%s) - began )) s in all"
exit $status
