#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, every mode and corner
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "flat_timing: FAIL: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA_EXE=${STA_EXE:-sta}
FLAT_TOP=${FLAT_TOP:-tmc_top}
TOP_NETLIST=${TOP_NETLIST:-build/tmc_top/final/tmc_top.v}
TOP_SPEF=${TOP_SPEF:-build/tmc_top/final/tmc_top.spef}
TILE_NETLIST=${TILE_NETLIST:-build/tmc_tile/final/tmc_tile.v}
TILE_SPEF=${TILE_SPEF:-build/tmc_tile/final/tmc_tile.spef}
OUT=${OUT:-build/flat_timing}
THREADS=${THREADS:-4}
STA_TIMEOUT=${STA_TIMEOUT:-3600}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
sram_lib=$lib_dir/fakeram_256x128.lib

# The tile alone stands in for the top while the top has no routed layout.
# Its own netlist and SPEF are then read at the top level.
case $FLAT_TOP in
  tmc_top)  layouts="$TILE_NETLIST $TILE_SPEF $TOP_NETLIST $TOP_SPEF" ;;
  tmc_tile) layouts="$TILE_NETLIST $TILE_SPEF" ;;
  *)        fail "FLAT_TOP must be tmc_top or tmc_tile, not '$FLAT_TOP'" ;;
esac

for file in $layouts $sram_lib constraints/${FLAT_TOP}_func.sdc constraints/${FLAT_TOP}_shift.sdc; do
  [ -s "$file" ] || fail "input $file is missing or empty"
done
command -v "$STA_EXE" > /dev/null || fail "no STA executable '$STA_EXE'"

# Every session reads one copy of the layouts, because a level can be
# rebuilt while this runs and a netlist from one build with the SPEF of
# the next leaves thousands of nets unannotated.
inputs=$OUT/inputs
rm -rf "$inputs"
mkdir -p "$inputs"
cp "$TILE_NETLIST" "$inputs/tmc_tile.v"
cp "$TILE_SPEF" "$inputs/tmc_tile.spef"
tile_spef=$inputs/tmc_tile.spef
if [ $FLAT_TOP = tmc_top ]; then
  cp "$TOP_NETLIST" "$inputs/tmc_top.v"
  cp "$TOP_SPEF" "$inputs/tmc_top.spef"
  netlists="$inputs/tmc_tile.v $inputs/tmc_top.v"
  top_spef=$inputs/tmc_top.spef
  tile_paths=$(printf 'u_tile_%d ' $(seq 0 11))
else
  netlists=$inputs/tmc_tile.v
  top_spef=$tile_spef
  tile_paths=
fi

# Standard cells of a corner, LVT first since the first library sets the units
corner_libs() {
  local vt file
  for vt in LVT RVT SLVT; do
    for file in "$lib_dir"/asap7sc7p5t_*_${vt}_$1_nldm_*.lib*; do
      case $file in
        *FAKE.lib | *250407.lib.gz) ;;
        *) if [ -s "$file" ]; then echo "$file"; fi ;;
      esac
    done
  done
}

summary=$OUT/summary.txt
rm -f "$summary"

# ----------------------------------------------------------------------------
# One session per mode and corner
# ----------------------------------------------------------------------------

value() {
  local label=$1 report=$2 found
  found=$(sed -n "s/^$label  *\([-+0-9.eE]*\).*/\1/p" "$report" | head -1)
  [ -n "$found" ] || fail "no '$label' line in $report"
  echo "$found"
}

rows=
misses=
for mode in func shift; do
  for corner in SS FF; do
    run=${mode}_$corner
    report=$OUT/$run.txt
    log=$OUT/$run.log
    rm -f "$report"

    libs=$(corner_libs $corner | tr '\n' ' ')
    [ -n "$libs" ] || fail "no $corner libraries under $lib_dir"
    boundary=0
    if [ $run = func_SS ]; then boundary=1; fi

    echo "flat_timing: $FLAT_TOP $run"
    status=0
    env FLAT_TOP=$FLAT_TOP MODE=$mode CORNER=$corner REPORT=$report \
        LIBS="$libs $sram_lib" NETLISTS="$netlists" SDC=constraints/${FLAT_TOP}_$mode.sdc \
        TOP_SPEF=$top_spef TILE_SPEF=$tile_spef TILE_PATHS="$tile_paths" BOUNDARY=$boundary \
        timeout "$STA_TIMEOUT" "$STA_EXE" -no_init -no_splash -threads "$THREADS" -exit scripts/flat_timing.tcl \
        > "$log" 2>&1 || status=$?
    if [ $status -eq 124 ]; then
      fail "$run timed out after $STA_TIMEOUT s, see $log"
    elif [ $status -ne 0 ]; then
      fail "$run stopped with exit code $status: $(grep -m1 -i 'error' "$log" || tail -1 "$log")"
    fi
    [ -f "$report" ] || fail "$run wrote no report $report"
    grep -q '^end of report$' "$report" || fail "$run report $report is cut short"

    setup_wns=$(value "setup WNS" "$report")
    setup_tns=$(value "setup TNS" "$report")
    setup_failing=$(value "setup failing endpoints" "$report")
    hold_wns=$(value "hold WNS" "$report")
    hold_failing=$(value "hold failing endpoints" "$report")
    unannotated=$(value "unannotated drivers" "$report")
    partial=$(value "partially annotated" "$report")
    unexplained=$(value "unannotated, unexplained" "$report")
    [ "$unexplained" -eq 0 ] || \
      fail "$run: $unexplained nets lack parasitics ($unannotated drivers unannotated, $partial partly), see $report"

    rows+=$(printf '%-6s %-6s %10s %10s %8s %10s %8s %12s' $mode $corner \
            $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing $unannotated)$'\n'
    if awk -v slack=$setup_wns 'BEGIN { exit !(slack < 0) }'; then
      misses+="MISS $run setup WNS $setup_wns ps, TNS $setup_tns ps, $setup_failing failing endpoints"$'\n'
    fi
    if awk -v slack=$hold_wns 'BEGIN { exit !(slack < 0) }'; then
      misses+="MISS $run hold WNS $hold_wns ps, $hold_failing failing endpoints"$'\n'
    fi
  done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

{
  printf '%-6s %-6s %10s %10s %8s %10s %8s %12s\n' mode corner "setup WNS" "setup TNS" failing \
    "hold WNS" failing unannotated
  printf '%-6s %-6s %10s %10s %8s %10s %8s %12s\n' "" "" ps ps setup ps hold nets
  printf '%s' "$rows"
  echo
  if [ -n "$misses" ]; then
    printf '%s' "$misses"
  else
    echo "Timing met in every mode and corner."
  fi
} > "$summary"
cat "$summary"

# A miss in any mode or corner fails the check.
if [ -n "$misses" ]; then
  echo "flat_timing: FAIL: timing missed, see $summary" >&2
  exit 1
fi
