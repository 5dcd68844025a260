# ---------------------------------------------------------------------------
# eco_map.tcl : banned cells mapped and repaired at global route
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

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Frozen state
# ---------------------------------------------------------------------------
record_frozen_state $block

remove_fillers
set frozen_area [cell_area $block]

# The frozen cells on global routes with the updated RC, for comparison
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/eco_start_congestion.rpt
estimate_parasitics -global_routing
report_stage eco_start

# ---------------------------------------------------------------------------
# Cell map
# ---------------------------------------------------------------------------
# One row per banned function: kind (size or decomposition) and the cells
# that replace it, as "OUT = CELL(PIN=SOURCE, ...)" statements. Y is the
# banned cell's output, n1 to n3 are new inner nets, and every other source
# is one of the banned cell's inputs.
set cell_rows [dict create]
set handle [open $cell_map]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "banned\t*" $line]} continue
  lassign [split $line \t] banned kind count statements
  set stages {}
  foreach statement [split $statements ";"] {
    if {![regexp {^\s*(\w+)\s*=\s*(\w+)\((.*)\)\s*$} $statement -> output cell connections]} {
      error "eco_map: $cell_map: cannot read '$statement' of $banned"
    }
    set pins {}
    foreach connection [split $connections ,] {
      if {![regexp {^\s*(\w+)\s*=\s*(\w+)\s*$} $connection -> pin source]} {
        error "eco_map: $cell_map: cannot read '$connection' of $banned"
      }
      lappend pins $pin $source
    }
    lappend stages [list $output $cell $pins]
  }
  if {[llength $stages] != $count} {
    error "eco_map: $cell_map: $banned names $count cells and gives [llength $stages]"
  }
  dict set cell_rows $banned [list $kind $stages]
}
close $handle
puts "eco_map: [dict size $cell_rows] banned functions in $cell_map"

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
proc new_master {cell flavour} {
  set name ${cell}$::eco_cell_suffix$flavour
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "eco_map: no master $name" }
  return $master
}

# Replaces one banned instance by the cells of its decomposition, all placed
# at its origin for the legalizer to spread.
proc decompose {inst stages flavour} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco_map: $name/[[$iterm getMTerm] getName] is not connected" }
    dict set nets [[$iterm getMTerm] getName] $net
  }
  foreach stage $stages {
    set output [lindex $stage 0]
    if {$output ne "Y"} {
      dict set nets $output [odb::dbNet_create $::block ${name}_eco_$output]
    }
  }
  odb::dbInst_destroy $inst

  set index 0
  foreach stage $stages {
    lassign $stage output cell pins
    incr index
    set part [odb::dbInst_create $::block [new_master $cell $flavour] ${name}_eco_$index]
    $part setOrient $orient
    $part setLocation {*}$location
    $part setPlacementStatus PLACED
    [$part findITerm Y] connect [dict get $nets $output]
    foreach {pin source} $pins {
      [$part findITerm $pin] connect [dict get $nets $source]
    }
  }
  return $index
}

set banned_insts {}
foreach inst [$block getInsts] {
  if {[regexp "^(\\w+)$eco_cell_suffix\(R|L|SL\)\$" [[$inst getMaster] getName] -> base flavour]
      && [dict exists $cell_rows $base]} {
    lappend banned_insts $inst
  }
}

set mapped [dict create]
foreach inst $banned_insts {
  regexp "^(\\w+)$eco_cell_suffix\(R|L|SL\)\$" [[$inst getMaster] getName] -> base flavour
  lassign [dict get $cell_rows $base] kind stages
  dict incr mapped "$base $flavour $kind"

  # A size keeps the pins by name, so the master is swapped in place.
  if {$kind eq "size"} {
    lassign [lindex $stages 0] output cell pins
    set same_names 1
    foreach {pin source} $pins {
      if {$pin ne $source} { set same_names 0 }
    }
    if {$same_names && [$inst swapMaster [new_master $cell $flavour]]} continue
  }
  decompose $inst $stages $flavour
}

set lines [list [format "%-14s %-6s %-14s %7s" banned flavour kind cells]]
foreach key [lsort [dict keys $mapped]] {
  lappend lines [format "%-14s %-6s %-14s %7d" {*}$key [dict get $mapped $key]]
}
lappend lines [format "%-36s %7d" total [llength $banned_insts]]
write_report $reports/eco_cell_map.rpt $lines
puts "eco_map: mapped [llength $banned_insts] banned instances, see $reports/eco_cell_map.rpt"

set left [banned_instances $block $banned_patterns]
if {[llength $left]} {
  error "eco_map: [llength $left] banned instances left, first [lrange $left 0 4]"
}

# ---------------------------------------------------------------------------
# Legalization and timing at global route
# ---------------------------------------------------------------------------
legalize_changed $block $eco_max_displacement
global_connect

global_route -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -global_routing
report_stage eco_mapped
report_changes $block $frozen_area eco_mapped

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
legalize_changed $block $eco_max_displacement
global_route -end_incremental -congestion_report_file $reports/eco_congestion_incremental.rpt
check_placement
global_connect

estimate_parasitics -global_routing
check_endpoints
report_stage eco_repaired
report_changes $block $frozen_area eco_repaired

set left [banned_instances $block $banned_patterns]
if {[llength $left]} {
  error "eco_map: repair added [llength $left] banned instances, first [lrange $left 0 4]"
}

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------
# Every net with a new, moved or resized pin loses its wires, and the
# detailed router draws it again. A resized cell whose pin has the same
# shapes in both masters keeps that pin's wires.
set rerouted [changed_nets $block]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_map: wires removed from [llength $rerouted] nets"

write_db $::env(FLOW_OUTPUT)
write_def [file rootname $::env(FLOW_OUTPUT)].def
