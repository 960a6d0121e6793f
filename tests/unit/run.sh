#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the datapath unit benches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/rtl-datapath/unit}
seed=${UNIT_SEED:-1}
simulator=${UNIT_SIMULATOR:-}

units_all="guide_lane chroma_lane guide_window window_register_file"

# Deliberate faults, one for each unit, applied to a copy of its source
declare -A fault
fault[guide_lane]="s/3'b100}/3'b000}/"
fault[chroma_lane]="s/distance\[11:9\] != 3'd0/distance[11:10] != 2'd0/"
fault[guide_window]="s/row_above_far  = middle_rows\[120 \+ 10/row_above_far  = middle_rows[160 + 10/"
fault[window_register_file]="s/filled_column = 3'd3;/filled_column = 3'd2;/"

broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
units=${*:-$units_all}

run_unit() {
  local unit=$1
  local folder=$build/$unit
  local source=$root/rtl/$unit.v

  rm -rf "$folder"
  mkdir -p "$folder"

  if [ $broken -eq 1 ]; then
    sed -E "${fault[$unit]}" "$source" > "$folder/$unit.v"
    if cmp -s "$source" "$folder/$unit.v"; then
      echo "FAULT NOT APPLIED $unit"
      return 2
    fi
    source=$folder/$unit.v
  fi

  # Every read port must cover exactly the sites its lane can address
  if [ "$unit" = window_register_file ]; then
    if ! python3 "$root/tests/unit/golden.py" sites "$source" > "$folder/sites.log" 2>&1; then
      grep -m 3 "SITES" "$folder/sites.log"
      return 1
    fi
    grep "SITES" "$folder/sites.log"
  fi

  if ! python3 "$root/tests/unit/golden.py" "$unit" "$folder/vectors" --seed "$seed" > "$folder/golden.log" 2>&1; then
    echo "GOLDEN ERROR $unit"
    return 2
  fi

  local files="$source $root/rtl/clock_gate.v $root/tb/models/ICGx1_ASAP7_75t_R.v $root/tests/unit/${unit}_bench.sv"

  if [ -z "$simulator" ]; then
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "${unit}_bench" \
         -Mdir "$folder/obj" -o bench $files > "$folder/build.log" 2>&1; then
      echo "BUILD ERROR $unit (see $folder/build.log)"
      return 2
    fi
    "$folder/obj/bench" +vectors="$folder/vectors" > "$folder/run.log" 2>&1
  else
    $simulator $files --top "${unit}_bench" +vectors="$folder/vectors" > "$folder/run.log" 2>&1
  fi
  local status=$?

  if [ $status -eq 0 ] && grep -q "^BENCH $unit PASS" "$folder/run.log"; then
    grep "^BENCH" "$folder/run.log"
    return 0
  fi
  grep -m 3 "MISMATCH" "$folder/run.log" | cut -c 1-160
  if grep -q "^BENCH $unit FAIL" "$folder/run.log"; then
    grep "^BENCH" "$folder/run.log"
    return 1
  fi
  echo "RUN ERROR $unit (see $folder/run.log)"
  return 2
}

passed=0
failed=0
for unit in $units; do
  if [ $broken -eq 1 ]; then
    # A broken unit must make its bench report mismatches
    run_unit "$unit"
    if [ $? -eq 1 ]; then
      echo "FAULT CAUGHT $unit"
      passed=$((passed + 1))
    else
      echo "FAULT MISSED $unit"
      failed=$((failed + 1))
    fi
  elif run_unit "$unit"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
