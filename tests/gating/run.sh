#!/usr/bin/env bash
# Build and run the clock-gating bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=""
work=${GATING_WORK:-$root/build/gating}
seconds=${GATING_SECONDS:-20}
source "$root/tests/common/bench.sh"

while getopts "r:w:" option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    w) work=$OPTARG ;;
    *) echo "usage: $0 [-r RTL_DIR in place of rtl/, with the model in RTL_DIR/../model] [-w WORK_DIR, default \$GATING_WORK or build/gating]"
       exit 2 ;;
  esac
done

find_cells
read_design_files

sources=()
for file in "${design_files[@]}"; do
  if [ -n "$rtl_dir" ]; then
    sources+=("$rtl_dir/${file#rtl/}")
  else
    sources+=("$root/$file")
  fi
done
# The model package beside the RTL gives the bench its lane count
if [ -n "$rtl_dir" ]; then
  model=$rtl_dir/../model/eif_model_pkg.sv
else
  model=$root/model/eif_model_pkg.sv
fi
require_files "${sources[@]}" "$model"

prepare_work
build_bench eif_gating_tb "${sources[@]}" "$root"/sram/*.sv "$work/cells_lvt.v" \
  "$model" "$root/tests/gating/eif_gating_tb.sv"
run_bench eif_gating_tb "GATING PASS"
