#!/bin/sh
# The floorplan check must fail on a placed design with one macro moved into its pin channel.
set -u
fault_dir=$BUILD_DIR/faults/moved_macro
mkdir -p "$fault_dir"
cp "$BUILD_DIR/outline.txt" "$fault_dir/"

FAULT_SOURCE=$BUILD_DIR/global_place.odb FAULT_TARGET=$fault_dir/global_place.odb \
  openroad -no_init -no_splash -exit tests/cases/move_macro.tcl > "$fault_dir/plant.log" 2>&1 || exit 1
CHECK_DB=$fault_dir/global_place.odb openroad -no_init -no_splash -exit -threads 8 scripts/check_floorplan.tcl \
  > "$fault_dir/check.log" 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "check_floorplan passed a moved macro"
  exit 1
fi
if ! grep -q "u_stage1_lo.u_ram has its pins on the west side" "$fault_dir/check.log"; then
  echo "check_floorplan failed for another reason, see $fault_dir/check.log"
  exit 1
fi
echo "check_floorplan caught the moved macro:"
grep "^FAIL" "$fault_dir/check.log"
