#!/bin/sh
# Stage stamp

stamp=$1
shift

# hash files by content, and NAME=value items as they stand
digest=$(
  for item in "$@"; do
    case $item in
      *=*) echo "$item" ;;
      *) sha256sum "$item" || echo "missing $item" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

# Rewrite the stamp only on a new hash, so that make redoes a stage for
# changed content and never for a date alone.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "stamp: $stamp changed"
