#!/usr/bin/env bash
# Release-to-sample latency of every lane, measured in Icarus on a full bring-up.
# usage: latency.sh WORK_DIR VERILOG...
# Exit 0 on LATENCY PASS, 1 when a lane is late or differs, 2 when the simulation can't be built or run.
set -uo pipefail

work=$1
shift
mkdir -p "$work"
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$@"; do
  [[ -r $file ]] || { echo "latency: missing $file"; exit 2; }
done

if ! iverilog -g2012 -DFUNCTIONAL -s latency_tb -o "$work/sim.vvp" \
    "$root/tests/cases/latency_tb.sv" "$@" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  echo "latency: compile failed, see $work/compile.log"
  exit 2
fi

timeout 120 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^(lane|latency|LATENCY)' "$work/sim.log"
if ((status == 124)); then
  echo "latency: time-out"
  exit 2
fi
last=$(grep -E '^LATENCY (PASS|FAIL|ERROR)' "$work/sim.log" | tail -n 1)
case $last in
  "LATENCY PASS"*) ((status == 0)) && exit 0 ;;
  "LATENCY FAIL"*) exit 1 ;;
  "LATENCY ERROR"*) exit 2 ;;
esac
echo "latency: no verdict from the simulation (exit $status)"
exit 2
