# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of dtmb_fec at the slow corner
# ---------------------------------------------------------------------------

lassign $argv out_dir threads top
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# Level settings: thresholds, kit views, constraints and cells kept out
source flow/settings.tcl

# Libraries, slow corner
# The first file sets the units (ps, fF), and the macros' views, which are in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt $cell_vts {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]

# Cells kept out
# DFFHQx4 has no scan twin, and layout swaps each DFFHQN for an SDFH of the same drive. Scan cells, clock gates
# and latches come only from the RTL or from layout.
# A level on the updated kit also keeps out the banned cells, and may name more.
set dont_use {DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*}
if {$kit_views ne ""} {
  set handle [open $kit_views/dont_use.txt]
  lappend dont_use {*}[string trim [read $handle]]
  close $handle
}
if {[info exists level_dont_use]} {
  lappend dont_use {*}$level_dont_use
}
set_dont_use $dont_use

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
link_design $top

# The clock gates are instantiated cells, kept even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Functional constraints: the scan controls are held off, so the reset bypass of scan mode is no path here.
read_sdc -read_dir constraints -read_dir /opt/signoff ${mode_sdc}_func.sdc

synthesize -effort medium -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/dtmb_fec.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_results

# Cells by unit, from the instance paths of the flat netlist
set counts {}
set handle [open $out_dir/dtmb_fec.v]
while {[gets $handle line] >= 0} {
  if {![regexp {^  [A-Za-z]\w* \\?(\S+) +\($} $line -> name]} continue
  set path [split $name .]
  set unit [expr {[llength $path] == 1 ? "(top)" : [lindex $path 0]}]
  if {$unit eq "u_decoder" && [llength $path] > 2} { set unit [join [lrange $path 0 1] .] }
  dict incr counts $unit
}
close $handle

set handle [open $out_dir/cell_count.rpt w]
set total 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $handle [format "%-28s %7d" $unit $count]
  incr total $count
}
puts $handle [format "%-28s %7d" total $total]
close $handle
