#!/usr/bin/env bash
# Builds the top-level testbench once and runs each test, from the repository root.
# Usage: tb/run.sh [RUN ...], a run being one test or several joined by commas (default: every run)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
period=0.7407
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload overflow sustained spill,lanes,registers readback,short release,commit mbist,bist_race
         backpressure,bist_traffic,reset_core,reset_reg)
fi

mkdir -p "$build"
verilator --binary --timing -j 3 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module wru_tb -f tb/wru_tb.f -Mdir "$build/obj" -o wru_tb >"$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/wru_tb" "+test=$test" "+period_ns=$period" >"$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-46s %6.1f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
  grep -E '^(FIGURE|TEST .* FAIL)' "$log" || true
  if [ "$verdict" != "BENCH PASS" ] || grep -qE '^ERROR|%Error|Assertion failed' "$log"; then
    grep -m 3 -E '^ERROR|%Error' "$log" || true
    failed=$((failed + 1))
  fi
done

echo "$(( ${#tests[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
