#!/usr/bin/env bash
# Hand-off views of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

root=${BUILD_ROOT:-build}
out=${HANDOFF_DIR:-$root/handoff}

# stop with a verdict
verdict_fail() {
  echo "HANDOFF FAIL $*"
  exit 1
}

# The commit and the state of the tracked files that the views were built from
command -v git > /dev/null || verdict_fail "git not found"
commit=$(git rev-parse HEAD 2> /dev/null) || verdict_fail "not a git checkout, so the views cannot name their commit"
changed=$(git status --porcelain --untracked-files=no | awk '{ print $NF }')

# List each hand-off file beside its source
sources=()
for level in lro_slice lro_top; do
  sources+=("$level.gds" "$root/$level/final.gds")
  sources+=("$level.lef" "$root/$level/views/$level.lef")
  for corner in SS TT FF; do
    sources+=("${level}_$corner.lib" "$root/$level/views/${level}_$corner.lib")
  done
  sources+=("$level.v" "$root/$level/final.v")

  # ASAP7 has one set of extraction rules, so every corner gets the same extraction.
  for corner in SS TT FF; do
    sources+=("${level}_$corner.spef" "$root/$level/final.spef")
  done
  for mode in func shift; do
    sources+=("${level}_$mode.sdc" "constraints/${level}_$mode.sdc")
  done
done

# check every source before copying any
echo "handoff: checking ${#sources[@]} sources under $root"
for ((index = 1; index < ${#sources[@]}; index += 2)); do
  [ -s "${sources[index]}" ] || verdict_fail "missing or empty ${sources[index]}"
done

# copy the views
rm -rf "$out"
mkdir -p "$out"
for ((index = 0; index < ${#sources[@]}; index += 2)); do
  name=${sources[index]}
  source=${sources[index + 1]}
  cp "$source" "$out/$name" || verdict_fail "cannot copy $source"
  echo "handoff: $name from $source"
done

# write the manifest
manifest=$out/manifest.txt
{
  echo "# Lovebird-LRO hand-off views, written by scripts/handoff.sh (make handoff)"
  echo "commit $commit"
  if [ -z "$changed" ]; then
    echo "tracked files changed since the commit: none"
  else
    echo "tracked files changed since the commit: $(wc -l <<< "$changed")"
    sed 's/^/changed /' <<< "$changed"
  fi
  echo "# bytes sha256 file"
  for ((index = 0; index < ${#sources[@]}; index += 2)); do
    name=${sources[index]}
    printf '%s %s %s\n' "$(stat -c %s "$out/$name")" "$(sha256sum "$out/$name" | cut -d' ' -f1)" "$name"
  done
} > "$manifest" || verdict_fail "cannot write $manifest"
[ -n "$changed" ] && echo "handoff: note: $(wc -l <<< "$changed") tracked files differ from commit $commit"
echo "handoff: $(( ${#sources[@]} / 2 )) files and $manifest"
echo "HANDOFF PASS"
