#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : scan flush simulation of a placed netlist
# ============================================================================
# Usage: tools/run_scan_shift.sh tile|top [NETLIST [CHAINS_TSV]]

set -u

cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
  tile|top) ;;
  *) echo "run_scan_shift: level must be tile or top"; exit 2 ;;
esac

netlist=${2:-build/tmc_$level/place/tmc_$level.v}
chains=${3:-${netlist%.v}.chains.tsv}
tile_netlist=${TILE_NETLIST:-build/tmc_tile/place/tmc_tile.v}
out=${SIM_BUILD:-build/scan_sim}/scan_$level
threads=${THREADS:-4}
seed=${SEED:-1}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

models=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
needed=("$netlist" "$chains" "${models[@]}")
[ "$level" = top ] && needed+=("$tile_netlist" "$flow_home/platforms/asap7/verilog/fakeram_256x128.v")
for file in "${needed[@]}"; do
  if [ ! -s "$file" ]; then
    echo "run_scan_shift: missing $file"
    exit 2
  fi
done

mkdir -p "$out"
rm -f "$out"/*.log "$out/netlist.v" "$out/files.f"

# The kit models its RVT cells only. LVT and SLVT cells have the same
# function, so the netlist copy names the RVT models in their place.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"

# Length and polarity of each chain, with N the scan port index. Every scan
# flop drives QN only, so a chain of odd length returns the complement.
plusargs=$(awk -F'\t' '
  /^#/ || /^$/ { next }
  {
    if (NF < 6) { print "short line: " $0 > "/dev/stderr"; exit 1 }
    port = $5
    if (port !~ /^scan_in\[[0-9]+\]$/) { print "bad scan_in field: " port > "/dev/stderr"; exit 1 }
    gsub(/[^0-9]/, "", port)
    count[port]++
    if ($2 + 1 > last[port]) last[port] = $2 + 1
  }
  END {
    for (port in count) {
      if (last[port] != count[port]) { print "chain " port ": positions not contiguous" > "/dev/stderr"; exit 1 }
      printf "+chain%d=%d +polarity%d=%d\n", port, count[port], port, count[port] % 2
    }
  }' "$chains" | sort -V)
if [ $? -ne 0 ] || [ -z "$plusargs" ]; then
  echo "run_scan_shift: no chains read from $chains"
  exit 2
fi

# The tile's chains are its ports 0 and 1, the top's own are 24 and 25
expected="+chain0 +chain1"
[ "$level" = top ] && expected="+chain24 +chain25"
found=$(grep -o '^+chain[0-9]*' <<< "$plusargs" | tr '\n' ' ' | sed 's/ $//')
if [ "$found" != "$expected" ]; then
  echo "run_scan_shift: $chains holds chains ${found:-none}, not $expected"
  exit 2
fi

# ----------------------------------------------------------------------------
# Tile pins of the top's chains
# ----------------------------------------------------------------------------

status=0
if [ "$level" = top ]; then
  echo "run_scan_shift: tile scan pins in $netlist"
  python3 scripts/check_scan_ports.py "$netlist" \
    --cells "$cells"/asap7sc7p5t_*.v "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" "$tile_netlist" \
    > "$out/ports.log" 2>&1
  ports_status=$?
  cat "$out/ports.log"
  [ $ports_status -eq 0 ] || status=1
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

{
  printf '%s\n' "${models[@]}"
  [ "$level" = top ] && echo rtl/tmc_pkg.sv
  echo "$out/netlist.v"
  echo tb/scan_shift_tb.sv
} > "$out/files.f"

defines=()
[ "$level" = top ] && defines=(+define+SCAN_TOP)

echo "run_scan_shift: $(echo $plusargs) in $out"
start=$(date +%s)
# Timing checks and path delays are off, so the shift runs at zero delay
poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --threads "$threads" \
  --build-threads "$threads" "${defines[@]}" $plusargs +seed="$seed" > "$out/sim.log" 2>&1
sim_status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^chain [0-9]+:|^ERROR' "$out/sim.log"
last=$(grep -E '^SCAN (PASS|FAIL)$' "$out/sim.log" | tail -n 1)
echo "run_scan_shift: simulator exit $sim_status after $seconds s, ${last:-no verdict}"
if [ $sim_status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  status=1
fi

[ $status -eq 0 ] && echo "scan-shift-$level PASS" || echo "scan-shift-$level FAIL, see $out"
exit $status
