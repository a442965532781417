#!/bin/sh
set -u
fault_dir=$FAULT_DIR
chain=3
mkdir -p "$fault_dir"

# PLANT
FAULT_SOURCE=$SCAN_DB FAULT_NETLIST=$fault_dir/skipped_flop.v FAULT_DB=$fault_dir/skipped_flop.odb FAULT_CHAIN=$chain \
  openroad -no_init -no_splash -exit -threads 1 tests/cases/break_scan_link.tcl > "$fault_dir/plant.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^chain $chain:" "$fault_dir/plant.log"; then
  echo "the broken link could not be planted, see $fault_dir/plant.log"
  exit 1
fi
grep "^chain $chain:" "$fault_dir/plant.log"

# CHAIN WALK
SCAN_DB=$fault_dir/skipped_flop.odb SCAN_REPORT=$fault_dir/broken_chains.txt SCAN_TABLE=$fault_dir/broken_chains.hex \
  openroad -no_init -no_splash -exit -threads 1 scripts/scan_chains.tcl > "$fault_dir/walk.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "the chain walk passed a chain that skips a flop"
  exit 1
fi
if ! grep -q "^SCAN-CHAINS FAIL chain $chain has 2 scan sinks" "$fault_dir/walk.log"; then
  echo "the chain walk failed for another reason, see $fault_dir/walk.log"
  exit 1
fi
echo "the chain walk caught the skipped flop:"
grep '^SCAN-CHAINS FAIL' "$fault_dir/walk.log"

# SHIFT
# The chains are walked in the unchanged database, and every other chain must still pass, so that the failure
# belongs to the planted link.
scripts/scan_shift.sh "$fault_dir" "$SCAN_DB" "$fault_dir/skipped_flop.v" > "$fault_dir/check.log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "the scan shift check passed a chain that skips a flop"
  exit 1
fi
if ! grep -q "^SCAN-SHIFT FAIL chain $chain gives" "$fault_dir/check.log"; then
  echo "the scan shift check failed for another reason, see $fault_dir/check.log"
  exit 1
fi
others=$(grep -E '^chain +[0-9]+ +length' "$fault_dir/check.log" | grep -v -E "^chain +$chain +length" | grep -c -v -E 'wrong +0$')
if [ "$others" -ne 0 ]; then
  echo "$others other chains failed as well, see $fault_dir/check.log"
  exit 1
fi
echo "the scan shift check caught the skipped flop:"
grep -E "^SCAN-SHIFT FAIL|^chain +$chain +length" "$fault_dir/check.log"
