#!/usr/bin/env bash
# Build and run the error capture bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$root
work=${ERROR_CAPTURE_WORK:-$root/build/error_capture}
period_ns=1.0
seconds=${ERROR_CAPTURE_SECONDS:-60}
source "$root/tests/common/bench.sh"

while getopts "s:w:p:" option; do
  case $option in
    s) sources=$OPTARG ;;
    w) work=$OPTARG ;;
    p) period_ns=$OPTARG ;;
    *) echo "usage: $0 [-s SOURCES holding rtl/ and model/, default the repository] [-w WORK_DIR] [-p CORE_PERIOD_NS]"
       exit 2 ;;
  esac
done

find_cells
read_design_files

rtl_files=()
for file in "${design_files[@]}"; do
  rtl_files+=("$sources/rtl/${file#rtl/}")
done
require_files "${rtl_files[@]}" "$sources/model/eif_model_pkg.sv"

prepare_work
build_bench eif_error_capture_tb "${rtl_files[@]}" "$root"/sram/*.sv "$work/cells_lvt.v" \
  "$sources/model/eif_model_pkg.sv" "$root/tests/error_capture/eif_error_capture_tb.sv"
run_bench eif_error_capture_tb "ERROR CAPTURE PASS" "+period_ns=$period_ns"
