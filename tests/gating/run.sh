#!/usr/bin/env bash
# Build and run the clock-gating bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=""
work=${GATING_WORK:-$root/build/gating}
seconds=${GATING_SECONDS:-20}

while getopts "r:w:" option; do
  case $option in
    r) rtl_dir=$OPTARG ;;
    w) work=$OPTARG ;;
    *) echo "usage: $0 [-r RTL_DIR in place of rtl/, with the model in RTL_DIR/../model] [-w WORK_DIR, default \$GATING_WORK or build/gating]"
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
for file in "${sources[@]}" "$model"; do
  [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$cells" >"$work/cells_lvt.v"

# Build
rm -rf "$work/obj"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
    --top-module eif_gating_tb -Mdir "$work/obj" -o eif_gating_tb \
    "${sources[@]}" "$root"/sram/*.sv "$work/cells_lvt.v" \
    "$model" "$root/tests/gating/eif_gating_tb.sv" >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "run.sh: build failed, log in $work/build.log"
  exit 1
fi

# Run
timeout "$seconds" "$work/obj/eif_gating_tb" >"$work/run.log" 2>&1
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
if ! grep -qx "GATING PASS" "$work/run.log"; then
  echo "run.sh: run ended without GATING PASS"
  exit 1
fi
