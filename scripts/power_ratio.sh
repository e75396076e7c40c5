#!/usr/bin/env bash
# Idle and partial-load power ratios
set -uo pipefail
cd "$(dirname "$0")/.."

root=${BUILD_ROOT:-build}
stage=${STAGE:-final}
case $stage in
  final) out=${POWER_DIR:-$root/power} ;;
  cts) out=${POWER_DIR:-$root/power_cts} ;;
  *) echo "POWER RATIO FAIL unknown stage $stage, expected final or cts"; exit 1 ;;
esac
threads=${POWER_THREADS:-3}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export PLATFORM_DIR=${PLATFORM_DIR:-$kit}
began=$(date +%s)
label=power
verdict="POWER RATIO"
source scripts/power_common.sh

# run the check on a bad input and expect its failure message
expect_fail() {
  local name=$1
  local expected=$2
  shift 2
  if tclsh scripts/power_ratio_check.tcl "$@" > "$out/selftest/$name.log" 2>&1; then
    echo "power selftest: FAIL $name passed, log $out/selftest/$name.log"
    return 1
  fi
  if ! grep -Eq "$expected" "$out/selftest/$name.log"; then
    echo "power selftest: FAIL $name failed without '$expected', log $out/selftest/$name.log"
    return 1
  fi
  echo "power selftest: pass $name ($(grep -E -m1 "$expected" "$out/selftest/$name.log"))"
}

# Scale every power group of a report by a factor
scaled() {
  awk -v factor="$1" '$1 ~ /^(Sequential|Combinational|Clock|Macro|Pad|Total)$/ && NF == 6 {
    printf "%-20s %.5e %.5e %.5e %.5e %s\n", $1, $2 * factor, $3 * factor, $4 * factor, $5 * factor, $6
    next
  }
  { print }' "$2"
}

# Feed the check the reports of the last run: full load scaled just under both
# limits must pass, and it must fail with idle taken as full load, idle just
# over its limit, a window missing, a report without its clock group, or an
# annotation that found few registers.
if [ "${1:-}" = selftest ]; then
  for window in full partial idle; do
    [ -s "$out/power_$window.txt" ] || verdict_fail "no report $out/power_$window.txt; run make power-ratio first"
  done
  rm -rf "$out/selftest"
  mkdir -p "$out/selftest"
  scaled 0.39 "$out/power_full.txt" > "$out/selftest/partial_39.txt"
  scaled 0.14 "$out/power_full.txt" > "$out/selftest/idle_14.txt"
  scaled 0.16 "$out/power_full.txt" > "$out/selftest/idle_16.txt"
  grep -v '^Clock ' "$out/power_partial.txt" > "$out/selftest/partial_without_clock.txt"
  sed -E 's/^(registers [0-9]+ annotated )[0-9]+/\1120/' "$out/power_full.txt" > "$out/selftest/full_few_registers.txt"
  status=0
  echo "power selftest: start under_limits (must pass)"
  if tclsh scripts/power_ratio_check.tcl "$out/power_full.txt" "$out/selftest/partial_39.txt" "$out/selftest/idle_14.txt" \
      "$out/selftest/under_limits.txt" > "$out/selftest/under_limits.log" 2>&1; then
    echo "power selftest: pass under_limits ($(tail -1 "$out/selftest/under_limits.log"))"
  else
    echo "power selftest: FAIL under_limits, log $out/selftest/under_limits.log"
    status=1
  fi
  expect_fail swapped "FAIL idle exceeds the limit" \
    "$out/power_idle.txt" "$out/power_partial.txt" "$out/power_full.txt" "$out/selftest/swapped.txt" || status=1
  expect_fail idle_over "FAIL idle exceeds the limit: idle is 16.0%" \
    "$out/power_full.txt" "$out/selftest/partial_39.txt" "$out/selftest/idle_16.txt" "$out/selftest/idle_over.txt" || status=1
  expect_fail missing "FAIL .*cannot read" \
    "$out/power_full.txt" "$out/power_partial.txt" "$out/selftest/none.txt" "$out/selftest/missing.txt" || status=1
  expect_fail unparsed "FAIL .*no Clock group" \
    "$out/power_full.txt" "$out/selftest/partial_without_clock.txt" "$out/power_idle.txt" "$out/selftest/unparsed.txt" || status=1
  expect_fail few_registers "FAIL .*registers annotated" \
    "$out/selftest/full_few_registers.txt" "$out/power_partial.txt" "$out/power_idle.txt" "$out/selftest/few.txt" || status=1
  [ $status = 0 ] && echo "POWER SELFTEST PASS" || echo "POWER SELFTEST FAIL"
  exit $status
fi

# check the tools and the netlists: the slice is always routed, the top routed
# or at the clock-tree stage
if [ "$stage" = final ]; then
  top_inputs="$root/lro_top/final.v $root/lro_top/final.spef"
else
  command -v openroad > /dev/null || verdict_fail "openroad not found"
  top_inputs="$root/lro_top/$stage.odb"
fi
require "$root"/lro_slice/final.v "$root"/lro_slice/final.spef $top_inputs
mkdir -p "$out"
rm -f "$out"/power_*.txt "$out/power_ratio.txt"

# Before routing, take the top's netlist from the stage's database and its
# wires from placement estimates, in place of the extracted parasitics.
top_netlist=$root/lro_top/final.v
top_spef=$root/lro_top/final.spef
if [ "$stage" != final ]; then
  top_netlist=$out/lro_top_$stage.v
  top_spef=$out/lro_top_$stage.spef
  rm -f "$top_netlist" "$top_spef"
  echo "power: writing the $stage netlist and estimated parasitics of the top"
  LEVEL=lro_top BUILD="$root/lro_top" CORNER=TT SDC=constraints/lro_top_func.sdc NUM_THREADS="$threads" \
    SLICES=${SLICES:-8} STAGE="$stage" TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/power_ratio_stage.tcl > "$out/stage.log" 2>&1 \
    || verdict_fail "netlist of the $stage stage not written, log $out/stage.log"
  for file in "$top_netlist" "$top_spef"; do
    [ -s "$file" ] || verdict_fail "$file not written, log $out/stage.log"
  done
fi

# build the bench with the corrected models
prepare_models "$out"
read_design power
run=${runs[0]}
build_simulation "$out"

# run the power test once untraced and take its windows
run_bench "$out" "$run"
windows=""
edges=""
for window in full partial idle; do
  start=$(figure "$out" "power_${window}_start_ns")
  end=$(figure "$out" "power_${window}_end_ns")
  add_window "$out" "$window" "$start" "$end"
  echo "power: window $window $start to $end ns"
done

# trace to each window edge
echo "power: tracing to$edges ns"
trace_edges "$out" "$run" "^power_" "$edges"

# power of every window on both routed netlists
echo "power: reading the $stage netlist of the top and the routed slice at TT"
report_power "$out" "$windows" "$top_netlist" "$top_spef" || verdict_fail "power analysis failed, log $out/power.log"

# judge the ratios
tclsh scripts/power_ratio_check.tcl "$out/power_full.txt" "$out/power_partial.txt" "$out/power_idle.txt" \
  "$out/power_ratio.txt"
status=$?
echo "power: $(( $(date +%s) - began )) s in all"
exit $status
