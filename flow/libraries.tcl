# ---------------------------------------------------------------------------
# libraries.tcl : technology, cell and macro views at the slow corner
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef

# Timing views, SS 0.63 V 100 C
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Wire parasitics for estimates
# The platform leaves M8 and M9 without resistance, which stops drop analysis; the extraction rules' values are
# used instead.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells that repair may not add
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* ICG* SDFL*}

# Hook of the make include for this stage, where it names one
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}
