# Steps shared by the bench and mutant scripts
# The callers set root and work first, and run.sh also sets seconds.

find_cells() {
  cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  if [ ! -f "$cells" ]; then
    echo "run.sh: no cell model at $cells (is FLOW_HOME set?)"
    exit 1
  fi
}

read_design_files() {
  mapfile -t design_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json")
  if [ ${#design_files[@]} -eq 0 ]; then
    echo "run.sh: no files read from design.json"
    exit 1
  fi
}

require_files() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || { echo "run.sh: missing $file"; exit 1; }
  done
}

# Work folder and LVT cells
prepare_work() {
  mkdir -p "$work"
  work=$(cd "$work" && pwd)
  sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' "$cells" >"$work/cells_lvt.v"
}

# Build
build_bench() {
  local top=$1
  shift
  rm -rf "$work/obj"
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
      --top-module "$top" -Mdir "$work/obj" -o "$top" "+incdir+$root/tests/common" \
      "$@" >"$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "run.sh: build failed, log in $work/build.log"
    exit 1
  fi
}

# Run, which must print the pass line
run_bench() {
  local top=$1
  local pass_line=$2
  local status
  shift 2
  timeout "$seconds" "$work/obj/$top" "$@" >"$work/run.log" 2>&1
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
  if ! grep -qx "$pass_line" "$work/run.log"; then
    echo "run.sh: run ended without $pass_line"
    exit 1
  fi
}

# Mutants of tests/cases/CASES on copies of SOURCES, with BENCH naming the
# bench's PASS and FAIL lines and DETAIL the lines shown for a caught one.
# The caller defines run_base and run_variant COPY.
run_mutants() {
  local cases=$1
  local sources=$2
  local bench=$3
  local detail=$4
  local caught=0
  local missed=0
  local patches patch_file name copy base_job
  local -A jobs

  shopt -s nullglob
  patches=("$root"/tests/cases/$cases/*.patch)
  if [ ${#patches[@]} -eq 0 ]; then
    echo "no patches in tests/cases/$cases"
    exit 1
  fi

  # Builds side by side, the unpatched design and each variant
  run_base >"$work/base.log" 2>&1 &
  base_job=$!
  for patch_file in "${patches[@]}"; do
    name=$(basename "$patch_file" .patch)
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$sources/rtl" "$sources/model" "$copy"
    if ! patch -p1 -d "$copy" <"$patch_file" >"$copy/patch.log" 2>&1; then
      continue
    fi
    run_variant "$copy" >"$copy/run.log" 2>&1 &
    jobs[$name]=$!
  done

  # Unpatched design
  if wait $base_job; then
    echo "unpatched: $bench PASS"
  else
    grep -m1 "$bench FAIL" "$work/base.log" || tail -5 "$work/base.log"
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
    elif grep -q "^$bench FAIL" "$copy/run.log"; then
      echo "$name: caught"
      grep -E "$detail" "$copy/run.log" | sed 's/^/    /'
      caught=$((caught + 1))
    else
      tail -5 "$copy/run.log"
      echo "$name: NOT CAUGHT, the run failed without a check failing"
      missed=$((missed + 1))
    fi
  done

  echo "mutants: $caught caught, $missed not caught"
  [ $missed -eq 0 ]
}
