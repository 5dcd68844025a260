#!/bin/bash
# ---------------------------------------------------------------------------
# run_tests.sh : the project's test command, as CI runs it
# ---------------------------------------------------------------------------
# Every step runs even after a failure, and the last line counts them.

cd "$(dirname "$0")/.."
threads=${FLOW_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-14s %4d s\n' "$name" $((SECONDS - started))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf 'FAIL  %-14s %4d s   (%s)\n' "$name" $((SECONDS - started)) "$log_dir/$name.log"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

lanes=$(sed -n 's/.*localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/dtmb_fec_pkg.sv)

# Reference model and generated files
step model        python3 model/test_model.py
step schedule     python3 model/check_schedule.py --lanes "$lanes"
step generated    sh -c 'python3 model/gen_tables.py && python3 model/schedule.py --lanes '"$lanes"' && python3 model/make_cases.py && git diff --exit-code --stat rtl/generated tests/cases'

# Kit update views, and the banned-cell map against the committed one
step kit_update   python3 eco/kit_update.py --out "$log_dir/kit_update"
step cell_map     sh -c 'python3 eco/make_cell_map.py --out '"$log_dir"'/cell_map.tsv && diff -u eco/cell_map.tsv '"$log_dir"'/cell_map.tsv'

# Sign-off on the sources
step bench        signoff run signoff/dtmb_fec.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# Layout through detailed placement, with the stage checks, the proof and the floorplan check
step flow         make place FLOW_THREADS="$threads"
step equivalence  make equivalence FLOW_THREADS="$threads"
step floorplan    make check_floorplan
step early        signoff run signoff/dtmb_fec.toml --early build/flow/dtmb_fec_placed.def --out build/signoff/ci_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
