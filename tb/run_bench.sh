#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the top-level testbench and run every case
# ============================================================================
# Usage: tb/run_bench.sh [RUN...]   (default: all twelve runs)
# BENCH_BUILD names the build folder (default build/bench).

set -u

cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=0.9596
# Sign-off takes twelve runs at most, so four runs carry several tests each
all_runs=(workload dr1_banks,dr2_dedup dr4_swap,stale_slots dr5_ties dr6_late,dr11_wrap,slot_sweep limits random
          reset_core reset_cfg reset_handshake config table_busy,run_control)
runs=("$@")
[ ${#runs[@]} -eq 0 ] && runs=("${all_runs[@]}")

# ----------------------------------------------------------------------------
# Test vectors
# ----------------------------------------------------------------------------

cases_of() {
  case "$1" in
    reset_core)      echo workload restart ;;
    reset_cfg)       echo workload ;;
    reset_handshake) ;;
    config)          echo restart ;;
    run_control)     echo workload ;;
    *)               echo "$1" ;;
  esac
}

missing=0
for run in "${runs[@]}"; do
  for name in $(for test in ${run//,/ }; do cases_of "$test"; done); do
    for kind in meta cfg stim exp; do
      file=tests/cases/$name.$kind.hex
      if [ ! -s "$file" ]; then
        echo "run_bench: missing $file (needed by run $run)"
        missing=1
      fi
    done
  done
done
if [ $missing -ne 0 ]; then
  echo "run_bench: test vectors missing, no run made"
  exit 2
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

mkdir -p "$build"
{
  echo rtl/tmc_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/tmc_pkg.sv ] || echo "$file"
  done
  ls tb/models/*.sv
  echo tb/tmc_tb.sv
} > "$build/files.f"

echo "run_bench: building in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
       --top-module tmc_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The register clock runs at its own 100 MHz in workload (whose activity
# gives power), reset_cfg and reset_handshake (whose core resets are timed
# for it); elsewhere it is shortened to save time.
extra_of() {
  case "$1" in
    workload|reset_cfg|reset_handshake) ;;
    *) echo "+cfg_period_ns=3.1" ;;
  esac
}

passed=0
failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s%N)
  "$build/obj/Vtmc_tb" "+test=$run" $(extra_of "$run") "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  # The simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-11s %s %4d.%02d s\n' "$run" "$verdict" $((ms / 1000)) $((ms % 1000 / 10))
  if [ $verdict = FAIL ]; then
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
ms=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'runs took %d.%01d s together\n' $((ms / 1000)) $((ms % 1000 / 100))
for run in "${runs[@]}"; do
  [ "$run" = workload ] && grep -h "^FIGURE" "$build/workload.log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
