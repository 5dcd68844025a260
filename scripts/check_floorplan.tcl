# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ---------------------------------------------------------------------------

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

set design  $::env(CHECK_DESIGN)
set netlist $::env(CHECK_NETLIST)
read_def $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
foreach {name box width height} [list die $die $die_width $die_height core $core $core_width $core_height] {
  if {abs([um [$box dx]] - $width) > 0.001 || abs([um [$box dy]] - $height) > 0.001} {
    fault "outline: $name is [um [$box dx]] x [um [$box dy]] um, the plan's $width x $height"
  }
}
set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
if {$aspect > 1.3} { fault "outline: aspect $aspect is over 1.3" }

# Starting utilization: the synthesized cells, each plain flip-flop taken as
# its scan twin, and the macros, over the core.
set start_area 0.0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^  ([A-Za-z]\w*) \\?\S+ +\($} $line -> cell]} continue
  regsub {^DFFHQN(x[123])} $cell {SDFH\1} cell
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { fault "utilization: no view of $cell"; continue }
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $handle
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_share [expr {100.0 * $start_area / $core_area}]
# Release 1.0's outline was set for 48%; a level with its own outline names its share.
set planned_share [expr {[info exists start_utilization] ? $start_utilization : 48.0}]
if {abs($start_share - $planned_share) > 1.0} {
  fault [format "utilization: %.1f%% at the start, not %.1f%%" $start_share $planned_share]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_share [expr {100.0 * $placed_area / $core_area}]

# ---------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ---------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set want [expr {[regexp {u_cm[0-3]\.} $name] ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want} { fault "macro: $name is [$inst getOrient], its pins need $want" }
}
if {[llength $macros] != 10} { fault "macro: [llength $macros] macros, the plan has 10" }

set halo [expr {round($macro_halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr crowded
      if {$crowded <= 5} { fault "keep-out: [$inst getName] lies within $macro_halo um of [$macro getName]" }
    }
  }
}
if {$crowded > 5} { fault "keep-out: [expr {$crowded - 5}] more cells within the macro halo" }

# ---------------------------------------------------------------------------
# Pins: edge, order and layers
# ---------------------------------------------------------------------------
set pm_low 1e9
set pm_high -1e9
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeram7_64x256"} continue
  set pm_low  [expr {min($pm_low,  [um [[$macro getBBox] xMin]])}]
  set pm_high [expr {max($pm_high, [um [[$macro getBBox] xMax]])}]
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { return $box } }
  return ""
}

set listed {}
set handle [open $pin_order_file]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "group"} {
    set edge [lindex $line 1]
    set span [expr {[lindex $line 2] eq "pm_column" ? [list $pm_low $pm_high] : [lrange $line 2 3]}]
    set last -1e9
    continue
  }
  if {[regexp {^(.*)\[\*\]$} $line -> bus]} {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    set bterms [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  } else {
    set bterms [list [$block findBTerm $line]]
  }
  foreach bterm $bterms {
    if {$bterm eq "NULL"} { fault "pins: $line is no port"; continue }
    set box [pin_box $bterm]
    if {$box eq ""} { fault "pins: [$bterm getName] has no pin"; continue }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $edge {
      west  { set on [expr {[$box xMin] == [$die xMin]}]; set along $y }
      east  { set on [expr {[$box xMax] == [$die xMax]}]; set along $y }
      south { set on [expr {[$box yMin] == [$die yMin]}]; set along $x }
      north { set on [expr {[$box yMax] == [$die yMax]}]; set along $x }
    }
    if {!$on} { fault "pins: [$bterm getName] is not on the $edge edge" }
    if {$along < [lindex $span 0] - 0.5 || $along > [lindex $span 1] + 0.5} {
      fault "pins: [$bterm getName] at $along um lies outside its stretch $span"
    }
    if {$along < $last} { fault "pins: [$bterm getName] is out of order" }
    set last $along
    set layer [[$box getTechLayer] getName]
    if {![regexp {^M([4-7])$} $layer]} { fault "pins: [$bterm getName] is on $layer" }
    dict set listed [$bterm getName] 1
  }
}
close $handle

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  if {$kind eq "POWER" || $kind eq "GROUND"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fault "supply: $name has a pin on [[$box getTechLayer] getName]" }
      }
    }
  } elseif {![dict exists $listed $name]} {
    fault "pins: $name is not in $pin_order_file"
  }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# Signals keep to M1 to M7, and only the supply nets use M8 and M9.
lassign [split $signal_layers -] low_layer high_layer
if {$high_layer ne "M7"} { fault "layers: signals are set to reach $high_layer" }
# A wire is decoded step by step, and the decoder names the layer of each
# path, point and via; opcode 12 ends the wire.
set top_level [[[$db getTech] findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  set kind [$net getSigType]
  if {$kind eq "POWER" || $kind eq "GROUND"} continue
  if {[llength [$net getSWires]]} { fault "layers: signal net [$net getName] has special wires" }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[$decoder next] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      fault "layers: signal net [$net getName] runs on [$layer getName]"
      break
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  if {![dict exists $layers M9] || ![dict exists $layers M8]} { fault "supply: $net has no M8 and M9 mesh" }
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Follows each chain from scan_in through buffers and inverters to the SI pins
# and on from each QN, and holds it to one clock, whole synchronizers and its
# own port. Repair puts inverters into chains too, clock inverters (CKINVDC)
# among them.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]} {
      set found [concat $found [loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
  return $found
}
# Port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
  global source_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set name [$net getName]
  if {![info exists source_of_net($name)]} {
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} continue
        set inst [$candidate getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL"} { set source [clock_source $input] }
      }
    }
    set source_of_net($name) $source
  }
  return $source_of_net($name)
}

set chained {}
dict for {clock chains} $scan_chain_clocks {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      set next [lmap load [loads $net] { expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI" ? $load : [continue]} }]
      if {[llength $next] != 1} break
      set inst [[lindex $next 0] getInst]
      if {[dict exists $chained [$inst getName]]} { fault "scan: chain $chain runs into a loop"; break }
      dict set chained [$inst getName] $chain
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne $clock} { fault "scan: chain $chain ($clock) holds [$inst getName] of $source" }
      set last $inst
      set net [[$inst findITerm QN] getNet]
      incr length
    }
    set ends [lmap load [loads $net] { expr {[string match *dbBTerm* $load] ? [$load getName] : [continue]} }]
    if {"scan_out\[$chain\]" ni $ends} { fault "scan: chain $chain does not end at scan_out\[$chain\]" }
    if {$last ne "" && [string match $synchronizer_first_stages [$last getName]]} {
      fault "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend report [format "chain %d  %-8s %6d flip-flops" $chain $clock $length]
  }
}

# A spare flip-flop stays out of the chains, with clock, scan enable, scan
# input and data on its group's tie_lo net.
proc tied_spare {inst} {
  if {![regexp {^spare_(\d+)_dff_\d+$} [$inst getName] -> group]} { return 0 }
  foreach pin {CLK SE SI D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${group}_tie_lo"} { return 0 }
  }
  return 1
}

set unchained 0
set spares 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQN|DFFHQx4)} $master_name]} { fault "scan: [$inst getName] is a plain $master_name" }
  if {![string match SDFH* $master_name]} continue
  if {[tied_spare $inst]} {
    incr spares
    if {[dict exists $chained [$inst getName]]} { fault "scan: spare [$inst getName] is on a chain" }
    continue
  }
  if {![dict exists $chained [$inst getName]]} { incr unchained }
  set enable [[$inst findITerm SE] getNet]
  set driver [expr {$enable eq "NULL" ? "" : [clock_source [$inst findITerm SE]]}]
  if {$driver ne "scan_en"} { fault "scan: [$inst getName]/SE is not driven from scan_en" }
}
if {$unchained} { fault "scan: $unchained scan flip-flops are in no chain" }
if {$spares} { lappend report "spares   $spares spare flip-flops, tied and on no chain" }

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts [format "outline      core %.3f x %.3f um, die %.3f x %.3f um = %.0f um2, aspect %.3f" \
        [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] $aspect]
puts [format "utilization  %.1f%% at the start, %.1f%% placed" $start_share $placed_share]
puts "routing      $routed signal nets with wires"
puts [join $report \n]
if {[llength $faults]} {
  puts [join [lrange $faults 0 40] \n]
  puts "check_floorplan: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
