#!/bin/sh
# The floorplan check must fail on a placed design with one macro moved into its pin channel, on one whose die is
# not the frozen outline, and on one whose cells overfill the rows.
set -u
failures=0

plant() {
  name=$1
  script=$2
  message=$3
  fault_dir=$BUILD_DIR/faults/$name
  mkdir -p "$fault_dir"
  cp "$BUILD_DIR/outline.txt" "$fault_dir/"
  FAULT_SOURCE=$BUILD_DIR/global_place.odb FAULT_TARGET=$fault_dir/global_place.odb \
    openroad -no_init -no_splash -exit "$script" > "$fault_dir/plant.log" 2>&1 || { failures=$((failures + 1)); return; }
  CHECK_DB=$fault_dir/global_place.odb openroad -no_init -no_splash -exit -threads 8 scripts/check_floorplan.tcl \
    > "$fault_dir/check.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "check_floorplan passed the fault $name"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL: .*$message" "$fault_dir/check.log"; then
    echo "check_floorplan failed for another reason on $name, see $fault_dir/check.log"
    failures=$((failures + 1))
  else
    echo "check_floorplan caught $name:"
    grep "^FAIL" "$fault_dir/check.log"
  fi
}

plant moved_macro tests/cases/move_macro.tcl "u_stage1_lo.u_ram has its pins on the west side"
plant grown_die tests/cases/grow_die.tcl "die .* is the frozen"
plant shrunk_rows tests/cases/shrink_rows.tcl "cells fill .* within the placement density"
exit $failures
