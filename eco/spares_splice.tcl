# ---------------------------------------------------------------------------
# spares_splice.tcl : tie-net wires spliced into the spare database
# ---------------------------------------------------------------------------

source flow/settings.tcl
source eco/eco_settings.tcl
set timing_corners $eco_corners
source eco/eco_libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/dtmb_fec_flow.sdc
source flow/stage_reports.tcl
source eco/eco_changes.tcl

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# The scratch session's paths are encoded again, one wire per tie net. Only
# tie nets are touched, and each must be without a wire before.
set handle [open $::env(SPARES_WIRES)]
set lines [split [string trim [read $handle]] \n]
close $handle

set encoder {}
set spliced 0
foreach line $lines {
  switch [lindex $line 0] {
    net {
      if {$encoder ne {}} { $encoder end }
      set net [$block findNet [lindex $line 1]]
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        error "spares_splice: [lindex $line 1] is no tie net of the database"
      }
      if {[$net getWire] ne "NULL"} { error "spares_splice: [$net getName] already has a wire" }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      incr spliced
    }
    path  { $encoder newPath [$tech findLayer [lindex $line 1]] [lindex $line 2] }
    point { $encoder addPoint {*}[lrange $line 1 end] }
    via   { $encoder addTechVia [$tech findVia [lindex $line 1]] }
    rect  { $encoder addRect {*}[lrange $line 1 end] }
    default { error "spares_splice: cannot read '$line'" }
  }
}
if {$encoder ne {}} { $encoder end }

set tie_nets 0
foreach net [$block getNets] {
  if {![string match spare_*_tie_* [$net getName]]} continue
  incr tie_nets
  if {[$net getWire] eq "NULL"} { error "spares_splice: tie net [$net getName] has no wire" }
}
puts "spares_splice: $spliced wires spliced into $tie_nets tie nets"

# Markers of the whole database, counted without routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $reports/spares_splice_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [route_markers $reports/spares_splice_drc.rpt]
if {[llength $markers]} { error "spares_splice: [llength $markers] violations, see $reports/spares_splice_drc.rpt" }
check_placement
global_connect
write_db $::env(FLOW_OUTPUT)
