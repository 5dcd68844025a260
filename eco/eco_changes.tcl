# ---------------------------------------------------------------------------
# eco_changes.tcl : change tracking and routing of changed nets
# ---------------------------------------------------------------------------

proc write_report {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Master, origin and orientation of every cell, and the pins of every signal
# net, as the stage found them
proc record_frozen_state {block} {
  set ::frozen_cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set ::frozen_cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::frozen_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::frozen_nets [$net getName] [net_pins $net]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [$block getDbUnitsPerMicron]
  return [expr {$area / double($unit * $unit)}]
}

proc banned_instances {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# A cell is changed when it is new, or its master, origin or orientation
# differs from the start.
proc cell_change {inst} {
  set name [$inst getName]
  if {![dict exists $::frozen_cells $name]} { return added }
  lassign [dict get $::frozen_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { return resized }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { return moved }
  return ""
}

# ---------------------------------------------------------------------------
# Legalization of changed cells
# ---------------------------------------------------------------------------
# Every unchanged cell is locked while the legalizer runs, and set free
# again afterwards, so that only new and resized cells take new sites.
proc legalize_changed {block max_displacement} {
  set locked {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[cell_change $inst] in {added resized}} {
      incr free
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "legalize_changed: $free cells to legalize, [llength $locked] locked"
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc report_changes {block frozen_area name} {
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set names [$inst getName] 1
    set change [cell_change $inst]
    if {$change ne ""} { dict incr counts $change }
  }
  foreach frozen [dict keys $::frozen_cells] {
    if {![dict exists $names $frozen]} { dict incr counts removed }
  }
  set area [cell_area $block]
  set lines {}
  foreach key {added removed resized moved} {
    lappend lines [format "cells %-8s %8d" $key [dict get $counts $key]]
  }
  lappend lines [format "cell area      %10.1f um2, %+.1f um2 from the start" $area [expr {$area - $frozen_area}]]
  write_report $::env(FLOW_REPORTS)/${name}_changes.rpt $lines
  puts [join [lmap line $lines { string cat "$name: " $line }] \n]
}

# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------
# Shapes of a master's pin, for comparing the pins of two masters
proc pin_shapes {master pin} {
  set key [$master getName]/$pin
  if {![info exists ::pin_shape_cache($key)]} {
    set shapes {}
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set ::pin_shape_cache($key) [lsort $shapes]
  }
  return $::pin_shape_cache($key)
}

proc changed_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::frozen_nets $name] || [dict get $::frozen_nets $name] ne [net_pins $net]} {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set change [cell_change $inst]
      if {$change eq ""} continue
      set pin [[$iterm getMTerm] getName]
      set frozen_master [$::db findMaster [lindex [dict get $::frozen_cells [$inst getName]] 0]]
      lassign [dict get $::frozen_cells [$inst getName]] master location orient
      if {$change eq "resized" && [$inst getLocation] eq $location && [$inst getOrient] eq $orient
          && [pin_shapes $frozen_master $pin] eq [pin_shapes [$inst getMaster] $pin]} continue
      lappend nets $net
      break
    }
  }
  return $nets
}

# ---------------------------------------------------------------------------
# Detailed routing of changed nets
# ---------------------------------------------------------------------------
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

# Nets that kept their wires are left as they are; the router draws the
# nets without wires along their global routes. Markers that a call leaves
# are cleared by spreading the cells at them before the next call.
proc route_changed_nets {block bottom_layer top_layer report} {
  for {set call 1} {$call <= $::eco_route_calls} {incr call} {
    detailed_route \
      -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer \
      -output_drc $report \
      -verbose 1
    set markers [route_markers $report]
    puts "route_changed_nets: call $call left [llength $markers] markers"
    if {![llength $markers] || $call == $::eco_route_calls} break
    spread_cells_at $block $markers 0.3
  }
}
