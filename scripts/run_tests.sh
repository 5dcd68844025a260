#!/bin/bash
# ---------------------------------------------------------------------------
# run_tests.sh : the project's test command, as CI runs it
# ---------------------------------------------------------------------------
# Every step runs even after a failure, and the last line counts them.

cd "$(dirname "$0")/.."
threads=${FLOW_THREADS:-8}
log_dir=build/ci
results=$log_dir/steps.txt
mkdir -p "$log_dir"
: > "$results"

# The run is held to $threads processors. The benches and the three layouts
# run side by side on them, each layout on half of the threads.
processors=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$threads")
taskset -pc "$processors" $$ > /dev/null || exit 1
half=$(( threads > 1 ? threads / 2 : 1 ))

# Each step's result goes out in one write, because steps of different lanes
# finish at the same time.
step() {
  local name=$1
  shift
  local started=$SECONDS
  local report
  if "$@" > "$log_dir/$name.log" 2>&1; then
    report=$(printf 'PASS  %-14s %4d s' "$name" $((SECONDS - started)))
  else
    report=$(printf 'FAIL  %-14s %4d s   (%s)\n' "$name" $((SECONDS - started)) "$log_dir/$name.log"
             tail -15 "$log_dir/$name.log" | sed 's/^/      /')
  fi
  printf '%s\n' "$report"
  printf '%s\n' "${report%%$'\n'*}" >> "$results"
}

lanes=$(sed -n 's/.*localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/dtmb_fec_pkg.sv)

# Reference model and generated files
step model        python3 model/test_model.py
step schedule     python3 model/check_schedule.py --lanes "$lanes"
step generated    sh -c 'python3 model/gen_tables.py && python3 model/schedule.py --lanes '"$lanes"' && python3 model/make_cases.py && git diff --exit-code --stat rtl/generated tests/cases'

# Sign-off on the sources
step bench        signoff run signoff/dtmb_fec.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench &
pids=$!

# Kit update views for the levels on the updated kit, and the grade's and the
# derivative's patched copies of the RTL and bench, made once before the lanes
step kit_views    make kit_update
step copies       make patched_copies

# Frozen design through detailed placement, with the stage checks, the proof,
# the floorplan check and the early run. The ECO level's early run takes the
# same placed DEF with the ECO's configuration and the updated kit views.
(
  step flow         make place FLOW_THREADS="$half"
  step eco_early    signoff run signoff/dtmb_fec_eco.toml -j "$half" --early build/flow/dtmb_fec_placed.def --out build/signoff/ci_early_eco &
  step equivalence  make equivalence FLOW_THREADS="$half"
  step floorplan    make check_floorplan
  step early        signoff run signoff/dtmb_fec.toml -j "$half" --early build/flow/dtmb_fec_placed.def --out build/signoff/ci_early
  wait
) &
pids="$pids $!"

# Kit update views against a fresh run and the banned-cell map against the
# committed one. Then the 1.25 GHz grade: its generated design description,
# which the sign-off command reads with the updated kit views, the flow
# through scan stitching with the stage checks, and the early run on the
# stitched DEF.
(
  step kit_update   python3 eco/kit_update.py --out "$log_dir/kit_update"
  step cell_map     sh -c 'python3 eco/make_cell_map.py --out '"$log_dir"'/cell_map.tsv && diff -u eco/cell_map.tsv '"$log_dir"'/cell_map.tsv'
  step grade_design sh -c 'python3 scripts/level_design.py --level 1g25 --out '"$log_dir"'/dtmb_fec_1g25.json && diff -u designs/dtmb_fec_1g25.json '"$log_dir"'/dtmb_fec_1g25.json && signoff run signoff/dtmb_fec_1g25.toml -j 1 --only lock,design --out build/signoff/ci_design_1g25'
  step grade_flow   make LEVEL=1g25 scan_stitch FLOW_THREADS="$half"
  step grade_early  sh -c 'make LEVEL=1g25 stitched_def && signoff run signoff/dtmb_fec_1g25.toml -j '"$half"' --early build/1g25/dtmb_fec_stitched.def --out build/signoff/ci_early_1g25'
) &
pids="$pids $!"

# The compact derivative: its generated design description, the flow through
# detailed placement, the floorplan check against its own outline, and the
# early run on the placed DEF
(
  step compact_design    sh -c 'python3 scripts/level_design.py --level compact --out '"$log_dir"'/dtmb_fec_compact.json && diff -u designs/dtmb_fec_compact.json '"$log_dir"'/dtmb_fec_compact.json && signoff run signoff/dtmb_fec_compact.toml -j 1 --only lock,design --out build/signoff/ci_design_compact'
  step compact_flow      make LEVEL=compact place FLOW_THREADS="$half"
  step compact_floorplan make LEVEL=compact check_floorplan
  step compact_early     signoff run signoff/dtmb_fec_compact.toml -j "$half" --early build/compact/dtmb_fec_placed.def --out build/signoff/ci_early_compact
) &
pids="$pids $!"

# The iteration-monitor ECO: its patches and the ready-in-reset ones applied
# to the frozen RTL and bench, the generated design description, the patched
# copy's bench and coverage, the patched RTL's synthesis and the early run on
# its netlist.
# The spare-cell level has the same synthesized netlist, which holds no
# spare, so its early run sees none; its spare plan is checked on the spare
# database after the spare stage.
(
  step eco2_copies  make eco2_copies
  step eco2_design  sh -c 'python3 scripts/level_design.py --level eco2 --out '"$log_dir"'/dtmb_fec_eco2.json && diff -u designs/dtmb_fec_eco2.json '"$log_dir"'/dtmb_fec_eco2.json && signoff run signoff/dtmb_fec_eco2.toml -j 1 --only lock,design --out build/signoff/ci_design_eco2'
  step eco2_bench   signoff run signoff/dtmb_fec_eco2.toml -j "$half" --only bench,coverage --out build/signoff/ci_bench_eco2
  step eco2_synth   make LEVEL=eco2 synth FLOW_THREADS="$half"
  step eco2_early   signoff run signoff/dtmb_fec_eco2.toml -j "$half" --early build/eco2/synth/dtmb_fec.v --out build/signoff/ci_early_eco2
  step spares_early signoff run signoff/dtmb_fec_spares.toml -j "$half" --early build/eco2/synth/dtmb_fec.v --out build/signoff/ci_early_spares
) &
pids="$pids $!"

# A lane that ends on a signal leaves steps unreported, so it counts as a failure.
lost=0
for pid in $pids; do
  wait "$pid" || lost=$((lost + 1))
done

passed=$(grep -c '^PASS' "$results")
failed=$(( $(grep -c '^FAIL' "$results") + lost ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
