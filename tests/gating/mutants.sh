#!/usr/bin/env bash
# The gating bench must pass the design and fail each faulty variant
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-${GATING_WORK:-$root/build/gating}/mutants}
run=$root/tests/gating/run.sh
caught=0
missed=0

mkdir -p "$work"

shopt -s nullglob
patches=("$root"/tests/cases/gating_mutants/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "no patches in tests/cases/gating_mutants"
  exit 1
fi

# Builds side by side, the unpatched design and each variant
"$run" -w "$work/base" >"$work/base.log" 2>&1 &
base_job=$!
declare -A jobs
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/model" "$copy"
  if ! patch -p1 -d "$copy" <"$patch_file" >"$copy/patch.log" 2>&1; then
    continue
  fi
  "$run" -r "$copy/rtl" -w "$copy/build" >"$copy/run.log" 2>&1 &
  jobs[$name]=$!
done

# Unpatched design
if wait $base_job; then
  echo "unpatched: GATING PASS"
else
  grep -m1 "GATING FAIL" "$work/base.log" || tail -5 "$work/base.log"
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
  elif grep -q "^GATING FAIL" "$copy/run.log"; then
    echo "$name: caught"
    grep -E "^(  |GATING FAIL)" "$copy/run.log" | sed 's/^/    /'
    caught=$((caught + 1))
  else
    tail -5 "$copy/run.log"
    echo "$name: NOT CAUGHT, the run failed without a check failing"
    missed=$((missed + 1))
  fi
done

echo "mutants: $caught caught, $missed not caught"
[ $missed -eq 0 ]
