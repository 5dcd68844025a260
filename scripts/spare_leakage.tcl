# ---------------------------------------------------------------------------
# spare_leakage.tcl : leakage of the spare cells at TT
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(CHECK_DESIGN)
read_sdc constraints/dtmb_fec_func.sdc

# Leakage is the third figure of each instance's power
set total 0.0
set cells [get_cells -quiet spare_*]
if {![llength $cells]} { error "spare_leakage: no spare cell in $::env(CHECK_DESIGN)" }
foreach inst $cells {
  set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
}
puts [format "spare_leakage: %d cells, %.2f uW of leakage at TT" [llength $cells] [expr {$total * 1e6}]]
