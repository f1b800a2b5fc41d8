#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
work=$(realpath -m "$EQUIV_DIR")/$LEVEL
rm -rf "$work"
mkdir -p "$work/in"

# netlist of the last stage, or the one given
if [ -n "${NETLIST:-}" ]; then
  cp "$NETLIST" "$work/$LEVEL.v"
else
  STAGE_DB=$STAGE_DB NETLIST_OUT=$work/$LEVEL.v \
    laypnr -exit -no_splash -threads "$THREADS" flow/netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
fi

# reference from the RTL
lib_args=()
for lib in $LIBS; do lib_args+=(--lib "$lib"); done
box_args=()
for box in $BLACKBOX; do box_args+=(--blackbox "$box"); done
port_args=()
for port in $SCAN_OUTPUTS; do port_args+=(--remove-port "$port"); done
gatesyn ref --top "$LEVEL" "${lib_args[@]}" "${box_args[@]}" "${port_args[@]}" \
  --findings "$work/findings.txt" --threads "$THREADS" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# netlist without the scan outputs
# The RTL ties them low and the stitched chains drive them, so they are
# compared in neither design. The ports become plain wires.
python3 - "$work/$LEVEL.v" "$work/in/netlist.v" $SCAN_OUTPUTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(');') + 2
header, body = text[:header_end], text[header_end:]
names = [name.strip() for name in header[header.index('(') + 1:-2].split(',')]
for port in ports:
    names.remove(port)
    pattern = r'^( *)output( +\[[0-9]+:[0-9]+\])? +%s;' % re.escape(port)
    body, count = re.subn(pattern, r'\1wire\2 %s;' % port, body, count=1, flags=re.M)
    if count != 1:
        sys.exit('no output %s in %s' % (port, source))
header = header[:header.index('(') + 1] + ',\n    '.join(names) + ');'
open(target, 'w').write(header + body)
EOF

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $LEVEL"
  echo "verilog_design2_top: $LEVEL"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " $LIBS | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "clock: [%s]\n" "$(echo $CLOCKS | sed 's/ /, /g')"
  # with several clocks the pulse guard cannot be kept, and crossings go
  # unchecked here
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
  printf "constants: {%s}\n" "$(for input in $CONSTANTS; do printf "%s: 0, " "$input"; done | sed 's/, $//')"
  if [ -n "$RESETS" ]; then
    printf "reset: {%s}\n" "$(for input in $RESETS; do printf "%s: 0, " "$input"; done | sed 's/, $//')"
    echo "reset_cycles: $RESET_CYCLES"
  fi
  if [ -n "$HINTS" ]; then echo "hints: ['$(realpath "$HINTS")']"; fi
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $THREADS"
  echo "budget_wall_s: $WALL"
  if [ -n "${STEPS:-}" ]; then echo "budget_steps: $STEPS"; fi
} > "$work/job.yaml"

# proof
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -20 run.log
echo "$LEVEL: eqcheck exit $status"

# Only an undecided proof (exit 2, INCONCLUSIVE) is a failure with a key,
# which signoff/pending may list. A difference, a refused input or a tool
# that could not run fails with none.
failures=0
if [ "$status" -ne 0 ]; then
  failures=1
  undecided=$(sed -n 's/.*Verdict: INCONCLUSIVE (exit 2): *//p' run.log | head -1)
  if [ "$status" -eq 2 ] && [ -n "$undecided" ]; then
    echo "FAULT equiv-$LEVEL-undecided: $undecided"
  fi
fi
echo "END equiv $LEVEL: $failures failed"
exit $status
