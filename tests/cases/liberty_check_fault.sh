#!/bin/sh
# The slow corner's Liberty view, timed in the fast corner's context, must fail the Liberty check on the library's
# corner and on the clock-to-output delays of the AXI write channels.
set -u
fault_dir=${FAULT_DIR:-$BUILD_DIR/faults/liberty_wrong_corner}
mkdir -p "$fault_dir"
log=$fault_dir/liberty_check.log

CHECK_CORNER=FF LIBERTY_MODEL=$HANDOFF_DIR/slc_SS.lib LIBERTY_WORK=$fault_dir CHECK_REPORT=$fault_dir/liberty_check.txt \
  openroad -no_init -no_splash -exit -threads ${FLOW_THREADS:-4} -log "$log" scripts/liberty_check.tcl > /dev/null 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "the Liberty check passed the SS view at FF"
  exit 1
fi
for message in "the model is library slc_SS, not slc_FF" "AXI write clock-to-output max: "; do
  if ! grep -q "^FAIL: $message" "$log"; then
    echo "the Liberty check failed without '$message', see $log"
    exit 1
  fi
done
echo "the Liberty check caught the SS view at FF:"
grep -E "^FAIL: (the model|AXI write clock-to-output max)" "$log"
