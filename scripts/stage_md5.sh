#!/bin/bash
# md5 of every stage database of both levels, in stage order, for comparing clean runs
set -euo pipefail
build=${1:-build}
for level in jrx_link jrx; do
  files=$(cd "$build/$level" && LC_ALL=C ls -1 *.odb 2>/dev/null | LC_ALL=C sort -V) || true
  if [ -z "$files" ]; then
    echo "no stage database in $build/$level" >&2
    exit 1
  fi
  for file in $files; do
    printf '%s  %s/%s\n' "$(md5sum < "$build/$level/$file" | cut -d' ' -f1)" "$level" "$file"
  done
done
