# ---------------------------------------------------------------------------
# eco_libraries.tcl : installed views with the kit update applied
# ---------------------------------------------------------------------------

source flow/libraries.tcl

# Updated layer RC and extraction rules, written by eco/kit_update.py
set kit_update $::env(KIT_UPDATE)
source $kit_update/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set extraction_rules $kit_update/rcx_patterns.rules

# Estimates from the updated rules, where the make include names a way
if {[info exists ::env(ECO_ESTIMATES)]} {
  source $::env(ECO_ESTIMATES)
}

# Banned cells
set handle [open $kit_update/dont_use.txt]
set banned_patterns [string trim [read $handle]]
close $handle

# The flow reads no SLVT library, so the SLVT patterns match nothing here.
foreach pattern $banned_patterns {
  if {[llength [get_lib_cells -quiet $pattern]]} {
    set_dont_use $pattern
  }
}
