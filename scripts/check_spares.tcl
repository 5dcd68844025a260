# ---------------------------------------------------------------------------
# check_spares.tcl : spare database against the spare plan
# ---------------------------------------------------------------------------

source flow/settings.tcl
source eco/spares_settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(CHECK_DESIGN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
# The control regions come from the grid file; the grid points are found
# again here from the pitches, the core, the macros and the rows.
set handle [open $::env(CHECK_GRID)]
set regions {}
set groups [dict create]
foreach line [split [read $handle] \n] {
  switch [lindex $line 0] {
    region { lappend regions [lrange $line 2 5] }
    group  { dict set groups [lindex $line 1] [lrange $line 2 5] }
  }
}
close $handle
if {![llength $regions]} { fault "plan: no control region in $::env(CHECK_GRID)" }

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

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                       [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ---------------------------------------------------------------------------
# Spare cells by group
# ---------------------------------------------------------------------------
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
  dict lappend members $group $inst
}

# Wanted count of each kind and its cell, without the threshold suffix
set mix [dict create]
foreach {kind cell count} $spare_group {
  dict set mix $kind [list $cell $count]
}
foreach tie [list $spare_tie_lo $spare_tie_hi] {
  dict set mix [lindex $tie 0] [list [lindex $tie 1] 1]
}

# ---------------------------------------------------------------------------
# Grid points
# ---------------------------------------------------------------------------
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

set wanted {}
foreach point [grid_points [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $spare_control_pitch 1] {
  if {[inside_any {*}$point $regions]} { lappend wanted [concat $point $spare_control_pitch] }
}
foreach point [grid_points [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $spare_control_pitch 2] {
  if {![inside_any {*}$point $regions]} { lappend wanted [concat $point $spare_other_pitch] }
}

# Each point outside the macros, halos and rowless areas has a group whose
# every cell has its centre within half the pitch of it, in x and in y. A point in the widened
# overflow area is held to its group's place outside that area, which must
# lie within the widening of the point.
set served 0
set skipped 0
set used {}
foreach point $wanted {
  lassign $point x y pitch
  if {[inside_any $x $y $macros] || ![inside_any $x $y $rows]} {
    incr skipped
    continue
  }
  set found {}
  dict for {group place} $groups {
    lassign $place - - grid_x grid_y
    if {abs($grid_x - $x) < 0.001 && abs($grid_y - $y) < 0.001} { set found $group }
  }
  if {$found eq {} || ![dict exists $members $found]} {
    fault [format "grid: point %.3f %.3f has no group" $x $y]
    continue
  }
  lappend used $found
  lassign [dict get $groups $found] group_x group_y
  if {abs($group_x - $x) + abs($group_y - $y) > 2 * $spare_overflow_margin + 1.0} {
    fault [format "grid: group %s stands %.2f um from its point" $found [expr {abs($group_x - $x) + abs($group_y - $y)}]]
  }
  foreach inst [dict get $members $found] {
    set box [$inst getBBox]
    set reach [expr {max(abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - $group_x), \
                         abs(([um [$box yMin]] + [um [$box yMax]]) / 2 - $group_y))}]
    if {$reach > $pitch / 2} {
      fault [format "grid: %s has its centre %.2f um from its grid point, over half the pitch %.1f" [$inst getName] $reach $pitch]
    }
  }
  incr served
}
dict for {group insts} $members {
  if {$group ni $used} { fault "grid: group $group stands at no grid point" }
}

# ---------------------------------------------------------------------------
# Mix, ties and open outputs
# ---------------------------------------------------------------------------
set cells 0
set area 0.0
dict for {group insts} $members {
  set counts [dict create]
  foreach inst $insts {
    incr cells
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
    dict incr counts $kind
    if {![dict exists $mix $kind]} {
      fault "mix: [$inst getName] is of no kind of the group"
      continue
    }
    if {![regexp "^[lindex [dict get $mix $kind] 0]_ASAP7_75t_(L|R)\$" [$master getName]]} {
      fault "mix: [$inst getName] is a [$master getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "mix: [$inst getName] is not fixed" }
    set tie_cell [expr {$kind in [list [lindex $spare_tie_lo 0] [lindex $spare_tie_hi 0]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set net  [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "INPUT"} {
        set level [expr {$kind in $spare_high_kinds ? "tie_hi" : "tie_lo"}]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_$level"} {
          fault "ties: [$inst getName]/$name is not on spare_${group}_$level"
        }
        continue
      }
      if {$tie_cell} {
        set level [expr {$kind eq [lindex $spare_tie_lo 0] ? "tie_lo" : "tie_hi"}]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_$level"} {
          fault "ties: [$inst getName]/$name does not drive spare_${group}_$level"
        }
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "outputs: [$inst getName]/$name drives [$net getName]"
      }
    }
  }
  dict for {kind wanted_cell} $mix {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != [lindex $wanted_cell 1]} { fault "mix: group $group holds $have $kind, not [lindex $wanted_cell 1]" }
  }
}

# Tie nets reach only their own group
foreach net [$block getNets] {
  if {![regexp {^spare_(\d+)_tie_(lo|hi)$} [$net getName] -> group]} continue
  foreach iterm [$net getITerms] {
    if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
      fault "ties: [$net getName] reaches [[$iterm getInst] getName]"
    }
  }
  if {[llength [$net getBTerms]]} { fault "ties: [$net getName] reaches a port" }
}

# No spare flip-flop on a chain or a clock: clock, scan enable, scan input
# and data on the group's tie_lo net (checked above), and the output open
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_dff_* [$inst getName]]} continue
  incr flops
  foreach pin {CLK SE SI D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
      fault "flops: [$inst getName]/$pin is not tied low"
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { fault "flops: [$inst getName]/$pin is on a clock net" }
  }
}

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Distance (x plus y) from each control cell to the nearest spare NAND2x1,
# as median and largest, for the specification's pitch rule
set nands {}
foreach inst [$block getInsts] {
  if {![string match spare_*_nand2_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend nands [list [um $x] [um $y]]
}
set reach_lines {}
foreach {unit patterns} $spare_control_units {
  set distances {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set member 1; break }
    }
    if {!$member || ![llength $nands]} continue
    lassign [$inst getLocation] x y
    set nearest {}
    foreach nand $nands {
      set distance [expr {abs([um $x] - [lindex $nand 0]) + abs([um $y] - [lindex $nand 1])}]
      if {$nearest eq {} || $distance < $nearest} { set nearest $distance }
    }
    lappend distances $nearest
  }
  if {![llength $distances]} continue
  set distances [lsort -real $distances]
  lappend reach_lines [format "reach        %-16s nearest spare NAND2x1 median %5.1f um, largest %5.1f um" $unit \
                         [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {![dict size $members]} { fault "plan: the design holds no spare cell" }
puts "design       [$block getName], [file tail $::env(CHECK_DESIGN)] against [file tail $::env(CHECK_GRID)]"
puts [format "grid         %d points served, %d skipped (macro, halo or no row)" $served $skipped]
puts [format "groups       %d groups, %d cells, %d flip-flops" [dict size $members] $cells $flops]
puts [format "area         %.1f um2 of spares, %.2f%% of %.1f um2 of cells" $area [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}] $cell_area]
puts [join $reach_lines \n]
if {[llength $faults]} {
  puts [join [lrange $faults 0 40] \n]
  puts "check_spares: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_spares: PASS"
