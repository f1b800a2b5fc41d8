#!/usr/bin/env bash
# Runs every CI step, in two waves that fit the machine's cores, and closes
# with a count. A step that fails is a miss only when each failure in its log
# names a key that signoff/pending lists (the project's own keys have no
# colon) and nothing else went wrong in it (scripts/step_verdict.py).
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
declare -A pids

start() {
  local name=$1
  shift
  ( "$@" ) > "$out/$name.log" 2>&1 &
  pids[$name]=$!
}

passed=0
failed=0
missed=0
finish() {
  local name status verdict
  for name in "$@"; do
    status=0
    wait "${pids[$name]}" || status=$?
    verdict=$(python3 scripts/step_verdict.py "$status" "$out/$name.log" 2>&1)
    case $verdict in
      pass)
        echo "pass  $name"
        passed=$((passed + 1))
        ;;
      miss\ *)
        echo "miss  $name: ${verdict#miss } (listed in signoff/pending)"
        grep -E "^FAULT " "$out/$name.log" | sed 's/^/        /'
        missed=$((missed + 1))
        ;;
      *)
        echo "FAIL  $name: $verdict"
        tail -20 "$out/$name.log" | sed 's/^/        /'
        failed=$((failed + 1))
        ;;
    esac
  done
}

# tools
start tools make tools-check
finish tools
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# function checks beside the layout flow
start function-wru_tile signoff run signoff/wru_tile.toml --only lock,design,bench -j 3 --out "$out/signoff-wru_tile"
start function-wru signoff run signoff/wru.toml --only lock,design,bench -j 3 --out "$out/signoff-wru"
start flow make flow
start unit-tile tb/unit/run_tile.sh
finish function-wru_tile function-wru unit-tile flow

# checks of the placed and routed levels
start early-wru_tile signoff run signoff/wru_tile.toml --early build/flow/wru_tile/placed.def -j 3 --out "$out/early-wru_tile"
start early-wru signoff run signoff/wru.toml --early build/flow/wru/placed.def -j 3 --out "$out/early-wru"
start check-routed-wru_tile make check-routed-wru_tile
start check-routed-wru make check-routed-wru
start check-routed-bad make check-routed-bad
start check-floorplan-wru_tile make check-floorplan-wru_tile
start check-floorplan-wru make check-floorplan-wru
start check-floorplan-bad make check-floorplan-bad
start check-ir make check-ir
start check-ir-bad make check-ir-bad
start unit-engine tb/unit/run_engine.sh
start unit-top tb/unit/run_top.sh
finish check-routed-wru_tile check-routed-wru check-routed-bad check-floorplan-wru_tile check-floorplan-wru \
  check-floorplan-bad check-ir check-ir-bad unit-engine unit-top early-wru_tile early-wru

# equivalence and the own checks on the routed netlists
start equiv-wru_tile make equiv-wru_tile EQUIV_THREADS=2
start equiv-wru make equiv-wru EQUIV_THREADS=2
start check-scan make check-scan check-scan-bad
start check-x make check-x check-x-bad
start check-levels make -k -j3 check-levels
finish check-scan check-x check-levels
start check-levels-bad make -j3 check-levels-bad
start equiv-bad make equiv-bad
finish check-levels-bad equiv-bad equiv-wru_tile equiv-wru

echo "$missed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
