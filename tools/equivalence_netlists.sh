#!/bin/sh
# ---------------------------------------------------------------------------
# equivalence_netlists.sh : eqcheck of the ECO netlist against the frozen one
# ---------------------------------------------------------------------------
set -eu

work=$1
golden=$2
candidate=$3
top=$4

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT; do
  libs="$libs --lib $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs --lib $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs --lib $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs --lib $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs --lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs --lib $lib_dir/fakeram7_64x256.lib --lib $lib_dir/fakeram_256x128.lib"

# Both netlists hold the same scan chains and register names, so registers
# are paired one to one and every input, scan_en included, stays free.
# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$work"
eqcheck in/golden.v in/candidate.v --top "$top" $libs --paired \
  --clock clk_core --clock clk_fab --clock clk_reg \
  --threads "${FLOW_THREADS:-4}" --wall 1800 --report report.json > eqcheck.log 2>&1 \
  || { tail -30 eqcheck.log; exit 1; }
tail -6 eqcheck.log
