#!/usr/bin/env bash
# Runs one flow stage when the hash of its inputs differs from its stamp
#   flow/stage.sh STAGE OUTPUT INPUT... -- COMMAND...
# An input is a file, whose content counts, or @NAME, a setting whose value
# counts. A stage names only the files and settings that it reads.
set -euo pipefail

stage=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command for $stage" >&2
  exit 2
fi
shift

stamps=$RESULTS_DIR/stamps
logs=$RESULTS_DIR/logs
mkdir -p "$stamps" "$logs" "$REPORTS_DIR"

# Content of every input file and the value of every setting
hash=$(
  for input in "${inputs[@]}"; do
    if [[ $input == @* ]]; then
      name=${input#@}
      printf '%s=%s\n' "$name" "${!name-<unset>}"
      continue
    fi
    if [[ ! -f $input ]]; then
      echo "stage.sh: $stage input $input is missing" >&2
      exit 2
    fi
    printf '%s ' "$input"
    sha256sum <"$input"
  done | sha256sum | cut -d' ' -f1
  exit "${PIPESTATUS[0]}"
)

if [[ -f $stamps/$stage && -f $output && $(cat "$stamps/$stage") == "$hash" ]]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamps/$stage"
echo "$stage: running, log in $logs/$stage.log"
start=$(date +%s)
if ! "$@" >"$logs/$stage.log" 2>&1; then
  tail -n 30 "$logs/$stage.log"
  echo "$stage: failed" >&2
  exit 1
fi
if [[ ! -f $output ]]; then
  echo "$stage: finished without writing $output" >&2
  exit 1
fi
echo "$hash" >"$stamps/$stage"
echo "$stage: done in $(($(date +%s) - start)) s"
