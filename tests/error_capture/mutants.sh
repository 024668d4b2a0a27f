#!/usr/bin/env bash
# The error capture bench must pass the design and fail each faulty variant
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$root
work=${ERROR_CAPTURE_WORK:-$root/build/error_capture}/mutants
period_ns=1.0
run=$root/tests/error_capture/run.sh
source "$root/tests/common/bench.sh"

while getopts "s:w:p:" option; do
  case $option in
    s) sources=$OPTARG ;;
    w) work=$OPTARG ;;
    p) period_ns=$OPTARG ;;
    *) echo "usage: $0 [-s SOURCES holding rtl/ and model/] [-w WORK_DIR] [-p CORE_PERIOD_NS]"
       exit 2 ;;
  esac
done

run_base() {
  "$run" -s "$sources" -w "$work/base" -p "$period_ns"
}

run_variant() {
  "$run" -s "$1" -w "$1/build" -p "$period_ns"
}

mkdir -p "$work"
work=$(cd "$work" && pwd)
sources=$(cd "$sources" && pwd)
run_mutants error_capture_mutants "$sources" "ERROR CAPTURE" "^ERROR CAPTURE FAIL"
