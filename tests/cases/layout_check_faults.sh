#!/bin/sh
# Each of the project's layout checks must fail on a copy of the final database with one planted fault: a flop
# clocked four delay cells late (clock_report, and clock_edge_hold for the hold it breaks), a third of the cells
# moved to SLVT (cell_shares), delay cells named as the ECO's hold cells filling 11% of the cell area (cell_shares)
# and the register behind an AXI input without a clock (port_latency).
set -u
fault_root=$BUILD_DIR/faults
mkdir -p "$fault_root"
failures=0

plant() {
  dir=$fault_root/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  FAULT=$1 FAULT_SOURCE=$BUILD_DIR/final.odb FAULT_TARGET=$dir/final.odb \
    openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl > "$dir/plant.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$dir/final.odb" ]; then
    echo "$1: the fault could not be planted, see $dir/plant.log"
    failures=$((failures + 1))
    return 1
  fi
}

expect_fail() {
  name=$1
  message=$2
  log=$3
  if [ "$4" -eq 0 ]; then
    echo "$name: the check passed"
    failures=$((failures + 1))
  elif grep -q "^FAIL: .*$message" "$log"; then
    echo "$name: caught, $(grep -m1 "^FAIL: .*$message" "$log" | cut -c7-120)"
  else
    echo "$name: failed for another reason, see $log"
    failures=$((failures + 1))
  fi
}

if plant late_flop; then
  CHECK_DB=$dir/final.odb CHECK_SPEF=$BUILD_DIR/final.spef CHECK_CORNER=SS CHECK_REPORT=$dir/clock_SS.txt \
    openroad -no_init -no_splash -exit -threads 8 scripts/clock_report.tcl > "$dir/check.log" 2>&1
  expect_fail late_flop "skew" "$dir/check.log" $?
  CHECK_DB=$dir/final.odb CHECK_SPEF=$BUILD_DIR/final.spef CHECK_MODE=func CHECK_CORNER=FF \
    CHECK_REPORT=$dir/clock_edge.txt CLOCK_TRANSITIONS="10 60" \
    openroad -no_init -no_splash -exit -threads 8 scripts/clock_edge_hold.tcl > "$dir/edge.log" 2>&1
  expect_fail late_flop "hold misses by" "$dir/edge.log" $?
fi

if plant slvt_cells; then
  CHECK_DB=$dir/final.odb CHECK_REPORT=$dir/cell_shares.txt \
    openroad -no_init -no_splash -exit scripts/cell_shares.tcl > "$dir/check.log" 2>&1
  expect_fail slvt_cells "SLVT" "$dir/check.log" $?
fi

if plant hold_share; then
  CHECK_DB=$dir/final.odb CHECK_REPORT=$dir/cell_shares.txt \
    openroad -no_init -no_splash -exit scripts/cell_shares.tcl > "$dir/check.log" 2>&1
  expect_fail hold_share "hold buffers take" "$dir/check.log" $?
fi

if plant unclocked_port_register; then
  CHECK_DB=$dir/final.odb CHECK_SPEF=$BUILD_DIR/final.spef CHECK_CORNER=SS CHECK_REPORT=$dir/port_latency.txt \
    openroad -no_init -no_splash -exit -threads 8 scripts/port_latency.tcl > "$dir/check.log" 2>&1
  expect_fail unclocked_port_register "on m_axi_rvalid is not reached by a clock" "$dir/check.log" $?
fi

exit $failures
