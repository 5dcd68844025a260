#!/bin/sh
# ---------------------------------------------------------------------------
# equivalence.sh : eqcheck of a layout netlist against the RTL
# ---------------------------------------------------------------------------
set -eu

work=$1
netlist=$2
stages=$3
top=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real build folder with the inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT; do
  libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib"

# Reference from the RTL, without the scan outputs that only layout drives
gatesyn ref --top "$top" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@" > "$work/ref.log" 2>&1

# The same port comes off a copy of the netlist, where it becomes a wire.
python3 - "$netlist" "$work/net/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(');')
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:header_end])
body = re.sub(r'\boutput\s+(\[7:0\]\s+)scan_out\s*;', r'wire \1scan_out;', text[header_end:])
open(sys.argv[2], 'w').write(header + body)
PYTHON

quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_fab', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
report_json: 'report.json'
threads: ${FLOW_THREADS:-4}
budget_wall_s: 900
YAML

# Only exit 0 is a proof; 2 (no answer) fails like 1.
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
tail -5 eqcheck.log
