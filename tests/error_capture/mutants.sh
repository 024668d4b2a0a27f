#!/usr/bin/env bash
# The error capture bench must pass the design and fail each faulty variant
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$root
work=${ERROR_CAPTURE_WORK:-$root/build/error_capture}/mutants
period_ns=1.0
run=$root/tests/error_capture/run.sh
caught=0
missed=0

while getopts "s:w:p:" option; do
  case $option in
    s) sources=$OPTARG ;;
    w) work=$OPTARG ;;
    p) period_ns=$OPTARG ;;
    *) echo "usage: $0 [-s SOURCES holding rtl/ and model/] [-w WORK_DIR] [-p CORE_PERIOD_NS]"
       exit 2 ;;
  esac
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
sources=$(cd "$sources" && pwd)

shopt -s nullglob
patches=("$root"/tests/cases/error_capture_mutants/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "no patches in tests/cases/error_capture_mutants"
  exit 1
fi

# Builds side by side, the unpatched design and each variant
"$run" -s "$sources" -w "$work/base" -p "$period_ns" >"$work/base.log" 2>&1 &
base_job=$!
declare -A jobs
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$sources/rtl" "$sources/model" "$copy"
  if ! patch -p1 -d "$copy" <"$patch_file" >"$copy/patch.log" 2>&1; then
    continue
  fi
  "$run" -s "$copy" -w "$copy/build" -p "$period_ns" >"$copy/run.log" 2>&1 &
  jobs[$name]=$!
done

# Unpatched design
if wait $base_job; then
  echo "unpatched: ERROR CAPTURE PASS"
else
  grep -m1 "ERROR CAPTURE FAIL" "$work/base.log" || tail -5 "$work/base.log"
  echo "unpatched: failed, see $work/base.log"
  wait
  exit 1
fi

# Variants: only a failed check counts, and a build that breaks catches nothing
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  copy=$work/$name
  if [ -z "${jobs[$name]:-}" ]; then
    cat "$copy/patch.log"
    echo "$name: patch does not apply"
    missed=$((missed + 1))
  elif wait "${jobs[$name]}"; then
    echo "$name: NOT CAUGHT, the bench passed"
    missed=$((missed + 1))
  elif grep -q "^ERROR CAPTURE FAIL" "$copy/run.log"; then
    echo "$name: caught"
    grep "^ERROR CAPTURE FAIL" "$copy/run.log" | sed 's/^/    /'
    caught=$((caught + 1))
  else
    tail -5 "$copy/run.log"
    echo "$name: NOT CAUGHT, the run failed without a check failing"
    missed=$((missed + 1))
  fi
done

echo "mutants: $caught caught, $missed not caught"
[ $missed -eq 0 ]
