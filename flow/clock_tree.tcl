# ---------------------------------------------------------------------------
# clock_tree.tcl : clock trees, SRAM clock pins and timing repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
set timing_corners $clock_corners
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are priced on M5, whose resistance is about a third of the
# platform's estimate for clock nets.
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# before the flip-flops around them. Their clock pins leave the tree here and
# are hung on the register tree afterwards. A macro's net is clk_core or the
# output of a clock gate.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if {[dict size $macro_clocks] != 10} {
  error "clock_tree: expected 10 macros, found [dict size $macro_clocks]"
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew \
  -sink_clustering_size $clock_cluster_size

# ---------------------------------------------------------------------------
# Root buffers
# ---------------------------------------------------------------------------
# The tree builder puts a root buffer where the tree's first branches start,
# which can be far from the clock pin (72.8 um in one compact layout). A view
# models the wire ahead of the buffer only as pin capacitance, so its clock
# arcs then miss the routed timing. A level that sets clock_root_distance
# gets each root buffer in the row nearest its pin; release 1.0's trees keep
# their roots where the tree builder put them.
set root_buffers {}
if {[info exists clock_root_distance]} {
  foreach clock [all_clocks] {
    set port  [get_full_name [lindex [get_property $clock sources] 0]]
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "clock_tree: $port drives [llength $loads] pins, not one root buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "clock_tree: $port drives [$buffer getName], not a root buffer"
    }
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]

    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box dx] < $width} continue
      set dx [expr {max([$row_box xMin] - $pin_x, $pin_x - [$row_box xMax], 0)}]
      set dy [expr {max([$row_box yMin] - $pin_y, $pin_y - [$row_box yMax], 0)}]
      if {$dx + $dy < $best_distance} {
        set best_distance [expr {$dx + $dy}]
        set best $row
      }
    }
    set row_box [$best getBBox]
    set site    [[$best getSite] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$row_box xMin]), [$row_box xMax] - $width)}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    lassign [[$buffer findITerm A] getAvgXY] - old_x old_y
    $buffer setOrient [$best getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus PLACED
    lappend root_buffers $buffer $pin_x $pin_y \
      [expr {(abs($old_x - $pin_x) + abs($old_y - $pin_y)) / double($dbu)}]
  }
}

# Net at the head of a tree branch: a port or a clock gate output, found by
# walking up through the tree's buffers and inverters
proc clock_root {net} {
  global root_of_net
  set name [$net getName]
  if {[info exists root_of_net($name)]} { return $root_of_net($name) }
  set root $name
  if {![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set root_of_net($name) $root
  return $root
}

# Leaf nets, with the flip-flops that they clock
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [clock_root $net] [list $net {*}[$inst getLocation]]
}

# A macro's clock pin loads as much as fifty flip-flops (25 fF), so it gets a
# leaf buffer of its own beside the pin. The buffer copies the leaf buffer of
# the nearest flip-flop on the macro's branch and is fed from the same net,
# which puts the macro at the flip-flops' depth and leaves their leaves as
# the tree built them.
set index 0
dict for {name root} $macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {![dict exists $leaves $root]} {
    error "clock_tree: no flip-flop is clocked from $root, the clock of $name"
  }
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }

  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    error "clock_tree: the leaf net [$best getName] of $name has no clock buffer"
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set output [odb::dbNet_create $block clknet_macro_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock_tree: %s on %s (%s) beside %s, %.1f um from its nearest flip-flop" \
    $name [$buffer getName] [[$leaf_buffer getMaster] getName] [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}

# The new buffers stand on the macros' edges until they find legal sites.
detailed_placement

# ---------------------------------------------------------------------------
# Clock buffers over the M5 straps
# ---------------------------------------------------------------------------
# A clock buffer draws current on every edge, and the rows' 0.018 um rails
# carry it to the nearest M5 strap. Rows that end beside a macro or the
# core's edge leave up to 5 um of rail beyond the last strap, where one large
# buffer dropped 1.6 % of the supply. A level that sets
# clock_buffers_on_straps gets each clock buffer that stands further from a
# strap than half the strap pitch moved within its row to span a VDD and VSS
# strap pair, so that its current leaves the rails at once. The buffers are
# held while the rest is legalized around them.
set strapped {}
if {[info exists clock_buffers_on_straps]} {
  # Strap spans on M5 of each supply net
  foreach net {VDD VSS} {
    set spans($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend spans($net) [list [$box xMin] [$box xMax]]
        }
      }
    }
    set spans($net) [lsort -unique $spans($net)]
  }

  # A VDD strap with the VSS strap beside it, as {left right}
  set pairs {}
  foreach vdd $spans(VDD) {
    foreach vss $spans(VSS) {
      set left  [expr {min([lindex $vdd 0], [lindex $vss 0])}]
      set right [expr {max([lindex $vdd 1], [lindex $vss 1])}]
      if {$right - $left < $dbu} {
        lappend pairs [list $left $right]
      }
    }
  }
  if {![llength $pairs]} {
    error "clock_tree: no VDD and VSS strap pairs on M5"
  }

  # Occupied spans of each row: fixed cells, then the moved buffers
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  set lefts [lsort -integer [lmap span $spans(VDD) { lindex $span 0 }]]
  set half_pitch [expr {([lindex $lefts 1] - [lindex $lefts 0]) / 2}]
  set dead_ends 0
  set unplaced 0
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "clock_tree: [$inst getName] stands in no row"
    }
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]

    # Rail from the buffer to the nearest strap of each supply in its row
    set center [expr {$x + $width / 2}]
    set reach 0
    foreach net {VDD VSS} {
      set nearest 1e18
      foreach span $spans($net) {
        lassign $span left right
        if {$right <= [$box xMin] || $left >= [$box xMax]} continue
        set nearest [expr {min($nearest, abs(($left + $right) / 2 - $center))}]
      }
      set reach [expr {max($reach, $nearest)}]
    }
    if {$reach <= $half_pitch} continue
    incr dead_ends

    set best ""
    set best_distance 1e18
    foreach pair $pairs {
      lassign $pair left right
      set target [expr {($left + $right - $width) / 2}]
      set target [expr {[$box xMin] + round(double($target - [$box xMin]) / $site) * $site}]
      if {$target < [$box xMin] || $target + $width > [$box xMax]} continue
      if {$target > $left || $target + $width < $right} continue
      set free 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        if {$target < [lindex $span 1] && $target + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free && abs($target - $x) < $best_distance} {
        set best_distance [expr {abs($target - $x)}]
        set best $target
      }
    }
    if {$best eq ""} {
      incr unplaced
      continue
    }
    $inst setLocation $best $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $best [expr {$best + $width}]]
    lappend strapped $inst
  }
  detailed_placement
  foreach inst $strapped {
    $inst setPlacementStatus PLACED
  }
  puts [format "clock_tree: %d of %d clock buffers more than %.1f um of rail from a strap, %d moved over an M5 strap pair, %d in rows without a free one" \
    $dead_ends [llength $buffers] [expr {$half_pitch / double($dbu)}] [llength $strapped] $unplaced]
}

foreach {buffer pin_x pin_y old_distance} $root_buffers {
  lassign [[$buffer findITerm A] getAvgXY] - x y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  puts [format "clock_tree: root buffer %s %.1f um from its pin (%.1f um as built)" \
    [$buffer getName] $distance $old_distance]
  if {$distance > $clock_root_distance} {
    error "clock_tree: [$buffer getName] stands $distance um from its pin, over $clock_root_distance um"
  }
}

# ---------------------------------------------------------------------------
# Port budgets and repair
# ---------------------------------------------------------------------------
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

source flow/stage_reports.tcl
report_stage clock_tree_unrepaired

repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
check_endpoints
report_stage clock_tree

write_db $::env(FLOW_OUTPUT)
