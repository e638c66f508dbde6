#!/usr/bin/env bash
# ============================================================================
# check_targets.sh : run the floorplan and scan target check on a level
# ============================================================================
# Usage: scripts/check_targets.sh LEVEL [DEF]

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
def=${2:-build/$level/place/$level.def}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

if [ ! -s "$def" ]; then
  echo "check_targets: no placed design at $def" >&2
  exit 2
fi

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for lef in "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$platform"/lef/fakeram_256x128.lef; do
  lefs="$lefs $lef"
done
if [ "$level" = tmc_top ]; then
  tile_lef=build/tmc_tile/final/tmc_tile.lef
  [ -s "$tile_lef" ] || { echo "check_targets: no tile view at $tile_lef" >&2; exit 2; }
  lefs="$lefs $tile_lef"
fi

top_layer=$(sed -n 's/^export  *MAX_ROUTING_LAYER *= *\([A-Za-z0-9]*\).*/\1/p' "flow/$level/config.mk")
if [ -z "$top_layer" ]; then
  echo "check_targets: flow/$level/config.mk sets no MAX_ROUTING_LAYER" >&2
  exit 2
fi

LEVEL=$level DEF=$def LEFS="$lefs" TOP_LAYER=$top_layer \
  QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit scripts/check_targets.tcl
