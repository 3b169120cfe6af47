#!/usr/bin/env bash
# Four-state reset check of jrx in Icarus.
# usage: xprop.sh WORK_DIR VERILOG...
# Exit 0 on XPROP PASS, 1 when an output is unknown, 2 when the simulation can't be built or run.
set -uo pipefail

work=$1
shift
mkdir -p "$work"
root=$(cd "$(dirname "$0")/.." && pwd)

for file in "$@"; do
  [[ -r $file ]] || { echo "xprop: missing $file"; exit 2; }
done

# -DFUNCTIONAL selects the SRAM's behavioural model
if ! iverilog -g2012 -DFUNCTIONAL -s jrx_xprop_tb -o "$work/sim.vvp" \
    "$root/tests/xprop/jrx_xprop_tb.sv" "$@" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20
  echo "xprop: compile failed, see $work/compile.log"
  exit 2
fi

timeout 120 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^([0-9]+: |XPROP)" "$work/sim.log"
if ((status == 124)); then
  echo "xprop: time-out"
  exit 2
fi
last=$(grep -E '^XPROP (PASS|FAIL)' "$work/sim.log" | tail -n 1)
case $last in
  "XPROP PASS"*) ((status == 0)) && exit 0 ;;
  "XPROP FAIL"*) exit 1 ;;
esac
echo "xprop: no verdict from the simulation (exit $status)"
exit 2
