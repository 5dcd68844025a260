# ---------------------------------------------------------------------------
# spares_place.tcl : spare groups placed into free sites
# ---------------------------------------------------------------------------

source flow/settings.tcl
source eco/eco_settings.tcl
source eco/spares_settings.tcl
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
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# Fillers go, and every start cell, tap and macro is locked, so that no
# later step moves one.
record_frozen_state $block
set start_area [cell_area $block]
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} { lappend fillers [list [$inst getName] [$inst getLocation]] }
}
remove_fillers
write_report $reports/spares_fillers_start.rpt [lmap filler $fillers { join $filler " " }]
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "spares_place: [llength $fillers] fillers removed, $locked cells locked"

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
# Each row keeps its free site ranges, as {first last} site indices.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  set spacing [$row getSpacing]
  set count   [$row getSiteCount]
  lappend rows [dict create row $row x0 $x0 y0 $y0 spacing $spacing count $count \
                  height [[$row getSite] getHeight] orient [$row getOrient] taken {}]
}
set rows [lsort -integer -command {apply {{a b} { expr {[dict get $a y0] - [dict get $b y0]} }}} $rows]

# Taken sites, by row
set by_y [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend by_y [dict get [lindex $rows $index] y0] $index
}
set row_base   [dict get [lindex $rows 0] y0]
set row_height [dict get [lindex $rows 0] height]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set y [expr {$row_base + max(0, ([$box yMin] - $row_base) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $by_y $y]} continue
    foreach index [dict get $by_y $y] {
      set row [lindex $rows $index]
      set x0 [dict get $row x0]
      set spacing [dict get $row spacing]
      set first [expr {max(0, ([$box xMin] - $x0) / $spacing)}]
      set last  [expr {min([dict get $row count], ([$box xMax] - $x0 + $spacing - 1) / $spacing) - 1}]
      if {$last < $first} continue
      dict lappend taken $index [list $first $last]
    }
  }
}

proc free_ranges {count ranges} {
  set free {}
  set next 0
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range first last
    if {$first > $next} { lappend free [list $next [expr {$first - 1}]] }
    set next [expr {max($next, $last + 1)}]
  }
  if {$next < $count} { lappend free [list $next [expr {$count - 1}]] }
  return $free
}

# Existing M2 wire, by row and M2 track. A cell's pins are reached through
# M2, and the flip-flop, XOR2 and XNOR2 carry M2 shapes of their own, so a
# cell takes only sites where no M2 wire crosses its row. The flip-flop is
# too wide to find such sites within half the pitch in the register file,
# so it needs only its own tracks clear (spare_track_kinds). Track k of a
# row has its centre 9 + 36 k dbu above the row's edge, and a shape holds
# every track whose wire it overlaps.
set track_pitch 36
set track_reach 18
proc shape_tracks {low high} {
  global track_pitch track_reach
  set tracks {}
  for {set track 0} {$track < 8} {incr track} {
    set centre [expr {9 + $track * $track_pitch}]
    if {$low < $centre + $track_reach && $high > $centre - $track_reach} { lappend tracks $track }
  }
  return $tracks
}

set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set covered 0
set covered_sites [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {![string match {VIA12*} [[$shape getTechVia] getName]] && ![string match {VIA23*} [[$shape getTechVia] getName]]} continue
    } elseif {[[$shape getTechLayer] getName] ne "M2"} {
      continue
    }
    set x1 [expr {[$shape xMin] - $spare_wire_clearance}]
    set x2 [expr {[$shape xMax] + $spare_wire_clearance}]
    set y [expr {$row_base + max(0, ([$shape yMin] - $row_base) / $row_height) * $row_height}]
    for {} {$y < [$shape yMax]} {incr y $row_height} {
      if {![dict exists $by_y $y]} continue
      set tracks [shape_tracks [expr {[$shape yMin] - $y}] [expr {[$shape yMax] - $y}]]
      foreach index [dict get $by_y $y] {
        set row [lindex $rows $index]
        set x0 [dict get $row x0]
        set spacing [dict get $row spacing]
        set first [expr {max(0, ($x1 - $x0) / $spacing)}]
        set last  [expr {min([dict get $row count], ($x2 - $x0 + $spacing - 1) / $spacing) - 1}]
        if {$last < $first} continue
        foreach track $tracks {
          dict lappend covered_sites "$index $track" [list $first $last]
        }
        incr covered
      }
    }
  }
}
puts "spares_place: $covered row pieces under M2 wire"

for {set index 0} {$index < [llength $rows]} {incr index} {
  set ranges [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  lset rows $index [dict replace [lindex $rows $index] free [free_ranges [dict get [lindex $rows $index] count] $ranges]]
}

# M2 tracks that a master's own shapes hold in a row of ORIENT
proc master_tracks {master orient} {
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set tracks {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
    set low  [$box yMin]
    set high [$box yMax]
    if {$orient in {MX FS}} { lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high }
    lappend tracks {*}[shape_tracks $low $high]
  }
  return [lsort -integer -unique $tracks]
}

# Free ranges of a row less the sites whose TRACKS hold M2 wire
proc clear_ranges {index tracks} {
  global rows covered_sites
  set blocked {}
  foreach track $tracks {
    if {[dict exists $covered_sites "$index $track"]} { lappend blocked {*}[dict get $covered_sites "$index $track"] }
  }
  set free [dict get [lindex $rows $index] free]
  if {![llength $blocked]} { return $free }
  set ranges {}
  set blocked [lsort -integer -index 0 $blocked]
  foreach range $free {
    lassign $range first last
    set next $first
    foreach block $blocked {
      lassign $block low high
      if {$high < $next || $low > $last} continue
      if {$low > $next} { lappend ranges [list $next [expr {$low - 1}]] }
      set next [expr {max($next, $high + 1)}]
    }
    if {$next <= $last} { lappend ranges [list $next $last] }
  }
  return $ranges
}

# Nearest free range of WIDTH sites to (x, y), in dbu, for a unit whose
# masters need only their own tracks clear (a list, empty for none): row
# index, first
# site and cost. The cost is the farthest reach of the cell's edges in x or
# y, so a group fills a square about its point. Rows are visited outwards
# from y, and the search ends once the row distance alone exceeds the best
# cost.
proc nearest_sites {x y width m2_masters} {
  global rows by_y row_base row_height spare_search_rows
  set centre [expr {max(0, ($y - $row_base) / $row_height)}]
  set best {}
  for {set step 0} {$step <= $spare_search_rows} {incr step} {
    set near_y [expr {$row_base + ($centre + $step) * $row_height}]
    set far_y  [expr {$row_base + ($centre - $step) * $row_height}]
    set reach [expr {min(abs($near_y - $y), abs($far_y + $row_height - $y))}]
    if {$best ne {} && $reach >= [lindex $best 2]} break
    set indices {}
    foreach row_y [lsort -unique [list $near_y $far_y]] {
      if {[dict exists $by_y $row_y]} { lappend indices {*}[dict get $by_y $row_y] }
    }
    foreach index $indices {
      set row [lindex $rows $index]
      set row_y [dict get $row y0]
      set row_reach [expr {max(abs($row_y - $y), abs($row_y + $row_height - $y))}]
      set x0 [dict get $row x0]
      set spacing [dict get $row spacing]
      set want [expr {round(double($x - $x0) / $spacing - $width / 2.0)}]
      if {[llength $m2_masters]} {
        set tracks {}
        foreach master $m2_masters {
          lappend tracks {*}[master_tracks $master [dict get $row orient]]
        }
        set ranges [clear_ranges $index [lsort -integer -unique $tracks]]
      } else {
        set ranges [clear_ranges $index {0 1 2 3 4 5 6 7}]
      }
      foreach range $ranges {
        lassign $range first last
        if {$last - $first + 1 < $width} continue
        set site [expr {min(max($want, $first), $last - $width + 1)}]
        set left  [expr {$x0 + $site * $spacing}]
        set right [expr {$left + $width * $spacing}]
        set cost  [expr {max(abs($left - $x), abs($right - $x), $row_reach)}]
        if {$best eq {} || $cost < [lindex $best 2]} { set best [list $index $site $cost] }
      }
    }
  }
  return $best
}

proc take_sites {index site width} {
  global rows
  set row [lindex $rows $index]
  set ranges {}
  foreach range [dict get $row free] {
    lassign $range first last
    if {$site > $last || $site + $width - 1 < $first} {
      lappend ranges $range
      continue
    }
    if {$site > $first} { lappend ranges [list $first [expr {$site - 1}]] }
    if {$site + $width - 1 < $last} { lappend ranges [list [expr {$site + $width}] $last] }
  }
  lset rows $index [dict replace $row free $ranges]
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# A unit is one cell, or a tie cell with the cell that it abuts on its
# right. The flip-flops go first, then the tie pairs, then the rest, each
# wide first and each to the free sites nearest the grid point.
# A group with a cell centre more than half its pitch from the grid point,
# in x or in y, stops the step.
proc master_sites {master spacing} {
  return [expr {([$master getWidth] + $spacing - 1) / $spacing}]
}

set handle [open $::env(SPARES_GRID)]
set grid_lines [split [string trim [read $handle]] \n]
close $handle

set tie_kinds [list [lindex $spare_tie_lo 0] [lindex $spare_tie_hi 0]]
set placed_lines {}
set groups 0
set spare_cells 0
foreach line $grid_lines {
  if {[lindex $line 0] ne "group"} continue
  lassign $line - group x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set spacing [dict get [lindex $rows 0] spacing]

  # Cells of the group, by name
  set cells {}
  set ties {}
  foreach entry [lrange $line 9 end] {
    lassign [split $entry :] kind cell count
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares_place: no master $cell" }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_${kind}_$index
      if {$kind in $tie_kinds} {
        dict set ties $kind $name
      }
      dict set cells $name [list $kind $master]
    }
  }
  set partners {}
  set pairs {}
  foreach tie [list $spare_tie_lo $spare_tie_hi] {
    lassign $tie tie_kind - partner_kind
    set partner spare_${group}_${partner_kind}_0
    lappend pairs [list [dict get $ties $tie_kind] $partner]
    lappend partners $partner [dict get $ties $tie_kind]
  }
  set clear_singles {}
  set singles {}
  dict for {name cell} $cells {
    if {$name in $partners} continue
    set entry [list [master_sites [lindex $cell 1] $spacing] $name]
    if {[lindex $cell 0] in $spare_track_kinds} { lappend clear_singles $entry } else { lappend singles $entry }
  }
  set units {}
  foreach single [lsort -integer -decreasing -index 0 $clear_singles] {
    lappend units [list [lindex $single 1]]
  }
  lappend units {*}$pairs
  foreach single [lsort -integer -decreasing -index 0 $singles] {
    lappend units [list [lindex $single 1]]
  }

  foreach unit $units {
    set width 0
    set m2_masters {}
    foreach name $unit {
      set master [lindex [dict get $cells $name] 1]
      incr width [master_sites $master $spacing]
      if {[lindex [dict get $cells $name] 0] in $spare_track_kinds} { lappend m2_masters $master }
    }
    set found [nearest_sites $x $y $width $m2_masters]
    if {$found eq {}} { error "spares_place: group $group finds no $width free sites near its grid point" }
    lassign $found index site cost
    take_sites $index $site $width
    set row [lindex $rows $index]
    foreach name $unit {
      set master [lindex [dict get $cells $name] 1]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $row orient]
      $inst setLocation [expr {[dict get $row x0] + $site * [dict get $row spacing]}] [dict get $row y0]
      $inst setPlacementStatus FIRM
      incr site [master_sites $master [dict get $row spacing]]
      incr spare_cells
    }
  }

  # Tie nets: every input to tie_lo, or to tie_hi for the high kinds
  set tie_nets [dict create]
  foreach level {tie_lo tie_hi} tie [list $spare_tie_lo $spare_tie_hi] {
    set net [odb::dbNet_create $block spare_${group}_$level]
    $net setSigType SIGNAL
    dict set tie_nets $level $net
    foreach iterm [[$block findInst [dict get $ties [lindex $tie 0]]] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} { $iterm connect $net }
    }
  }
  dict for {name cell} $cells {
    lassign $cell kind master
    if {$kind in $tie_kinds} continue
    set tie [expr {$kind in $spare_high_kinds ? "tie_hi" : "tie_lo"}]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      $iterm connect [dict get $tie_nets $tie]
    }
  }
  dict for {kind net} $tie_nets {
    $net setDoNotTouch 1
  }
  foreach name [dict keys $cells] {
    [$block findInst $name] setDoNotTouch 1
  }

  # Group box and reach from the grid point
  set x1 {}
  foreach name [dict keys $cells] {
    set box [[$block findInst $name] getBBox]
    if {$x1 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set reach 0
  foreach name [dict keys $cells] {
    set box [[$block findInst $name] getBBox]
    set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2.0 - $x), abs(([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
  set reach [expr {$reach / $dbu}]
  if {$reach > [lindex $line 7] / 2} { error "spares_place: group $group has a cell centre $reach um from its grid point, over half its pitch" }
  lappend placed_lines [format "group %s  %d cells  box %.3f %.3f %.3f %.3f  centres within %.3f um" $group [dict size $cells] \
                          [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                          [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $reach]
  incr groups
}
global_connect
write_report $reports/spares_groups.rpt $placed_lines

# Registers without a clock: the spare flip-flops and nothing else
with_output_to_variable text { check_setup -verbose -no_clock }
set unclocked {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^(Warning|Error|\[)} $name]} continue
  lappend unclocked $name
}
set spare_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_dff_*]]
if {[llength $unclocked] != $spare_flops || [llength [lsearch -all -not -glob $unclocked spare_*_dff_*/CLK]]} {
  error "spares_place: unclocked register pins [llength $unclocked], spare flip-flops $spare_flops, first [lrange $unclocked 0 4]"
}
puts "spares_place: [llength $unclocked] register clock pins without a clock, all of spare flip-flops"
puts [join $placed_lines \n]
puts "spares_place: $groups groups, $spare_cells cells"

check_placement
estimate_parasitics -placement
report_changes $block $start_area spares_place
write_db $::env(FLOW_OUTPUT)
