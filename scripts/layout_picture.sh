#!/usr/bin/env bash
# ============================================================================
# layout_picture.sh : draw a level's layout into a PNG
# ============================================================================
# Usage: scripts/layout_picture.sh LEVEL DEF PNG [WIDTH]

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
def=$2
png=$3
width=${4:-800}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

lefs="$platform/lef/asap7_tech_1x_201209.lef"
for lef in "$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef "$platform"/lef/fakeram_256x128.lef; do
  lefs="$lefs $lef"
done
[ "$level" = tmc_top ] && lefs="$lefs build/tmc_tile/final/tmc_tile.lef"

LEFS="$lefs" DEF=$def PNG=$png WIDTH=$width QT_QPA_PLATFORM=offscreen \
  timeout 900 openroad -no_splash -no_init -exit scripts/layout_picture.tcl
