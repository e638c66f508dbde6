#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a flow stage unless its inputs are unchanged
# ============================================================================
# Usage: stage.sh STAMP 'COMMAND' INPUT...
set -euo pipefail

stamp=$1
command=$2
shift 2

# Inputs are judged by content, so a touched file does not rerun a stage.
for input in "$@"; do
  if [[ ! -f $input ]]; then
    echo "stage: missing input $input" >&2
    exit 1
  fi
done
# The cores a run is pinned to do not change its result.
settings=$(sed -E 's/taskset -c [0-9,-]+ //g' <<< "$command")
digest=$( { printf '%s\n' "$settings"; sha256sum "$@" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "stage: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
bash -o pipefail -c "$command"
echo "$digest" > "$stamp"
