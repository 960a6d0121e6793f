#!/usr/bin/env bash
# ============================================================================
# simulate.sh
# Four-state simulation of a testbench with poppy
# ============================================================================

set -u

if [ $# -lt 4 ]; then
  echo "usage: tools/simulate.sh FILE_LIST TOP SEED WORK_FOLDER [+PLUSARG ...]" >&2
  exit 2
fi

file_list=$1
top=$2
seed=$3
work=$4
shift 4

if ! command -v poppy >/dev/null 2>&1; then
  echo "simulate.sh: poppy not found" >&2
  exit 2
fi
if [ ! -f "$file_list" ]; then
  echo "simulate.sh: missing file list $file_list" >&2
  exit 2
fi

# Two threads at most, one of them for the run
mkdir -p "$work"
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" \
  --timescale 1ns/1ps --threads 1 --build-threads 2 --cache "$work" "$@"
