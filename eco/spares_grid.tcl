# ---------------------------------------------------------------------------
# spares_grid.tcl : spare-group grid points and group contents
# ---------------------------------------------------------------------------

source flow/settings.tcl
source eco/spares_settings.tcl
source flow/libraries.tcl
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    if {[inside $x $y $box]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Control regions
# ---------------------------------------------------------------------------
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

set control_boxes {}
set unit_cells [dict create]
set lines {}
foreach {unit patterns} $spare_control_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        break
      }
    }
  }
  if {![llength $xs]} { error "spares_grid: no cell of $unit matches $patterns" }
  set low  [expr {(1.0 - $spare_control_share) / 2}]
  set high [expr {1.0 - $low}]
  set reach [expr {$spare_control_pitch / 2}]
  set box [list [expr {max($core_x1, [quantile $xs $low] - $reach)}] [expr {max($core_y1, [quantile $ys $low] - $reach)}] \
                [expr {min($core_x2, [quantile $xs $high] + $reach)}] [expr {min($core_y2, [quantile $ys $high] + $reach)}]]
  lappend control_boxes $box
  dict set unit_cells $unit [list $xs $ys]
  lappend lines [format "region %-16s %8.3f %8.3f %8.3f %8.3f  %5d cells" $unit {*}$box [llength $xs]]
}

# ---------------------------------------------------------------------------
# Skipped areas
# ---------------------------------------------------------------------------
# Macros with their halo, and places without a row (the channel between the
# CM columns and the row pieces dropped beside macros)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
                            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Gcells over capacity at the frozen layout's first global route, widened
set handle [open $::env(SPARES_CONGESTION)]
set report [read $handle]
close $handle
set overflow_boxes {}
foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  lappend overflow_boxes [list [expr {$x1 - $spare_overflow_margin}] [expr {$y1 - $spare_overflow_margin}] \
                               [expr {$x2 + $spare_overflow_margin}] [expr {$y2 + $spare_overflow_margin}]]
}
if {![llength $overflow_boxes]} { error "spares_grid: no overflow gcell in $::env(SPARES_CONGESTION)" }
lappend lines "overflow [llength $overflow_boxes] gcells, widened by $spare_overflow_margin um"

# A point in the widened overflow area goes to the nearest place on the
# border of the box that holds it, until no box holds it.
proc leave_overflow {x y boxes} {
  for {set step 0} {$step < 100} {incr step} {
    set holder {}
    foreach box $boxes {
      if {[inside $x $y $box]} { set holder $box; break }
    }
    if {$holder eq {}} { return [list $x $y] }
    lassign $holder x1 y1 x2 y2
    set best {}
    foreach {cx cy} [list [expr {$x1 - 0.01}] $y [expr {$x2 + 0.01}] $y $x [expr {$y1 - 0.01}] $x [expr {$y2 + 0.01}]] {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    lassign $best distance x y
  }
  error "spares_grid: no way out of the overflow area from $x $y"
}

# ---------------------------------------------------------------------------
# Grid points
# ---------------------------------------------------------------------------
# One lattice of the control pitch, centred in the core. Its points serve
# inside the control regions, and every second point in x and in y serves
# outside them, at twice the pitch.
proc grid_points {x1 y1 x2 y2 pitch stride} {
  set columns [expr {int(($x2 - $x1) / $pitch)}]
  set lines   [expr {int(($y2 - $y1) / $pitch)}]
  set x0 [expr {$x1 + (($x2 - $x1) - $columns * $pitch) / 2 + $pitch / 2}]
  set y0 [expr {$y1 + (($y2 - $y1) - $lines * $pitch) / 2 + $pitch / 2}]
  set points {}
  for {set line 0} {$line < $lines} {incr line $stride} {
    for {set column 0} {$column < $columns} {incr column $stride} {
      lappend points [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $line * $pitch}]]
    }
  }
  return $points
}

set candidates {}
foreach point [grid_points $core_x1 $core_y1 $core_x2 $core_y2 $spare_control_pitch 1] {
  if {[inside_any {*}$point $control_boxes]} { lappend candidates [concat $point control $spare_control_pitch] }
}
foreach point [grid_points $core_x1 $core_y1 $core_x2 $core_y2 $spare_control_pitch 2] {
  if {![inside_any {*}$point $control_boxes]} { lappend candidates [concat $point other $spare_other_pitch] }
}

# Threshold voltage of a group: LVT in the control regions, elsewhere that
# of most cells within half a pitch, counted in bins of 2 um
set vt_bin 2.0
set vt_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(L|R)$} [$master getName] -> vt]} continue
  lassign [$inst getLocation] x y
  dict incr vt_counts [list [expr {int($x / $dbu / $vt_bin)}] [expr {int($y / $dbu / $vt_bin)}] $vt]
}

proc local_vt {x y reach} {
  global vt_counts vt_bin
  set counts [dict create L 0 R 0]
  for {set column [expr {int(($x - $reach) / $vt_bin)}]} {$column <= int(($x + $reach) / $vt_bin)} {incr column} {
    for {set row [expr {int(($y - $reach) / $vt_bin)}]} {$row <= int(($y + $reach) / $vt_bin)} {incr row} {
      foreach vt {L R} {
        if {[dict exists $vt_counts [list $column $row $vt]]} {
          dict incr counts $vt [dict get $vt_counts [list $column $row $vt]]
        }
      }
    }
  }
  return [expr {[dict get $counts R] > [dict get $counts L] ? "R" : "L"}]
}

set group 0
set skipped 0
set moved 0
set points {}
foreach candidate $candidates {
  lassign $candidate x y kind pitch
  if {[inside_any $x $y $macro_boxes]} {
    lappend lines [format "skipped %8.3f %8.3f macro or halo" $x $y]
    incr skipped
    continue
  }
  lassign [leave_overflow $x $y $overflow_boxes] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    lappend lines [format "moved   %8.3f %8.3f to %8.3f %8.3f out of the overflow area" $x $y $new_x $new_y]
    incr moved
  }
  if {![inside_any $new_x $new_y $row_boxes] || [inside_any $new_x $new_y $macro_boxes]} {
    lappend lines [format "skipped %8.3f %8.3f no row" $new_x $new_y]
    incr skipped
    continue
  }
  set vt [expr {$kind eq "control" ? "L" : [local_vt $new_x $new_y [expr {$pitch / 2}]]}]
  set cells {}
  foreach {cell_kind cell count} $spare_group {
    lappend cells "${cell_kind}:${cell}_ASAP7_75t_${vt}:$count"
  }
  foreach tie [list $spare_tie_lo $spare_tie_hi] {
    lassign $tie tie_kind cell
    lappend cells "${tie_kind}:${cell}_ASAP7_75t_${vt}:1"
  }
  lappend points [format "group %03d %8.3f %8.3f %8.3f %8.3f %-7s %4.1f %s  %s" \
                    $group $new_x $new_y $x $y $kind $pitch $vt [join $cells " "]]
  incr group
}

# Reach of the groups: distance (x plus y) from each control cell to the
# nearest group's grid point, as median, 95th percentile and largest
foreach {unit patterns} $spare_control_units {
  lassign [dict get $unit_cells $unit] xs ys
  set distances {}
  foreach cell_x $xs cell_y $ys {
    set nearest {}
    foreach point $points {
      set distance [expr {abs($cell_x - [lindex $point 2]) + abs($cell_y - [lindex $point 3])}]
      if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  lappend lines [format "reach %-16s median %5.1f  95%% %5.1f  largest %5.1f um" $unit \
                   [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int(0.95 * ($count - 1))}]] \
                   [lindex $distances end]]
}

set handle [open $::env(SPARES_GRID) w]
puts $handle [join [concat $lines $points] \n]
close $handle
puts [join $lines \n]
puts "spares_grid: $group groups, $skipped points skipped, $moved moved out of the overflow area"
