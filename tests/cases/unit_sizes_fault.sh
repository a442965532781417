#!/bin/sh
set -u
fault_dir=$FAULT_DIR
mkdir -p "$fault_dir"

# PLANT
# The file list loses the candidate selector, so the top has a unit that no file defines.
python3 -c "
import json, sys
design = json.load(open('design.json'))
design['files'].remove('rtl/slc_select.sv')
json.dump(design, open(sys.argv[1], 'w'), indent=2)
" "$fault_dir/design.json" || exit 1
cp "$SLC_BUILD/synth_cells.txt" "$SLC_BUILD/abc.constr" "$fault_dir/" || exit 1

# CHECK
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} BUILD_DIR=$fault_dir DESIGN_JSON=$fault_dir/design.json \
  yosys -q -c scripts/unit_sizes.tcl -l "$fault_dir/unit_sizes.log" > "$fault_dir/check.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "the unit sizes were written for a file list without slc_select"
  exit 1
fi
if [ -f "$fault_dir/unit_sizes.txt" ]; then
  echo "the unit sizes failed but left $fault_dir/unit_sizes.txt"
  exit 1
fi
if ! grep -q "unknown module 'slc_select'" "$fault_dir/unit_sizes.log"; then
  echo "the unit sizes failed for another reason, see $fault_dir/unit_sizes.log"
  exit 1
fi
echo "the unit sizes stopped on the missing unit:"
grep -m1 "unknown module 'slc_select'" "$fault_dir/unit_sizes.log"
