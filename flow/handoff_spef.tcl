# ---------------------------------------------------------------------------
# handoff_spef.tcl : parasitics of the routed database for the hand-off
# ---------------------------------------------------------------------------

# The hand-off's parasitics are extracted as sign-off extracts them: OpenROAD
# on the final DEF, with the cut layers' resistance of the platform's layer
# RC. The layout tool's own extraction differs from it net by net, by up to
# 10 ps of hold at pass_in[0].
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set_thread_count $::env(FLOW_THREADS)

read_lef $lef_dir/asap7_tech_1x_201209.lef
set flavours [expr {[info exists ::env(FLOW_FLAVOURS)] ? $::env(FLOW_FLAVOURS) : {L R}}]
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name {fakeram7_64x256 fakeram_256x128} {
  read_lef $lef_dir/$name.lef
}
read_def $::env(FLOW_DEF)

# Via resistance, given in kohm by the platform
set handle [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $handle
if {$vias == 0} {
  error "handoff_spef: no via resistance in $platform_dir/setRC.tcl"
}

# One set of rules serves every corner, so each corner's file holds the same
# extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RULES)
foreach corner $::env(FLOW_CORNERS) {
  write_spef $::env(FLOW_OUTPUT)/dtmb_fec_$corner.spef
}
puts "handoff_spef: $vias via layers, rules $::env(FLOW_RULES), corners $::env(FLOW_CORNERS)"
