#!/usr/bin/env bash
# Non-IP throughput before ECO 1
set -uo pipefail
cd "$(dirname "$0")/.."

label="non-IP before"
verdict="NON-IP BEFORE"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${NUM_THREADS:-4}
BUILD_ROOT=${BUILD_ROOT:-build}
source scripts/power_common.sh

# The frozen RTL by default. Another folder of the same files can be named, so
# that the patched RTL can be run against the frozen hash.
rtl_dir=${1:-rtl}
bench_dir=$BUILD_ROOT/lro_top_eco1/src/tb
out=$BUILD_ROOT/non_ip_before
log=$out/bench.log

# check the tools and the inputs
for tool in verilator python3; do
  command -v "$tool" > /dev/null || verdict_fail "$tool not found"
done
[ -f "$bench_dir/lro_tb.sv" ] || verdict_fail "patched bench $bench_dir missing, run make eco1-sources first"
grep -q '"non_ip"' "$bench_dir/lro_tb.sv" || verdict_fail "the bench in $bench_dir has no non_ip test"

# read the frozen RTL list, the patched bench and the core period
design=$(python3 - designs/lro_top.json designs/lro_top_eco1.json "$rtl_dir" "$bench_dir" <<'EOF'
import json, sys
frozen = json.load(open(sys.argv[1]))
eco = json.load(open(sys.argv[2]))
print(" ".join(sys.argv[3] + name[len("rtl"):] for name in frozen["files"]))
print(" ".join(sys.argv[4] + "/" + name.split("/")[-1] for name in eco["bench"]["files"]))
print(frozen["clocks"][0]["period_ns"])
EOF
) || verdict_fail "design descriptions unreadable"
rtl=$(sed -n 1p <<< "$design")
bench=$(sed -n 2p <<< "$design")
period=$(sed -n 3p <<< "$design")
for file in $rtl $bench; do
  [ -f "$file" ] || verdict_fail "$file missing"
done
echo "$label: RTL from $rtl_dir, bench from $bench_dir"

# build the bench with the flags of the sign-off bench
rm -rf "$out"
mkdir -p "$out"
prepare_models "$out"
echo "$label: building the bench"
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module lro_tb -Mdir "$out/obj" -o bench \
  "$out"/models/*.v models/fakeram7_64x28.sv $rtl $bench > "$out/build.log" 2>&1 ||
  { grep -E "%Error" "$out/build.log" | head -20; verdict_fail "Verilator build failed, log $out/build.log"; }

# run the non-IP traffic with the release 1.1 hash in the model
run="+verilator+seed+1 +test=non_ip +hash=frozen +period_ns=$period"
echo "$label: running $run"
"$out/obj/bench" $run > "$log" 2>&1 || verdict_fail "bench run crashed, log $log"
grep -E "ERROR|BENCH FAIL" "$log" | head -5
grep -q "BENCH FAIL" "$log" && verdict_fail "bench run failed, log $log"
[ "$(grep -E '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] || verdict_fail "bench run without BENCH PASS, log $log"
grep -E "non_ip: .*(window|MAC pairs|headers,)" "$log"

# report the figure
figure=$(grep -E "^FIGURE non_ip_headers_per_kcycle [0-9]+$" "$log")
[ "$(wc -l <<< "$figure")" = 1 ] && [ -n "$figure" ] || verdict_fail "no single non_ip_headers_per_kcycle figure in $log"
echo "$figure"
echo "$verdict PASS"
