#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

root=${BUILD_ROOT:-build}
threads=${NUM_THREADS:-8}
# Jobs of the sign-off runs, which run in the background: the slice's beside
# the top's build, the top's beside the project's own checks. The checks keep
# the pinned thread count, which is part of each stage's inputs: another count
# would rebuild both levels from global placement.
slice_jobs=${SLICE_SIGNOFF_JOBS:-6}
top_jobs=${TOP_SIGNOFF_JOBS:-10}
make_tool=${MAKE:-make}
selection=" ${SIGNOFF_STEPS:-} "
dry_run=${DRY_RUN:-}
out=$root/signoff_all
signoff_options=()
[ "${RECORD:-0}" = 1 ] && signoff_options=(--record)
# --release adds the release bars: nothing may stand in the pending lists.
# A release run compares its figures with the record, so signoff refuses
# --record beside it: the two are runs of their own.
if [ "${RELEASE:-0}" = 1 ]; then
  if [ "${RECORD:-0}" = 1 ]; then
    echo "signoff all: RECORD=1 and RELEASE=1 can't be given together; record first, then release" >&2
    exit 2
  fi
  signoff_options+=(--release)
fi
began=$(date +%s)

names=()
declare -A verdict_of minutes_of figures_of log_of ran_of check_of start_of pid_of

# Record a verdict and its figures for the summary
verdict() {
  verdict_of[$current]=$1
  figures_of[$current]=$2
  echo "signoff all: $current $1${2:+: $2}"
}

# Give a file's last line that matches a pattern, or nothing
last_match() {
  [ -f "$2" ] && grep -E "$1" "$2" | tail -1
}

# Check that files exist and are not empty, naming the first one missing and
# the step's last error line
need_files() {
  local file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      verdict FAIL "missing or empty $file${step_log:+; $(grep -E 'FAIL|ERROR' "$step_log" | grep -vE '^(make|[A-Z -]+$)' | tail -1)}"
      return 1
    fi
  done
}

# List what make would run for a step, leaving out the stamps and the
# commands that an earlier step has listed
show_commands() {
  "$@" -n 2>&1 | sed -e ':join' -e '/\\$/N; s/\\\n[[:space:]]*/ /; t join' | grep -v 'flow/stamp.sh' |
    awk '!seen[$0]++' | grep -vxF -f "$listed" | tee -a "$listed" | cut -c1-200 | sed 's/^/    /'
}

# Tell whether SIGNOFF_STEPS, when given, names a step
selected() {
  [ "$selection" = "  " ] || [[ $selection == *" $1 "* ]]
}

# Decide whether a step runs: its name, the steps that must have passed
# (ran:STEP for one that must only have run) and its command. A step whose
# needs are not met is not run and fails. A need left out by SIGNOFF_STEPS
# counts as met, so that a run can resume after the builds, though the
# summary then fails for the steps left out. A need still running in the
# background is waited for first. Returns 0 when the step is to run.
prepare_step() {
  current=$1
  local needs=$2
  shift 2
  names+=("$current")
  log_of[$current]=$out/logs/$current.log
  minutes_of[$current]=-
  step_log=
  if ! selected "$current"; then
    verdict "NOT RUN" "not in SIGNOFF_STEPS"
    return 1
  fi
  if [ -n "$dry_run" ]; then
    echo "step $current (needs: ${needs:-nothing}): $*"
    [ "$1" = "$make_tool" ] && show_commands "$@"
    verdict_of[$current]=PASS
    return 1
  fi
  local need name=$current
  for need in $needs; do
    finish_step "${need#ran:}"
  done
  current=$name
  for need in $needs; do
    if [[ $need == ran:* ]]; then
      need=${need#ran:}
      if [ -z "${ran_of[$need]:-}" ] && [ "${verdict_of[$need]:-}" != "NOT RUN" ]; then
        verdict FAIL "not run, because $need did not run"
        return 1
      fi
    elif [ "${verdict_of[$need]:-}" != PASS ] && [ "${verdict_of[$need]:-}" != "NOT RUN" ]; then
      verdict FAIL "not run, because $need did not pass"
      return 1
    fi
  done
  echo "signoff all: $current started at $(date +%H:%M), log ${log_of[$current]}"
  step_log=${log_of[$current]}
  start_of[$current]=$(date +%s)
}

# Judge a step that has ended, from its exit status
judge_step() {
  current=$1
  ran_of[$current]=1
  minutes_of[$current]=$(( ($(date +%s) - start_of[$current] + 30) / 60 ))
  step_log=${log_of[$current]}
  "${check_of[$current]}" "$2" "${log_of[$current]}"
}

# Run one step: its name, its needs, the check of its results and its command
step() {
  local name=$1 needs=$2 check=$3
  shift 3
  check_of[$name]=$check
  prepare_step "$name" "$needs" "$@" || return 0
  "$@" > "${log_of[$name]}" 2>&1
  judge_step "$name" $?
}

# Start a step in the background, with the same arguments as step; the next
# step that needs it, or the summary, waits for it and judges it
background_step() {
  local name=$1 needs=$2 check=$3
  shift 3
  check_of[$name]=$check
  prepare_step "$name" "$needs" "$@" || return 0
  "$@" > "${log_of[$name]}" 2>&1 &
  pid_of[$name]=$!
  echo "signoff all: $name runs in the background"
}

# Wait for a background step, if one of that name still runs, and judge it
finish_step() {
  local name=$1 status
  [ -n "${pid_of[$name]:-}" ] || return 0
  wait "${pid_of[$name]}"
  status=$?
  unset "pid_of[$name]"
  judge_step "$name" $status
}

# build of one level to GDS
check_build() {
  local level=${current#build_}
  local report=$root/$level/reports/final_timing.txt
  [ "$1" = 0 ] || { verdict FAIL "make exited with $1, $(grep -E '\*\*\*|ERROR' "$2" | tail -1)"; return; }
  need_files "$root/$level/final.gds" "$root/$level/final.odb" "$root/$level/final.v" "$root/$level/final.spef" \
    "$report" || return
  local setup hold
  setup=$(awk '$1 == "worst" && $3 == "max" { print $4 }' "$report" | tail -1)
  hold=$(awk '$1 == "worst" && $3 == "min" { print $4 }' "$report" | tail -1)
  [ -n "$setup" ] && [ -n "$hold" ] || { verdict FAIL "no worst slack in $report"; return; }
  verdict PASS "GDS written; own extraction: setup $setup ps, hold $hold ps (worst corner)"
}

# routed views of one level
check_views() {
  local level=${current#views_}
  [ "$1" = 0 ] || { verdict FAIL "make exited with $1"; return; }
  need_files "$root/$level/views/$level.lef" "$root/$level/views/${level}_SS.lib" "$root/$level/views/${level}_TT.lib" \
    "$root/$level/views/${level}_FF.lib" || return
  verdict PASS "LEF and SS, TT, FF Liberty"
}

# hand-off folder
check_handoff() {
  [ "$1" = 0 ] || { verdict FAIL "$(last_match 'HANDOFF FAIL' "$2")"; return; }
  need_files "$root/handoff/manifest.txt" || return
  [ "$(tail -1 "$2")" = "HANDOFF PASS" ] || { verdict FAIL "no HANDOFF PASS in $2"; return; }
  local files
  files=$(grep -cE '^[0-9]+ [0-9a-f]{64} ' "$root/handoff/manifest.txt")
  verdict PASS "$files files, $(grep -m1 '^commit ' "$root/handoff/manifest.txt"), $(grep -m1 '^tracked files' "$root/handoff/manifest.txt")"
}

# one level's sign-off run; only SIGNOFF PASS passes, and OPEN is kept apart
check_signoff() {
  local level=${current#signoff_}
  local report=$root/signoff/$level/report.json
  local line
  line=$(last_match '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$2")
  need_files "$report" || return
  [ -n "$line" ] || { verdict FAIL "no SIGNOFF verdict in $2 (exit $1)"; return; }
  local figures
  figures=$(python3 - "$report" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
words = [f"verdict {report.get('verdict')}"]
for name, label, scale, unit in (("setup_slack_ns", "setup", 1000, "ps"), ("hold_slack_ns", "hold", 1000, "ps"),
                                 ("power_mw", "power", 1, "mW"), ("ir_drop_pct", "IR", 1, "%")):
    if name in figures:
        words.append(f"{label} {figures[name] * scale:.2f} {unit}")
failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") not in ("pass", "n/a"))
words.append("not passed: " + (" ".join(failed) if failed else "none"))
print(", ".join(words))
EOF
) || { verdict FAIL "unreadable $report"; return; }
  # the verdict line goes on with the level and the counts of checks
  case $line in
    "SIGNOFF PASS "*) [ "$1" = 0 ] && verdict PASS "$figures" || verdict FAIL "exit $1 after $line" ;;
    "SIGNOFF OPEN "*) verdict OPEN "$figures" ;;
    *) verdict FAIL "$line; $figures" ;;
  esac
}

# scan shift through every chain of one routed level
check_scan() {
  local level=${current#scan_}
  local work=$root/$level/scan_shift_final
  need_files "$work/simulate.log" || return
  local chains
  chains=$(grep -cE 'bits checked' "$work/simulate.log")
  [ "$chains" -gt 0 ] || { verdict FAIL "no chain result in $work/simulate.log"; return; }
  local figure
  figure="$chains chains, $(grep -E 'bits checked' "$work/simulate.log" | awk '{ s += $(NF - 1) } END { print s }') wrong bits"
  if [ "$1" = 0 ] && [ "$(tail -1 "$2")" = "SCAN SHIFT PASS" ]; then
    verdict PASS "$figure"
  else
    verdict FAIL "$figure; $(last_match '^scan shift: ' "$2")"
  fi
}

# four-state reset run
check_four_state() {
  local counts
  counts=$(last_match 'design assertion failures' "$2")
  [ -n "$counts" ] || { verdict FAIL "no assertion count in $2 (exit $1)"; return; }
  if [ "$1" = 0 ] && [ "$(tail -1 "$2")" = "FOUR-STATE PASS" ]; then
    verdict PASS "${counts#four-state: }"
  else
    verdict FAIL "$(last_match 'FOUR-STATE' "$2"); ${counts#four-state: }"
  fi
}

# flat timing, four mode and corner pairs
check_flat() {
  local lines=() mode corner line failed=0
  for mode in func shift; do
    for corner in SS FF; do
      line=$(last_match "^flat $mode $corner: (PASS|FAIL) " "$root/lro_top/logs/flat_${mode}_$corner.log")
      [ -n "$line" ] || { verdict FAIL "no verdict for $mode $corner in $root/lro_top/logs/flat_${mode}_$corner.log"; return; }
      [[ $line == *": PASS "* ]] || failed=1
      lines+=("$mode $corner $(sed -E 's/.*(setup WNS [-0-9.]+).*(hold WNS [-0-9.]+).*/\1, \2/' <<< "$line")")
    done
  done
  local figure
  figure=$(printf '%s; ' "${lines[@]}")
  [ "$1" = 0 ] && [ $failed = 0 ] && verdict PASS "${figure%; } ps" || verdict FAIL "${figure%; } ps"
}

# layout checks of both routed databases
check_layout() {
  local level line failed=0 figure=""
  for level in lro_slice lro_top; do
    line=$(last_match '^floorplan check: [0-9]+ checks' "$root/$level/reports/layout_checks.txt")
    [ -n "$line" ] || { verdict FAIL "no check count in $root/$level/reports/layout_checks.txt"; return; }
    [[ $line == *", 0 failed, 0 skipped" ]] || failed=1
    figure="$figure$level ${line#floorplan check: }; "
    [ $failed = 0 ] || figure="$figure$(grep -m3 '^FAIL' "$root/$level/reports/layout_checks.txt" | tr '\n' ' ')"
  done
  [ "$1" = 0 ] && [ $failed = 0 ] && verdict PASS "${figure%; }" || verdict FAIL "${figure%; }"
}

# idle and partial-load power ratios
check_power() {
  local report=$root/power/power_ratio.txt
  need_files "$report" || return
  local ratios
  ratios=$(grep -oE '(idle|partial) is [0-9.]+% of full load \(limit [0-9]+%\)' "$report" | paste -sd';' | sed 's/;/; /g')
  [ -n "$ratios" ] || { verdict FAIL "no ratios in $report"; return; }
  if [ "$1" = 0 ] && [ "$(tail -1 "$report")" = "POWER RATIO PASS" ]; then
    verdict PASS "${ratios%;}"
  else
    verdict FAIL "${ratios%;}"
  fi
}

# routed cell counts of both levels against the cell budget
check_cells() {
  local report=$root/cell_counts.txt
  need_files "$report" || return
  local total
  total=$(last_match '^standard cells, 8 slices and the top: ' "$report")
  [ -n "$total" ] || { verdict FAIL "no total in $report"; return; }
  total=${total#standard cells, 8 slices and the top: }
  if [ "$1" = 0 ] && [[ $(tail -1 "$report") == "cell counts: PASS,"* ]]; then
    verdict PASS "$total"
  else
    verdict FAIL "$total; $(last_match '^cell counts: FAIL' "$report")"
  fi
}

# hold cells of a level by the endpoint that they serve
check_hold_cells() {
  local report=$root/$1/reports/hold_cells.txt
  need_files "$report" || return
  local classes
  classes=$(awk '/^[a-zA-Z ]+ +[0-9]+ +[0-9]+ +[0-9]+ +(func|shift) / {
    match($0, / +[0-9]+ /)
    split(substr($0, RSTART), fields, " ")
    if (fields[1] > 0) printf "%s %s, ", substr($0, 1, RSTART - 1), fields[1] }' "$report")
  local total bound
  total=$(awk '/^total +[0-9]+$/ { print $2 }' "$report")
  [ -n "$total" ] || { verdict FAIL "no total in $report"; return; }
  bound=$(sed -nE 's/^bound: at most ([0-9]+) hold cells.*/\1/p' "$report")
  [ -n "$bound" ] || { verdict FAIL "no bound in $report"; return; }
  [ "$2" = 0 ] && [ "$total" -le "$bound" ] && verdict PASS "$total of at most $bound: ${classes%, }" ||
    verdict FAIL "$total of at most $bound: ${classes%, }"
}
check_hold_cells_lro_slice() { check_hold_cells lro_slice "$1"; }
check_hold_cells_lro_top() { check_hold_cells lro_top "$1"; }

# hold move from the repair stages to sign-off
check_hold_shift() {
  local report=$root/$1/reports/hold_shift.txt
  need_files "$report" || return
  [ "$2" = 0 ] && verdict PASS "classes in $report" || verdict FAIL "see $report"
}
check_hold_shift_lro_slice() { check_hold_shift lro_slice "$1"; }
check_hold_shift_lro_top() { check_hold_shift lro_top "$1"; }

# power of the workload window against the whole run and full load
check_power_windows() {
  local report=$root/power_windows/power_windows.txt
  need_files "$report" || return
  local window
  window=$(awk '$1 == "workload_window" { print $2 " ns: " $6 " mW, standard cells " $3 " mW" }' "$report")
  [ -n "$window" ] || { verdict FAIL "no workload window in $report"; return; }
  if [ "$1" = 0 ] && [ "$(tail -1 "$report")" = "POWER WINDOWS PASS" ]; then
    verdict PASS "$window, the highest span"
  else
    verdict FAIL "$window; $(last_match '^power windows: ' "$report")"
  fi
}

# IR map at 1.25 times peak and its picture
check_ir() {
  local report=$root/ir_map/summary.txt
  need_files "$report" "$root/ir_map/lro_top_VDD.png" "$root/ir_map/lro_top_VSS.png" "$picture" || return
  local totals
  totals=$(grep -oE 'lro_top (VDD|VSS): worst total [0-9.]+%' "$report" | sed 's/: worst total//' | paste -sd, | sed 's/,/, /g')
  [ -n "$totals" ] || { verdict FAIL "no worst totals in $report"; return; }
  if [ "$1" = 0 ] && [ "$(tail -1 "$2")" = "IR MAP PASS" ]; then
    verdict PASS "$totals against 3%"
  else
    verdict FAIL "$totals against 3%; $(last_match '^(IR MAP|ir_map: ERROR)' "$2")"
  fi
}

# proof of the shift-mode reset exception, and its failure in functional
# mode, which the target checks and reports on a line of its own
check_reset_bypass() {
  local line
  line=$(last_match '^reset bypass: (PASS|FAIL)' "$2")
  [ -n "$line" ] || { verdict FAIL "no verdict in $2 (exit $1)"; return; }
  if [ "$1" = 0 ] && [[ $line == *PASS* ]] && grep -q '^reset bypass: functional mode fails, as it must' "$2"; then
    verdict PASS "${line#reset bypass: PASS }; functional mode fails, as it must"
  else
    verdict FAIL "${line#reset bypass: } (exit $1)"
  fi
}

# The sign-off configurations name files under build/, so they judge other
# files when the build root is elsewhere.
if [ -n "$dry_run" ]; then
  listed=$(mktemp)
  trap 'rm -f "$listed"' EXIT
else
  mkdir -p "$out/logs"
fi
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
echo "signoff all: commit $commit, build root $root, $threads threads, sign-off options: ${signoff_options[*]:-none}"
signoff_ready=1
if [ "$(realpath -m "$root")" != "$(realpath -m build)" ]; then
  echo "signoff all: the sign-off configurations read build/, not $root"
  signoff_ready=0
fi
picture=runs/lro_top_ir_map.png
levels_make=("$make_tool" --no-print-directory BUILD_ROOT="$root" NUM_THREADS="$threads")


# Sign-off runs where the build root is build/, and a failed verdict for
# each where it is not
signoff_step() {
  local level=$1 needs=$2 jobs=$3
  if [ $signoff_ready = 1 ] || [ -n "$dry_run" ]; then
    background_step "signoff_$level" "$needs" check_signoff \
      signoff run "signoff/$level.toml" --out "$root/signoff/$level" -j "$jobs" "${signoff_options[@]}"
    return
  fi
  current=signoff_$level
  names+=("$current")
  minutes_of[$current]=-
  if selected "$current"; then
    verdict FAIL "not run, because the build root is not build/"
  else
    verdict "NOT RUN" "not in SIGNOFF_STEPS"
  fi
}

# the slice to GDS and its routed views
step build_lro_slice "" check_build "${levels_make[@]}" gds LEVEL=lro_slice
step views_lro_slice "build_lro_slice" check_views "${levels_make[@]}" views

# the slice's sign-off run beside the top's build, since the top's levels
# check reads it
signoff_step lro_slice "build_lro_slice" "$slice_jobs"

# the top to GDS, its views and the hand-off folder
step build_lro_top "views_lro_slice" check_build "${levels_make[@]}" gds LEVEL=lro_top
step views_lro_top "build_lro_top" check_views "${levels_make[@]}" top-views
step handoff "build_lro_slice views_lro_slice build_lro_top views_lro_top" check_handoff "${levels_make[@]}" handoff

# the top's sign-off run, once the slice's has ended
signoff_step lro_top "build_lro_top ran:signoff_lro_slice" "$top_jobs"

# project checks on the routed netlists and databases beside it
step scan_lro_slice "build_lro_slice" check_scan "${levels_make[@]}" scan-shift LEVEL=lro_slice
step scan_lro_top "build_lro_slice build_lro_top" check_scan "${levels_make[@]}" scan-shift LEVEL=lro_top
step four_state "" check_four_state "${levels_make[@]}" four-state
step flat_timing "build_lro_slice build_lro_top" check_flat "${levels_make[@]}" flat-timing
step layout_checks "build_lro_slice build_lro_top" check_layout "${levels_make[@]}" layout-checks
step reset_bypass "build_lro_top" check_reset_bypass "${levels_make[@]}" reset-bypass
step power_ratio "build_lro_slice build_lro_top" check_power "${levels_make[@]}" power-ratio
step power_windows "build_lro_slice build_lro_top" check_power_windows "${levels_make[@]}" power-windows
step cell_counts "build_lro_slice build_lro_top" check_cells "${levels_make[@]}" cell-counts
step hold_cells_lro_slice "build_lro_slice" check_hold_cells_lro_slice "${levels_make[@]}" hold-cells LEVEL=lro_slice
step hold_cells_lro_top "build_lro_slice build_lro_top" check_hold_cells_lro_top "${levels_make[@]}" hold-cells LEVEL=lro_top
step hold_shift_lro_slice "build_lro_slice ran:signoff_lro_slice" check_hold_shift_lro_slice "${levels_make[@]}" hold-shift LEVEL=lro_slice
step hold_shift_lro_top "build_lro_slice build_lro_top ran:signoff_lro_top" check_hold_shift_lro_top "${levels_make[@]}" hold-shift LEVEL=lro_top

# IR map from both sign-off runs' voltage files
step ir_map "ran:signoff_lro_slice ran:signoff_lro_top" check_ir "${levels_make[@]}" ir-map IR_PICTURE="$picture"

if [ -n "$dry_run" ]; then
  exit 0
fi

# wait for any step still in the background, then the summary
for name in "${!pid_of[@]}"; do
  finish_step "$name"
done
elapsed=$(( $(date +%s) - began ))
status=0
for name in "${names[@]}"; do
  [ "${verdict_of[$name]}" = PASS ] || status=1
done
{
  echo "Sign-off of commit $commit, build root $root, $threads threads"
  printf '%-18s %-8s %7s  %s\n' step verdict minutes figures
  for name in "${names[@]}"; do
    printf '%-18s %-8s %7s  %s\n' "$name" "${verdict_of[$name]}" "${minutes_of[$name]}" "${figures_of[$name]}"
  done
  echo "run time $((elapsed / 3600)) h $((elapsed % 3600 / 60)) min; logs in $out/logs"
  [ $status = 0 ] && echo "SIGNOFF ALL PASS" || echo "SIGNOFF ALL FAIL"
} | tee "$out/summary.txt"
exit $status
