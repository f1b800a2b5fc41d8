#!/usr/bin/env bash
# SIMULATOR, if set, is the command line of a second simulator that reads the
# same file list, and each bench must pass there too.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/top
threads=2
mkdir -p "$build"
passed=0
failed=0

# lint of the top with the tile as a black box
verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -y rtl -y models \
  rtl/wru_pkg.sv models/wru_sim_fault.sv rtl/wru.sv --top-module wru \
  > /dev/null 2> "$build/lint.log" || { cat "$build/lint.log"; exit 1; }
grep -c '^%Warning' "$build/lint.log" | sed 's/^/lint warnings: /' || true

for bench in wru_distributor_tb wru_registers_tb; do
  module=${bench%_tb}
  cat > "$build/$bench.f" <<LIST
--timescale 1ns/1ps
rtl/wru_pkg.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/wru_clock_gate.sv
rtl/$module.sv
tb/unit/$bench.sv
LIST

  verilator --binary --timing -Wno-fatal -Wno-lint -j "$threads" \
    -f "$build/$bench.f" --top-module "$bench" \
    -Mdir "$build/$bench" -o "$bench" > "$build/$bench.build.log" 2>&1 \
    || { tail -30 "$build/$bench.build.log"; exit 1; }
  timeout 600 "$build/$bench/$bench" > "$build/$bench.log" 2>&1 || true
  grep -E '^(FIGURE|ERROR)' "$build/$bench.log" || true
  if grep -qx '1 passed, 0 failed' "$build/$bench.log"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

  if [ -n "${SIMULATOR:-}" ]; then
    $SIMULATOR -f "$build/$bench.f" --top "$bench" > "$build/$bench.second.log" 2>&1 || true
    if grep -qx '1 passed, 0 failed' "$build/$bench.second.log"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
