#!/usr/bin/env bash
# Build and run the error capture bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$root
work=${ERROR_CAPTURE_WORK:-$root/build/error_capture}
period_ns=1.0
seconds=${ERROR_CAPTURE_SECONDS:-60}

while getopts "s:w:p:" option; do
  case $option in
    s) sources=$OPTARG ;;
    w) work=$OPTARG ;;
    p) period_ns=$OPTARG ;;
    *) echo "usage: $0 [-s SOURCES holding rtl/ and model/, default the repository] [-w WORK_DIR] [-p CORE_PERIOD_NS]"
       exit 2 ;;
  esac
done

cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "run.sh: no cell model at $cells (is FLOW_HOME set?)"
  exit 1
fi

mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
if [ ${#design_files[@]} -eq 0 ]; then
  echo "run.sh: no files read from design.json"
  exit 1
fi

rtl_files=()
for file in "${design_files[@]}"; do
  rtl_files+=("$sources/rtl/${file#rtl/}")
done
for file in "${rtl_files[@]}" "$sources/model/eif_model_pkg.sv"; do
  [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$cells" >"$work/cells_lvt.v"

# Build
rm -rf "$work/obj"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
    --top-module eif_error_capture_tb -Mdir "$work/obj" -o eif_error_capture_tb \
    "${rtl_files[@]}" "$root"/sram/*.sv "$work/cells_lvt.v" \
    "$sources/model/eif_model_pkg.sv" "$root/tests/error_capture/eif_error_capture_tb.sv" >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "run.sh: build failed, log in $work/build.log"
  exit 1
fi

# Run
timeout "$seconds" "$work/obj/eif_error_capture_tb" "+period_ns=$period_ns" >"$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ $status -eq 124 ]; then
  echo "run.sh: run timed out after $seconds s"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "run.sh: run exited with status $status"
  exit 1
fi
if ! grep -qx "ERROR CAPTURE PASS" "$work/run.log"; then
  echo "run.sh: run ended without ERROR CAPTURE PASS"
  exit 1
fi
