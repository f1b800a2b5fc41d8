#!/usr/bin/env bash
# SIMULATOR, if set, is the command line of a second simulator that reads the
# same file list, and the bench must pass there too.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/tile
threads=2
mkdir -p "$build"

cat > "$build/files.f" <<LIST
--timescale 1ns/1ps
-y rtl
-y models
rtl/wru_pkg.sv
models/wru_sim_fault.sv
tb/unit/wru_tile_bist_tb.sv
LIST

# lint
verilator --lint-only -Wall -Wno-fatal -y rtl -y models \
  rtl/wru_pkg.sv models/wru_sim_fault.sv rtl/wru_tile.sv --top-module wru_tile \
  2> "$build/lint.log" || { cat "$build/lint.log"; exit 1; }
grep -c '^%Warning' "$build/lint.log" | sed 's/^/lint warnings: /' || true

# verilator run
verilator --binary --timing -Wno-fatal -Wno-lint -j "$threads" \
  -f "$build/files.f" --top-module wru_tile_bist_tb \
  -Mdir "$build/verilator" -o tile_bist > "$build/verilator_build.log" 2>&1 \
  || { tail -30 "$build/verilator_build.log"; exit 1; }
"$build/verilator/tile_bist" | tee "$build/verilator_run.log"
grep -v '^- ' "$build/verilator_run.log" | tail -1 | grep -qx 'BENCH PASS'

# second simulator
if [ -n "${SIMULATOR:-}" ]; then
  $SIMULATOR -f "$build/files.f" --top wru_tile_bist_tb | tee "$build/simulator_run.log"
  grep -qx 'BENCH PASS' "$build/simulator_run.log"
fi
