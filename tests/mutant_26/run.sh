#!/usr/bin/env bash
# Formal check of mutant 26: a2_vlan_read without its reset
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutant_26
sources=$root/build/eif_lanes3/src
work=$root/build/mutant_26

while getopts "s:w:" option; do
  case $option in
    s) sources=$OPTARG ;;
    w) work=$OPTARG ;;
    *) echo "usage: $0 [-s SOURCES holding rtl/, default build/eif_lanes3/src] [-w WORK_DIR, default build/mutant_26]"
       exit 2 ;;
  esac
done

mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
if [ ${#design_files[@]} -eq 0 ]; then
  echo "run.sh: no files read from design.json"
  exit 1
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
model=$work/model
rm -rf "$model" "$work"/run_*
mkdir -p "$model"

# Sources
: >"$model/files.f"
for file in "${design_files[@]}"; do
  name=${file#rtl/}
  cp "$sources/rtl/$name" "$model/$name" || { echo "run.sh: missing $sources/rtl/$name"; exit 1; }
  echo "model/$name" >>"$model/files.f"
done
cp "$here"/formal_clock.v "$here"/cells.sv "$here"/eif_lane_miter.sv "$here"/eif_reset_sync_check.sv "$model/"

# Mutant
sed -e 's/^module eif_lane /module eif_lane_mutant /' \
    -e "s/^\( *\)a2_vlan_read <= 1'b0;/\1a2_vlan_read <= vlan_lookup;/" \
    "$model/eif_lane.sv" >"$model/eif_lane_mutant.sv"
changed=$(diff "$model/eif_lane.sv" "$model/eif_lane_mutant.sv" | grep -c '^>')
if [ "$changed" -ne 2 ]; then
  echo "run.sh: mutant copy changed $changed lines, expected 2"
  exit 1
fi
printf "model/%s\n" eif_lane_mutant.sv cells.sv >>"$model/files.f"

# Register list
if ! (cd "$work" && yosys -q -l "$work/registers.log" -p "read_slang -f model/files.f --top eif_lane; proc; \
    tee -q -o $model/registers.txt select -list t:\$*dff* t:\$*dlatch* %co:+[Q] w:* %i") >/dev/null; then
  echo "run.sh: register list failed, log in $work/registers.log"
  exit 1
fi
sed -e 's|^eif_lane/||' -e 's|^\$driver\$||' "$model/registers.txt" | grep -vx 'a2_vlan_read' | sort |
  sed 's|.*|`REGISTER(&)|' >"$model/registers.svh"
if [ "$(wc -l <"$model/registers.svh")" -lt 100 ] || grep -q '\$' "$model/registers.svh"; then
  echo "run.sh: unexpected register list in $model/registers.svh"
  exit 1
fi
echo "model/eif_lane_miter.sv" >>"$model/files.f"

# Proof, one-edge reset and reset tree
# Each task stops at the sby file's timeout, and the outer limit covers all three.
MUTANT_26_MODEL=$model timeout 3900 \
  sby -f --sequential --prefix "$work/run" "$here/mutant_26.sby" proof one_edge reset_sync >"$work/sby.log" 2>&1
for task in proof one_edge reset_sync; do
  printf "%-10s %s\n" "$task" "$(cat "$work/run_$task/status" 2>/dev/null || echo "no status")"
done

if ! grep -q '^PASS' "$work/run_proof/status" 2>/dev/null; then
  echo "run.sh: proof did not pass, log in $work/run_proof/logfile.txt"
  exit 1
fi
if ! grep -q '^FAIL' "$work/run_one_edge/status" 2>/dev/null || [ ! -f "$work/run_one_edge/engine_0/trace.vcd" ]; then
  echo "run.sh: one-edge reset gave no counterexample, log in $work/run_one_edge/logfile.txt"
  exit 1
fi
if ! grep -q '^PASS' "$work/run_reset_sync/status" 2>/dev/null; then
  echo "run.sh: reset tree check did not pass, log in $work/run_reset_sync/logfile.txt"
  exit 1
fi
echo "MUTANT 26 EQUIVALENT"
