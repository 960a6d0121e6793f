#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds and runs the top-level testbench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=verilator
seed=1
period_ns=0.6666
selected=()
while [ $# -gt 0 ]; do
  case $1 in
    verilator|four-state|reset|faults|random-start) mode=$1 ;;
    --seed) seed=$2; shift ;;
    --test) selected+=("$2"); shift ;;
    *) echo "run_bench.sh: unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done

tests=(workload borders blanking packets reset gaps random reset_rows reset_flush reset_release reset_start)
if [ ${#selected[@]} -gt 0 ]; then
  tests=("${selected[@]}")
fi

build=${BENCH_BUILD:-build/tb}
logs=$build/logs
mkdir -p "$logs"
passed=0
failed=0

# ============================================================================
# Sources
# ============================================================================

sources=()
includes=()
if [ -f design.json ]; then
  mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t includes < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json")).get("inc") or []]')
else
  sources=(rtl/*.v)
fi
sources+=(tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_R.v)

missing=0
for file in "${sources[@]}" tb/launceston_tb.sv tb/reset_x_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Verdicts
# ============================================================================

# A run passes when it exits cleanly and its last line, after the
# simulator's own closing report, is BENCH PASS.
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  if grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    return 1
  fi
  [ "$last" = "BENCH PASS" ]
}

record() {
  local name=$1
  local verdict=$2
  local seconds=$3
  printf '%-30s %-5s %6.1f s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

now() {
  date +%s.%N
}

elapsed() {
  awk -v start="$1" -v stop="$2" 'BEGIN { printf "%.3f", stop - start }'
}

# ============================================================================
# Verilator runs
# ============================================================================

# A stale binary is removed first, so a failed build can't run old code.
build_model() {
  local model=$1
  local log=$2
  shift 2
  local include_flags=()
  local include
  local started

  for include in "${includes[@]}"; do
    include_flags+=("-I$include")
  done

  rm -f "$model/Vlaunceston_tb"
  started=$(now)
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module launceston_tb -Mdir "$model" \
    "${include_flags[@]}" "$@" > "$log" 2>&1
  if [ ! -x "$model/Vlaunceston_tb" ]; then
    grep -m 20 '%Error' "$log"
    record "build $model" FAIL "$(elapsed "$started" "$(now)")"
    return 1
  fi
  echo "built $model in $(printf '%.0f' "$(elapsed "$started" "$(now)")") s"
}

run_verilator() {
  local binary=$build/verilator/Vlaunceston_tb
  local started

  build_model "$build/verilator" "$logs/build.log" "${sources[@]}" tb/launceston_tb.sv || return

  local total_started
  local name
  local log
  local status
  total_started=$(now)
  for name in "${tests[@]}"; do
    log=$logs/$name.log
    started=$(now)
    "$binary" "+test=$name" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    if judge "$log" "$status"; then
      record "test=$name" PASS "$(elapsed "$started" "$(now)")"
    else
      record "test=$name" FAIL "$(elapsed "$started" "$(now)")"
      grep -m 5 -E 'ERROR|%Error' "$log"
    fi
    grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^/  /'
  done
  printf 'all runs %.1f s\n' "$(elapsed "$total_started" "$(now)")"
}

# ============================================================================
# Random start states
# ============================================================================

# Netlist simulations start from random states and from all ones, so the
# runs are repeated from such starts on the RTL. Each seed draws every
# register and SRAM word of the design and the testbench afresh.
start_seeds=(1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16)

run_random_start() {
  local binary=$build/random_start/Vlaunceston_tb
  local start
  local name
  local log
  local status
  local started

  build_model "$build/random_start" "$logs/random_start_build.log" \
    --x-initial unique --x-assign unique "${sources[@]}" tb/launceston_tb.sv || return

  for start in "${start_seeds[@]}" ones; do
    for name in "${tests[@]}"; do
      log=$logs/random_start_${start}_$name.log
      started=$(now)
      if [ "$start" = ones ]; then
        "$binary" +verilator+rand+reset+1 "+test=$name" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
      else
        "$binary" +verilator+rand+reset+2 "+verilator+seed+$start" \
          "+test=$name" "+seed=$start" "+period_ns=$period_ns" > "$log" 2>&1
      fi
      status=$?
      if judge "$log" "$status"; then
        record "start $start test=$name" PASS "$(elapsed "$started" "$(now)")"
      else
        record "start $start test=$name" FAIL "$(elapsed "$started" "$(now)")"
        grep -m 5 -E 'ERROR|%Error' "$log"
      fi
    done
  done
}

# ============================================================================
# Four-state runs
# ============================================================================

write_list() {
  local list=$1
  local bench=$2
  local include
  : > "$list"
  for include in "${includes[@]}"; do
    echo "-I $include" >> "$list"
  done
  printf '%s\n' "${sources[@]}" "$bench" >> "$list"
}

run_four_state() {
  local list=$build/four_state/launceston_tb.f
  local name
  local log
  local status
  local started
  mkdir -p "$build/four_state"
  write_list "$list" tb/launceston_tb.sv
  for name in "${tests[@]}"; do
    log=$logs/four_state_$name.log
    started=$(now)
    tools/simulate.sh "$list" launceston_tb "$seed" "$build/four_state/work" \
      "+test=$name" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    if judge "$log" "$status"; then
      record "four-state test=$name" PASS "$(elapsed "$started" "$(now)")"
    else
      record "four-state test=$name" FAIL "$(elapsed "$started" "$(now)")"
      grep -m 5 -E 'ERROR|error' "$log"
    fi
  done
}

# The reset check is run once as written and once with the reset released
# at once, which must fail to show that the check can see unknown outputs.
run_reset_check() {
  local list=$build/four_state/reset_x_tb.f
  local log
  local status
  local started
  mkdir -p "$build/four_state"
  write_list "$list" tb/reset_x_tb.sv

  log=$logs/reset_x.log
  started=$(now)
  tools/simulate.sh "$list" reset_x_tb "$seed" "$build/four_state/work" \
    "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  if judge "$log" "$status"; then
    record "reset check" PASS "$(elapsed "$started" "$(now)")"
  else
    record "reset check" FAIL "$(elapsed "$started" "$(now)")"
    grep -m 5 -E 'ERROR|error' "$log"
  fi

  log=$logs/reset_x_no_reset.log
  started=$(now)
  tools/simulate.sh "$list" reset_x_tb "$seed" "$build/four_state/work" \
    "+reset_cycles=0" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  if grep -q '^ERROR edge' "$log" && grep -q 'BENCH FAIL' "$log" && ! judge "$log" "$status"; then
    record "reset check fails" PASS "$(elapsed "$started" "$(now)")"
  else
    record "reset check fails" FAIL "$(elapsed "$started" "$(now)")"
    echo "  the reset check did not fail without a reset"
  fi
}

# ============================================================================
# Broken cases
# ============================================================================

# Each broken case must fail with its own message, which shows that the
# check behind that message can fail.
run_faults() {
  local folder=$build/faults
  local model=$folder/verilator
  local binary=$model/Vlaunceston_tb
  local list=$folder/launceston_replay.f
  local name
  local simulator
  local extra
  local message
  local log
  local status
  local started

  rm -rf "$folder/cases"
  if ! python3 tb/faults/make_faults.py --cases tests/cases --out "$folder/cases"; then
    record "broken cases" FAIL 0
    return
  fi

  build_model "$model" "$logs/faults_build.log" tb/faults/launceston_replay.v tb/launceston_tb.sv || return
  printf '%s\n' tb/faults/launceston_replay.v tb/launceston_tb.sv > "$list"

  while IFS='|' read -r name simulator extra message; do
    log=$logs/fault_$name.log
    started=$(now)
    set -- "+test=$name" "+cases=$folder/cases" "+replay=$folder/cases/$name.replay.hex" $extra
    if [ "$simulator" = four-state ]; then
      tools/simulate.sh "$list" launceston_tb "$seed" "$folder/work" "$@" "+period_ns=$period_ns" > "$log" 2>&1
    else
      "$binary" "$@" "+period_ns=$period_ns" > "$log" 2>&1
    fi
    status=$?
    if [ -n "$message" ] && ! judge "$log" "$status" && grep -q -F "$message" "$log"; then
      record "fault $name" PASS "$(elapsed "$started" "$(now)")"
    else
      record "fault $name" FAIL "$(elapsed "$started" "$(now)")"
      echo "  expected a failure with: $message"
    fi
  done < "$folder/cases/faults.list"
}

case $mode in
  random-start)
    run_random_start
    ;;
  faults)
    run_faults
    ;;
  verilator)
    run_verilator
    ;;
  four-state)
    run_four_state
    run_reset_check
    ;;
  reset)
    run_reset_check
    ;;
esac

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  exit 1
fi
