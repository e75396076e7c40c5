# Shared steps of the power scripts

# stop with a verdict
verdict_fail() {
  echo "$verdict FAIL $*"
  exit 1
}

# check the tools and the input files
require() {
  local tool file
  for tool in verilator sta tclsh python3 sha256sum; do
    command -v "$tool" > /dev/null || verdict_fail "$tool not found"
  done
  for file in "$@"; do
    [ -s "$file" ] || verdict_fail "$file missing"
  done
}

# Take corrected kit SRAM models, because the kit's models OR a write into the old word.
prepare_models() {
  local models=$1/models
  local macro
  echo "$label: preparing the SRAM and clock gate models"
  mkdir -p "$models"
  for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
    [ -f "$kit/verilog/$macro.v" ] || verdict_fail "kit model $kit/verilog/$macro.v missing"
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$kit/verilog/$macro.v" > "$models/$macro.v"
    [ "$(grep -c 'mem\[addr_in\] <= (wd_in);' "$models/$macro.v")" = 1 ] || verdict_fail "write OR not found in $macro"
  done

  # Model the clock gate as a latch and an AND, because Verilator does not take
  # the latch primitive of the kit's cell model.
  cat > "$models/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg latched;
  always_latch if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
EOF
}

# Read the sources, the core period and the single bench run of each named
# test from the design description into rtl, bench, period and runs.
read_design() {
  local design
  design=$(python3 - designs/lro_top.json "$@" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])
for test in sys.argv[2:]:
    runs = [run for run in design["bench"]["plusargs"] if f"+test={test}" in run.split()]
    print(runs[0] if len(runs) == 1 else "")
EOF
  ) || verdict_fail "designs/lro_top.json unreadable"
  rtl=$(sed -n 1p <<< "$design")
  bench=$(sed -n 2p <<< "$design")
  period=$(sed -n 3p <<< "$design")
  mapfile -t runs < <(sed -n '4,$p' <<< "$design")
  local tests=("$@")
  local index
  for index in "${!tests[@]}"; do
    [ -n "${runs[index]:-}" ] || verdict_fail "no single +test=${tests[index]} run in designs/lro_top.json"
  done
}

# build the simulation again only when a source or the command changes
build_simulation() {
  local out=$1
  local sources="$rtl models/fakeram7_64x28.sv $out/models/fakeram_256x128.v $out/models/fakeram_256x64.v \
    $out/models/fakeram7_256x32.v $out/models/ICGx1_ASAP7_75t_R.v $bench scripts/power_ratio_trace.sv"
  local command="verilator --binary --timing --trace-saif -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --top-module lro_power_trace -Mdir $out/sim -o lro_power_trace $sources"
  local digest
  digest=$( (verilator --version; echo "$command"; cat $sources) | sha256sum | cut -d' ' -f1)
  sim=$out/sim/lro_power_trace
  if [ ! -x "$sim" ] || [ "$(cat "$out/sim.sha256" 2>/dev/null)" != "$digest" ]; then
    echo "$label: building the simulation"
    rm -rf "$out/sim" "$out/sim.sha256"
    $command > "$out/build.log" 2>&1 || { grep -E "%Error" "$out/build.log" | head -20; verdict_fail "Verilator build failed, log $out/build.log"; }
    echo "$digest" > "$out/sim.sha256"
  else
    echo "$label: simulation up to date"
  fi
}

# Run the bench once untraced into a folder's bench.log and take the clock
# periods that it prints into clocks.
run_bench() {
  local dir=$1
  local run=$2
  echo "$label: running $run +period_ns=$period"
  "$sim" $run +period_ns=$period > "$dir/bench.log" 2>&1 || verdict_fail "bench run crashed, log $dir/bench.log"
  grep -q "BENCH FAIL" "$dir/bench.log" && verdict_fail "bench run failed, log $dir/bench.log"
  [ "$(grep -E '^BENCH ' "$dir/bench.log" | tail -1)" = "BENCH PASS" ] || verdict_fail "bench run without BENCH PASS, log $dir/bench.log"
  clocks=$(sed -nE 's/.*core period ([0-9.]+) ns, reference period ([0-9]+) ps.*/clk_core \1 clk_ref \2/p' "$dir/bench.log" | head -1)
  [ -n "$clocks" ] || verdict_fail "no clock periods in $dir/bench.log"
  clocks=$(awk '{ printf "%s %d %s %d", $1, $2 * 1000 + 0.5, $3, $4 }' <<< "$clocks")
}

# print a figure of the untraced run
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1/bench.log"
}

# check a window's edges and add it to windows and edges
add_window() {
  local dir=$1
  local window=$2
  local start=$3
  local end=$4
  [[ "$start" =~ ^[0-9]+$ && "$end" =~ ^[0-9]+$ ]] || verdict_fail "window $window missing or repeated in $dir/bench.log"
  [ "$end" -gt "$start" ] || verdict_fail "window $window ends at $end ns, before its start at $start ns"
  windows="$windows $window $start $end"
  edges="$edges $start $end"
}

# Trace the run from time zero to each edge, runs in parallel up to the thread
# count. Each traced run must print the figures that the pattern matches up to
# its end as the untraced run did.
trace_edges() {
  local dir=$1
  local run=$2
  local pattern=$3
  local edges=$4
  local edge log
  mkdir -p "$dir/trace"
  rm -f "$dir"/trace/*
  printf '%s\n' $edges | sort -un | xargs -P "$threads" -I{} sh -c \
    '"$0" $1 +period_ns=$2 +trace_end_ns={} +trace_file=$3/at_{}.saif > $3/at_{}.log 2>&1' \
    "$sim" "$run" "$period" "$dir/trace"
  for edge in $edges; do
    log=$dir/trace/at_$edge.log
    grep -q "^TRACE END $edge$" "$log" || verdict_fail "trace to $edge ns did not end there, log $log"
    [ "$(tail -c 3 "$dir/trace/at_$edge.saif" | tr -d '\n ')" = ")" ] || verdict_fail "trace to $edge ns is incomplete"
    awk -v pattern="$pattern" -v edge="$edge" '$1 == "FIGURE" && $2 ~ pattern && $3 <= edge { print }' "$dir/bench.log" |
      while read -r line; do
        grep -qxF "$line" "$log" || { echo "missing: $line"; exit 1; }
      done || verdict_fail "trace to $edge ns differs from the untraced run, log $log"
  done
}

# Report the power of the windows (name, start and end in ns) on both netlists
# with scripts/power_ratio.tcl, into the folder and its power.log.
report_power() {
  local dir=$1
  local windows=$2
  local top_netlist=$3
  local top_spef=$4
  BUILD_ROOT="$root" POWER_DIR="$dir" POWER_WINDOWS="$windows" POWER_CLOCKS="$clocks" SLICES=${SLICES:-8} \
    TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" \
    sta -no_init -no_splash -exit -threads "$threads" scripts/power_ratio.tcl 2>&1 | tee "$dir/power.log"
  return "${PIPESTATUS[0]}"
}
