#!/usr/bin/env bash
# Release strobe structure on one level's netlist.
# usage: strobe.sh top|link NETLIST LOG LIBERTY...
# Exit 0 on STROBE PASS, 1 on a structural fault, 2 when the check can't run.
set -uo pipefail

level=$1
netlist=$2
log=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$netlist" "$@"; do
  [[ -r $file ]] || { echo "strobe: missing $file"; exit 2; }
done
mkdir -p "$(dirname "$log")"

STROBE_LEVEL=$level STROBE_NETLIST=$netlist STROBE_LIBERTY="$*" \
  timeout 120 sta -no_init -no_splash -exit "$root/scripts/strobe.tcl" > "$log" 2>&1
status=$?
grep -E '^(strobe:|top:|jrx_link:|  )' "$log"
last=$(grep -E '^STROBE (PASS|FAIL)' "$log" | tail -n 1)
echo "${last:-strobe: no verdict from sta (exit $status), see $log}"
case $last in
  "STROBE PASS"*) ((status == 0)) && exit 0 ;;
  "STROBE FAIL"*) exit 1 ;;
esac
exit 2
