#!/usr/bin/env bash
set -euo pipefail

work_dir=$1
database=$2
root=$(cd "$(dirname "$0")/.." && pwd)
seconds=${SCAN_SHIFT_SECONDS:-1800}

if [ ! -f "$database" ]; then
  echo "SCAN-SHIFT FAIL: no database at $database"
  exit 1
fi
mkdir -p "$work_dir"

# NETLIST
# A fault case passes its own netlist. The chains are still walked in the database, so the testbench expects the
# chains as they were stitched.
netlist=${3:-$work_dir/netlist.v}
if [ $# -lt 3 ]; then
  NETLIST_DB=$database NETLIST_FILE=$netlist \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/write_netlist.tcl" > "$work_dir/netlist.log" 2>&1 \
    || { tail -n 20 "$work_dir/netlist.log"; echo "SCAN-SHIFT FAIL: no netlist from $database"; exit 1; }
fi
if [ ! -s "$netlist" ]; then
  echo "SCAN-SHIFT FAIL: no netlist at $netlist"
  exit 1
fi

# CHAIN WALK
status=0
SCAN_DB=$database SCAN_REPORT=$work_dir/chains.txt SCAN_TABLE=$work_dir/chains.hex \
  openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_chains.tcl" > "$work_dir/chains.log" 2>&1 \
  || status=$?
grep '^SCAN-CHAINS' "$work_dir/chains.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN-CHAINS PASS' "$work_dir/chains.log"; then
  tail -n 20 "$work_dir/chains.log"
  echo "SCAN-SHIFT FAIL: the chains of $database do not walk"
  exit 1
fi
cat "$work_dir/chains.txt"

# MODELS
cells=$work_dir/asap7_cells.v
"$root"/scripts/cell_models.sh "$cells" > /dev/null
macros=("$root"/rtl/models/*.sv)

# COMPILE
# Icarus reports some elaboration errors and still exits with 0, so its log is searched as well.
iverilog -g2012 -o "$work_dir/scan_shift.vvp" -s scan_shift_tb \
  "$root/tb/scan_shift_tb.sv" "${macros[@]}" "$netlist" "$cells" > "$work_dir/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone' "$work_dir/compile.log" | head -n 30 || true
if [ "$status" -ne 0 ] || grep -q -E '(^| )error:' "$work_dir/compile.log"; then
  echo "SCAN-SHIFT FAIL: $netlist does not compile"
  exit 1
fi

# SIMULATE
start=$(date +%s)
timeout "$seconds" vvp -n "$work_dir/scan_shift.vvp" +chains="$work_dir/chains.hex" > "$work_dir/scan_shift.log" 2>&1 \
  || status=$?
grep -E '^(SCAN-SHIFT|chain |[0-9]+ shift)' "$work_dir/scan_shift.log" || true
if [ "$status" -ne 0 ]; then
  echo "SCAN-SHIFT FAIL: the simulator ended with status $status"
  exit 1
fi
if ! grep -q -x 'SCAN-SHIFT PASS' "$work_dir/scan_shift.log" || grep -q 'SCAN-SHIFT FAIL' "$work_dir/scan_shift.log"; then
  echo "SCAN-SHIFT FAIL: $netlist"
  exit 1
fi
echo "scan shift of $netlist passed in $(( $(date +%s) - start )) s"
