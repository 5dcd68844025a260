# ---------------------------------------------------------------------------
# eco2_netlist.tcl : cone copy, sweep, clock leaves and scan for the ECO
# ---------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc glob_insts {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc net_used {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------------------
# Port behind a clock net, through buffers and inverters, and whether a
# clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $gated] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# The scan input that a net reaches directly or through buffers and the
# inverters that repair put on the chains: an SI pin or a scan_out port
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list bterm $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list iterm $iterm] }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Flip-flops of every chain, from its scan_in port to its scan_out port
proc chain_lengths {block} {
  set lengths [dict create]
  set ::chain_of [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set count 0
    while {1} {
      set next [scan_successor $net]
      if {$next eq ""} { error "eco2: chain $chain ends without its scan_out port after $count flip-flops" }
      lassign $next kind term
      if {$kind eq "bterm"} break
      set inst [$term getInst]
      dict set ::chain_of [$inst getName] $chain
      incr count
      set net [[$inst findITerm QN] getNet]
      if {$count > 100000} { error "eco2: chain $chain does not end" }
    }
    dict set lengths $chain $count
  }
  return $lengths
}

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
proc read_cones {path} {
  set cones [dict create registers {} cells {} pins {} sources {}]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
      register { dict lappend cones registers [lrange $fields 1 end] }
      cell     { dict lappend cones cells [lrange $fields 1 end] }
      pin      { dict lappend cones pins [lrange $fields 1 end] }
      source   { dict lappend cones sources [lrange $fields 1 end] }
      default  { error "eco2: $path: cannot read '$line'" }
    }
  }
  close $handle
  if {![llength [dict get $cones registers]]} { error "eco2: $path lists no register" }
  return $cones
}

proc scan_master {master} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master -> drive vt]} {
    error "eco2: register master $master has no scan twin here"
  }
  set scan [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan eq "NULL"} { error "eco2: no master SDFHx${drive}_ASAP7_75t_$vt" }
  return $scan
}

# The database keeps the brackets of flattened names escaped, as in the DEF,
# so that only port buses have bit indices.
proc flat_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# An input port feeds the copied cones through a buffer of its own, so that
# no new cell hangs on the port itself and no existing input buffer takes
# new load: the reset port's buffer also drives the reset bypass of every
# register, and more load there cost 28.9 ps on that path in shift mode.
proc port_net {block bterm} {
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [$::db findMaster $::eco2_port_buffer] [flat_name eco2_port_buffer_$name]]
  set net [odb::dbNet_create $block [flat_name eco2_port_$name]]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  return $net
}

# Net of the database that stands for a net of the patched netlist
proc cone_net {block name} {
  if {![dict exists $::cone_nets $name]} {
    set net [odb::dbNet_create $block [flat_name eco2_$name]]
    if {$net eq "NULL"} { error "eco2: cannot create net eco2_$name" }
    dict set ::cone_nets $name $net
  }
  return [dict get $::cone_nets $name]
}

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco2_[$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Creates the new registers and the cone cells, and moves the D pins of the
# changed registers to the copied cones. Returns the new registers; the
# nets that lost their D pins are left in ::replaced_nets.
proc copy_cones {block cones} {
  set ::cone_nets [dict create]
  set ::replaced_nets {}
  set new_registers {}

  foreach register [dict get $cones registers] {
    lassign $register name master d_net qn_net
    if {[$block findInst $name] eq "NULL"} {
      set inst [odb::dbInst_create $block [scan_master $master] [flat_name $name]]
      [$inst findITerm QN] connect [cone_net $block $qn_net]
      lappend new_registers $inst
    }
  }

  foreach source [dict get $cones sources] {
    lassign $source net_name inst_name pin
    if {$inst_name eq "port"} {
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} { error "eco2: no port $net_name" }
      dict set ::cone_nets $net_name [port_net $block $bterm]
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco2: source register $inst_name is not in the database" }
    if {$pin ne "QN" && $pin ne "rd_out"} { error "eco2: source $inst_name/$pin is no register or macro output" }
    dict set ::cone_nets $net_name [pin_net $block $inst $pin]
  }

  set cells [dict create]
  foreach cell [dict get $cones cells] {
    lassign $cell name master_name
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco2: no master $master_name for $name" }
    set inst [odb::dbInst_create $block $master [flat_name eco2_$name]]
    if {$inst eq "NULL"} { error "eco2: cannot create eco2_$name" }
    dict set cells $name $inst
  }
  foreach pin [dict get $cones pins] {
    lassign $pin name pin_name net_name
    set iterm [[dict get $cells $name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco2: eco2_$name has no pin $pin_name" }
    $iterm connect [cone_net $block $net_name]
  }

  foreach register [dict get $cones registers] {
    lassign $register name master d_net qn_net
    set data [[$block findInst $name] findITerm D]
    set old [$data getNet]
    if {$old ne "NULL"} {
      lappend ::replaced_nets [$old getName]
      $data disconnect
    }
    $data connect [cone_net $block $d_net]
  }
  return $new_registers
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# Starting from the nets that lost their loads, every combinational cell
# whose outputs drive nothing is removed, and then its inputs are looked at.
proc sweep_dead {block net_names} {
  set removed {}
  set pending $net_names
  while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [net_used $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$driver isDoNotTouch]
        || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [$master getName]]} continue

    set outputs {}
    set inputs  {}
    set used 0
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
      if {[$iterm isOutputSignal]} {
        if {[net_used $pin_net]} { set used 1 }
        lappend outputs $pin_net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$used} continue
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    lappend pending {*}$inputs
  }
  return [lmap item $removed { join $item "  " }]
}

# ---------------------------------------------------------------------------
# Placement of new cells
# ---------------------------------------------------------------------------
# Each group of new registers starts at the centre of its anchor registers.
# Cone cells then move to the centre of the cells they connect, a few times
# over, leaving out nets of more than 16 pins such as the reset.
proc place_new_cells {block registers anchors} {
  set start [dict create]
  foreach inst $registers {
    set found 0
    dict for {pattern anchor_patterns} $anchors {
      if {![string match $pattern [$inst getName]]} continue
      set points [lmap anchor [glob_insts $block $anchor_patterns] { centre $anchor }]
      if {![llength $points]} { error "eco2: no anchor register matches $anchor_patterns" }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict set start [$inst getName] [list $x $y]
      set found 1
      break
    }
    if {!$found} { error "eco2: no anchor for [$inst getName]" }
  }
  set points [dict values $start]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

  # A port buffer stays beside the port's own input buffer, so that the
  # port's wire stays short and the long run to the cones is the new
  # buffer's.
  set cells {}
  set location [dict create]
  foreach inst $registers { dict set location [$inst getName] [dict get $start [$inst getName]] }
  foreach inst [glob_insts $block eco2_*] {
    if {![string match eco2_port_buffer_* [$inst getName]]} {
      lappend cells $inst
      dict set location [$inst getName] [list $mean_x $mean_y]
      continue
    }
    set points {}
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { lappend points [centre [$iterm getInst]] }
    }
    if {![llength $points]} { error "eco2: [$inst getName] has no neighbour on its port" }
    dict set location [$inst getName] [lindex $points 0]
    lappend registers $inst
  }

  for {set round 0} {$round < 8} {incr round} {
    set next [dict create]
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {[dict exists $location $name]} {
            lassign [dict get $location $name] x y
          } else {
            lassign [centre $neighbour] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
    dict for {name point} $next { dict set location $name $point }
  }

  foreach inst [concat $registers $cells] {
    lassign [dict get $location [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts "eco2: [llength $registers] registers and port buffers and [llength $cells] cone cells placed for legalization"
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------
# New registers join the ungated leaves that clock their anchor registers,
# each the nearest leaf that has taken fewer than the allowed new sinks.
proc join_clock_leaves {block registers anchors allowed} {
  set lines [list [format "%-36s %-28s %6s %6s" leaf driver before after]]
  set added [dict create]
  dict for {pattern anchor_patterns} $anchors {
    set group {}
    foreach inst $registers {
      if {[string match $pattern [$inst getName]]} { lappend group $inst }
    }
    if {![llength $group]} continue

    set leaves [dict create]
    foreach anchor [glob_insts $block $anchor_patterns] {
      set net [[$anchor findITerm CLK] getNet]
      lassign [clock_root $net] root gated
      if {$root ne "clk_core" || $gated} {
        error "eco2: [$anchor getName] is clocked from '$root' (gated $gated), not an ungated clk_core leaf"
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      dict set leaves [$net getName] [list $net $driver [centre $driver] [llength [$net getITerms]]]
    }

    foreach inst $group {
      set here [centre $inst]
      set best ""
      dict for {name leaf} $leaves {
        lassign $leaf net driver point
        if {[dict exists $added $name] && [dict get $added $name] >= $allowed} continue
        set reach [distance $here $point]
        if {$best eq "" || $reach < $best_reach} {
          set best $name
          set best_reach $reach
        }
      }
      if {$best eq ""} { error "eco2: every leaf of $anchor_patterns has taken $allowed new sinks" }
      [$inst findITerm CLK] connect [lindex [dict get $leaves $best] 0]
      dict incr added $best
    }

    dict for {name leaf} $leaves {
      lassign $leaf net driver point sinks
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      lappend lines [format "%-36s %-28s %6d %6d" $name [$driver getName] [expr {$sinks - 1}] [expr {$sinks - 1 + $count}]]
    }
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Each new register goes into the chain after the nearest flip-flop of the
# same clock that may be followed, and takes that flip-flop's scan enable.
# A synchronizer's first stage is never followed by another flip-flop.
proc join_scan_chains {block registers clock} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $registers} continue
    if {[string match $::synchronizer_first_stages [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lindex [clock_root $net] 0] ne $clock} continue
    lappend candidates [list $inst {*}[centre $inst]]
  }

  set lines {}
  foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate other other_x other_y
      set reach [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq "" || $reach < $best_reach} {
        set best $other
        set best_reach $reach
      }
    }
    set chain [dict get $::chain_of [$best getName]]
    if {$chain > 5} { error "eco2: [$best getName] is on chain $chain, not a clk_core chain" }

    set next [scan_successor [[$best findITerm QN] getNet]]
    if {$next eq ""} { error "eco2: [$best getName] has no scan successor" }
    lassign $next kind term
    set net [$term getNet]
    $term disconnect
    [$inst findITerm SI] connect $net
    $term connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]

    dict set ::chain_of [$inst getName] $chain
    lappend candidates [list $inst $x $y]
    lappend lines [format "chain %d  %-44s after %-44s %6.1f um" $chain [$inst getName] [$best getName] $best_reach]
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Base cells
# ---------------------------------------------------------------------------
# Every cell of the start database keeps its place. Each is marked with a
# property that later stages read, and is locked, and also dont-touch while
# setup is repaired, so that repair sizes and buffers only the ECO's own
# cells.
proc mark_base_cells {block} {
  set marked 0
  foreach inst [$block getInsts] {
    if {[is_filler $inst] || [cell_change $inst] eq "added"} continue
    odb::dbBoolProperty_create $inst eco2_base 1
    incr marked
  }
  puts "eco2: $marked cells of the start database marked"
}

proc is_base {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco2_base] ne "NULL"}]
}

proc hold_base_cells {block untouched} {
  set held {}
  foreach inst [$block getInsts] {
    if {![is_base $inst]} continue
    if {$untouched} { $inst setDoNotTouch 1 }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_base_cells {block held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[is_base $inst]} { $inst setDoNotTouch 0 }
  }
}
