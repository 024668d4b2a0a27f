#!/usr/bin/env bash
# The gating bench must pass the design and fail each faulty variant
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-${GATING_WORK:-$root/build/gating}/mutants}
run=$root/tests/gating/run.sh
source "$root/tests/common/bench.sh"

run_base() {
  "$run" -w "$work/base"
}

run_variant() {
  "$run" -r "$1/rtl" -w "$1/build"
}

mkdir -p "$work"
run_mutants gating_mutants "$root" "GATING" "^(  |GATING FAIL)"
