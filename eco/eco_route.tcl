# ---------------------------------------------------------------------------
# eco_route.tcl : detailed routes of the changed nets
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

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Nets that kept their wires are left as they are; the router draws the
# nets without wires along their global routes.
proc route_markers {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set boxes [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  return [lmap {all x1 y1 x2 y2} $boxes { list $x1 $y1 $x2 $y2 }]
}

# A marker that a further call does not clear sits between pins of
# abutting cells. Those cells get one free site on each side, are legalized
# with every other cell locked, and their nets are routed again.
proc spread_cells_at {block boxes reach} {
  set unit [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign [lmap value $marker { expr {round($value * $unit)} }] x1 y1 x2 y2
      set margin [expr {round($reach * $unit)}]
      if {[$box xMax] > $x1 - $margin && [$box xMin] < $x2 + $margin
          && [$box yMax] > $y1 && [$box yMin] < $y2} {
        lappend cells $inst
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set_placement_padding -instances [lmap inst $cells { $inst getName }] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [lmap inst $cells { $inst getName }] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "eco_route: [llength $cells] cells spread at [llength $boxes] markers: [lmap inst $cells { $inst getName }]"
}

set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
for {set call 1} {$call <= $eco_route_calls} {incr call} {
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt \
    -verbose 1
  set markers [route_markers $reports/eco_route_drc.rpt]
  puts "eco_route: call $call left [llength $markers] markers"
  if {![llength $markers] || $call == $eco_route_calls} break
  if {$call == 1} {
    global_route
  }
  spread_cells_at $block $markers 0.3
}
check_placement

# Timing on extracted wires with the updated rules
extract_parasitics -ext_model_file $extraction_rules -for_timing
check_endpoints
report_stage eco_route

write_db $::env(FLOW_OUTPUT)
