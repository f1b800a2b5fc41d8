#!/bin/sh
# engine unit bench: build once, run each test; outputs in build/engine
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/engine}
mkdir -p "$out"
seed=${SEED:-1}
tests=${TESTS:-"basic sizes rate short long spill drop unaligned edge"}

verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
  rtl/wru_pkg.sv rtl/wru_clock_gate.sv models/ICGx1_ASAP7_75t_R.sv \
  rtl/wru_ingest_fifo.sv rtl/wru_rank.sv rtl/wru_bank_arbiter.sv rtl/wru_ring.sv \
  rtl/wru_offset_reader.sv rtl/wru_divider.sv rtl/wru_ratio.sv rtl/wru_emit.sv \
  rtl/wru_engine_spill.sv rtl/wru_engine.sv --top-module wru_engine > "$out/lint.log" 2>&1 || true

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
  -f tb/unit/engine.f --top-module wru_engine_tb -Mdir "$out/obj" -o wru_engine_tb > "$out/build.log" 2>&1

status=0
for test in $tests; do
  "$out/obj/wru_engine_tb" +test="$test" +seed="$seed" > "$out/$test.log" 2>&1 || true
  grep -E '^(PASS|FAIL|FIGURE)' "$out/$test.log" || { echo "FAIL $test: no verdict"; status=1; }
  grep -q '^PASS' "$out/$test.log" || status=1
done
exit $status
