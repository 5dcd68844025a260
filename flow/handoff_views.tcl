# ---------------------------------------------------------------------------
# handoff_views.tcl : abstract, parasitics and constraints for integration
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)

set handoff $::env(FLOW_OUTPUT)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The block routes signals on M1 to M7 and its supply mesh on M8, so the top
# may use none of these over the die. Each is closed over the whole die
# except for a notch of one spacing around every pin on it, where the top's
# wire lands. M9 holds only the supply straps, which are the supply pins, and
# the implant layers that the writer also lists are left out.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set pin_layers     {M4 M5 M6 M7}
set supply_layers  {M9}

proc to_nm {microns} {
  expr {round($microns * 1000)}
}

# Rectangles that cover box outside the holes, as {x1 y1 x2 y2} in nm. The
# box is cut into slabs at every hole's bottom and top, and free spans of
# equal x in consecutive slabs are joined.
proc cover_around {box holes} {
  lassign $box left bottom right top
  set clipped {}
  set edges [list $bottom $top]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    set hole [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
    lassign $hole x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2} continue
    lappend clipped $hole
    lappend edges $y1 $y2
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set running {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach hole $clipped {
      lassign $hole x1 y1 x2 y2
      if {$y1 <= $low && $y2 >= $high} {
        lappend spans [list $x1 $x2]
      }
    }
    set free {}
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      lappend free [list $x $right]
    }
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $running $span] ? [dict get $running $span] : $low}]
    }
    dict for {span start} $running {
      if {![dict exists $next $span]} {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}

# Abstract as the writer gives it, every occupied layer closed
set written $::env(FLOW_REPORTS)/${top_module}_abstract.lef
write_abstract_lef -bloat_occupied_layers $written
set handle [open $written]
set lines [split [read -nonewline $handle] \n]
close $handle

# Pins by layer, and the span of the written obstructions
set pin ""
set obs_first -1
set obs_last  -1
set faults {}
set signal_pins {}
set supply_pins {}
set edge_count [dict create west 0 east 0 south 0 north 0]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set die [list 0 0 [to_nm $width] [to_nm $height]]
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set supply 0
    set edges {}
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    set supply 1
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set allowed [expr {$supply ? $supply_layers : $pin_layers}]
    if {$layer ni $allowed} {
      lappend faults "pin $pin on $layer, outside $allowed"
    }
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set rect [lmap value [list $x1 $y1 $x2 $y2] { to_nm $value }]
    lappend pin_shapes($layer) $rect
    lassign $rect x1 y1 x2 y2
    lassign $die - - die_x die_y
    foreach edge {west east south north} touches [list [expr {$x1 == 0}] [expr {$x2 == $die_x}] [expr {$y1 == 0}] [expr {$y2 == $die_y}]] {
      if {$touches && $edge ni $edges} {
        lappend edges $edge
      }
    }
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    if {$supply} {
      lappend supply_pins $pin
    } elseif {[llength $edges] != 1} {
      lappend faults "pin $pin lies on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
    } else {
      lappend signal_pins $pin
      dict incr edge_count $edges
    }
    set pin ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set obs_first $index
  } elseif {$obs_first >= 0 && $obs_last < 0 && [regexp {^\s*END\s*$} $line]} {
    set obs_last $index
  }
}

# Every port of the database must be a pin of the abstract
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing {}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend missing $port
  }
}
if {[llength $missing] || [llength $signal_pins] != [llength $ports]} {
  lappend faults "[llength $signal_pins] signal pins on the edges for [llength $ports] ports, missing [lrange $missing 0 4]"
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  lappend faults "supply pins [expr {[llength $supply_pins] ? $supply_pins : {none}}], not VDD and VSS"
}
if {$obs_first < 0 || $obs_last < 0} {
  lappend faults "no obstruction section in the written abstract"
}
if {[llength $faults]} {
  error "handoff_views: [llength $faults] faults in the abstract: [join [lrange $faults 0 9] {; }]"
}

# Obstructions redrawn around the pins
set tech [ord::get_db_tech]
set obstruction [list "  OBS"]
set rect_count 0
foreach layer $blocked_layers {
  set spacing [expr {round(1000.0 * [[$tech findLayer $layer] getSpacing] / [$tech getDbUnitsPerMicron])}]
  set notches {}
  foreach rect [expr {[info exists pin_shapes($layer)] ? $pin_shapes($layer) : {}}] {
    lassign $rect x1 y1 x2 y2
    lappend notches [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
  }
  lappend obstruction "    LAYER $layer ;"
  foreach rect [cover_around $die $notches] {
    lappend obstruction [format "     RECT  %s ;" [join [lmap value $rect { format %.3f [expr {$value / 1000.0}] }]]]
    incr rect_count
  }
}
lappend obstruction "  END"

set handle [open $handoff/$top_module.lef w]
puts $handle [join [concat [lrange $lines 0 $obs_first-1] $obstruction [lrange $lines $obs_last+1 end]] \n]
close $handle
puts "handoff_views: abstract with [llength $signal_pins] signal pins ([join [lmap {edge count} $edge_count { list $count $edge }] {, }]),\
  VDD and VSS on $supply_layers, $rect_count obstruction rectangles on [lindex $blocked_layers 0] to [lindex $blocked_layers end]"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The SPEF of each corner is written beforehand by flow/handoff_spef.tcl.
set corners $::env(FLOW_CORNERS)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Each mode as timed on this layout, with propagated clocks and the port
# delays' reference pins on the built tree, chosen with the extracted wires
# as sign-off chooses them. Every mode needs a scene of its own before its
# constraints can find registers.
read_spef -name extracted $handoff/${top_module}_[lindex $corners 0].spef
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] { get_name $library }]
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_[lindex $timing_corners 0] -mode $mode -liberty $libraries -spef extracted
  read_sdc ${mode_sdc}_$mode.sdc
  write_sdc -mode $mode $handoff/${top_module}_$mode.sdc
}

# The timing views read the functional constraints without the port drivers.
# Some writers count a clock port's driving cell into every arc of a view
# (about 25 ps at SS), which the top then counts again with its own driver.
# The writer in use gives the same view either way, and the drivers stay out.
set handle [open $handoff/${top_module}_func.sdc]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "handoff_views: the written constraints hold no set_driving_cell line"
}

# scan_en is left free in the views, so that they carry its setup and hold
# against clk_core for the chip's shift-mode timing.
set drivers [llength $kept]
set kept [lsearch -all -inline -not -regexp $kept {^\s*set_case_analysis\s.*scan_en}]
if {[llength $kept] != $drivers - 1} {
  error "handoff_views: the written constraints hold no single case analysis of scan_en"
}
set handle [open $handoff/${top_module}_model.sdc w]
puts $handle [join $kept \n]
close $handle
puts "handoff_views: [expr {[llength $lines] - $drivers}] driver lines and the case analysis of scan_en left out of ${top_module}_model.sdc"
