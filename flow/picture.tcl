# ---------------------------------------------------------------------------
# picture.tcl : layout picture from a DEF, for the open viewer
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set flavours [expr {[info exists ::env(FLOW_FLAVOURS)] ? $::env(FLOW_FLAVOURS) : {L R}}]
foreach flavour $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(FLOW_DEF)

# Cells, macros and pins, without the supply grid
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(FLOW_PICTURE)
