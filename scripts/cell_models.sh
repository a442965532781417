#!/usr/bin/env bash
set -euo pipefail

output=$1
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files=(
  "$source_dir"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$source_dir"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$source_dir"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$source_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$source_dir"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$source_dir"/empty.v
)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "CELL MODELS FAIL: $file is missing" >&2
    exit 1
  fi
done

# The kit has RVT models only. The LVT and SLVT cells share their function, so renamed copies stand in for them.
# Flop and latch outputs get 10 ps so that a zero-delay clock tree cannot race the data it clocks.
mkdir -p "$(dirname "$output")"
for vt in R L SL; do
  cat "${files[@]}" \
    | sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
             -e 's/^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/'
done > "$output.tmp"

delayed=$(grep -c 'buf #(0.01)' "$output.tmp" || true)
if [ "$delayed" -eq 0 ]; then
  echo "CELL MODELS FAIL: no flop output found to delay in $output" >&2
  exit 1
fi
mv "$output.tmp" "$output"
echo "cell models: $(grep -c '^module' "$output") modules, $delayed sequential outputs delayed, in $output"
