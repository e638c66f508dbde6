#!/usr/bin/env bash
# ============================================================================
# run_reset_x.sh : four-state reset simulation of the RTL
# ============================================================================
# Usage: tools/run_reset_x.sh top|tile [RTL_FILE=COPY ...]

set -u

cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
  tile|top) ;;
  *) echo "run_reset_x: level must be top or tile"; exit 2 ;;
esac
shift

out=${SIM_BUILD:-build/scan_sim}/reset_$level
threads=${THREADS:-4}

# ----------------------------------------------------------------------------
# Files of the design, with any copies put in place of their originals
# ----------------------------------------------------------------------------

mkdir -p "$out"
rm -f "$out"/*.log "$out/files.f"

if ! python3 - "designs/tmc_$level.json" "$@" > "$out/files.f" <<'EOF'
import json
import sys

files = json.load(open(sys.argv[1]))["files"]
for swap in sys.argv[2:]:
    original, _, copy = swap.partition("=")
    if original not in files or not copy:
        sys.exit(f"run_reset_x: {swap} names no file of {sys.argv[1]}")
    files[files.index(original)] = copy
print("\n".join(files))
EOF
then
  exit 2
fi
ls tb/models/*.sv >> "$out/files.f"
echo tb/reset_x_tb.sv >> "$out/files.f"

while read -r file; do
  if [ ! -s "$file" ]; then
    echo "run_reset_x: missing $file"
    exit 2
  fi
done < "$out/files.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

defines=()
[ "$level" = tile ] && defines=(+define+RESET_TILE)

poppy sim -f "$out/files.f" --top reset_x_tb --threads "$threads" --build-threads "$threads" \
  "${defines[@]}" > "$out/sim.log" 2>&1
sim_status=$?

grep -vE ': warning: |^- |^ +Time:' "$out/sim.log"
last=$(grep -E '^RESET X (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
if [ $sim_status -eq 0 ] && [ "$last" = "RESET X PASS" ]; then
  echo "reset-x $level PASS"
  exit 0
fi
echo "reset-x $level FAIL (simulator exit $sim_status), see $out/sim.log"
exit 1
