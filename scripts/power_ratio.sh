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

# stop with a verdict
verdict_fail() {
  echo "POWER RATIO FAIL $*"
  exit 1
}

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
for tool in verilator sta tclsh python3 sha256sum; do
  command -v "$tool" > /dev/null || verdict_fail "$tool not found"
done
if [ "$stage" = final ]; then
  top_inputs="$root/lro_top/final.v $root/lro_top/final.spef"
else
  command -v openroad > /dev/null || verdict_fail "openroad not found"
  top_inputs="$root/lro_top/$stage.odb"
fi
for file in "$root"/lro_slice/final.v "$root"/lro_slice/final.spef $top_inputs; do
  [ -s "$file" ] || verdict_fail "$file missing"
done
mkdir -p "$out/models" "$out/trace"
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

# Take the corrected kit SRAM models, because the kit's OR a write into the old word.
echo "power: preparing the SRAM and clock gate models"
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  [ -f "$kit/verilog/$macro.v" ] || verdict_fail "kit model $kit/verilog/$macro.v missing"
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/verilog/$macro.v" > "$out/models/$macro.v"
  [ "$(grep -c 'mem\[addr_in\] <= (wd_in);' "$out/models/$macro.v")" = 1 ] || verdict_fail "write OR not found in $macro"
done

# Model the clock gate as a latch and an AND, because Verilator does not take
# the latch primitive of the kit's cell model.
cat > "$out/models/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
EOF

# read the sources, the power run and the core period from the design description
design=$(python3 - designs/lro_top.json <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
runs = [run for run in design["bench"]["plusargs"] if "+test=power" in run.split()]
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(runs[0] if len(runs) == 1 else "")
print(design["clocks"][0]["period_ns"])
EOF
) || verdict_fail "designs/lro_top.json unreadable"
rtl=$(sed -n 1p <<< "$design")
bench=$(sed -n 2p <<< "$design")
run=$(sed -n 3p <<< "$design")
period=$(sed -n 4p <<< "$design")
[ -n "$run" ] || verdict_fail "no single +test=power run in designs/lro_top.json"
sources="$rtl models/fakeram7_64x28.sv $out/models/fakeram_256x128.v $out/models/fakeram_256x64.v \
  $out/models/fakeram7_256x32.v $out/models/ICGx1_ASAP7_75t_R.v $bench scripts/power_ratio_trace.sv"

# build the simulation again only when a source or the command changes
sim=$out/sim/lro_power_trace
command="verilator --binary --timing --trace-saif -j $threads -Wno-fatal -Wno-lint -Wno-style \
  --top-module lro_power_trace -Mdir $out/sim -o lro_power_trace $sources"
digest=$( (verilator --version; echo "$command"; cat $sources) | sha256sum | cut -d' ' -f1)
if [ ! -x "$sim" ] || [ "$(cat "$out/sim.sha256" 2>/dev/null)" != "$digest" ]; then
  echo "power: building the simulation"
  rm -rf "$out/sim" "$out/sim.sha256"
  $command > "$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head -20; verdict_fail "Verilator build failed, log $out/build.log"; }
  echo "$digest" > "$out/sim.sha256"
else
  echo "power: simulation up to date"
fi

# run the power test once untraced and take its windows
echo "power: running $run +period_ns=$period"
"$sim" $run +period_ns=$period > "$out/bench.log" 2>&1 || verdict_fail "bench run crashed, log $out/bench.log"
grep -q "BENCH FAIL" "$out/bench.log" && verdict_fail "bench run failed, log $out/bench.log"
[ "$(grep -E '^BENCH ' "$out/bench.log" | tail -1)" = "BENCH PASS" ] || verdict_fail "bench run without BENCH PASS, log $out/bench.log"
windows=""
edges=""
for window in full partial idle; do
  start=$(awk -v name="power_${window}_start_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/bench.log")
  end=$(awk -v name="power_${window}_end_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/bench.log")
  [[ "$start" =~ ^[0-9]+$ && "$end" =~ ^[0-9]+$ ]] || verdict_fail "window $window missing or repeated in $out/bench.log"
  [ "$end" -gt "$start" ] || verdict_fail "window $window ends at $end ns, before its start at $start ns"
  echo "power: window $window $start to $end ns"
  windows="$windows $window $start $end"
  edges="$edges $start $end"
done
clocks=$(sed -nE 's/.*core period ([0-9.]+) ns, reference period ([0-9]+) ps.*/clk_core \1 clk_ref \2/p' "$out/bench.log" | head -1)
[ -n "$clocks" ] || verdict_fail "no clock periods in $out/bench.log"
clocks=$(awk '{ printf "%s %d %s %d", $1, $2 * 1000 + 0.5, $3, $4 }' <<< "$clocks")

# Trace from time zero to each window edge, three runs at a time. Each run must
# print the windows up to its end as the untraced run did.
echo "power: tracing to$edges ns"
rm -f "$out"/trace/*
printf '%s\n' $edges | sort -un | xargs -P "$threads" -I{} sh -c \
  '"$0" $1 +period_ns=$2 +trace_end_ns={} +trace_file=$3/at_{}.saif > $3/at_{}.log 2>&1' \
  "$sim" "$run" "$period" "$out/trace"
for edge in $edges; do
  log=$out/trace/at_$edge.log
  grep -q "^TRACE END $edge$" "$log" || verdict_fail "trace to $edge ns did not end there, log $log"
  [ "$(tail -c 3 "$out/trace/at_$edge.saif" | tr -d '\n ')" = ")" ] || verdict_fail "trace to $edge ns is incomplete"
  awk -v edge="$edge" '$1 == "FIGURE" && $2 ~ /^power_/ && $3 <= edge { print }' "$out/bench.log" | while read -r line; do
    grep -qxF "$line" "$log" || { echo "missing: $line"; exit 1; }
  done || verdict_fail "trace to $edge ns differs from the untraced run, log $log"
done

# power of every window on both routed netlists
echo "power: reading the $stage netlist of the top and the routed slice at TT"
BUILD_ROOT="$root" POWER_DIR="$out" POWER_WINDOWS="$windows" POWER_CLOCKS="$clocks" SLICES=${SLICES:-8} \
  TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" \
  sta -no_init -no_splash -exit -threads "$threads" scripts/power_ratio.tcl 2>&1 | tee "$out/power.log"
[ "${PIPESTATUS[0]}" = 0 ] || verdict_fail "power analysis failed, log $out/power.log"

# judge the ratios
tclsh scripts/power_ratio_check.tcl "$out/power_full.txt" "$out/power_partial.txt" "$out/power_idle.txt" \
  "$out/power_ratio.txt"
status=$?
echo "power: $(( $(date +%s) - began )) s in all"
exit $status
