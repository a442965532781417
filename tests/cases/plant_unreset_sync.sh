#!/bin/sh
# Both stages of u_rst_sync get their reset pins tied high. Resetting the last stage alone would not do, because
# it loads the reset first stage on the next clock edge.
set -u
source_netlist=$1
target_netlist=$2
awk -v tie="1'b1" '
  /\.RESETN\(\\u_rst_sync\.arst_n \)/ { sub(/\.RESETN\([^)]*\)/, ".RESETN(" tie ")"); planted++ }
  { print }
  END { exit planted == 2 ? 0 : 1 }
' "$source_netlist" > "$target_netlist.planted"
if [ $? -ne 0 ]; then
  echo "the two u_rst_sync stages were not found in $source_netlist"
  rm -f "$target_netlist.planted"
  exit 1
fi
mv "$target_netlist.planted" "$target_netlist"
