#!/usr/bin/env bash
set -euo pipefail

work_dir=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${FOUR_STATE_SECONDS:-900}

if [ ! -f "$netlist" ]; then
  echo "FOUR-STATE FAIL: no netlist at $netlist"
  exit 1
fi
mkdir -p "$work_dir"

# MODELS
cells=$work_dir/asap7_cells.v
"$root"/scripts/cell_models.sh "$cells" > /dev/null
macros=("$root"/rtl/models/*.sv)

# COMPILE
# Icarus warns that it cannot use ifnone with an edge in the kit's specify blocks. Timing is not simulated, so
# those lines are left out of what is shown. It also reports some elaboration errors and still exits with 0, so
# its log is searched as well.
status=0
iverilog -g2012 -o "$work_dir/four_state.vvp" -s four_state_tb \
  "$root/tb/four_state_tb.sv" "${macros[@]}" "$netlist" "$cells" > "$work_dir/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone' "$work_dir/compile.log" | head -n 30 || true
if [ "$status" -ne 0 ] || grep -q -E '(^| )error:' "$work_dir/compile.log"; then
  echo "FOUR-STATE FAIL: $netlist does not compile"
  exit 1
fi

# SIMULATE
start=$(date +%s)
timeout "$seconds" vvp -n "$work_dir/four_state.vvp" > "$work_dir/four_state.log" 2>&1 || status=$?
grep -E '^(FOUR-STATE|resets|[0-9]+ samples)' "$work_dir/four_state.log" || true
if [ "$status" -ne 0 ]; then
  echo "FOUR-STATE FAIL: the simulator ended with status $status"
  exit 1
fi
if ! grep -q -x 'FOUR-STATE PASS' "$work_dir/four_state.log" || grep -q 'FOUR-STATE FAIL' "$work_dir/four_state.log"; then
  echo "FOUR-STATE FAIL: $netlist"
  exit 1
fi
echo "four-state check of $netlist passed in $(( $(date +%s) - start )) s"
