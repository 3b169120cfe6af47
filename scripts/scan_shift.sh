#!/usr/bin/env bash
# Scan shift simulation through every chain, in Icarus.
# usage: scan_shift.sh top WORK_DIR TOP_NETLIST LINK_NETLIST MODEL...
#        scan_shift.sh link WORK_DIR LINK_NETLIST MODEL...
# Exit 0 on SCAN PASS, 1 when a chain is broken or flops are left off the chains, 2 when it can't run.
set -uo pipefail

level=$1
work=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

for file in "$@"; do
  [[ -r $file ]] || { echo "scan_shift: missing $file"; exit 2; }
done

# flip-flops in a flat netlist, with or without scan
flops() {
  grep -cE '^[[:space:]]*sg13g2_s?df[a-z0-9_]*[[:space:]]' "$1"
}

# No chain can hold more cells than its level has flops, which bounds the search.
if [[ $level == top ]]; then
  define=-DSCAN_TOP
  top_flops=$(flops "$1")
  link_flops=$(flops "$2")
  expected=$((top_flops + 4 * link_flops))
  limit=$((top_flops > link_flops ? top_flops : link_flops))
else
  define=
  expected=$(flops "$1")
  limit=$expected
fi

if ! iverilog -g2012 -DFUNCTIONAL $define -s jrx_scan_tb -o "$work/sim.vvp" \
    "$root/tests/scan/jrx_scan_tb.sv" "$@" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  echo "scan_shift: compile failed, see $work/compile.log"
  exit 2
fi

timeout 170 vvp -n "$work/sim.vvp" +limit=$((limit + 64)) > "$work/sim.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$work/sim.log"
if ((status == 124)); then
  echo "scan_shift: time-out"
  exit 2
fi
last=$(grep -E '^SCAN (PASS|FAIL|ERROR)' "$work/sim.log" | tail -n 1)
case $last in
  "SCAN FAIL"*) exit 1 ;;
  "SCAN ERROR"*) exit 2 ;;
  "SCAN PASS"*) ((status == 0)) || { echo "scan_shift: simulator exit $status"; exit 2; } ;;
  *) echo "scan_shift: no verdict from the simulation (exit $status)"; exit 2 ;;
esac

# Every flop must sit on one of the chains that were just shifted.
chained=$(awk '/^chain [0-9]+ \(/ { sum += $(NF - 1) } END { print sum + 0 }' "$work/sim.log")
if ((chained != expected)); then
  echo "scan_shift: $chained cells on the chains, $expected flip-flops in the netlist"
  exit 1
fi
echo "scan_shift: $level, all $expected flip-flops on the chains"
exit 0
