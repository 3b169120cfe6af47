#!/bin/bash
# md5 of every stage database of both levels, in stage order, for comparing clean runs: the file's
# own md5, and the md5 of its DEF and guides (scripts/stage_digest.tcl). After repair_antennas
# OpenROAD writes one bit of some records differently from run to run, so two databases with the
# same layout can differ in their file md5 alone.
set -euo pipefail
build=${1:-build}
here=$(cd "$(dirname "$0")" && pwd)
for level in jrx_link jrx; do
  files=$(cd "$build/$level" && LC_ALL=C ls -1 *.odb 2>/dev/null | LC_ALL=C sort -V) || true
  if [ -z "$files" ]; then
    echo "no stage database in $build/$level" >&2
    exit 1
  fi
  for file in $files; do
    digest=$(STAGE_DB="$build/$level/$file" openroad -no_init -no_splash -exit -threads 1 "$here/stage_digest.tcl" 2>&1 \
      | sed -n 's/^digest \([0-9a-f]\{32\}\) .*/\1/p')
    if [ -z "$digest" ]; then
      echo "no digest of $build/$level/$file" >&2
      exit 1
    fi
    printf '%s  %s  %s/%s\n' "$(md5sum < "$build/$level/$file" | cut -d' ' -f1)" "$digest" "$level" "$file"
  done
done
