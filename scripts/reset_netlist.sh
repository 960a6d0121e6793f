#!/usr/bin/env bash
# ============================================================================
# reset_netlist.sh
# Four-state reset check of a netlist's control outputs
# ============================================================================
#
# usage: scripts/reset_netlist.sh NETLIST WORK_FOLDER [+PLUSARG ...]

set -u

if [ $# -lt 2 ]; then
  echo "usage: scripts/reset_netlist.sh NETLIST WORK_FOLDER [+PLUSARG ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
work=$2
shift 2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell

fail_input() {
  echo "FAIL inputs: $1"
  exit 2
}

# ============================================================================
# Inputs
# ============================================================================

[ -s "$netlist" ] || fail_input "netlist $netlist missing or empty"
kit_models=("$models"/asap7sc7p5t_*_RVT_*.v)
[ -f "${kit_models[0]}" ] || fail_input "no cell models in $models"
for file in "$root/tb/reset_x_tb.sv" "$root/tb/models/fakeram7_256x256.v" "$root/tools/simulate.sh"; do
  [ -f "$file" ] || fail_input "$file missing"
done
mkdir -p "$work"
echo "netlist: $netlist"

python3 "$root/scripts/threshold_wrappers.py" "$work/threshold_cells.v" "${kit_models[@]}" > /dev/null \
  || fail_input "cell wrappers not written"

# The bench reports its first ten errors only. A copy that reports every
# one lets each output be judged alone.
sed 's/REPORT_LIMIT = 10;/REPORT_LIMIT = 1000000;/' "$root/tb/reset_x_tb.sv" > "$work/reset_x_tb.sv"
grep -q 'REPORT_LIMIT = 1000000;' "$work/reset_x_tb.sv" || fail_input "the bench's report limit was not found"

list=$work/netlist.f
printf '%s\n' "${kit_models[@]}" "$work/threshold_cells.v" "$root/tb/models/fakeram7_256x256.v" \
  "$netlist" "$work/reset_x_tb.sv" > "$list"

# ============================================================================
# Run
# ============================================================================

log=$work/reset_x.log
"$root/tools/simulate.sh" "$list" reset_x_tb 1 "$work/simulation" +seed=1 +period_ns=0.6666 "$@" > "$log" 2>&1
status=$?
grep -E '^reset low' "$log"

# ============================================================================
# Verdicts
# ============================================================================

failures=0
for output in out_valid out_sof out_sol scan_out; do
  count=$(grep -c "^ERROR edge [0-9]*: $output unknown" "$log")
  if [ "$count" -eq 0 ]; then
    echo "PASS $output: known at every edge after reset"
  else
    first=$(grep -m 1 "^ERROR edge [0-9]*: $output unknown" "$log" | sed 's/^ERROR edge \([0-9]*\):.*/\1/')
    echo "FAIL $output: unknown at $count edges after reset, first at edge $first"
    failures=$((failures + 1))
  fi
done

others=$(grep '^ERROR' "$log" | grep -v -c -E ': (out_valid|out_sof|out_sol|scan_out) unknown')
if [ "$others" -eq 0 ]; then
  echo "PASS traffic: the frame after reset leaves as sent"
else
  echo "FAIL traffic: $others other errors"
  grep '^ERROR' "$log" | grep -v -E ': (out_valid|out_sof|out_sol|scan_out) unknown' | head -3
  failures=$((failures + 1))
fi

last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  if [ $failures -eq 0 ]; then
    echo "FAIL run: the simulation ended without BENCH PASS, see $log"
  fi
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "reset check: failed, see $log"
  exit 1
fi
echo "reset check: every control output known after reset"
