#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a netlist in Verilator
# ============================================================================
#
# usage: scripts/scan_shift.sh NETLIST WORK_FOLDER

set -u

if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST WORK_FOLDER" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
work=$2
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
lefs=$flow_home/platforms/asap7/lef

# ============================================================================
# Inputs
# ============================================================================

fail_input() {
  echo "FAIL inputs: $1"
  exit 2
}

[ -s "$netlist" ] || fail_input "netlist $netlist missing or empty"
command -v verilator > /dev/null || fail_input "Verilator not found"
kit_models=("$models"/asap7sc7p5t_*_RVT_*.v)
[ -f "${kit_models[0]}" ] || fail_input "no cell models in $models"
for file in "$root/tb/scan_shift_tb.sv" "$root/tb/models/fakeram7_256x256.v" \
            "$lefs/asap7sc7p5t_28_R_1x_220121a.lef" "$lefs/fakeram7_256x256.lef"; do
  [ -f "$file" ] || fail_input "$file missing"
done
mkdir -p "$work"
echo "netlist: $netlist"

# ============================================================================
# Chain table and cell wrappers
# ============================================================================

python3 "$root/scripts/scan_chain_table.py" "$netlist" "$work/chains.txt" \
  "$lefs"/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$lefs/fakeram7_256x256.lef" | tee "$work/chains.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -eq 2 ] || [ ! -s "$work/chains.txt" ]; then
  fail_input "netlist $netlist unparsed"
fi

python3 "$root/scripts/threshold_wrappers.py" "$work/threshold_cells.v" "${kit_models[@]}" > /dev/null \
  || fail_input "cell wrappers not written"

# ============================================================================
# Build
# ============================================================================

# The model is built again only when a source has changed. The run is
# short, so the C++ is compiled without optimization, which takes a
# quarter of the time.
sources=("${kit_models[@]}" "$work/threshold_cells.v" "$root/tb/models/fakeram7_256x256.v" \
         "$netlist" "$root/tb/scan_shift_tb.sv")
binary=$work/model/Vscan_shift_tb
stamp=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -x "$binary" ] || [ "$(cat "$work/model.sha256" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$work/model" "$work/model.sha256"
  started=$(date +%s)
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$work/model" \
    --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/build.log" 2>&1
  if [ ! -x "$binary" ]; then
    grep -m 10 '%Error' "$work/build.log"
    echo "FAIL build: the model did not build, see $work/build.log"
    exit 1
  fi
  echo "$stamp" > "$work/model.sha256"
  echo "built in $(( $(date +%s) - started )) s"
fi

# ============================================================================
# Shift
# ============================================================================

# Flops start from random values, so nothing before the first bit of the
# pattern can be taken for it.
"$binary" +verilator+rand+reset+2 +verilator+seed+1 +seed=1 +period_ns=10.0 \
  "+chains=$work/chains.txt" > "$work/shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|  chain)|shifts at' "$work/shift.log"

last=$(grep -v '^- ' "$work/shift.log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$work/shift.log"; then
  echo "scan shift: failed, see $work/shift.log"
  exit 1
fi
if [ "$trace_status" -ne 0 ]; then
  echo "scan shift: the chain table lists problems"
  exit 1
fi
echo "scan shift: every chain passed"
