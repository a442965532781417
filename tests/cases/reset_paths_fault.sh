#!/bin/sh
# The reset path check must fail on a copy of the placed database whose register-side acknowledge synchronizer is
# cleared by rst_n.
set -u
dir=$FAULT_DIR
rm -rf "$dir"
mkdir -p "$dir"
FAULT=reset_crossing FAULT_SOURCE=$CHECK_DB FAULT_TARGET=$dir/planted.odb \
  openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl > "$dir/plant.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$dir/planted.odb" ]; then
  echo "reset_crossing: the fault could not be planted, see $dir/plant.log"
  exit 1
fi
CHECK_DB=$dir/planted.odb CHECK_REPORT=$dir/reset_paths.txt \
  openroad -no_init -no_splash -exit -threads 4 scripts/reset_paths.tcl > "$dir/check.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "reset_crossing: the check passed"
  exit 1
fi
if ! grep -q "^FAIL: .*reset paths into the other clock domain" "$dir/check.log"; then
  echo "reset_crossing: the check failed for another reason, see $dir/check.log"
  exit 1
fi
echo "reset_crossing: caught, $(grep -m1 '^FAIL ' "$dir/reset_paths.txt")"
