#!/usr/bin/env bash
# ============================================================================
# grt_overflow.sh : overflow of a global route, from its log
# ============================================================================
# Prints the total overflow and the overflow of each layer from the final
# congestion table; fails if the table or any of its lines is missing.
set -euo pipefail

log=${1:?usage: grt_overflow.sh GLOBAL_ROUTE_LOG}
[ -s "$log" ] || { echo "grt_overflow: no log $log" >&2; exit 1; }

table=$(sed -n '/Final congestion report/,/^Total/p' "$log")
[ -n "$table" ] || { echo "grt_overflow: no final congestion report in $log" >&2; exit 1; }

total=$(awk '$1 == "Total" {print $NF}' <<<"$table")
[[ "$total" =~ ^[0-9]+$ ]] || { echo "grt_overflow: unparsed total line in $log" >&2; exit 1; }

layers=$(awk '$1 ~ /^M[0-9]+$/ {printf "%s %s\n", $1, $NF}' <<<"$table")
[ -n "$layers" ] || { echo "grt_overflow: no layer lines in $log" >&2; exit 1; }

echo "overflow $total"
while read -r layer count; do
  [[ "$count" =~ ^[0-9]+$ ]] || { echo "grt_overflow: unparsed line for $layer in $log" >&2; exit 1; }
  echo "layer $layer $count"
done <<<"$layers"
