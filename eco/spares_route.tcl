# ---------------------------------------------------------------------------
# spares_route.tcl : tie nets routed in a scratch session
# ---------------------------------------------------------------------------

source flow/settings.tcl
source eco/eco_settings.tcl
set timing_corners $eco_corners
source eco/eco_libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc constraints/dtmb_fec_flow.sdc
source eco/eco_changes.tcl

set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Existing wires held as special wiring
# ---------------------------------------------------------------------------
# The router moves routed neighbours even when they are fixed or
# dont_touch. Here every net but the tie nets becomes special, with its
# wire copied shape by shape, so the router sees it as fixed metal and
# routes the tie nets alone. This database is never written back.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set tie_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { error "spares_route: net [$net getName] has a via that is not the technology's" }
        set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        odb::dbSBox_create $swire $via $origin_x $origin_y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "spares_route: $held nets held as special wiring, [llength $tie_nets] tie nets to route"

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
global_route -congestion_report_file $reports/spares_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/spares_route_drc.rpt -no_timing -verbose 1
set markers [route_markers $reports/spares_route_drc.rpt]
if {[llength $markers]} { error "spares_route: [llength $markers] violations left, see $reports/spares_route_drc.rpt" }

# ---------------------------------------------------------------------------
# Tie wires
# ---------------------------------------------------------------------------
# Each wire is written as paths of points, vias and rectangles, in the
# order of its decoder, for the splice step. Decoder codes: 0 path,
# 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension,
# 6 block via, 7 technology via, 8 rectangle, 9 and 10 pin, 11 rule, 12 end.
set decoder [odb::dbWireDecoder]
set lines {}
foreach net $tie_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "spares_route: tie net [$net getName] has no wire" }
  lappend lines "net [$net getName]"
  $decoder begin $wire
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 - 1 - 2 {
        lappend lines "path [[$decoder getLayer] getName] [$decoder getWireType]"
      }
      3 { error "spares_route: tie net [$net getName] has a virtual wire" }
      4 { lappend lines "point [$decoder getPoint]" }
      5 { lappend lines "point [$decoder getPoint_ext]" }
      6 { error "spares_route: tie net [$net getName] has a block via" }
      7 { lappend lines "via [[$decoder getTechVia] getName]" }
      8 { lappend lines "rect [$decoder getRect]" }
      9 - 10 - 11 {}
      default { error "spares_route: tie net [$net getName] has decoder code $code" }
    }
  }
}
set handle [open $::env(SPARES_WIRES) w]
puts $handle [join $lines \n]
close $handle
puts "spares_route: [llength $tie_nets] tie nets routed, [llength $lines] lines written"
write_db $::env(FLOW_OUTPUT)
