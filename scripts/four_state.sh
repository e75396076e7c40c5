#!/usr/bin/env bash
# Four-state reset simulation of lro_top
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
bench=tests/four_state/lro_top_x_tb.sv
log=$out/simulation.log

# stop with a verdict
verdict_fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || verdict_fail "$tool not found"
done
rm -rf "$out/models" "$out/rtl" "$out/lro_top_x_tb.vvp"
mkdir -p "$out/models"

# copy the kit SRAM models without the write OR and the timing block
# The kit models OR the write data into the old word, so a write of zeros leaves
# an unknown word unknown and the initialization sweep would clear nothing.
echo "four-state: preparing SRAM and clock gate models from $kit"
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  [ -f "$kit/$macro.v" ] || verdict_fail "kit model $kit/$macro.v missing"
  sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$out/models/$macro.v"
  [ "$(grep -c 'mem\[addr_in\] <= (wd_in);' "$out/models/$macro.v")" = 1 ] || verdict_fail "write OR not found in $macro"
  grep -q "mem\[j\] <= 'x" "$out/models/$macro.v" || verdict_fail "X corruption not found in $macro"
done

# take the clock gate cell and its latch primitive from the kit cell models
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || verdict_fail "kit cell models $cells missing"
awk '/^`ifdef _udp_def_altos_latch_$/ { latch = 1 }
     latch { print }
     latch && /^`endif/ { latch = 0 }
     /^module ICGx1_ASAP7_75t_R / { cell = 1 }
     cell { print }
     cell && /^endmodule/ { cell = 0 }' "$cells" > "$out/models/ICGx1_ASAP7_75t_R.v"
grep -q "^primitive altos_latch " "$out/models/ICGx1_ASAP7_75t_R.v" || verdict_fail "altos_latch not found in $cells"
grep -q "^module ICGx1_ASAP7_75t_R " "$out/models/ICGx1_ASAP7_75t_R.v" || verdict_fail "ICGx1_ASAP7_75t_R not found in $cells"

# the design's own sources, with an optional replacement of one
sources=()
replaced=0
for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv; do
  if [ -n "${FOUR_STATE_REPLACE:-}" ] && [ "$(basename "$FOUR_STATE_REPLACE")" = "$(basename "$file")" ]; then
    echo "four-state: $file replaced by $FOUR_STATE_REPLACE"
    file=$FOUR_STATE_REPLACE
    replaced=1
  fi
  sources+=("$file")
done
[ -z "${FOUR_STATE_REPLACE:-}" ] || [ $replaced = 1 ] || verdict_fail "$FOUR_STATE_REPLACE replaces no source"

# packages first
packages=$(printf '%s\n' "${sources[@]}" | grep '_pkg\.sv$')
others=$(printf '%s\n' "${sources[@]}" | grep -v '_pkg\.sv$')

# compile, keeping Icarus's notes on always_comb sensitivity out of the way
echo "four-state: compiling with $(iverilog -V 2>&1 | head -1)"
start=$(date +%s%N)
# shellcheck disable=SC2086
iverilog -g2012 -s lro_top_x_tb -o "$out/lro_top_x_tb.vvp" "$bench" $packages $others \
  models/fakeram7_64x28.sv "$out"/models/*.v > "$out/compile.log" 2>&1
status=$?
notes=$(grep -c "constant selects in always_\|cannot be synthesized" "$out/compile.log")
grep -v "constant selects in always_\|cannot be synthesized" "$out/compile.log"
echo "four-state: $notes sensitivity and assertion notes in $out/compile.log"
[ $status = 0 ] || verdict_fail "compile failed, log $out/compile.log"

# simulate, holding the verdict back until the run time is printed
echo "four-state: simulating ${*:-with every input at 0}"
vvp -n "$out/lro_top_x_tb.vvp" "$@" > "$log" 2>&1 &
simulation=$!
tail -n +1 -f --pid=$simulation "$log" | grep --line-buffered -v "^FOUR-STATE\|\$finish called\|^warning: ce_in"
wait $simulation
status=$?
elapsed=$(( ($(date +%s%N) - start) / 100000000 ))
echo "four-state: compile and simulation took $((elapsed / 10)).$((elapsed % 10)) s"

# count design assertion failures and SRAM arrays corrupted by an unknown address or write
assertions=$(grep -c "^ERROR: " "$log")
corruptions=$(grep -c "^warning: ce_in=1" "$log")
echo "four-state: $assertions design assertion failures, $corruptions SRAM corruptions"
[ "$corruptions" = 0 ] || echo "four-state: first corruption: $(grep -m1 "^warning: ce_in=1" "$log")"

# take the bench's last line as the verdict
verdict=$(grep -v "\$finish called\|^warning: ce_in" "$log" | tail -1)
[ $status = 0 ] || verdict_fail "vvp exited with $status, log $log"
! grep -q "VVP ERROR\|vvp error\|%load/v error" "$log" || verdict_fail "simulator run-time error, log $log"
[[ $verdict == FOUR-STATE* ]] || verdict_fail "no verdict from the simulation, log $log"
if [ "$verdict" = "FOUR-STATE PASS" ] && [ $((assertions + corruptions)) -gt 0 ]; then
  verdict_fail "$assertions design assertion failures and $corruptions SRAM corruptions"
fi
echo "$verdict"
[ "$verdict" = "FOUR-STATE PASS" ]
