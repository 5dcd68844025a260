# ---------------------------------------------------------------------------
# libraries.tcl : technology, cell and macro views by corner
# ---------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# Physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
if {"SLVT" in $cell_vts} {
  read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef

# Timing views
# Placement reads SS (0.63 V, 100 C) alone. The clock tree and later stages
# set timing_corners before this file, for example {SS FF}, and then every
# library is read once for each corner.
if {![info exists timing_corners]} {
  set timing_corners {SS}
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}

# The macros have a typical view only, which serves every corner. A library
# name may be read only once, so each corner after the first reads a run-time
# copy under its own name, in the flow's views folder.
set macro_views {fakeram7_64x256 fakeram_256x128}
foreach corner $timing_corners {
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $cell_vts {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach view $macro_views {
    if {$corner eq [lindex $timing_corners 0]} {
      read_liberty {*}$corner_option $lib_dir/$view.lib
      continue
    }
    set handle [open $lib_dir/$view.lib]
    set text [read $handle]
    close $handle
    if {![regsub "^library\\($view\\)" $text "library(${view}_$corner)" text]} {
      error "libraries: $view.lib does not start with its library name"
    }
    file mkdir $::env(FLOW_VIEWS)
    set copy $::env(FLOW_VIEWS)/${view}_$corner.lib
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty {*}$corner_option $copy
  }
}

# Wire parasitics for estimates
# The platform leaves M8 and M9 without resistance, which stops drop analysis; the extraction rules' values are
# used instead.
# A level on the updated kit takes its layer RC and rules from kit_views.
set rc_views [expr {$kit_views eq "" ? $platform_dir : $kit_views}]
source $rc_views/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extraction rules of routed wires, one set for every corner
set extraction_rules $rc_views/rcx_patterns.rules

# Cells that repair may not add
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* ICG* SDFL*}

# Cells that the updated kit bans
if {$kit_views ne ""} {
  set handle [open $kit_views/dont_use.txt]
  set banned_patterns [string trim [read $handle]]
  close $handle
  set_dont_use $banned_patterns
}
if {[info exists level_dont_use]} {
  set_dont_use $level_dont_use
}

# Hook of the make include for this stage, where it names one
if {[info exists ::env(FLOW_HOOK)]} {
  source $::env(FLOW_HOOK)
}

# Extraction of routed wires for timing: the hook may give the layout tool's
# own form, and OpenROAD's serves otherwise.
if {[info commands extract_routed_parasitics] eq ""} {
  proc extract_routed_parasitics {rules} {
    extract_parasitics -ext_model_file $rules
  }
}
