#!/usr/bin/env bash
# ============================================================================
# open_items.sh
# Verdict of a check against the pending list
# ============================================================================
#
# usage: scripts/open_items.sh NAME LOG STATUS [PENDING]
#
# A check that failed only on items that the pending list names as
# NAME.ITEM stays open and passes the step. A check that could not read its
# input, or failed on an item that is not listed, fails.

set -u

if [ $# -lt 3 ]; then
  echo "usage: scripts/open_items.sh NAME LOG STATUS [PENDING]" >&2
  exit 2
fi

name=$1
log=$2
status=$3
pending=${4:-signoff/pending}

if [ "$status" -eq 0 ]; then
  exit 0
fi
if [ "$status" -ne 1 ] || [ ! -f "$log" ] || [ ! -f "$pending" ]; then
  exit "$status"
fi

mapfile -t items < <(grep '^FAIL ' "$log" | sed 's/^FAIL \([^:]*\):.*/\1/' | tr ' ' '_' | sort -u)
if [ ${#items[@]} -eq 0 ]; then
  echo "$name: failed without a failed item"
  exit 1
fi

unlisted=()
for item in "${items[@]}"; do
  if ! grep -q -E "^$name\.$item[[:space:]]" "$pending"; then
    unlisted+=("$item")
  fi
done

if [ ${#unlisted[@]} -gt 0 ]; then
  echo "$name: not in $pending: ${unlisted[*]}"
  exit 1
fi
echo "OPEN $name: ${items[*]} listed in $pending"
