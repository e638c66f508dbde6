#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of both levels with their manifest
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "handoff: FAIL: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

: "${TILE_VIEWS:?folder of the tile's final views}"
: "${TOP_VIEWS:?folder of the top's final views}"
: "${TILE_RUN:?run of the tile's views}"
: "${TOP_RUN:?run of the top's views}"
OUT=${OUT:-build/handoff}
CONSTRAINTS=${CONSTRAINTS:-constraints}

# Files of a level: source, name in the hand-off, kind
files_of() {
  local level=$1 views=$2
  cat <<EOF
$views/$level.gds                 $level.gds                 layout
$views/$level.lef                 $level.lef                 abstract
$views/${level}_slow.lib          ${level}_ss.lib            timing, SS 0.63 V 100 C
$views/${level}_typical.lib       ${level}_tt.lib            timing, TT 0.70 V 25 C
$views/${level}_fast.lib          ${level}_ff.lib            timing, FF 0.77 V 0 C
$views/$level.v                   $level.v                   final netlist
$views/$level.spef                $level.spef                parasitics
$CONSTRAINTS/${level}_func.sdc    ${level}_func.sdc          constraints, functional mode
$CONSTRAINTS/${level}_shift.sdc   ${level}_shift.sdc         constraints, scan shift mode
EOF
}

missing=0
for level in tmc_tile tmc_top; do
  views=TILE_VIEWS
  [ $level = tmc_top ] && views=TOP_VIEWS
  while read -r source name kind; do
    if [ ! -s "$source" ]; then
      echo "handoff: missing $source" >&2
      missing=$((missing + 1))
    fi
  done < <(files_of $level "${!views}")
done
[ $missing -eq 0 ] || fail "$missing view files are missing"

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# The SRAM has a typical-corner timing model only, which every corner of
# the top and the tile's SRAM budgets rest on. Each Liberty copy says so in
# a comment, because the views themselves are written by the flow.
sram_note() {
  case $1 in
    tmc_top)  echo "/* Window SRAM timing (fakeram_256x128) comes from a typical-only model at every corner, with 10% derates. Figures that pass an SRAM are estimates. */" ;;
    tmc_tile) echo "/* The win_* pin budgets of this view rest on the window SRAM's typical-only timing model (fakeram_256x128). */" ;;
  esac
}

rm -rf "$OUT"
mkdir -p "$OUT"
rows=
for level in tmc_tile tmc_top; do
  views=TILE_VIEWS
  [ $level = tmc_top ] && views=TOP_VIEWS
  mkdir -p "$OUT/$level"
  while read -r source name kind; do
    target=$OUT/$level/$name
    case $name in
      *.lib) { sram_note $level; cat "$source"; } > "$target" ;;
      *)     cp "$source" "$target" ;;
    esac
    [ -s "$target" ] || fail "copy $target is empty"
    rows+=$(printf '%-8s  %-26s  %s  %-34s  %s' $level "$name" "$(sha256sum "$target" | cut -d' ' -f1)" \
            "$kind" "$source")$'\n'
  done < <(files_of $level "${!views}")
done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

commit=$(git rev-parse HEAD) || fail "no commit"
changed=$(git status --porcelain | wc -l)
if [ "$changed" -eq 0 ]; then
  tree="clean"
else
  tree="not clean, $changed paths differ from the commit (git status)"
fi

{
  echo "Fruiteater-TMC hand-off views"
  echo
  printf '%-10s %s\n' "commit" "$commit"
  printf '%-10s %s\n' "tree" "$tree"
  printf '%-10s %s\n' "tmc_tile" "$TILE_RUN"
  printf '%-10s %s\n' "tmc_top" "$TOP_RUN"
  echo
  printf '%-8s  %-26s  %-64s  %-34s  %s\n' level file sha256 contents source
  printf '%s' "$rows"
  echo
  echo "The SRAM (fakeram_256x128) has a typical-only timing model. The top's Liberty files at SS, TT"
  echo "and FF take its arcs from that model, and the tile's win_* budgets rest on it, so every figure"
  echo "that passes an SRAM is an estimate. Each Liberty copy carries this note in a comment on its"
  echo "first line, and its checksum is that of the copy."
  echo
  echo "The mode constraints take their port budgets from the mean clock arrival at the block's"
  echo "registers (at_mean_arrival, defined in the sign-off kit's sdc.tcl, which they source)."
} > "$OUT/manifest.txt"

cat "$OUT/manifest.txt"
