#!/bin/sh
# The flow through global placement must stop on each planted fault: a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro and an unconnected supply. Each runs on a copy under the build folder.
set -u
fault_root=$BUILD_DIR/faults
mkdir -p "$fault_root"
failures=0

expect_stop() {
  name=$1
  message=$2
  log=$3
  if [ "$4" -eq 0 ]; then
    echo "$name: the flow went on"
    failures=$((failures + 1))
  elif grep -q "$message" "$log"; then
    echo "$name: stopped with $(grep -m1 -o "$message.*" "$log" | cut -c1-100)"
  else
    echo "$name: stopped for another reason, see $log"
    failures=$((failures + 1))
  fi
}

floorplan_copy() {
  dir=$fault_root/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r flow "$dir/flow"
  cp "$BUILD_DIR/synth.v" "$dir/"
}

for case in unmatched_name unconstrained_output; do
  floorplan_copy $case
  BUILD_DIR=$dir SDC_FILE=tests/cases/$case.sdc openroad -no_init -no_splash -exit -threads 8 \
    -log "$dir/floorplan.log" "$dir/flow/slc/floorplan.tcl" > /dev/null 2>&1
  status=$?
  case $case in
    unmatched_name) expect_stop $case "FLW-0001" "$dir/floorplan.log" $status ;;
    unconstrained_output) expect_stop $case "FLW-000[23]" "$dir/floorplan.log" $status ;;
  esac
done

floorplan_copy narrow_channel
sed -i 's/^set record_channel .*/set record_channel 10.0/' "$dir/flow/slc/setup.tcl"
BUILD_DIR=$dir openroad -no_init -no_splash -exit -threads 8 -log "$dir/floorplan.log" "$dir/flow/slc/floorplan.tcl" > /dev/null 2>&1
expect_stop narrow_channel "FLW-0012" "$dir/floorplan.log" $?

floorplan_copy open_supply
cp "$BUILD_DIR/floorplan.odb" "$dir/"
sed -i '/-layers {M2 M5}/d' "$dir/flow/slc/pdn.tcl"
BUILD_DIR=$dir openroad -no_init -no_splash -exit -threads 8 -log "$dir/pdn.log" "$dir/flow/slc/pdn.tcl" > /dev/null 2>&1
expect_stop open_supply "PSM-00" "$dir/pdn.log" $?

exit $failures
