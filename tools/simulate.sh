#!/bin/sh
# ---------------------------------------------------------------------------
# simulate.sh : Poppy run of a check bench
# ---------------------------------------------------------------------------
set -eu

work=$1
top=$2
shift 2
mkdir -p "$work"
work=$(realpath "$work")

# The kit ships RVT models only. LVT and SLVT copies differ in the name
# alone, and leave out the primitives that the RVT files already define.
cells=""
if [ "${1:-}" = "--cells" ]; then
  shift
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  rm -rf "$work/cells"
  mkdir -p "$work/cells"
  for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit/empty.v"; do
    base=$(basename "$file" .v)
    cp "$file" "$work/cells/$base.v"
    for vt in L SL; do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$file" \
        > "$work/cells/${base}_$vt.v"
    done
  done
  cells=$(ls "$work"/cells/*.v)
fi

# Four states from X, zero delay, one thread so that runs repeat
status=0
timeout 1500 poppy sim -nospecify --threads 1 --seed 1 --top "$top" $cells "$@" > "$work/sim.log" 2>&1 || status=$?
grep -v 'warning' "$work/sim.log" | tail -20 || true

if [ "$status" -ne 0 ]; then
  echo "simulate: poppy ended with status $status, log in $work/sim.log"
  exit 1
fi
if ! grep -qE '^[a-z_]+: PASS' "$work/sim.log" || grep -qE ': FAIL' "$work/sim.log"; then
  echo "simulate: no PASS line from $top, log in $work/sim.log"
  exit 1
fi
