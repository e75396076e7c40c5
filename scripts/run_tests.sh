#!/usr/bin/env bash
# Test command: bench, mutants, coverage, four-state run, IR map self-test, early sign-off, the slice flow and its scan shift
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/test
threads=${NUM_THREADS:-4}
mkdir -p "$out"
failed=()
steps=0
failures=0

# run one step, keep its log and report its end
step() {
  local name=$1
  shift
  steps=$((steps + 1))
  echo "test: start $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "test: pass  $name ($(tail -1 "$out/$name.log"))"
  else
    echo "test: FAIL  $name ($(tail -1 "$out/$name.log")), log $out/$name.log"
    failures=$((failures + 1))
    return 1
  fi
}

# expect a step to fail on a bad input, with the message that shows the fault
step_fails() {
  local name=$1
  local expected=$2
  shift 2
  steps=$((steps + 1))
  echo "test: start $name (must fail)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "test: FAIL  $name passed a bad input, log $out/$name.log"
    failures=$((failures + 1))
    return 1
  fi
  if ! grep -Eq "$expected" "$out/$name.log"; then
    echo "test: FAIL  $name failed without '$expected', log $out/$name.log"
    failures=$((failures + 1))
    return 1
  fi
  echo "test: pass  $name ($(grep -E -m1 "$expected" "$out/$name.log"))"
}

# function checks of both levels, side by side
step bench_top signoff run signoff/lro_top.toml --only lock,design,bench,mutants -j 5 --out build/signoff-test/lro_top &
top_job=$!
step bench_slice signoff run signoff/lro_slice.toml --only lock,design,bench,mutants -j 5 --out build/signoff-test/lro_slice &
slice_job=$!

# line and branch coverage of both levels beside them
step coverage_top signoff run signoff/lro_top.toml --only coverage -j 2 --out build/signoff-test/lro_top.coverage &
top_coverage_job=$!
step coverage_slice signoff run signoff/lro_slice.toml --only coverage -j 2 --out build/signoff-test/lro_slice.coverage &
slice_coverage_job=$!

# slice flow through global placement, with its own checks
flow() {
  local ok=0
  step four_state bash scripts/four_state.sh || ok=1
  step ir_map_selftest python3 tests/cases/ir_map_cases.py --out build/ir_map/selftest || ok=1
  step place_slice make ci-place LEVEL=lro_slice NUM_THREADS="$threads" || return 1
  step floorplan_slice env DATABASE=build/lro_slice/place_global.odb LEVEL=lro_slice \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || ok=1
  step flip_macro env DATABASE=build/lro_slice/place_global.odb OUTPUT="$out/flipped.odb" \
    openroad -no_init -no_splash -exit tests/cases/floorplan_flipped_macro.tcl || ok=1
  step_fails floorplan_flipped "FAIL bank 0" env DATABASE="$out/flipped.odb" LEVEL=lro_slice \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || ok=1
  step swap_slvt env DATABASE=build/lro_slice/place_global.odb OUTPUT="$out/slvt.odb" \
    openroad -no_init -no_splash -exit tests/cases/floorplan_slvt_swap.tcl || ok=1
  step_fails floorplan_slvt "FAIL SLVT share" env DATABASE="$out/slvt.odb" LEVEL=lro_slice \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || ok=1
  step early_slice signoff run signoff/lro_slice.toml --early build/lro_slice/place_global.odb \
    -j "$threads" --out build/signoff-test/lro_slice.early || ok=1
  step views_slice make abstract NUM_THREADS="$threads" || ok=1
  step shift_slice tclsh scripts/scan_shift.tcl lro_slice build || ok=1
  step swap_scan env DATABASE=build/lro_slice/place.odb OUTPUT="$out/swapped_si.v" \
    openroad -no_init -no_splash -exit tests/cases/scan_shift_swapped_si.tcl || ok=1
  step_fails shift_swapped "bits checked, [1-9][0-9]* wrong" tclsh scripts/scan_shift.tcl lro_slice build -netlist "$out/swapped_si.v" || ok=1
  step synth_top make synth LEVEL=lro_top NUM_THREADS="$threads" || return 1
  step early_top signoff run signoff/lro_top.toml --early build/lro_top/synth.v -D slice_views=abstract \
    -j "$threads" --out build/signoff-test/lro_top.early || ok=1
  return $ok
}
flow || failed+=(flow)

# collect the sign-off runs, which ran in subshells
steps=$((steps + 4))
wait $top_job || { failed+=(bench_top); failures=$((failures + 1)); }
wait $slice_job || { failed+=(bench_slice); failures=$((failures + 1)); }
wait $top_coverage_job || { failed+=(coverage_top); failures=$((failures + 1)); }
wait $slice_coverage_job || { failed+=(coverage_slice); failures=$((failures + 1)); }

# summary
echo "test: $((steps - failures)) passed, $failures failed"
if [ ${#failed[@]} -gt 0 ]; then
  echo "test: failed groups: ${failed[*]}"
  exit 1
fi
