#!/bin/sh
set -u
fault_dir=$FAULT_DIR
netlist=$fault_dir/unreset_sync.v
mkdir -p "$fault_dir"

# PLANT
sh tests/cases/plant_unreset_sync.sh "$NETLIST" "$netlist" || exit 1

# CHECK
scripts/four_state.sh "$fault_dir" "$netlist" > "$fault_dir/check.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "the four-state check passed a netlist whose core reset synchronizer ignores rst_n"
  exit 1
fi
if ! grep -q '^FOUR-STATE FAIL [a-z_]* has [0-9]* of' "$fault_dir/check.log"; then
  echo "the four-state check failed for another reason, see $fault_dir/check.log"
  exit 1
fi
echo "the four-state check caught the unreset synchronizer:"
grep '^FOUR-STATE FAIL' "$fault_dir/check.log"
